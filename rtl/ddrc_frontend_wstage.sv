// W staging buffer: gathers W beats into burst records and feeds the encoder.
module ddrc_frontend_wstage
  import ddrc_pkg::*;
#(
  parameter int SLOT_W = 3,
  parameter int TXN_W  = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 freeze,
  input  logic                 flush,
  input  logic                 stopped,

  // write addresses
  input  logic                 aw_push,
  input  logic [7:0]           aw_push_len,
  input  logic                 aw_head_valid,
  input  axi_addr_t            aw_head,
  output logic                 aw_pop,
  output logic                 beats_done,
  output logic [TXN_W-1:0]     beats_done_txn,

  // W beats
  input  logic                 w_valid,
  input  axi_w_t               w,
  input  logic [255:0]         w_flip,        // data bits to invert as the beat is stored
  output logic                 w_store,
  output logic                 w_ready,

  // patrol scrub
  input  logic                 scrub_valid,
  input  logic [BADDR_W-1:0]   scrub_addr,
  output logic                 scrub_ready,

  // write and scrub requests, in W order
  output logic                 wreq_valid,
  output logic                 wreq_queued,   // from the queue, not from this cycle's beat
  output logic [SLOT_W-1:0]    wreq_rec,
  output logic [BADDR_W-1:0]   wreq_addr,
  output logic [7:0]           wreq_id,
  output logic [TXN_W-1:0]     wreq_txn,
  output logic                 wreq_last,
  output logic                 wreq_partial,
  output logic                 wreq_scrub,
  input  logic                 wreq_load,
  input  logic [WB_SLOT_W-1:0] wreq_wb_slot,

  // request register
  input  logic                 req_write,     // a write request is presented now
  input  logic                 req_full,      // and it needs no read
  input  logic [SLOT_W-1:0]    req_rec,
  input  logic                 req_accept,

  // read-modify-write merge
  input  logic [WB_SLOT_W-1:0] merge_key,
  output logic                 merge_found,
  output logic [SLOT_W-1:0]    merge_rec,
  input  logic                 merge_start,
  input  logic [SLOT_W-1:0]    merge_start_rec,
  input  logic [RX_SLOT_W-1:0] merge_start_slot,
  input  logic                 s3_merge,
  input  logic [SLOT_W-1:0]    s3_rec,
  input  logic                 s3_half,
  input  logic                 s4_merge,
  input  logic [SLOT_W-1:0]    s4_rec,
  input  logic                 s4_half,
  input  logic                 corr_ce,
  input  logic                 corr_due,

  // encoder
  output logic                 enc_valid,
  output logic [WB_SLOT_W-1:0] enc_slot,
  output logic                 enc_half,
  output logic [7:0]           enc_fold,      // check bits of the burst address
  output logic                 enc_merge,
  output logic                 enc_skip,      // a merge that writes nothing
  output logic [255:0]         enc_data,
  output logic [31:0]          enc_strb,

  // write buffer
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_written_skip,

  // the other copy's staging read
  output staged_beat_t         peer_out,
  input  staged_beat_t         peer_in,

  // command unit
  output logic                 data_ready,
  output logic [WB_SLOT_W-1:0] data_ready_slot,
  output logic                 data_skip,
  output logic                 data_skip_scrub,
  output logic [TXN_W-1:0]     data_skip_txn,
  output logic                 merge_done,     // a merge was written or skipped
  output logic [RX_SLOT_W-1:0] merge_done_slot
);

  localparam int SLOTS = 1 << SLOT_W;

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  function automatic logic [SLOT_W-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOT_W-1:0] highest(input logic [SLOTS-1:0] bits);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (bits[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOT_W:0] ones(input logic [SLOTS-1:0] bits);
    logic [SLOT_W:0] count;
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + (SLOT_W + 1)'(bits[i]);
    end
    return count;
  endfunction

  // BURST RECORDS
  // A record holds one burst from its first W beat (or scrub request) until
  // both halves are in the WB or its skip is reported. Each half that has
  // data points to a beat slot. A full write frees a slot as soon as its
  // half is written; a merge keeps both until the end, because a flush
  // starts the merge again from its read.
  logic [SLOTS-1:0]                   rec_valid;
  logic [SLOTS-1:0]                   rec_accepted;
  logic [SLOTS-1:0]                   rec_rmw;
  logic [SLOTS-1:0]                   rec_scrub;
  logic [SLOTS-1:0]                   rec_merge;
  logic [SLOTS-1:0]                   rec_offered0;   // first half offered to the compare
  logic [SLOTS-1:0]                   rec_offered1;
  logic [SLOTS-1:0]                   rec_written0;   // first half reported written
  logic [SLOTS-1:0]                   rec_written1;
  logic [SLOTS-1:0]                   rec_has0;       // first half has a beat slot
  logic [SLOTS-1:0]                   rec_has1;
  logic [SLOT_W-1:0]                  rec_ptr0 [SLOTS];
  logic [SLOT_W-1:0]                  rec_ptr1 [SLOTS];
  logic [BADDR_W-1:0]                 rec_addr [SLOTS];
  logic [7:0]                         rec_id [SLOTS];
  logic [TXN_W-1:0]                   rec_txn [SLOTS];
  logic [SLOTS-1:0]                   rec_last;
  logic [WB_SLOT_W-1:0]               rec_wb_slot [SLOTS];
  logic [RX_SLOT_W-1:0]               rec_rx_slot [SLOTS];   // the merge's RX slot
  logic [SLOTS-1:0]                   slot_busy;

  // W WALKER
  logic             walk_active;
  logic             walk_drop;      // beats of a transaction answered SLVERR
  logic             walk_open;      // a record is gathering the current burst
  logic [SLOT_W-1:0] walk_rec;
  logic [TXN_W-1:0] walk_txn;
  logic [TXN_W-1:0] walk_next_txn;
  logic [7:0]       walk_id;
  logic [2:0]       walk_size;
  logic [1:0]       walk_burst;
  logic [8:0]       walk_left;
  logic [20:0]      walk_high;      // address bits 32:12, fixed in a transaction
  logic [11:0]      walk_low;
  logic [11:0]      walk_wrap;      // WRAP container minus one
  logic             walk_wrap_small; // WRAP container of 64 bytes or less
  logic             walk_revisit;   // a WRAP that comes back to its first burst
  logic             walk_first;     // no burst of the transaction closed yet

  // FIRST BURST OF A WRAP
  // A WRAP over more than one burst that starts inside a burst ends in that
  // same burst. Its record stays open meanwhile and closes with the last
  // beat, so the transaction writes the burst in one request.
  logic              wrap_pending;
  logic [SLOT_W-1:0] wrap_rec;
  logic [5:0]        wrap_burst;

  logic             beat;
  logic             store;
  logic             half;
  logic [11:0]      size_mask;
  logic [11:0]      aligned;
  logic [11:0]      step;
  logic [11:0]      next_low;
  logic             last_beat;
  logic             close;
  logic [SLOT_W-1:0] new_rec;
  logic [SLOT_W-1:0] new_slot;
  logic [SLOT_W-1:0] cur_rec;
  logic             reenter;        // the walker comes back to the held record
  logic             open_now;
  logic [SLOT_W-1:0] rec_now;
  logic             stash;
  logic             has_half;
  logic [SLOT_W-1:0] cur_slot;
  logic [SLOT_W-1:0] this_ptr;
  logic [SLOT_W-1:0] other_ptr;
  logic             other_has;
  logic [SLOTS-1:0] strb_full;
  logic [SLOTS-1:0] strb_cover;
  logic             full;
  logic             txn_end;
  logic             load;

  assign beat      = w_valid;
  assign store     = beat & walk_active & !walk_drop & !stopped;
  assign w_store   = store;
  assign half      = walk_low[5];
  assign size_mask = 12'((13'd1 << walk_size) - 13'd1);
  assign aligned   = walk_low & ~size_mask;
  assign step      = aligned + 12'(13'd1 << walk_size);
  assign last_beat = (walk_left == 9'd1);

  always_comb begin
    if (walk_burst == BURST_FIXED) begin
      next_low = walk_low;
    end else if (walk_burst == BURST_WRAP) begin
      next_low = (aligned & ~walk_wrap) | (step & walk_wrap);
    end else begin
      next_low = step;
    end
  end

  // The next beat leaves the burst when every address bit from the size up
  // to bit 5 is set. A WRAP container of 64 bytes or less never leaves it,
  // so its record closes only with the last beat.
  assign close = last_beat | (walk_burst == BURST_FIXED)
               | (!walk_wrap_small & (&(walk_low[5:0] | size_mask[5:0])));
  assign reenter  = !walk_open & wrap_pending & (walk_low[11:6] == wrap_burst);
  assign open_now = walk_open | reenter;
  assign rec_now  = walk_open ? walk_rec : wrap_rec;
  assign new_rec  = lowest(~rec_valid);
  assign new_slot = lowest(~slot_busy);
  assign cur_rec  = open_now ? rec_now : new_rec;
  assign has_half = open_now & (half ? rec_has1[rec_now] : rec_has0[rec_now]);
  assign cur_slot = !has_half ? new_slot : (half ? rec_ptr1[rec_now] : rec_ptr0[rec_now]);
  assign stash    = store & close & walk_first & walk_revisit & !last_beat;

  // The burst is full when this beat completes the strobes of its half
  // and the other half's slot already has all of its strobes. The beat
  // slots hold the strobes gathered so far.
  assign this_ptr  = half ? rec_ptr1[rec_now] : rec_ptr0[rec_now];
  assign other_ptr = half ? rec_ptr0[rec_now] : rec_ptr1[rec_now];
  assign other_has = open_now & (half ? rec_has0[rec_now] : rec_has1[rec_now]);
  assign full      = (has_half ? strb_cover[this_ptr] : (&w.strb)) & other_has & strb_full[other_ptr];
  assign txn_end = beat & walk_active & last_beat;
  assign load    = (!walk_active | txn_end) & aw_head_valid;
  assign aw_pop  = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active   <= 1'b0;
      walk_open     <= 1'b0;
      walk_first    <= 1'b0;
      wrap_pending  <= 1'b0;
      walk_next_txn <= '0;
    end else begin
      if (load) begin
        walk_next_txn <= walk_next_txn + 1'b1;
      end
      walk_active <= load | (walk_active & !txn_end);
      if (stopped || (store && close)) begin
        walk_open <= 1'b0;
      end else if (store) begin
        walk_open <= 1'b1;
      end
      if (load) begin
        walk_first <= 1'b1;
      end else if (store && close) begin
        walk_first <= 1'b0;
      end
      if (stopped || (store && close && last_beat)) begin
        wrap_pending <= 1'b0;
      end else if (stash) begin
        wrap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stash) begin
      wrap_rec   <= cur_rec;
      wrap_burst <= walk_low[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_drop  <= (aw_head.size > 3'd5) | (aw_head.burst == 2'b11);
      walk_txn   <= walk_next_txn;
      walk_id    <= aw_head.id;
      walk_size  <= aw_head.size;
      walk_burst <= aw_head.burst;
      walk_left  <= {1'b0, aw_head.len} + 9'd1;
      walk_high  <= aw_head.addr[32:12];
      walk_low   <= aw_head.addr[11:0];
      walk_wrap  <= 12'((({4'd0, aw_head.len} + 13'd1) << aw_head.size) - 13'd1);
      walk_wrap_small <= (aw_head.burst == BURST_WRAP)
                       & (((({4'd0, aw_head.len} + 13'd1) << aw_head.size) - 13'd1) <= 13'd63);
      walk_revisit    <= (aw_head.burst == BURST_WRAP) & (aw_head.addr[5:0] != 6'd0)
                       & (((({4'd0, aw_head.len} + 13'd1) << aw_head.size) - 13'd1) > 13'd63);
    end else if (beat) begin
      walk_left <= walk_left - 9'd1;
      walk_low  <= next_low;
    end
    if (store) begin
      walk_rec <= cur_rec;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_done <= 1'b0;
    end else begin
      beats_done <= txn_end;
    end
  end

  always_ff @(posedge clk) begin
    beats_done_txn <= walk_txn;
  end

  // STAGING STORAGE
  logic [SLOT_W-1:0] read_slot;
  logic [255:0]      read_data;
  logic [31:0]       read_strb;
  logic [31:0]       read_parity;
  logic              mend;
  logic [SLOT_W-1:0] mend_slot;
  logic [31:0]       mend_bytes;
  staged_beat_t      mend_beat;

  ddrc_frontend_stage #(
    .SLOT_W (SLOT_W)
  ) u_stage (
    .clk         (clk),
    .write       (store),
    .write_slot  (cur_slot),
    .write_first (!has_half),
    .write_data  (w.data ^ w_flip),
    .write_strb  (w.strb),
    .write_parity (w.parity),
    .mend        (mend),
    .mend_slot   (mend_slot),
    .mend_bytes  (mend_bytes),
    .mend_data   (mend_beat.data),
    .mend_parity (mend_beat.parity),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .read_strb   (read_strb),
    .read_parity (read_parity),
    .strb_full   (strb_full),
    .strb_cover  (strb_cover)
  );

  // PATROL SCRUB INTAKE
  // A scrub takes a record with no beat slots. It waits in scrub_hold for a
  // cycle in which no W burst enters the request queue.
  logic              capture;
  logic [SLOT_W-1:0] scrub_rec;
  logic              scrub_hold;
  logic [SLOT_W-1:0] scrub_hold_rec;
  logic              push_write;
  logic              push_scrub;

  assign capture    = scrub_valid & scrub_ready;
  assign scrub_rec  = highest(~rec_valid);
  assign push_write = store & close & !stash;
  assign push_scrub = scrub_hold & !push_write;

  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      scrub_hold <= 1'b0;
    end else if (capture) begin
      scrub_hold <= 1'b1;
    end else if (push_scrub) begin
      scrub_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      scrub_hold_rec <= scrub_rec;
    end
  end

  // REQUEST QUEUE
  // A burst that closes while the queue is empty is offered in the same
  // cycle, which keeps the slot lifetime within what eight slots cover.
  logic [SLOT_W-1:0]            queue [SLOTS];
  logic [SLOT_W:0]              queue_head;
  logic [SLOT_W:0]              queue_tail;
  logic                         queue_empty;
  logic                         bypass;
  logic                         enqueue;
  logic [SLOT_W-1:0]            head_rec;

  assign queue_empty = (queue_head == queue_tail);
  assign bypass      = queue_empty & push_write;
  assign enqueue     = (push_write & !(bypass & wreq_load)) | push_scrub;
  assign head_rec    = queue[queue_head[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (wreq_load && !queue_empty) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_write) begin
      queue[queue_tail[SLOT_W-1:0]] <= cur_rec;
    end else if (push_scrub) begin
      queue[queue_tail[SLOT_W-1:0]] <= scrub_hold_rec;
    end
  end

  // Record reads through decoded selects
  logic [SLOTS-1:0]   head_select;
  logic [BADDR_W-1:0] head_addr;
  logic [7:0]         head_id;
  logic [TXN_W-1:0]   head_txn;

  always_comb begin
    head_select = '0;
    head_select[head_rec] = 1'b1;
    head_addr = '0;
    head_id   = '0;
    head_txn  = '0;
    for (int r = 0; r < SLOTS; r++) begin
      head_addr = head_addr | (rec_addr[r] & {BADDR_W{head_select[r]}});
      head_id   = head_id | (rec_id[r] & {8{head_select[r]}});
      head_txn  = head_txn | (rec_txn[r] & {TXN_W{head_select[r]}});
    end
  end

  always_comb begin
    if (bypass) begin
      wreq_rec     = cur_rec;
      wreq_addr    = {walk_high, walk_low[11:6]};
      wreq_id      = walk_id;
      wreq_txn     = walk_txn;
      wreq_last    = last_beat;
      wreq_partial = !full;
      wreq_scrub   = 1'b0;
    end else begin
      wreq_rec     = head_rec;
      wreq_addr    = head_addr;
      wreq_id      = head_id;
      wreq_txn     = head_txn;
      wreq_last    = |(rec_last & head_select);
      wreq_partial = |(rec_rmw & head_select);
      wreq_scrub   = |(rec_scrub & head_select);
    end
  end

  assign wreq_valid  = !queue_empty | push_write;
  assign wreq_queued = !queue_empty;

  // MERGE LOOKUP
  logic [SLOTS-1:0] merge_match;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      merge_match[r] = rec_valid[r] & rec_accepted[r] & rec_rmw[r] & !rec_merge[r]
                     & (rec_wb_slot[r] == merge_key);
    end
  end

  assign merge_found = |merge_match;
  assign merge_rec   = lowest(merge_match);

  // MERGE DECISION
  // The first half of a merge reaches the encoder while the second is in
  // the correction stage, so both halves' syndromes are known before the
  // first half is offered. An uncorrectable error, or a scrub that found
  // nothing to correct, offers the first half marked as a skip instead, and
  // the second half not at all. The record, its slots and the WR are let go
  // only when the write buffer reports the skip, so that a compare that
  // cancels the skip loses nothing.
  logic              half0_ce;
  logic              half0_due;
  logic              skip_second;
  logic              first_half;
  logic              skip_now;
  logic              merge_offer;

  always_ff @(posedge clk) begin
    if (s3_merge && !s3_half) begin
      half0_ce  <= corr_ce;
      half0_due <= corr_due;
    end
  end

  assign first_half  = s4_merge & !s4_half;
  assign skip_now    = half0_due | corr_due | (rec_scrub[s4_rec] & !(half0_ce | corr_ce));
  assign merge_offer = s4_merge & (s4_half ? !skip_second : 1'b1);
  assign enc_skip    = first_half & skip_now;

  always_ff @(posedge clk) begin
    if (rst || flush || stopped) begin
      skip_second <= 1'b0;
    end else if (first_half) begin
      skip_second <= skip_now;
    end
  end

  // ENCODER SCHEDULE
  // The half to encode in the next cycle is planned one cycle ahead from
  // registered state, so that the staging read is selected by registers: a
  // merge half now in the correction stage, the second half of a write
  // offered now, or a half that an earlier offer left behind. With no plan,
  // the write whose request is accepted in the cycle itself is encoded.
  // Late conditions (hold, the merge decision, the accept) only decide
  // whether the half is offered.
  //
  // A full write presented while a plan runs is planned for the next cycle
  // before its accept is known (plan_late). If it is not accepted by then,
  // it is offered only in its accept cycle, as without a plan. Left to the
  // search for halves left behind, it would start two cycles after its
  // accept, and every later write of a stream would meet a running plan.
  logic              plan_valid;
  logic              plan_merge;
  logic [SLOT_W-1:0] plan_rec;
  logic              plan_half;
  logic [SLOT_W-1:0] plan_ptr;
  logic              plan_still;
  logic              plan_late;     // planned for the request register
  logic [SLOTS-1:0]  offer_wait;
  logic              offer_any;
  logic [SLOT_W-1:0] offer_rec;
  logic [SLOT_W-1:0] enc_rec;
  logic [SLOT_W-1:0] spec_ptr;
  logic              spec_offer;
  logic              spec_late;

  // Slot of the first half of the write that the request register takes,
  // kept with it. When the closing beat itself opens that half (a WRAP
  // that starts in the second half), the half waits for a later plan.
  logic spec_ptr_ok;

  always_ff @(posedge clk) begin
    if (wreq_load) begin
      spec_ptr    <= queue_empty ? rec_ptr0[rec_now] : rec_ptr0[head_rec];
      spec_ptr_ok <= !(bypass && !half && !has_half);
    end
  end

  assign spec_offer = req_write & req_full & req_accept & spec_ptr_ok;
  assign spec_late  = req_write & req_full & spec_ptr_ok & plan_valid & !(plan_late & !plan_still);
  assign plan_still = rec_valid[plan_rec] & rec_accepted[plan_rec]
                    & !(plan_half ? rec_offered1[plan_rec] : rec_offered0[plan_rec]);

  always_comb begin
    if (plan_valid) begin
      enc_rec   = plan_rec;
      enc_half  = plan_half;
      enc_merge = plan_merge;
      read_slot = plan_ptr;
    end else begin
      enc_rec   = req_rec;
      enc_half  = 1'b0;
      enc_merge = 1'b0;
      read_slot = spec_ptr;
    end
  end

  assign enc_valid = !freeze & (plan_valid ? (plan_merge ? merge_offer : (plan_still | (plan_late & spec_offer)))
                                           : spec_offer);
  // The address check bits are made here rather than kept per record
  logic [SLOTS-1:0]   enc_select;
  logic [BADDR_W-1:0] enc_addr;

  always_comb begin
    enc_select = '0;
    enc_select[enc_rec] = 1'b1;
    enc_addr = '0;
    for (int r = 0; r < SLOTS; r++) begin
      enc_addr = enc_addr | (rec_addr[r] & {BADDR_W{enc_select[r]}});
    end
  end

  assign enc_slot  = rec_wb_slot[enc_rec];
  assign enc_fold  = ecc_fold(enc_addr, 4'd0);
  assign enc_data  = read_data;
  assign enc_strb  = (enc_half ? rec_has1[enc_rec] : rec_has0[enc_rec]) ? read_strb : '0;

  // Halves left behind, leaving out the record of a running plan. Without a
  // plan the request register's record must stay eligible, because an
  // accept that met a busy plan leaves that record with no other way in.
  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      offer_wait[r] = rec_valid[r] & rec_accepted[r] & !rec_rmw[r] & !(rec_offered0[r] & rec_offered1[r])
                    & !(plan_valid & (SLOT_W'(r) == plan_rec));
    end
  end

  assign offer_any = |offer_wait;
  assign offer_rec = lowest(offer_wait);

  always_ff @(posedge clk) begin
    if (rst || flush || stopped) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= s3_merge | (enc_valid & !enc_merge & !enc_half) | offer_any | spec_late;
    end
  end

  always_ff @(posedge clk) begin
    plan_late <= !s3_merge & !(enc_valid && !enc_merge && !enc_half) & !offer_any;
    if (s3_merge) begin
      plan_merge <= 1'b1;
      plan_rec   <= s3_rec;
      plan_half  <= s3_half;
      plan_ptr   <= s3_half ? rec_ptr1[s3_rec] : rec_ptr0[s3_rec];
    end else if (enc_valid && !enc_merge && !enc_half) begin
      plan_merge <= 1'b0;
      plan_rec   <= enc_rec;
      plan_half  <= 1'b1;
      plan_ptr   <= rec_ptr1[enc_rec];
    end else if (offer_any) begin
      plan_merge <= 1'b0;
      plan_rec   <= offer_rec;
      plan_half  <= rec_offered0[offer_rec];
      plan_ptr   <= rec_offered0[offer_rec] ? rec_ptr1[offer_rec] : rec_ptr0[offer_rec];
    end else begin
      plan_merge <= 1'b0;
      plan_rec   <= req_rec;
      plan_half  <= 1'b0;
      plan_ptr   <= spec_ptr;
    end
  end

  // PARITY CHECK AND MEND
  // A byte that fails here and passes in the other copy is rewritten from
  // the other copy's half two cycles after the read. Its encoded half has
  // disagreed at the write data compare by then, and the recovery encodes
  // it again.
  logic              sent_valid;
  logic [SLOT_W-1:0] sent_slot;
  logic [31:0]       sent_fail;
  logic              held_valid;
  logic [31:0]       held_fail;
  logic [31:0]       read_fail;
  logic [31:0]       peer_fail;
  logic              mend_want;
  logic              mend_wait;

  for (genvar b = 0; b < 32; b++) begin : g_parity
    assign read_fail[b] = enc_strb[b] & (^{read_data[8*b +: 8], read_parity[b]});
    assign peer_fail[b] = ^{mend_beat.data[8*b +: 8], mend_beat.parity[b]};
  end

  // The mend shares the write port, so it waits for a cycle without a W
  // beat. A beat into the slot itself supersedes it.
  assign mend_bytes = held_fail & ~peer_fail;
  assign mend_want  = held_valid & (|mend_bytes);
  assign mend       = mend_want & !store;
  assign mend_wait  = mend_want & store & (cur_slot != mend_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      sent_valid <= enc_valid;
      if (!mend_wait) begin
        held_valid <= sent_valid & (|sent_fail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      peer_out.data   <= read_data;
      peer_out.parity <= read_parity;
      sent_slot       <= read_slot;
      sent_fail       <= read_fail;
    end
    if (sent_valid && !mend_wait) begin
      mend_slot <= sent_slot;
      held_fail <= sent_fail;
      mend_beat <= peer_in;
    end
  end

  // WRITE BUFFER REPORTS
  logic [SLOTS-1:0]  written_match;
  logic              written_hit;
  logic [SLOT_W-1:0] written_rec;
  logic              completion;
  logic [SLOTS-1:0]  half_has;
  logic [SLOTS-1:0]  other_written;

  assign half_has      = wb_written_half ? rec_has1 : rec_has0;
  assign other_written = wb_written_skip ? '1 : (wb_written_half ? rec_written0 : rec_written1);

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      written_match[r] = wb_written & rec_valid[r] & rec_accepted[r] & (rec_wb_slot[r] == wb_written_slot);
    end
  end

  assign written_hit = |written_match;
  assign written_rec = lowest(written_match);
  assign completion  = |(written_match & other_written);

  // RECORD UPDATE
  logic [SLOTS-1:0]      valid_next;
  logic [SLOTS-1:0]      accepted_next;
  logic [SLOTS-1:0]      rmw_next;
  logic [SLOTS-1:0]      scrub_next;
  logic [SLOTS-1:0]      merge_next;
  logic [SLOTS-1:0]      offered0_next;
  logic [SLOTS-1:0]      offered1_next;
  logic [SLOTS-1:0]      written0_next;
  logic [SLOTS-1:0]      written1_next;
  logic [SLOTS-1:0]      has0_next;
  logic [SLOTS-1:0]      has1_next;
  logic [SLOTS-1:0]      busy_next;

  always_comb begin
    valid_next    = rec_valid;
    accepted_next = rec_accepted;
    rmw_next      = rec_rmw;
    scrub_next    = rec_scrub;
    merge_next    = rec_merge;
    offered0_next = rec_offered0;
    offered1_next = rec_offered1;
    written0_next = rec_written0;
    written1_next = rec_written1;
    has0_next     = rec_has0;
    has1_next     = rec_has1;
    busy_next     = slot_busy;

    // W beat
    if (store) begin
      if (!open_now) begin
        valid_next[new_rec]    = 1'b1;
        accepted_next[new_rec] = 1'b0;
        rmw_next[new_rec]      = 1'b0;
        scrub_next[new_rec]    = 1'b0;
        merge_next[new_rec]    = 1'b0;
        offered0_next[new_rec] = 1'b0;
        offered1_next[new_rec] = 1'b0;
        written0_next[new_rec] = 1'b0;
        written1_next[new_rec] = 1'b0;
        has0_next[new_rec]     = 1'b0;
        has1_next[new_rec]     = 1'b0;
      end
      if (half) begin
        has1_next[cur_rec] = 1'b1;
      end else begin
        has0_next[cur_rec] = 1'b1;
      end
      busy_next[cur_slot] = 1'b1;
      if (close) begin
        rmw_next[cur_rec] = !full;
      end
    end

    // scrub request
    if (capture) begin
      valid_next[scrub_rec]    = 1'b1;
      accepted_next[scrub_rec] = 1'b0;
      rmw_next[scrub_rec]      = 1'b1;
      scrub_next[scrub_rec]    = 1'b1;
      merge_next[scrub_rec]    = 1'b0;
      offered0_next[scrub_rec] = 1'b0;
      offered1_next[scrub_rec] = 1'b0;
      written0_next[scrub_rec] = 1'b0;
      written1_next[scrub_rec] = 1'b0;
      has0_next[scrub_rec]     = 1'b0;
      has1_next[scrub_rec]     = 1'b0;
    end

    if (req_write && req_accept) begin
      accepted_next[req_rec] = 1'b1;
    end

    if (merge_start) begin
      merge_next[merge_start_rec] = 1'b1;
    end

    if (enc_valid) begin
      if (enc_half) begin
        offered1_next[enc_rec] = 1'b1;
      end else begin
        offered0_next[enc_rec] = 1'b1;
      end
    end

    // half written
    // The report also marks its half offered, because a copy flushed alone
    // can have dropped the offer of a half already on its way to the WB.
    if (written_hit) begin
      if (wb_written_half) begin
        offered1_next[written_rec] = 1'b1;
        written1_next[written_rec] = 1'b1;
        if (!rec_rmw[written_rec] && rec_has1[written_rec]) begin
          busy_next[rec_ptr1[written_rec]] = 1'b0;
        end
      end else begin
        offered0_next[written_rec] = 1'b1;
        written0_next[written_rec] = 1'b1;
        if (!rec_rmw[written_rec] && rec_has0[written_rec]) begin
          busy_next[rec_ptr0[written_rec]] = 1'b0;
        end
      end
    end

    // record done: merged data written, or skip reported
    if (completion) begin
      valid_next[written_rec] = 1'b0;
      if (rec_rmw[written_rec]) begin
        if (rec_has0[written_rec]) begin
          busy_next[rec_ptr0[written_rec]] = 1'b0;
        end
        if (rec_has1[written_rec]) begin
          busy_next[rec_ptr1[written_rec]] = 1'b0;
        end
      end
    end

    // A flush drops what the encoder offered and was not written, and a
    // merge waits for its read again. Written halves stay written, because
    // a flush on one rail alone must not lose a report that the other copy
    // takes. A merge encodes both halves again and completes on the first
    // report that finds the other half written.
    if (flush) begin
      merge_next    = '0;
      offered0_next = offered0_next & written0_next;
      offered1_next = offered1_next & written1_next;
    end

    if (stopped) begin
      valid_next = '0;
      busy_next  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
      slot_busy <= '0;
    end else begin
      rec_valid <= valid_next;
      slot_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    rec_accepted <= accepted_next;
    rec_rmw      <= rmw_next;
    rec_scrub    <= scrub_next;
    rec_merge    <= merge_next;
    rec_offered0 <= offered0_next;
    rec_offered1 <= offered1_next;
    rec_written0 <= written0_next;
    rec_written1 <= written1_next;
    rec_has0     <= has0_next;
    rec_has1     <= has1_next;
  end

  always_ff @(posedge clk) begin
    if (store && !open_now) begin
      rec_addr[new_rec] <= {walk_high, walk_low[11:6]};
      rec_id[new_rec]   <= walk_id;
      rec_txn[new_rec]  <= walk_txn;
    end
    if (store && !has_half) begin
      if (half) begin
        rec_ptr1[cur_rec] <= cur_slot;
      end else begin
        rec_ptr0[cur_rec] <= cur_slot;
      end
    end
    if (store && close) begin
      rec_last[cur_rec] <= last_beat;
    end
    if (capture) begin
      rec_addr[scrub_rec] <= scrub_addr;
      rec_id[scrub_rec]   <= '0;
      rec_txn[scrub_rec]  <= '0;
      rec_last[scrub_rec] <= 1'b0;
    end
    if (wreq_load) begin
      rec_wb_slot[wreq_rec] <= wreq_wb_slot;
    end
    if (merge_start) begin
      rec_rx_slot[merge_start_rec] <= merge_start_slot;
    end
  end

  // COMMAND UNIT EVENTS
  // A merge that is written or skipped also lets its RX slot go.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready <= 1'b0;
      data_skip  <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      data_ready <= completion & !wb_written_skip;
      data_skip  <= completion & wb_written_skip;
      merge_done <= completion & rec_rmw[written_rec];
    end
  end

  always_ff @(posedge clk) begin
    merge_done_slot <= rec_rx_slot[written_rec];
    data_ready_slot <= rec_wb_slot[written_rec];
    data_skip_scrub <= rec_scrub[written_rec];
    data_skip_txn   <= rec_txn[written_rec];
  end

  // W AND SCRUB CREDITS
  // A ready in cycle t brings a beat in t+2. Every beat that may still
  // arrive is counted as needing a new record and a new slot, and so is a
  // beat of this cycle even when it is dropped. The free counts come from
  // the registered state, and the frees of this cycle, which arrive late
  // with the write buffer report, only select among thresholds worked out
  // early.
  logic [12:0]      owed;          // W beats of accepted AWs not yet arrived
  logic [12:0]      owed_next;
  logic [4:1]       owed_at_least; // owed is 1, 2, 3 or 4 and more
  logic             owed_ok;
  logic             ready_prev;
  logic [1:0]       outstanding;
  logic [SLOT_W:0]  slots_free;
  logic [SLOT_W:0]  recs_free;
  logic [SLOT_W:0]  slots_need;
  logic [SLOT_W:0]  recs_need;
  logic             write_frees;   // a full write's half is written
  logic             merge_frees_1; // a completed merge frees one slot or more
  logic             merge_frees_2;
  logic [2:1]       slots_freed;   // at least 1, 2 slots freed in this cycle
  logic             recs_freed;
  logic             slots_ok;
  logic             recs_ok;
  logic             scrub_ok;
  logic             w_ready_next;
  logic             scrub_ready_next;

  assign outstanding = 2'(w_ready) + 2'(ready_prev);
  assign slots_free  = ones(~slot_busy);
  assign recs_free   = ones(~rec_valid);
  assign slots_need  = (SLOT_W + 1)'(outstanding) + (SLOT_W + 1)'(beat & !has_half) + (SLOT_W + 1)'(1);
  assign recs_need   = (SLOT_W + 1)'(outstanding) + (SLOT_W + 1)'(beat & !walk_open)
                     + (SLOT_W + 1)'(capture) + (SLOT_W + 1)'(1);

  assign write_frees   = |(written_match & ~rec_rmw & half_has);
  assign merge_frees_1 = |(written_match & other_written & rec_rmw & (rec_has0 | rec_has1));
  assign merge_frees_2 = |(written_match & other_written & rec_rmw & rec_has0 & rec_has1);

  // A merge frees only on completion, and one report comes per cycle
  assign slots_freed[1] = write_frees | merge_frees_1;
  assign slots_freed[2] = merge_frees_2;
  assign recs_freed     = completion;

  assign slots_ok = (slots_free >= slots_need)
                  | ((slots_free + (SLOT_W + 1)'(1) >= slots_need) & slots_freed[1])
                  | ((slots_free + (SLOT_W + 1)'(2) >= slots_need) & slots_freed[2]);
  assign recs_ok  = (recs_free >= recs_need)
                  | ((recs_free + (SLOT_W + 1)'(1) >= recs_need) & recs_freed);

  // A scrub leaves a record for a W beat granted in the same cycle. Its
  // check counts two beats granted whatever w_ready was, and scrub_ready
  // ignores hold, so that a copy held alone on its rail cannot miss a scrub
  // that the other copy captures.
  logic [SLOT_W:0] scrub_need;

  assign scrub_need = (SLOT_W + 1)'(4) + (SLOT_W + 1)'(beat & !walk_open);
  assign scrub_ok   = (recs_free >= scrub_need) | ((recs_free + (SLOT_W + 1)'(1) >= scrub_need) & recs_freed);

  // The beats of an AW count from the cycle after it arrives. The
  // thresholds use counts saturated at seven.
  logic [2:0] owed_low;
  logic [2:0] aw_beats_low;
  logic [3:0] owed_low_next;

  assign owed_next     = owed + (aw_push ? ({5'd0, aw_push_len} + 13'd1) : 13'd0) - 13'(beat);
  assign owed_ok       = owed_at_least[3'(outstanding) + 3'(beat) + 3'd1];
  assign owed_low      = (owed[12:3] != '0) ? 3'd7 : owed[2:0];
  assign aw_beats_low  = !aw_push ? 3'd0 : ((aw_push_len >= 8'd6) ? 3'd7 : 3'(aw_push_len[2:0] + 3'd1));
  assign owed_low_next = {1'b0, owed_low} + {1'b0, aw_beats_low} - 4'(beat);

  assign w_ready_next     = !freeze & owed_ok & (stopped | (slots_ok & recs_ok));
  assign scrub_ready_next = !stopped & !capture & !(scrub_hold & !push_scrub) & scrub_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed          <= '0;
      owed_at_least <= '0;
      w_ready       <= 1'b0;
      ready_prev    <= 1'b0;
      scrub_ready   <= 1'b0;
    end else begin
      owed <= owed_next;
      for (int k = 1; k <= 4; k++) begin
        owed_at_least[k] <= (owed_low_next >= 4'(k));
      end
      w_ready     <= w_ready_next;
      ready_prev  <= w_ready;
      scrub_ready <= scrub_ready_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat && !walk_active));
      assert (!(beat && walk_active && (w.last != last_beat)));
      assert (!(store && !has_half && slot_busy[new_slot]));
      assert (!(store && !open_now && rec_valid[new_rec]));
      assert (!(capture && rec_valid[scrub_rec]));
      assert (!(capture && store && !open_now && new_rec == scrub_rec));
      assert (!(load && wrap_pending && !txn_end));
    end
  end

endmodule
