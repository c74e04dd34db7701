// Saturating down counter that spaces two DDR5 commands.
module ddrc_cmd_timer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             load,
  input  logic [WIDTH-1:0] cycles,
  output logic             ready,   // count allows the command in the next cycle
  output logic [WIDTH-1:0] count
);

  // The load comes one cycle after the command that it spaces from, so a
  // spacing of N is met once the count has fallen to two.
  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] count_dec;

  assign count_dec = (count_q == '0) ? '0 : count_q - 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= cycles;
    end else begin
      count_q <= count_dec;
    end
  end

  assign ready = (count_q <= WIDTH'(3));
  assign count = count_q;

endmodule
