// First-burst parameters of an AXI read transaction, worked out at the head of its queue.
module ddrc_frontend_rprep
  import ddrc_pkg::*;
(
  input  axi_addr_t  ar,
  output logic       bad,          // size or burst type not supported
  output logic       one_burst,    // WRAP container within one burst
  output logic       hold_half,    // every beat reads the half of the first
  output logic [2:0] wrap_mask,    // WRAP container in bursts, minus one
  output logic [6:0] span,         // beats in a whole burst after the first
  output logic [6:0] first_span    // beats that fit in the first burst
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  logic [2:0] len_log;
  logic [3:0] container_log;
  logic [6:0] to_boundary;

  // WRAP lengths are 2, 4, 8 or 16 beats
  always_comb begin
    if (ar.len[3]) begin
      len_log = 3'd4;
    end else if (ar.len[2]) begin
      len_log = 3'd3;
    end else if (ar.len[1]) begin
      len_log = 3'd2;
    end else begin
      len_log = 3'd1;
    end
  end

  assign container_log = {1'b0, len_log} + {1'b0, ar.size};
  assign bad           = (ar.size > 3'd5) | (ar.burst == 2'b11);
  assign one_burst     = (ar.burst == BURST_WRAP) & (container_log <= 4'd6);
  assign hold_half     = (ar.burst == BURST_FIXED) | ((ar.burst == BURST_WRAP) & (container_log < 4'd6));
  assign wrap_mask     = (container_log > 4'd6) ? 3'((4'd1 << (container_log - 4'd6)) - 4'd1) : 3'd0;

  // Beats from the first one to the end of its burst: 64 minus the aligned
  // offset, in units of the size
  assign to_boundary = {1'b0, 6'(~ar.addr[5:0]) >> ar.size} + 7'd1;

  // A container within one burst holds all of its beats, at most 16. A FIXED
  // read takes all of its beats from one access, so that a write to the
  // burst between two beats cannot be seen by only some of them.
  always_comb begin
    if (ar.burst == BURST_FIXED) begin
      span       = 7'd16;
      first_span = 7'd16;
    end else begin
      span       = 7'd64 >> ar.size;
      first_span = one_burst ? 7'({1'b0, ar.len} + 9'd1) : to_boundary;
    end
  end

endmodule
