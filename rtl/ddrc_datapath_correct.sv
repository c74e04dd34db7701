// SEC-DED correction of one 32-bit beat from its syndrome.
module ddrc_datapath_correct
  import ddrc_pkg::*;
(
  input  logic [31:0] data,
  input  logic [7:0]  syndrome,
  output logic [31:0] corrected,
  output logic        ce,
  output logic        due
);

  logic [31:0] flip;
  logic        check_bit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == ecc_data_check(32'd1 << i));
    end
  end

  // A single flipped check bit leaves a unit syndrome
  assign check_bit = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);

  assign corrected = data ^ flip;
  assign ce        = check_bit | (|flip);
  assign due       = (syndrome != 8'd0) & !ce;

endmodule
