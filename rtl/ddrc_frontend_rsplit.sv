// Splits AXI read transactions into burst requests, one per 64-byte burst touched.
module ddrc_frontend_rsplit
  import ddrc_pkg::*;
#(
  parameter int TXN_W = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stopped,

  // AR intake queue, with the first burst worked out
  input  logic             head_valid,
  input  axi_addr_t        head,
  input  logic             head_bad,
  input  logic             head_one_burst,
  input  logic             head_hold_half,
  input  logic [2:0]       head_wrap_mask,
  input  logic [6:0]       head_span,
  input  logic [6:0]       head_first_span,
  output logic             pop,
  input  logic [TXN_W-1:0] oldest,   // oldest open read transaction

  // next burst request
  output logic             cand_valid,
  output breq_t            cand,
  input  logic             take
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  // CURRENT BURST
  logic             busy;
  logic [TXN_W-1:0] index;       // read transaction table entry, in AR order
  logic [TXN_W-1:0] txn;
  logic [7:0]       id;
  logic [2:0]       size;
  logic [1:0]       burst;
  logic [8:0]       left;        // beats not yet in a request
  logic [26:0]      burst_addr;
  logic [5:0]       offset;      // first beat of the current burst
  logic             hold_half;
  logic [2:0]       wrap_mask;
  logic [6:0]       span;
  logic [6:0]       beats;
  logic             last;

  always_comb begin
    cand           = '0;
    cand.id        = id;
    cand.addr      = burst_addr;
    cand.last      = last;
    cand.offset    = offset;
    cand.size      = size;
    cand.beats     = beats;
    cand.hold_half = hold_half;
    cand.wb_slot   = WB_SLOT_W'(txn);
  end

  assign cand_valid = busy & !stopped;

  // LOAD
  // Transactions that need no DRAM access leave the queue here, and the R
  // builder answers them from the read transaction table. Such a
  // transaction waits until it is the oldest open read, so that no younger
  // read of its ID can be requested and answered first.
  logic finishing;

  assign finishing = take & last;
  assign pop       = head_valid & (stopped | ((!busy | finishing) & (!head_bad | (index == oldest))));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      index <= '0;
    end else begin
      if (pop) begin
        index <= index + 1'b1;
        busy  <= !head_bad & !stopped;
      end else if (finishing || stopped) begin
        busy <= 1'b0;
      end
    end
  end

  // STEP
  logic [8:0] head_beats;
  logic [8:0] left_next;

  assign head_beats = {1'b0, head.len} + 9'd1;
  logic [5:0] next_column;

  assign left_next = left - {2'b00, beats};

  always_comb begin
    next_column = burst_addr[5:0] + 6'd1;
    if (burst == BURST_WRAP) begin
      next_column = (burst_addr[5:0] & ~{3'b000, wrap_mask}) | (next_column & {3'b000, wrap_mask});
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      txn        <= index;
      id         <= head.id;
      size       <= head.size;
      burst      <= head.burst;
      left       <= {1'b0, head.len} + 9'd1;
      burst_addr <= head.addr[32:6];
      offset     <= head.addr[5:0];
      hold_half  <= head_hold_half;
      wrap_mask  <= head_wrap_mask;
      span       <= head_span;
      if ({2'b00, head_first_span} < head_beats) begin
        beats <= head_first_span;
        last  <= 1'b0;
      end else begin
        beats <= head_beats[6:0];
        last  <= 1'b1;
      end
    end else if (take) begin
      left <= left_next;
      if (left_next <= {2'b00, span}) begin
        beats <= left_next[6:0];
        last  <= 1'b1;
      end else begin
        beats <= span;
        last  <= 1'b0;
      end
      if (burst != BURST_FIXED) begin
        burst_addr[5:0] <= next_column;
        offset          <= '0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && !cand_valid));
      assert (!(pop && !head_bad && !stopped && head_one_burst && {2'b00, head_first_span} < head_beats));
    end
  end

endmodule
