// Request queue, bank state, open-page scheduler, refresh and DDR5 command encoding.
module ddrc_cmd
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  cfg_t                 cfg,
  input  logic                 init_done,
  input  logic                 hold,
  input  logic                 phy_hold,
  input  logic                 flush,

  // refresh that left the block
  input  logic                 refresh_sent,
  input  logic                 refresh_sent_all,
  input  logic [1:0]           refresh_sent_index,

  // enqueue, from an accepted request or a replay
  input  logic                 enq_valid,
  input  breq_t                enq_req,
  input  logic [TAG_W-1:0]     enq_tag,
  input  logic                 enq_data_ready,
  output logic                 enq_space,
  output logic                 enq_read_space,

  // read-modify-write data merged into the WB, or no write needed
  input  logic                 data_ready,
  input  logic [WB_SLOT_W-1:0] data_ready_slot,
  input  logic                 data_skip,

  // RX slots still holding undelivered data
  input  logic [RX_SLOTS-1:0]  rx_busy,

  // command word fields, registered
  output logic [3:0][13:0]     ca,
  output logic [3:0]           cs_n,
  output logic                 cas_valid,
  output logic                 cas_write,
  output logic                 cas_rmw,
  output logic [BADDR_W-1:0]   cas_addr,
  output logic [TAG_W-1:0]     cas_tag,
  output logic [WB_SLOT_W-1:0] cas_slot,
  output breq_t                cas_req,
  output logic                 queue_empty
);

  // The scheduler has two register stages. Stage one registers, for every
  // entry, whether its CAS or ACT is legal in the next cycle, and for every
  // bank whether a PRE is. Stage two picks among them and loads the command
  // word. A
  // ready bit is therefore one cycle old when used and does not know the
  // command picked in that cycle, so stage two keeps every rule that the
  // previous command could break: no CAS after a CAS, PRE or PREab, no ACT
  // after an ACT, REFab or PREab, no PRE after a CAS, PRE, REF or PREab, and
  // no refresh command after any row command or CAS. An ACT to the bank
  // index of a pending REFsb is left out in stage one instead, so that a
  // REFsb does not hold off the ACTs to other indices. The bank state takes
  // in a command one cycle after it was picked and adds it in until then,
  // which keeps the bank timers off the path from the pick.

  localparam int AGE_BITS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;
  localparam int COUNT_W  = 6;
  localparam int RX_SPARE = 4;     // RX slots that a plain RD must leave free
  localparam int READ_GAP = 2;     // queue entries kept from plain reads
  localparam int IDLE_CLOSE = 64;  // empty queue cycles before open rows are closed

  localparam logic [1:0] RFSH_PREPB = 2'd0;
  localparam logic [1:0] RFSH_REFSB = 2'd1;
  localparam logic [1:0] RFSH_PREAB = 2'd2;
  localparam logic [1:0] RFSH_REFAB = 2'd3;

  localparam logic [4:0] CA_RD    = 5'b11101;
  localparam logic [4:0] CA_WR    = 5'b01101;
  localparam logic [4:0] CA_PREPB = 5'b11011;
  localparam logic [4:0] CA_PREAB = 5'b01011;
  localparam logic [4:0] CA_REF   = 5'b10011;

  // Age bit of the pair low < high, set when entry low arrived first
  function automatic int age_index(input int low, input int high);
    return low * (2 * QUEUE_DEPTH - low - 1) / 2 + high - low - 1;
  endfunction

  // ENTRIES
  logic [QUEUE_DEPTH-1:0]                  valid_q;
  breq_t [QUEUE_DEPTH-1:0]                 req_q;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0]       tag_q;
  logic [QUEUE_DEPTH-1:0]                  rd_pending_q;   // next CAS is a RD
  logic [QUEUE_DEPTH-1:0]                  wr_pending_q;   // data in the WB, next CAS is a WR
  logic [QUEUE_DEPTH-1:0]                  hit_q;          // row is the open row of its bank
  logic [QUEUE_DEPTH-1:0]                  open_q;         // bank is open, on any row
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] dep_q;          // older entries that must leave first
  logic [QUEUE_DEPTH-1:0]                  blocked_q;      // an older entry in dep_q is still queued
  logic [AGE_BITS-1:0]                     age_q;

  logic [QUEUE_DEPTH-1:0][4:0]             entry_bank;     // {bank, bank group}
  logic [QUEUE_DEPTH-1:0][1:0]             entry_index;    // bank index
  logic [QUEUE_DEPTH-1:0][31:0]            entry_bank_hot;
  logic [QUEUE_DEPTH-1:0][15:0]            entry_row;
  logic [QUEUE_DEPTH-1:0]                  entry_writes;   // write, partial write or scrub
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_bank[i]   = {map_ba(req_q[i].addr), map_bg(req_q[i].addr)};
    assign entry_index[i]  = map_ba(req_q[i].addr);
    assign entry_row[i]    = map_row(req_q[i].addr);
    assign entry_writes[i] = req_q[i].write | req_q[i].partial | req_q[i].scrub;

    for (genvar b = 0; b < 32; b++) begin : g_bank
      assign entry_bank_hot[i][b] = (entry_bank[i] == 5'(b));
    end

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_age
      if (j < i) begin : g_low
        assign older[i][j] = age_q[age_index(j, i)];
      end else if (j > i) begin : g_high
        assign older[i][j] = !age_q[age_index(i, j)];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // COMMAND OF THE PREVIOUS CYCLE
  logic             cas_prev_q;
  logic             cas_write_prev_q;
  logic [4:0]       cas_bank_prev_q;
  logic             act_prev_q;
  logic             pre_prev_q;
  logic             preab_prev_q;
  logic             refsb_prev_q;
  logic             refab_prev_q;
  logic             row_prev_q;
  logic [4:0]       row_bank_prev_q;
  logic [15:0]      row_row_prev_q;

  // BANK STATE
  logic [31:0]       bank_open;
  logic [31:0][15:0] bank_row;
  logic [31:0]       bank_cas_ok;
  logic [31:0]       bank_act_ok;
  logic [31:0]       bank_pre_ok;
  logic [31:0]       bank_closed_ok;
  logic [7:0]        group_rd_ok;
  logic [7:0]        group_wr_ok;
  logic [3:0]        index_refsb_ok;
  logic              refab_ok;
  logic [3:0]        refsb_pending;
  logic              refab_pending;

  ddrc_cmd_bank u_bank (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .t_rcd         (cfg.t_rcd),
    .t_rp          (cfg.t_rp),
    .t_ras         (cfg.t_ras),
    .t_rc          (cfg.t_rc),
    .t_rrd_s       (cfg.t_rrd_s),
    .t_rrd_l       (cfg.t_rrd_l),
    .t_faw         (cfg.t_faw),
    .t_ccd_s       (cfg.t_ccd_s),
    .t_ccd_l       (cfg.t_ccd_l),
    .t_ccd_l_wr    (cfg.t_ccd_l_wr),
    .t_rtp         (cfg.t_rtp),
    .t_wr          (cfg.t_wr),
    .t_rtw         (cfg.t_rtw),
    .t_wtr_s       (cfg.t_wtr_s),
    .t_wtr_l       (cfg.t_wtr_l),
    .t_rfc_sb      (cfg.t_rfc_sb),
    .t_rfc_ab      (cfg.t_rfc_ab),
    .cmd_cas       (cas_prev_q),
    .cmd_cas_write (cas_write_prev_q),
    .cmd_cas_bank  (cas_bank_prev_q),
    .cmd_act       (act_prev_q),
    .cmd_pre       (pre_prev_q),
    .cmd_row_bank  (row_bank_prev_q),
    .cmd_act_row   (row_row_prev_q),
    .cmd_preab     (preab_prev_q),
    .refresh_sent       (refresh_sent),
    .refresh_sent_all   (refresh_sent_all),
    .refresh_sent_index (refresh_sent_index),
    .refsb_pending      (refsb_pending),
    .refab_pending      (refab_pending),
    .open          (bank_open),
    .open_row      (bank_row),
    .cas_ok        (bank_cas_ok),
    .act_ok        (bank_act_ok),
    .pre_ok        (bank_pre_ok),
    .closed_ok     (bank_closed_ok),
    .rd_ok         (group_rd_ok),
    .wr_ok         (group_wr_ok),
    .refsb_ok      (index_refsb_ok),
    .refab_ok      (refab_ok)
  );

  // REFRESH
  logic [3:0] interest;
  logic [1:0] last_index_q;
  logic       refsb_go;
  logic       preab_go;
  logic       refab_go;
  logic       target_valid;
  logic [1:0] target;
  logic       urgent;
  logic       ab_active;
  logic       ab_soon;
  logic       ab_precharge;
  logic       ab_refresh;
  logic [4:0] rfsh_bank_q;
  logic       rfsh_valid_q;
  logic [1:0] rfsh_kind_q;
  logic       refsb_next;    // REFsb offered to stage two
  logic [3:0] stream_next_q; // bank index that a stream enters next

  ddrc_cmd_refresh u_refresh (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .t_refi       (cfg.t_refi),
    .t_rcd        (cfg.t_rcd),
    .t_rp         (cfg.t_rp),
    .refresh_en   (cfg.refresh_en),
    .refresh_ab   (cfg.refresh_ab),
    .refresh_2x   (cfg.refresh_2x),
    .interest     (interest),
    .last_index   (last_index_q),
    .stream_next  (stream_next_q),
    .refsb_go     (refsb_go),
    .refsb_index  (rfsh_bank_q[4:3]),
    .preab_go     (preab_go),
    .refab_go     (refab_go),
    .refresh_sent       (refresh_sent),
    .refresh_sent_all   (refresh_sent_all),
    .refresh_sent_index (refresh_sent_index),
    .refsb_pending      (refsb_pending),
    .refab_pending      (refab_pending),
    .target_valid (target_valid),
    .target       (target),
    .urgent       (urgent),
    .ab_active    (ab_active),
    .ab_soon      (ab_soon),
    .ab_precharge (ab_precharge),
    .ab_refresh   (ab_refresh)
  );

  // INPUT REGISTER
  // Requests are written into the queue one cycle after they arrive, which
  // keeps the late req_accept away from the entry enables. A full write may
  // see its data_ready while it is still on its way in.
  logic             in_valid_q;
  breq_t            in_req_q;
  logic [TAG_W-1:0] in_tag_q;
  logic             in_data_ready_q;
  logic             enq_full_write;
  logic             enq_data_now;

  assign enq_full_write = enq_req.write & !enq_req.partial & !enq_req.scrub;
  assign enq_data_now   = enq_data_ready
                        | (data_ready & enq_full_write & (data_ready_slot == enq_req.wb_slot));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= enq_valid;
    end
  end

  // Every use of the input register is qualified by in_valid_q, so it loads
  // in every cycle and enq_valid only reaches the valid bit.
  always_ff @(posedge clk) begin
    in_req_q        <= enq_req;
    in_tag_q        <= enq_tag;
    in_data_ready_q <= enq_data_now;
  end

  logic [4:0]  in_bank;
  logic [15:0] in_row;
  logic        in_rmw;
  logic        in_writes;
  logic        in_data_now;
  logic        in_hit;
  logic        in_open;

  assign in_bank     = {map_ba(in_req_q.addr), map_bg(in_req_q.addr)};
  assign in_row      = map_row(in_req_q.addr);
  assign in_rmw      = in_req_q.partial | in_req_q.scrub;
  assign in_writes   = in_req_q.write | in_rmw;
  assign in_data_now = in_data_ready_q
                     | (data_ready & !in_rmw & (data_ready_slot == in_req_q.wb_slot));

  // The open row of a bank activated in the previous cycle is not stored yet
  always_comb begin
    if (act_prev_q && row_bank_prev_q == in_bank) begin
      in_hit = (in_row == row_row_prev_q);
    end else begin
      in_hit = bank_open[in_bank] & (bank_row[in_bank] == in_row);
    end
  end

  assign in_open = bank_open[in_bank];

  // An arriving hit on a row still inside t_rcd takes the whole t_rcd
  logic [7:0] rcd_cycles;
  logic [7:0] in_rcd_left;

  assign rcd_cycles  = (cfg.t_rcd > 8'd2) ? cfg.t_rcd - 8'd2 : '0;
  assign in_rcd_left = ((act_prev_q && row_bank_prev_q == in_bank) || !bank_cas_ok[in_bank]) ? rcd_cycles : '0;

  // NEXT INDEX OF A STREAM
  // A sequential stream moves to the next bank index after column 63, or to
  // index 0 of the next row. Once the newest request is in the last 16
  // columns of its index, the stream has 128 bursts left there, time enough
  // to close the next index but not for its tRFCsb as well.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stream_next_q <= '0;
    end else if (in_valid_q) begin
      stream_next_q <= (map_col(in_req_q.addr) >= 6'd48) ? 4'b0001 << (in_bank[4:3] + 2'd1) : 4'b0000;
    end
  end

  // ALLOCATION
  logic [QUEUE_DEPTH-1:0] free_entries;
  logic [QUEUE_DEPTH-1:0] alloc;
  logic [QUEUE_DEPTH-1:0] dep_new;

  // The lowest free entry takes the request. A flush clears valid_q over
  // the entry written in the same cycle.
  assign free_entries = ~valid_q;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [QUEUE_DEPTH-1:0] lower;
      lower    = (QUEUE_DEPTH'(1) << i) - 1'b1;
      alloc[i] = in_valid_q & free_entries[i] & !(|(free_entries & lower));
    end
  end

  // A read waits for older reads of its ID and older requests to its burst,
  // a write for older writes to its burst. A write never waits for a plain
  // read, because that read may wait for an RX slot that only R frees.
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      dep_new[j] = valid_q[j]
                 & (((req_q[j].addr == in_req_q.addr) & (entry_writes[j] | !in_writes))
                    | (!in_writes & !entry_writes[j] & (req_q[j].id == in_req_q.id)));
    end
  end

  // STAGE ONE: PER-BANK STATE
  logic [31:0]            in_bank_hot;
  logic [31:0]            bank_hit;       // a queued or arriving entry hits the open row
  logic [31:0]            bank_hit_free;  // the same, leaving out entries that wait for older ones
  logic [31:0]            fresh;          // activated in the previous cycle, hit bits not yet valid
  logic [31:0]            closing;        // precharged in the previous cycle, open bits not yet valid
  logic [3:0]             act_block;
  logic [3:0]             cas_block;
  logic [31:0]            cas_bank_ready;
  logic [31:0]            act_bank_ready;
  logic [31:0]            column_bank_ready;
  logic [31:0]            pre_bank_free;
  logic [31:0]            pre_bank_idle;
  logic [RX_SLOT_W-1:0]   rx_alloc;
  logic                   rx_ok;
  logic                   rx_read_ok;
  logic                   read_slots_q;   // plain reads may take RX slots
  logic [QUEUE_DEPTH-1:0] rd_live;        // RD pending and allowed to want its row
  logic [QUEUE_DEPTH-1:0] row_holder;     // hit that keeps its row open
  logic                   head_miss_q;
  logic [4:0]             head_bank_q;
  logic [31:0]            head_here;      // bank that the oldest entry misses

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      in_bank_hot[b] = in_valid_q & (in_bank == 5'(b));
      fresh[b]       = act_prev_q & (row_bank_prev_q == 5'(b));
      closing[b]     = (pre_prev_q & (row_bank_prev_q == 5'(b))) | preab_prev_q;
    end
  end

  // Banks with a queued entry that misses the open row, split by whether the
  // entry waits for an older one
  logic [31:0] pre_want_free;
  logic [31:0] pre_want_idle;

  // Plain reads that may not take an RX slot neither keep nor ask for a row,
  // so that a read-modify-write to their bank is not held behind them.
  assign rd_live    = rd_pending_q & (entry_writes | {QUEUE_DEPTH{read_slots_q}});
  assign row_holder = valid_q & hit_q & ~(rd_pending_q & ~rd_live);

  always_comb begin
    bank_hit      = in_bank_hot;
    bank_hit_free = in_bank_hot;
    pre_want_free = '0;
    pre_want_idle = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic miss;
      miss = valid_q[i] & (rd_live[i] | wr_pending_q[i]) & !hit_q[i];
      bank_hit      = bank_hit | (entry_bank_hot[i] & {32{row_holder[i]}});
      bank_hit_free = bank_hit_free | (entry_bank_hot[i] & {32{row_holder[i] & !blocked_q[i]}});
      pre_want_free = pre_want_free | (entry_bank_hot[i] & {32{miss & !blocked_q[i]}});
      pre_want_idle = pre_want_idle | (entry_bank_hot[i] & {32{miss & blocked_q[i]}});
    end
  end

  // Bank indices in use, for the refresh target
  for (genvar r = 0; r < 4; r++) begin : g_interest
    logic [QUEUE_DEPTH-1:0] used;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_used
      assign used[i] = valid_q[i] & (entry_index[i] == 2'(r));
    end

    assign interest[r] = (in_valid_q & (in_bank[4:3] == 2'(r))) | (|used);
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      act_block[r] = ab_active | ab_soon | (target_valid & (target == 2'(r)))
                   | (refsb_next & (rfsh_bank_q[4:3] == 2'(r)));
      cas_block[r] = ab_active | (target_valid & urgent & (target == 2'(r)));
    end
    for (int b = 0; b < 32; b++) begin
      head_here[b]      = head_miss_q & (head_bank_q == 5'(b));
      cas_bank_ready[b] = bank_cas_ok[b] & !fresh[b] & !cas_block[b / 8] & !head_here[b];
      act_bank_ready[b] = bank_act_ok[b] & !act_block[b / 8];
      column_bank_ready[b] = cas_bank_ready[b] | (act_bank_ready[b] & !closing[b]);
      pre_bank_free[b]  = bank_pre_ok[b] & !fresh[b] & !ab_active & (!bank_hit_free[b] | head_here[b]);
      pre_bank_idle[b]  = pre_bank_free[b] & !bank_hit[b];
    end
  end

  // HEAD OF THE QUEUE
  // When the oldest entry misses, its bank is closed even though younger
  // entries still hit it, so that a run of hits cannot hold a miss off for
  // ever. Those entries get no CAS meanwhile, because a CAS and the PRE could
  // otherwise be picked in the same cycle. The head is registered and may be
  // one cycle old.
  logic [QUEUE_DEPTH-1:0] head_pick;
  logic [4:0]             head_bank;
  logic                   head_miss;

  ddrc_cmd_pick #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_head_pick (
    .ready (valid_q),
    .older (older),
    .pick  (head_pick)
  );

  always_comb begin
    head_bank = '0;
    head_miss = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_bank = head_bank | (entry_bank[i] & {5{head_pick[i]}});
      head_miss = head_miss | (head_pick[i] & !hit_q[i] & (rd_live[i] | wr_pending_q[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_miss_q <= 1'b0;
    end else begin
      head_miss_q <= head_miss;
    end
  end

  always_ff @(posedge clk) begin
    head_bank_q <= head_bank;
  end

  // RX SLOTS
  // A RD takes the lowest free slot. A plain RD also needs RX_SPARE more
  // free slots, so that a read-modify-write can still read while R is held
  // and every plain read waits for its R beats. The slot of a RD in the
  // command word is not yet busy, so it is counted as taken.
  logic [RX_SLOTS-1:0] slot_used;
  logic [RX_SLOT_W:0]  free_count;

  always_comb begin
    slot_used  = rx_busy;
    free_count = '0;
    rx_alloc   = '0;
    if (cas_valid && !cas_write) begin
      slot_used[cas_slot[RX_SLOT_W-1:0]] = 1'b1;
    end
    for (int s = RX_SLOTS - 1; s >= 0; s--) begin
      free_count = free_count + (RX_SLOT_W + 1)'(!slot_used[s]);
      if (!slot_used[s]) begin
        rx_alloc = RX_SLOT_W'(s);
      end
    end
  end

  assign rx_ok      = !(&slot_used);
  assign rx_read_ok = free_count > (RX_SLOT_W + 1)'(RX_SPARE);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_slots_q <= 1'b1;
    end else begin
      read_slots_q <= rx_read_ok;
    end
  end

  // IDLE ROW CLOSE
  // Rows left open by earlier traffic are closed once the queue has been
  // empty for IDLE_CLOSE cycles. A stream that later enters such a bank index
  // would need a PRE and t_rp before every ACT, which the queue's lead over
  // the data bus cannot cover.
  logic [$clog2(IDLE_CLOSE)-1:0] idle_count_q;
  logic                          idle_close_q;

  always_ff @(posedge clk) begin
    if (rst || flush || !queue_empty) begin
      idle_count_q <= '0;
      idle_close_q <= 1'b0;
    end else if (!idle_close_q) begin
      idle_count_q <= idle_count_q + 1'b1;
      idle_close_q <= (idle_count_q == $bits(idle_count_q)'(IDLE_CLOSE - 1));
    end
  end

  // STAGE ONE: READINESS
  // Open-page policy: a row is closed for an entry that misses it while no
  // other entry hits it, on an idle queue, and in the bank index that a
  // stream enters next, where the stream's own entries come too late to
  // cover the PRE and t_rp ahead of their ACTs. Hits of entries that wait for
  // older ones are ignored when the entry that misses is free to issue, or a
  // younger entry could hold the row that an older one needs closed. PRE
  // readiness is kept per bank, and the lowest ready bank is precharged first.
  //
  // A CAS needs an open bank and an ACT a closed one, so one lookup per entry
  // serves both, and the entry's own open bit tells them apart. The open and
  // hit bits follow a PRE one cycle late, so in that cycle the lookup leaves
  // out ACT readiness for the bank.
  logic [QUEUE_DEPTH-1:0] cas_ready_d;
  logic [QUEUE_DEPTH-1:0] act_ready_d;
  logic [31:0]            pre_ready_d;    // per bank
  logic [31:0]            stream_close;

  for (genvar b = 0; b < 32; b++) begin : g_stream_close
    assign stream_close[b] = stream_next_q[b / 8];
  end

  assign pre_ready_d = (pre_want_free & pre_bank_free)
                     | ((pre_want_idle | stream_close | {32{idle_close_q}}) & pre_bank_idle);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_ready
    logic       wants_cas;
    logic       cas_free;
    logic       column_free;
    logic [2:0] group;

    assign wants_cas      = valid_q[i] & (rd_live[i] | wr_pending_q[i]);
    assign group          = entry_bank[i][2:0];
    assign cas_free       = (rd_pending_q[i] & group_rd_ok[group] & (entry_writes[i] ? rx_ok : rx_read_ok))
                          | (wr_pending_q[i] & group_wr_ok[group]);
    assign column_free    = |(entry_bank_hot[i] & column_bank_ready);
    assign cas_ready_d[i] = wants_cas & hit_q[i] & !blocked_q[i] & cas_free & column_free;
    assign act_ready_d[i] = wants_cas & !open_q[i] & column_free;
  end

  // STAGE ONE: REFRESH COMMAND
  logic [7:0] target_pre;
  logic [2:0] target_pre_group;
  logic       preab_ready;
  logic       refab_ready;
  logic       refsb_ready;
  logic       rfsh_valid_d;
  logic [1:0] rfsh_kind_d;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [4:0] bank;
      bank          = {target, 3'(g)};
      target_pre[g] = target_valid & !ab_active & bank_pre_ok[bank] & !fresh[bank]
                    & (urgent | !bank_hit[bank]);
    end
    target_pre_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (target_pre[g]) begin
        target_pre_group = 3'(g);
      end
    end
  end

  // The PREab waits for refab_ok as the REFab does, so that it never meets a
  // refresh that is pending or in its tRFCsb. The sequence can start in the
  // cycle of a REFsb pick, before the pending flag is set, and a flush leaves
  // the refresh timers running.
  assign preab_ready = ab_precharge & refab_ok & (&(~bank_open | bank_pre_ok));
  assign refab_ready = ab_refresh & refab_ok;
  assign refsb_ready = target_valid & !ab_active & (&bank_closed_ok[8 * target +: 8])
                     & index_refsb_ok[target];

  always_comb begin
    rfsh_valid_d = 1'b1;
    if (preab_ready) begin
      rfsh_kind_d = RFSH_PREAB;
    end else if (refab_ready) begin
      rfsh_kind_d = RFSH_REFAB;
    end else if (refsb_ready) begin
      rfsh_kind_d = RFSH_REFSB;
    end else begin
      rfsh_kind_d  = RFSH_PREPB;
      rfsh_valid_d = |target_pre;
    end
  end

  // STAGE ONE REGISTERS
  logic [QUEUE_DEPTH-1:0] cas_ready_q;
  logic [QUEUE_DEPTH-1:0] act_ready_q;
  logic [31:0]            pre_ready_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cas_ready_q  <= '0;
      act_ready_q  <= '0;
      pre_ready_q  <= '0;
      rfsh_valid_q <= 1'b0;
    end else begin
      cas_ready_q  <= cas_ready_d;
      act_ready_q  <= act_ready_d;
      pre_ready_q  <= pre_ready_d;
      rfsh_valid_q <= rfsh_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    rfsh_kind_q <= rfsh_kind_d;
    rfsh_bank_q <= {target, target_pre_group};
  end

  assign refsb_next = rfsh_valid_q & (rfsh_kind_q == RFSH_REFSB);

  // STAGE TWO: PICK
  // The oldest CAS and ACT entries and the lowest PRE bank are picked from
  // the registered ready bits alone. Whether a command goes is decided
  // alongside, from the rules against the previous command.
  logic [QUEUE_DEPTH-1:0] cas_pick;
  logic [QUEUE_DEPTH-1:0] act_pick;

  ddrc_cmd_pick #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cas_pick (
    .ready (cas_ready_q),
    .older (older),
    .pick  (cas_pick)
  );

  ddrc_cmd_pick #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_act_pick (
    .ready (act_ready_q),
    .older (older),
    .pick  (act_pick)
  );


  // RUN START
  // A run of CAS commands that begins on an idle data bus is held until
  // every entry that it reaches meets t_rcd on time. Entries go in age
  // order, one CAS in two cycles, so an entry with k older entries that want
  // a CAS is reached 2k + 1 cycles after the run's first pick. An entry
  // whose bank is closed counts as if its ACT went in this cycle. That part
  // of the hold ends after t_rcd cycles, because the ACT can still wait for
  // a refresh or tFAW.
  logic [QUEUE_DEPTH-1:0]      cas_wanted;
  logic [QUEUE_DEPTH-1:0][7:0] rcd_left_q;     // cycles until the entry's CAS meets t_rcd
  logic [QUEUE_DEPTH-1:0]      opening;        // ACT of the entry's row went in the previous cycle
  logic [QUEUE_DEPTH-1:0]      late_open;
  logic [QUEUE_DEPTH-1:0]      late_closed;
  logic [6:0]                  ahead_opening;  // most older entries for which an ACT now is late
  logic [6:0]                  ahead_closed;
  logic                        late_open_q;
  logic                        late_closed_q;
  logic [1:0]                  cas_older_q;    // CAS two and three cycles back
  logic [7:0]                  run_wait_q;     // cycles that a ready run has been held
  logic                        run_hold;

  assign cas_wanted    = valid_q & (rd_live | wr_pending_q);
  assign ahead_opening = 7'((rcd_cycles + 8'd1) >> 1);
  assign ahead_closed  = 7'(cfg.t_rcd >> 1);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_late
    logic [3:0] ahead;

    assign ahead          = 4'($countones(older[i] & cas_wanted));
    assign opening[i]     = act_prev_q & (entry_bank[i] == row_bank_prev_q) & (entry_row[i] == row_row_prev_q);
    assign late_open[i]   = cas_wanted[i] & ((hit_q[i] & (rcd_left_q[i][7:1] > 7'(ahead)))
                                            | (opening[i] & (ahead_opening > 7'(ahead))));
    assign late_closed[i] = cas_wanted[i] & !open_q[i] & !opening[i] & !act_block[entry_index[i]]
                          & (ahead_closed > 7'(ahead));
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      late_open_q   <= 1'b0;
      late_closed_q <= 1'b0;
    end else begin
      late_open_q   <= |late_open;
      late_closed_q <= |late_closed;
    end
  end

  assign run_hold = !cas_prev_q & !(|cas_older_q)
                  & (late_open_q | (late_closed_q & (run_wait_q < cfg.t_rcd)));

  // STAGE TWO: GO
  logic issue;
  logic allow_cas;
  logic allow_act;
  logic allow_pre;
  logic allow_rfsh;
  logic rfsh_yield;
  logic rfsh_go;
  logic cas_go;
  logic act_wins;
  logic act_go;
  logic pre_go;

  assign issue      = init_done & !hold & !phy_hold & !flush;
  assign allow_cas  = issue & !cas_prev_q & !pre_prev_q & !preab_prev_q;
  assign allow_act  = issue & !act_prev_q & !refab_prev_q & !preab_prev_q;
  assign allow_pre  = issue & !cas_prev_q & !pre_prev_q & !refsb_prev_q & !refab_prev_q & !preab_prev_q;
  assign allow_rfsh = issue & !row_prev_q & !cas_prev_q;

  // Refresh goes first, then an ACT, then a PRE. A PREpb or REFsb gives way
  // to an ACT until four refreshes are owed, because the ACTs of a stream at
  // a bank change have no cycle to spare under tFAW.
  assign rfsh_yield = !urgent & ((rfsh_kind_q == RFSH_PREPB) | (rfsh_kind_q == RFSH_REFSB));
  assign rfsh_go    = allow_rfsh & rfsh_valid_q & !(act_wins & rfsh_yield);
  assign cas_go     = allow_cas & (|cas_ready_q) & !run_hold;
  assign act_wins   = allow_act & (|act_ready_q);
  assign act_go     = act_wins & !rfsh_go;
  assign pre_go     = (allow_pre & (|pre_ready_q) & !act_wins & !rfsh_go)
                    | (rfsh_go & (rfsh_kind_q == RFSH_PREPB));
  assign preab_go   = rfsh_go & (rfsh_kind_q == RFSH_PREAB);
  assign refsb_go   = rfsh_go & (rfsh_kind_q == RFSH_REFSB);
  assign refab_go   = rfsh_go & (rfsh_kind_q == RFSH_REFAB);

  // STAGE TWO: PICKED FIELDS
  breq_t            cas_entry;
  logic [TAG_W-1:0] cas_entry_tag;
  logic             cas_entry_writes;
  logic [4:0]       cas_bank;
  logic             cas_is_write;
  logic [4:0]       act_bank;
  logic [15:0]      act_row;
  logic [4:0]       pre_bank;
  logic [4:0]       row_bank;

  always_comb begin
    cas_entry        = '0;
    cas_entry_tag    = '0;
    cas_entry_writes = 1'b0;
    cas_bank         = '0;
    cas_is_write     = 1'b0;
    act_bank         = '0;
    act_row          = '0;
    pre_bank         = '0;
    for (int b = 31; b >= 0; b--) begin
      if (pre_ready_q[b]) begin
        pre_bank = 5'(b);
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cas_entry        = cas_entry | (req_q[i] & {$bits(breq_t){cas_pick[i]}});
      cas_entry_tag    = cas_entry_tag | (tag_q[i] & {TAG_W{cas_pick[i]}});
      cas_entry_writes = cas_entry_writes | (entry_writes[i] & cas_pick[i]);
      cas_bank         = cas_bank | (entry_bank[i] & {5{cas_pick[i]}});
      cas_is_write     = cas_is_write | (wr_pending_q[i] & cas_pick[i]);
      act_bank         = act_bank | (entry_bank[i] & {5{act_pick[i]}});
      act_row          = act_row | (entry_row[i] & {16{act_pick[i]}});
    end
  end

  always_comb begin
    if (rfsh_go) begin
      row_bank = rfsh_bank_q;
    end else if (act_wins) begin
      row_bank = act_bank;
    end else begin
      row_bank = pre_bank;
    end
  end

  // STAGE TWO: ENTRY UPDATES
  logic [QUEUE_DEPTH-1:0] cas_leave;
  logic [QUEUE_DEPTH-1:0] data_match;
  logic [QUEUE_DEPTH-1:0] retire_pick;
  logic [QUEUE_DEPTH-1:0] leave;

  // Writes leave at their WR, plain reads at their RD
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cas_leave[i]     = cas_go & cas_pick[i] & (wr_pending_q[i] | !entry_writes[i]);
      data_match[i]    = valid_q[i] & entry_writes[i] & !rd_pending_q[i] & !wr_pending_q[i]
                       & (req_q[i].wb_slot == data_ready_slot);
      retire_pick[i]   = data_match[i] & data_skip;
      leave[i]         = retire_pick[i] | cas_leave[i];
    end
  end

  // The blocked bits are made from the next queue state, so that a request
  // can issue in the cycle after the one that it waits for has left. Both
  // outcomes of the CAS are worked out ahead of cas_go, which arrives late
  // from the hold inputs. An entry retired by data_skip counts one cycle
  // late.
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] queued_after_cas;
  logic [QUEUE_DEPTH-1:0] blocked_next;
  logic                   empty_after_cas;
  logic                   empty_without_cas;

  always_comb begin
    valid_next       = (valid_q & ~leave) | alloc;
    queued_after_cas = valid_q & ~(cas_pick & (wr_pending_q | ~entry_writes));
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [QUEUE_DEPTH-1:0] waits_for;
      waits_for = alloc[i] ? dep_new : (dep_q[i] & older[i]);
      if (cas_go) begin
        blocked_next[i] = |(waits_for & queued_after_cas);
      end else begin
        blocked_next[i] = |(waits_for & valid_q);
      end
    end
    empty_after_cas   = !(|(queued_after_cas | alloc));
    empty_without_cas = !(|(valid_q | alloc));
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_q   <= '0;
      blocked_q <= '0;
    end else begin
      valid_q   <= valid_next;
      blocked_q <= blocked_next;
    end
  end

  // The request, tag and dependencies of an entry change only when it is
  // allocated, so each entry has a clock gate in place of a load
  // multiplexer. A dependency on an entry that has since left and been
  // allocated again is masked with the age order, since the new entry is
  // younger.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_store
    logic                   entry_clk;
    breq_t                  stored_req_q;
    logic [TAG_W-1:0]       stored_tag_q;
    logic [QUEUE_DEPTH-1:0] stored_dep_q;

    ddrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_req_q <= in_req_q;
      stored_tag_q <= in_tag_q;
      stored_dep_q <= dep_new;
    end

    assign req_q[i] = stored_req_q;
    assign tag_q[i] = stored_tag_q;
    assign dep_q[i] = stored_dep_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (alloc[i]) begin
        rd_pending_q[i] <= !in_writes | (in_rmw & !in_data_now);
        wr_pending_q[i] <= in_writes & in_data_now;
        hit_q[i]        <= in_hit;
        open_q[i]       <= in_open;
      end else begin
        if (cas_go && cas_pick[i]) begin
          rd_pending_q[i] <= 1'b0;
        end
        if (data_match[i] && data_ready) begin
          wr_pending_q[i] <= 1'b1;
        end
        // Hits follow an ACT one cycle late, while the bank counts as fresh
        if (act_prev_q && entry_bank[i] == row_bank_prev_q) begin
          hit_q[i]  <= (entry_row[i] == row_row_prev_q);
          open_q[i] <= 1'b1;
        end else if ((pre_prev_q && entry_bank[i] == row_bank_prev_q) || preab_prev_q) begin
          hit_q[i]  <= 1'b0;
          open_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (alloc[i]) begin
        rcd_left_q[i] <= in_rcd_left;
      end else if (opening[i]) begin
        rcd_left_q[i] <= rcd_cycles;
      end else if (rcd_left_q[i] != '0) begin
        rcd_left_q[i] <= rcd_left_q[i] - 1'b1;
      end
    end
  end

  // A new entry is younger than every other
  for (genvar low = 0; low < QUEUE_DEPTH; low++) begin : g_age_low
    for (genvar high = low + 1; high < QUEUE_DEPTH; high++) begin : g_age_high
      always_ff @(posedge clk) begin
        if (alloc[high]) begin
          age_q[age_index(low, high)] <= 1'b1;
        end else if (alloc[low]) begin
          age_q[age_index(low, high)] <= 1'b0;
        end
      end
    end
  end

  // OCCUPANCY
  // enq_space counts the entries that leave in this cycle as still held, so
  // it is conservative by one cycle.
  logic [COUNT_W-1:0] occupied;
  logic               enq_space_q;
  logic               enq_read_space_q;

  always_comb begin
    occupied = COUNT_W'(in_valid_q);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      occupied = occupied + COUNT_W'(valid_q[i]);
    end
  end

  // A plain read needs READ_GAP more free entries, so that reads waiting
  // for RX slots cannot fill the queue ahead of a write.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      enq_space_q      <= 1'b1;
      enq_read_space_q <= 1'b1;
    end else if (enq_valid) begin
      enq_space_q      <= (occupied <= COUNT_W'(QUEUE_DEPTH - 3));
      enq_read_space_q <= (occupied <= COUNT_W'(QUEUE_DEPTH - 3 - READ_GAP));
    end else begin
      enq_space_q      <= (occupied <= COUNT_W'(QUEUE_DEPTH - 2));
      enq_read_space_q <= (occupied <= COUNT_W'(QUEUE_DEPTH - 2 - READ_GAP));
    end
  end

  assign enq_space      = enq_space_q;
  assign enq_read_space = enq_read_space_q;

  // COMMAND HISTORY
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cas_prev_q   <= 1'b0;
      act_prev_q   <= 1'b0;
      pre_prev_q   <= 1'b0;
      preab_prev_q <= 1'b0;
      refsb_prev_q <= 1'b0;
      refab_prev_q <= 1'b0;
      row_prev_q   <= 1'b0;
    end else begin
      cas_prev_q   <= cas_go;
      act_prev_q   <= act_go;
      pre_prev_q   <= pre_go;
      preab_prev_q <= preab_go;
      refsb_prev_q <= refsb_go;
      refab_prev_q <= refab_go;
      row_prev_q   <= rfsh_go | act_go | pre_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cas_older_q <= '0;
      run_wait_q  <= '0;
    end else begin
      cas_older_q <= {cas_older_q[0], cas_prev_q};
      if (cas_go || !(|cas_ready_q)) begin
        run_wait_q <= '0;
      end else if (run_hold && run_wait_q != '1) begin
        run_wait_q <= run_wait_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cas_write_prev_q <= cas_is_write;
    cas_bank_prev_q  <= cas_bank;
    row_bank_prev_q  <= row_bank;
    row_row_prev_q   <= act_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index_q <= '0;
    end else begin
      // A CAS that the compare cancels counts in one copy only, so the flush
      // brings both copies back to index 0
      if (flush) begin
        last_index_q <= '0;
      end else if (cas_go) begin
        last_index_q <= cas_bank[4:3];
      end
    end
  end

  // COMMAND WORD
  logic [3:0][13:0] ca_d;

  always_comb begin
    ca_d = '0;
    if (cas_go) begin
      ca_d[0] = {3'b000, cas_bank[2:0], cas_bank[4:3], 1'b1, cas_is_write ? CA_WR : CA_RD};
      ca_d[1] = {4'b0000, 1'b1, 1'b0, map_col(cas_entry.addr), 1'b0, 1'b1};
    end
    if (rfsh_go) begin
      case (rfsh_kind_q)
        RFSH_PREAB: ca_d[2] = {9'd0, CA_PREAB};
        RFSH_REFAB: ca_d[2] = {9'd0, CA_REF};
        RFSH_REFSB: ca_d[2] = {3'b000, 1'b1, 2'b00, rfsh_bank_q[4:3], 1'b0, CA_REF};
        default:    ca_d[2] = {3'b000, rfsh_bank_q[2:0], rfsh_bank_q[4:3], 1'b0, CA_PREPB};
      endcase
    end else if (act_go) begin
      ca_d[2] = {3'b000, act_bank[2:0], act_bank[4:3], act_row[3:0], 2'b00};
      ca_d[3] = {2'b00, act_row[15:4]};
    end else if (pre_go) begin
      ca_d[2] = {3'b000, pre_bank[2:0], pre_bank[4:3], 1'b0, CA_PREPB};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ca          <= '0;
      cs_n        <= '1;
      cas_valid   <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      ca          <= ca_d;
      cs_n        <= {1'b1, !(rfsh_go | act_go | pre_go), 1'b1, !cas_go};
      cas_valid   <= cas_go;
      queue_empty <= flush | (!enq_valid & (cas_go ? empty_after_cas : empty_without_cas));
    end
  end

  assign cas_addr = cas_req.addr;

  // Compared fields of a CAS that does not go are zero. The front end reads
  // the rest of cas_req only with a RD.
  always_ff @(posedge clk) begin
    cas_write  <= cas_go & cas_is_write;
    cas_rmw    <= cas_go & !cas_is_write & cas_entry_writes;
    cas_tag    <= cas_go ? cas_entry_tag : '0;
    cas_req      <= cas_entry;
    cas_req.addr <= cas_go ? cas_entry.addr : '0;
    if (!cas_go) begin
      cas_slot <= '0;
    end else if (cas_is_write) begin
      cas_slot <= cas_entry.wb_slot;
    end else begin
      cas_slot <= WB_SLOT_W'(rx_alloc);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid_q && !flush && (&valid_q)));
      assert (!(data_ready && data_skip));
      assert (!(act_go && (refab_pending || refsb_pending[act_bank[4:3]])));
      assert (!(rfsh_go && (refab_pending || (|refsb_pending))));
    end
  end

endmodule
