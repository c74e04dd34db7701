// W staging storage: beat slots of one 32-byte half each, with byte strobes and parity.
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
  input  logic [31:0]       write_parity,

  // rewrite bytes that failed their parity, never in a cycle with a W beat
  input  logic              mend,
  input  logic [SLOT_W-1:0] mend_slot,
  input  logic [31:0]       mend_bytes,
  input  logic [255:0]      mend_data,
  input  logic [31:0]       mend_parity,

  // read one slot
  input  logic [SLOT_W-1:0] read_slot,
  output logic [255:0]      read_data,
  output logic [31:0]       read_strb,
  output logic [31:0]       read_parity,

  // strobe tests for the full-burst decision
  output logic [(1<<SLOT_W)-1:0] strb_full,    // every strobe of the slot set
  output logic [(1<<SLOT_W)-1:0] strb_cover    // and with write_strb added
);

  localparam int SLOTS = 1 << SLOT_W;

  logic [255:0] data [SLOTS];
  logic [31:0]  strb [SLOTS];
  logic [31:0]  parity [SLOTS];

  // One write port shared by the W beat and the mend
  logic [255:0] port_data;
  logic [31:0]  port_parity;

  assign port_data   = write ? write_data : mend_data;
  assign port_parity = write ? write_parity : mend_parity;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < 32; b++) begin : g_byte
      always_ff @(posedge clk) begin
        if ((write && write_slot == SLOT_W'(s) && write_strb[b])
            || (mend && mend_slot == SLOT_W'(s) && mend_bytes[b])) begin
          data[s][8*b +: 8] <= port_data[8*b +: 8];
          parity[s][b]      <= port_parity[b];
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
    read_data   = '0;
    read_strb   = '0;
    read_parity = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_data   = read_data | (data[s] & {256{read_select[s]}});
      read_strb   = read_strb | (strb[s] & {32{read_select[s]}});
      read_parity = read_parity | (parity[s] & {32{read_select[s]}});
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
