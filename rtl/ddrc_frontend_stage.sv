// W staging storage: beat slots of one 32-byte half each, with byte strobes.
module ddrc_frontend_stage #(
  parameter int SLOT_W = 3
) (
  input  logic              clk,

  // write one W beat
  input  logic              write,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              write_first,   // the slot is new: strobes start from this beat
  input  logic [255:0]      write_data,
  input  logic [31:0]       write_strb,

  // read one slot
  input  logic [SLOT_W-1:0] read_slot,
  output logic [255:0]      read_data,
  output logic [31:0]       read_strb,

  // strobe tests for the full-burst decision
  output logic [(1<<SLOT_W)-1:0] strb_full,    // every strobe of the slot set
  output logic [(1<<SLOT_W)-1:0] strb_cover    // and with write_strb added
);

  localparam int SLOTS = 1 << SLOT_W;

  logic [255:0] data [SLOTS];
  logic [31:0]  strb [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < 32; b++) begin : g_byte
      always_ff @(posedge clk) begin
        if (write && write_slot == SLOT_W'(s) && write_strb[b]) begin
          data[s][8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write && write_slot == SLOT_W'(s)) begin
        if (write_first) begin
          strb[s] <= write_strb;
        end else begin
          strb[s] <= strb[s] | write_strb;
        end
      end
    end
  end

  // READ PORT
  // One AND-OR level per bit behind a decoded select, cheaper than a
  // binary multiplexer tree at this width.
  logic [SLOTS-1:0] read_select;

  always_comb begin
    read_select = '0;
    read_select[read_slot] = 1'b1;
  end

  always_comb begin
    read_data = '0;
    read_strb = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_data = read_data | (data[s] & {256{read_select[s]}});
      read_strb = read_strb | (strb[s] & {32{read_select[s]}});
    end
  end

  // STROBE TESTS
  // Worked out for every slot, so that the late W strobes only pass one
  // OR and one AND tree before the slot is selected.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      strb_full[s]  = &strb[s];
      strb_cover[s] = &(strb[s] | write_strb);
    end
  end

endmodule
