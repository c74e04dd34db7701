// Write transaction table with in-order B responses, and WB slot allocation.
module ddrc_frontend_btable
  import ddrc_pkg::*;
#(
  parameter int TXN_W = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 freeze,
  input  logic                 flush,
  input  logic                 stopped,

  // write transactions in AW order
  input  logic                 aw_push,
  input  logic [7:0]           aw_id,
  input  logic                 aw_bad,        // size or burst type not supported
  output logic [TXN_W:0]       count_next,
  input  logic                 beats_done,
  input  logic [TXN_W-1:0]     beats_done_txn,

  // WB slots
  output logic                 slot_avail,
  output logic [WB_SLOT_W-1:0] slot_next,
  input  logic                 slot_take,
  input  logic                 slot_take_scrub,
  input  logic [TXN_W-1:0]     slot_take_txn,

  // burst events
  input  logic                 accept,        // write burst of a transaction logged
  input  logic [TXN_W-1:0]     accept_txn,
  input  logic                 accept_last,
  input  logic                 wb_sent,
  input  logic [WB_SLOT_W-1:0] wb_sent_slot,
  input  logic                 skip,          // a merge was skipped: no WR
  input  logic [WB_SLOT_W-1:0] skip_slot,
  input  logic                 skip_scrub,
  input  logic [TXN_W-1:0]     skip_txn,

  // B response
  input  logic                 b_space,
  input  logic                 resp_taken,
  output logic                 b_valid,
  output logic [7:0]           b_id,
  output logic [1:0]           b_resp
);

  localparam int TXNS = 1 << TXN_W;

  // TRANSACTIONS
  logic [TXNS-1:0]      valid;
  logic [TXNS-1:0]      split;        // every burst request was logged
  logic [TXNS-1:0]      beats_in;     // every W beat arrived
  logic [TXNS-1:0]      bad;          // answered without a DRAM access
  logic [TXNS-1:0]      err;          // a burst was not written
  logic [7:0]           id [TXNS];
  logic [TXN_W:0]       head;
  logic [TXN_W:0]       tail;

  // SLOT OWNERS
  // A WB slot is held from its take until its data is sent or its merge is
  // skipped. A transaction is complete once every burst is logged and it
  // holds no slot, so no count per transaction is needed. Scrub slots are
  // never held.
  logic [WB_SLOTS-1:0]            held;
  logic [WB_SLOTS-1:0][TXN_W-1:0] owner_txn;

  always_ff @(posedge clk) begin
    if (slot_take) begin
      owner_txn[slot_next] <= slot_take_txn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if ((wb_sent && wb_sent_slot == WB_SLOT_W'(s)) || (skip && skip_slot == WB_SLOT_W'(s))) begin
          held[s] <= 1'b0;
        end else if (slot_take && !slot_take_scrub && slot_next == WB_SLOT_W'(s)) begin
          held[s] <= 1'b1;
        end
      end
    end
  end

  // COMPLETION
  logic [TXN_W-1:0] head_index;
  logic [TXNS-1:0]  head_select;
  logic [7:0]       head_id;
  logic             head_held;
  logic             head_done;
  logic             pop;

  assign head_index = head[TXN_W-1:0];

  always_comb begin
    head_select = '0;
    head_select[head_index] = 1'b1;
    head_id = '0;
    for (int t = 0; t < TXNS; t++) begin
      head_id = head_id | (id[t] & {8{head_select[t]}});
    end
    head_held = 1'b0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      head_held = head_held | (held[s] & (owner_txn[s] == head_index));
    end
  end

  assign head_done = (stopped | (|(bad & head_select))) ? (|(beats_in & head_select))
                                                          : ((|(split & head_select)) & !head_held);
  assign pop       = b_valid & resp_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      if (aw_push) begin
        valid[tail[TXN_W-1:0]] <= 1'b1;
        tail                   <= tail + 1'b1;
      end
      if (pop) begin
        valid[head_index] <= 1'b0;
        head              <= head + 1'b1;
      end
    end
  end

  assign count_next = (tail + (TXN_W + 1)'(aw_push)) - (head + (TXN_W + 1)'(pop));

  always_ff @(posedge clk) begin
    for (int t = 0; t < TXNS; t++) begin
      if (aw_push && tail[TXN_W-1:0] == TXN_W'(t)) begin
        id[t]       <= aw_id;
        bad[t]      <= aw_bad;
        split[t]    <= 1'b0;
        beats_in[t] <= 1'b0;
        err[t]      <= 1'b0;
      end else begin
        if (accept && accept_last && accept_txn == TXN_W'(t)) begin
          split[t] <= 1'b1;
        end
        if (beats_done && beats_done_txn == TXN_W'(t)) begin
          beats_in[t] <= 1'b1;
        end
        if (skip && !skip_scrub && skip_txn == TXN_W'(t)) begin
          err[t] <= 1'b1;
        end
      end
    end
  end

  // B REGISTER
  // A B is presented at most every other cycle, so the one-cycle-old b_space
  // always covers it.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= !freeze & !b_valid & (|(valid & head_select)) & head_done & b_space;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= head_id;
    if (stopped || (|((bad | err) & head_select))) begin
      b_resp <= RESP_SLVERR;
    end else begin
      b_resp <= RESP_OKAY;
    end
  end

  // WB SLOT FREE LIST
  // One free slot is reserved ahead in slot_next and is no longer marked
  // free, so a take needs no search in its own cycle and the search reads
  // registers only. The next slot is reserved in the cycle after a take,
  // which keeps the late take off the free bits; a write request can take
  // a slot every other cycle, as fast as the DRAM writes bursts.
  logic [WB_SLOTS-1:0]  free;
  logic [7:0]           group_any;
  logic [7:0]           group_pick;
  logic [WB_SLOTS-1:0]  pick;
  logic                 found;
  logic [WB_SLOT_W-1:0] found_slot;
  logic                 reserve;

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;   // some lower bit is set
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] one_hot);
    return {|one_hot[7:4], |{one_hot[7:6], one_hot[3:2]}, |{one_hot[7], one_hot[5], one_hot[3], one_hot[1]}};
  endfunction

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g]     = |free[8*g +: 8];
    assign pick[8*g +: 8]   = group_pick[g] ? lowest_one(free[8*g +: 8]) : 8'd0;
  end

  assign group_pick = lowest_one(group_any);
  assign found      = |group_any;

  always_comb begin
    found_slot[5:3] = encode8(group_pick);
    found_slot[2:0] = '0;
    for (int g = 0; g < 8; g++) begin
      found_slot[2:0] = found_slot[2:0] | encode8(pick[8*g +: 8]);
    end
  end

  assign reserve = !slot_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      free       <= '1;
      slot_avail <= 1'b0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        if ((wb_sent && wb_sent_slot == WB_SLOT_W'(s)) || (skip && skip_slot == WB_SLOT_W'(s))) begin
          free[s] <= 1'b1;
        end else if (reserve && pick[s]) begin
          free[s] <= 1'b0;
        end
      end
      if (slot_take) begin
        slot_avail <= 1'b0;
      end else if (reserve) begin
        slot_avail <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      slot_next <= found_slot;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(slot_take && !slot_avail));
      assert (!(aw_push && valid[tail[TXN_W-1:0]]));
      assert (!(wb_sent && free[wb_sent_slot]));
      assert (!(slot_avail && free[slot_next]));
    end
  end

endmodule
