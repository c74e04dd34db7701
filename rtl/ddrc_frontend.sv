// Copy front end: AXI intake, burst requests, W staging, R and B builders.
module ddrc_frontend
  import ddrc_pkg::*;
#(
  parameter int INTAKE_DEPTH = 3,  // AW and AR queues, at most 4
  parameter int READ_TXN_W   = 5,  // 32 open read transactions
  parameter int WRITE_TXN_W  = 5,  // 32 open write transactions
  parameter int STAGE_W      = 3   // 8 W beat slots and 8 burst records
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 hold,
  input  logic                 flush,
  input  logic                 stopped,

  // AXI requests captured for this copy
  input  logic                 aw_valid,
  input  axi_addr_t            aw,
  input  logic                 w_valid,
  input  axi_w_t               w,
  input  logic                 ar_valid,
  input  axi_addr_t            ar,

  // patrol scrub
  input  logic                 scrub_valid,
  input  logic [BADDR_W-1:0]   scrub_addr,
  output logic                 scrub_ready,

  // request compare
  output logic                 req_valid,
  output breq_t                req,
  input  logic                 req_accept,
  input  logic                 log_space,
  input  logic                 enq_space,
  input  logic                 enq_read_space,

  // command unit
  input  logic                 cas_valid,
  input  logic                 cas_write,
  input  logic                 cas_rmw,
  input  logic [TAG_W-1:0]     cas_tag,
  input  logic [WB_SLOT_W-1:0] cas_slot,
  input  breq_t                cas_req,
  output logic [RX_SLOTS-1:0]  rx_busy,
  output logic                 data_ready,
  output logic [WB_SLOT_W-1:0] data_ready_slot,
  output logic                 data_skip,

  // command word fields
  output logic                 rx_read,
  output logic [RX_SLOT_W-1:0] rx_slot,
  output logic                 rx_half,
  output logic                 rx_free,
  output logic [RX_SLOT_W-1:0] rx_free_slot,

  // read data
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] rx_landed_slot,

  // datapath: decode
  output logic                 dec_valid,
  output logic                 dec_rx,
  output logic                 dec_count,
  output logic                 dec_half,
  output logic [BADDR_W-1:0]   dec_addr,
  input  logic                 corr_ce,
  input  logic                 corr_due,

  // datapath: encode
  output logic                 enc_valid,
  output logic [WB_SLOT_W-1:0] enc_slot,
  output logic                 enc_half,
  output logic [7:0]           enc_fold,
  output logic                 enc_merge,
  output logic                 enc_skip,
  output logic [255:0]         enc_data,
  output logic [31:0]          enc_strb,

  // write buffer events
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_written_skip,
  input  logic                 wb_sent,
  input  logic [WB_SLOT_W-1:0] wb_sent_slot,

  // response register fields
  input  logic                 resp_taken,
  input  logic [3:0]           r_space,
  input  logic                 b_space,
  output logic                 r_valid,
  output logic [7:0]           r_id,
  output logic                 r_last,
  output logic [TAG_W-1:0]     r_tag,
  output logic                 r_burst_end,
  output logic                 b_valid,
  output logic [7:0]           b_id,
  output logic [1:0]           b_resp,
  output logic                 aw_ready,
  output logic                 w_ready,
  output logic                 ar_ready,

  // the other copy's intake heads and staging read
  output axi_addr_t            peer_aw_out,
  input  axi_addr_t            peer_aw_in,
  output axi_addr_t            peer_ar_out,
  input  axi_addr_t            peer_ar_in,
  output staged_beat_t         peer_w_out,
  input  staged_beat_t         peer_w_in,

  // upsets in the captured entries
  input  logic [31:0]          inject,
  output logic                 inject_done
);

  localparam int READ_TXNS  = 1 << READ_TXN_W;
  localparam int WRITE_TXNS = 1 << WRITE_TXN_W;

  // After a persistent fault the front end answers everything itself and
  // ignores hold.
  logic freeze;

  assign freeze = hold & !stopped;

  // ERROR INJECTION
  // Points 8 and 9 flip a bit of the next entry into the AW or AR queue,
  // point 10 a data bit of the next W beat that stores the bit's byte.
  localparam int ADDR_ENTRY_W = $bits(axi_addr_t);

  function automatic logic [5:0] entry_bit(input logic [7:0] index);
    logic [7:0] rest;
    rest = index;
    if (rest >= 8'(4 * ADDR_ENTRY_W)) begin
      rest = rest - 8'(4 * ADDR_ENTRY_W);
    end
    if (rest >= 8'(2 * ADDR_ENTRY_W)) begin
      rest = rest - 8'(2 * ADDR_ENTRY_W);
    end
    if (rest >= 8'(ADDR_ENTRY_W)) begin
      rest = rest - 8'(ADDR_ENTRY_W);
    end
    return rest[5:0];
  endfunction

  logic [31:0]             inject_q;
  logic                    inject_taken;
  logic                    inject_armed;
  logic                    inject_aw;
  logic                    inject_ar;
  logic                    inject_w;
  logic                    w_store;
  logic [ADDR_ENTRY_W-1:0] entry_flip;
  logic [255:0]            w_flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_q     <= '0;
      inject_taken <= 1'b0;
      inject_done  <= 1'b0;
    end else begin
      inject_q     <= inject;
      inject_taken <= inject_q[31] & (inject_taken | inject_aw | inject_ar | inject_w);
      inject_done  <= inject_aw | inject_ar | inject_w;
    end
  end

  assign inject_armed = inject_q[31] & !inject_taken;
  assign inject_aw    = inject_armed & (inject_q[3:0] == 4'd8) & aw_valid;
  assign inject_ar    = inject_armed & (inject_q[3:0] == 4'd9) & ar_valid;
  assign inject_w     = inject_armed & (inject_q[3:0] == 4'd10) & w_store & w.strb[inject_q[12:8]];

  always_comb begin
    entry_flip = '0;
    entry_flip[entry_bit(inject_q[12:5])] = 1'b1;
    w_flip = '0;
    w_flip[inject_q[12:5]] = inject_armed & (inject_q[3:0] == 4'd10);
  end

  // AXI INTAKE
  // The first burst of a read is worked out at the head of its queue.
  typedef struct packed {
    logic       bad;
    logic       one_burst;
    logic       hold_half;
    logic [2:0] wrap_mask;
    logic [6:0] span;
    logic [6:0] first_span;
  } ar_plan_t;

  axi_addr_t  ar_head;
  ar_plan_t   ar_plan;
  logic       ar_bad;
  logic       ar_head_valid;
  logic       ar_pop;
  logic [2:0] ar_count;
  logic       aw_head_valid;
  axi_addr_t  aw_head;
  logic       aw_pop;
  logic [2:0] aw_count;

  assign ar_bad = (ar.size > 3'd5) | (ar.burst == 2'b11);

  ddrc_frontend_fifo #(
    .WIDTH ($bits(axi_addr_t)),
    .DEPTH (INTAKE_DEPTH)
  ) u_aw_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (aw_valid),
    .push_data  (aw ^ (entry_flip & {ADDR_ENTRY_W{inject_aw}})),
    .pop        (aw_pop),
    .head_valid (aw_head_valid),
    .head       (aw_head),
    .count      (aw_count),
    .peer_out   (peer_aw_out),
    .peer_in    (peer_aw_in)
  );

  ddrc_frontend_fifo #(
    .WIDTH ($bits(axi_addr_t)),
    .DEPTH (INTAKE_DEPTH)
  ) u_ar_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (ar_valid),
    .push_data  (ar ^ (entry_flip & {ADDR_ENTRY_W{inject_ar}})),
    .pop        (ar_pop),
    .head_valid (ar_head_valid),
    .head       (ar_head),
    .count      (ar_count),
    .peer_out   (peer_ar_out),
    .peer_in    (peer_ar_in)
  );

  ddrc_frontend_rprep u_rprep (
    .ar          (ar_head),
    .bad         (ar_plan.bad),
    .one_burst   (ar_plan.one_burst),
    .hold_half   (ar_plan.hold_half),
    .wrap_mask   (ar_plan.wrap_mask),
    .span        (ar_plan.span),
    .first_span  (ar_plan.first_span)
  );

  // ADDRESS CREDITS
  // A ready in cycle t brings a request in t+2, so the readies of this and
  // the previous cycle still count against the free entries. An AR entry
  // that leaves counts as free from the next cycle, which keeps the request
  // arbiter off the AR ready path.
  logic [WRITE_TXN_W:0] write_txns;
  logic [READ_TXN_W:0]  read_txns;
  logic                 aw_ready_prev;
  logic                 ar_ready_prev;
  logic [2:0]           aw_queued;
  logic [2:0]           ar_queued;
  logic [2:0]           aw_granted;
  logic [2:0]           ar_granted;

  assign aw_queued  = aw_count + 3'(aw_valid) - 3'(aw_pop);
  assign ar_queued  = ar_count + 3'(ar_valid);
  assign aw_granted = 3'(aw_ready) + 3'(aw_ready_prev);
  assign ar_granted = 3'(ar_ready) + 3'(ar_ready_prev);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready      <= 1'b0;
      ar_ready      <= 1'b0;
      aw_ready_prev <= 1'b0;
      ar_ready_prev <= 1'b0;
    end else begin
      aw_ready      <= !freeze
                     & (aw_queued + aw_granted < 3'(INTAKE_DEPTH))
                     & (write_txns + (WRITE_TXN_W + 1)'(aw_granted) < (WRITE_TXN_W + 1)'(WRITE_TXNS));
      ar_ready      <= !freeze
                     & (ar_queued + ar_granted < 3'(INTAKE_DEPTH))
                     & (read_txns + (READ_TXN_W + 1)'(ar_granted) < (READ_TXN_W + 1)'(READ_TXNS));
      aw_ready_prev <= aw_ready;
      ar_ready_prev <= ar_ready;
    end
  end

  // READ SPLITTER
  logic                  rd_cand_valid;
  breq_t                 rd_cand;
  logic                  rd_take;
  logic [READ_TXN_W-1:0] oldest_read;

  ddrc_frontend_rsplit #(
    .TXN_W (READ_TXN_W)
  ) u_rsplit (
    .clk              (clk),
    .rst              (rst),
    .stopped          (stopped),
    .head_valid       (ar_head_valid),
    .head             (ar_head),
    .head_bad         (ar_plan.bad),
    .head_one_burst   (ar_plan.one_burst),
    .head_hold_half   (ar_plan.hold_half),
    .head_wrap_mask   (ar_plan.wrap_mask),
    .head_span        (ar_plan.span),
    .head_first_span  (ar_plan.first_span),
    .pop              (ar_pop),
    .oldest           (oldest_read),
    .cand_valid       (rd_cand_valid),
    .cand             (rd_cand),
    .take             (rd_take)
  );

  // W STAGING
  logic                   wr_cand_valid;
  logic                   wr_queued;
  logic [STAGE_W-1:0]     wr_rec;
  logic [BADDR_W-1:0]     wr_addr;
  logic [7:0]             wr_id;
  logic [WRITE_TXN_W-1:0] wr_txn;
  logic                   wr_last;
  logic                   wr_partial;
  logic                   wr_scrub;
  logic                   wr_take;
  logic                   beats_done;
  logic [WRITE_TXN_W-1:0] beats_done_txn;
  logic                   slot_avail;
  logic [WB_SLOT_W-1:0]   slot_next;

  logic                   req_pending;
  logic                   req_write;
  logic [STAGE_W-1:0]     req_rec;
  logic [WRITE_TXN_W-1:0] req_txn;
  logic                   accepted;
  logic                   skip_scrub;
  logic [WRITE_TXN_W-1:0] skip_txn;

  logic [WB_SLOT_W-1:0]   merge_key;
  logic                   merge_found;
  logic [STAGE_W-1:0]     merge_rec;
  logic                   merge_start;
  logic [STAGE_W-1:0]     merge_start_rec;
  logic [RX_SLOT_W-1:0]   merge_start_slot;
  logic                   merge_done;
  logic [RX_SLOT_W-1:0]   merge_done_slot;
  logic                   s3_merge;
  logic [STAGE_W-1:0]     s3_rec;
  logic                   s3_half;
  logic                   s4_merge;
  logic [STAGE_W-1:0]     s4_rec;
  logic                   s4_half;

  assign accepted = req_valid & req_accept;

  ddrc_frontend_wstage #(
    .SLOT_W (STAGE_W),
    .TXN_W  (WRITE_TXN_W)
  ) u_wstage (
    .clk             (clk),
    .rst             (rst),
    .freeze          (freeze),
    .flush           (flush),
    .stopped         (stopped),
    .aw_push         (aw_valid),
    .aw_push_len     (aw.len),
    .aw_head_valid   (aw_head_valid),
    .aw_head         (aw_head),
    .aw_pop          (aw_pop),
    .beats_done      (beats_done),
    .beats_done_txn  (beats_done_txn),
    .w_valid         (w_valid),
    .w               (w),
    .w_flip          (w_flip),
    .w_store         (w_store),
    .w_ready         (w_ready),
    .scrub_valid     (scrub_valid),
    .scrub_addr      (scrub_addr),
    .scrub_ready     (scrub_ready),
    .wreq_valid      (wr_cand_valid),
    .wreq_queued     (wr_queued),
    .wreq_rec        (wr_rec),
    .wreq_addr       (wr_addr),
    .wreq_id         (wr_id),
    .wreq_txn        (wr_txn),
    .wreq_last       (wr_last),
    .wreq_partial    (wr_partial),
    .wreq_scrub      (wr_scrub),
    .wreq_load       (wr_take),
    .wreq_wb_slot    (slot_next),
    .req_write       (req_valid & req_write),
    .req_full        (!req.partial),
    .req_rec         (req_rec),
    .req_accept      (req_accept),
    .merge_key       (merge_key),
    .merge_found     (merge_found),
    .merge_rec       (merge_rec),
    .merge_start     (merge_start),
    .merge_start_rec (merge_start_rec),
    .merge_start_slot (merge_start_slot),
    .s3_merge        (s3_merge),
    .s3_rec          (s3_rec),
    .s3_half         (s3_half),
    .s4_merge        (s4_merge),
    .s4_rec          (s4_rec),
    .s4_half         (s4_half),
    .corr_ce         (corr_ce),
    .corr_due        (corr_due),
    .enc_valid       (enc_valid),
    .enc_slot        (enc_slot),
    .enc_half        (enc_half),
    .enc_fold        (enc_fold),
    .enc_merge       (enc_merge),
    .enc_skip        (enc_skip),
    .enc_data        (enc_data),
    .enc_strb        (enc_strb),
    .wb_written      (wb_written),
    .wb_written_slot (wb_written_slot),
    .wb_written_half (wb_written_half),
    .wb_written_skip (wb_written_skip),
    .data_ready      (data_ready),
    .data_ready_slot (data_ready_slot),
    .data_skip       (data_skip),
    .data_skip_scrub (skip_scrub),
    .data_skip_txn   (skip_txn),
    .merge_done      (merge_done),
    .merge_done_slot (merge_done_slot),
    .peer_out        (peer_w_out),
    .peer_in         (peer_w_in)
  );

  // B BUILDER AND WB SLOTS
  ddrc_frontend_btable #(
    .TXN_W (WRITE_TXN_W)
  ) u_btable (
    .clk             (clk),
    .rst             (rst),
    .freeze          (freeze),
    .flush           (flush),
    .stopped         (stopped),
    .aw_push         (aw_valid),
    .aw_id           (aw.id),
    .aw_bad          ((aw.size > 3'd5) | (aw.burst == 2'b11)),
    .count_next      (write_txns),
    .beats_done      (beats_done),
    .beats_done_txn  (beats_done_txn),
    .slot_avail      (slot_avail),
    .slot_next       (slot_next),
    .slot_take       (wr_take),
    .slot_take_scrub (wr_scrub),
    .slot_take_txn   (wr_txn),
    .accept          (accepted & req_write & !req.scrub),
    .accept_txn      (req_txn),
    .accept_last     (req.last),
    .wb_sent         (wb_sent),
    .wb_sent_slot    (wb_sent_slot),
    .skip            (data_skip),
    .skip_slot       (data_ready_slot),
    .skip_scrub      (skip_scrub),
    .skip_txn        (skip_txn),
    .b_space         (b_space),
    .resp_taken      (resp_taken),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (b_resp)
  );

  // REQUEST REGISTER
  // Reads and writes take turns when both are waiting. The source is picked
  // from registered state, so a write burst that closes in this cycle only
  // reaches the load enable; it goes straight to the register when no read
  // is waiting. The register loads its next request in the cycle the
  // current one is logged, so one request can leave every cycle. req_valid
  // uses the space of the previous cycle, which log_space and enq_space
  // allow for by keeping two entries free. A read is loaded only while the
  // queue has room for reads, so that it cannot hold a write back.
  //
  // The register survives a flush, so an empty one loads only while
  // log_space is high, which it is in neither copy during a recovery. The
  // queue's room can differ between the copies then, because a copy held
  // alone on its rail issued a CAS that the compare cancelled.
  logic write_ready;
  logic write_queued;
  logic pick_read;
  logic load;
  logic last_write;

  assign write_ready  = wr_cand_valid & slot_avail;
  assign write_queued = wr_queued & slot_avail;
  assign pick_read    = rd_cand_valid & enq_read_space & (!write_queued | last_write);
  assign load         = accepted | (!req_pending & log_space);
  assign rd_take      = load & pick_read;
  assign wr_take      = load & !pick_read & write_ready & !stopped;

  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      req_pending <= 1'b0;
      req_valid   <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      if (load) begin
        req_pending <= rd_take | wr_take;
      end
      if (rd_take || wr_take) begin
        last_write <= wr_take;
      end
      req_valid <= (load ? (rd_take | wr_take) : req_pending) & log_space & enq_space & !hold;
    end
  end

  breq_t wr_cand;

  always_comb begin
    wr_cand         = '0;
    wr_cand.write   = 1'b1;
    wr_cand.scrub   = wr_scrub;
    wr_cand.partial = wr_partial;
    wr_cand.id      = wr_id;
    wr_cand.addr    = wr_addr;
    wr_cand.last    = wr_last;
    wr_cand.wb_slot = slot_next;
  end

  always_ff @(posedge clk) begin
    if (rd_take || wr_take) begin
      req       <= pick_read ? rd_cand : wr_cand;
      req_write <= !pick_read;
      req_rec   <= wr_rec;
      req_txn   <= wr_txn;
    end
  end

  // R BUILDER
  logic cas_read;

  assign cas_read = cas_valid & !cas_write;

  ddrc_frontend_rbuild #(
    .SLOT_W (STAGE_W),
    .TXN_W  (READ_TXN_W)
  ) u_rbuild (
    .clk             (clk),
    .rst             (rst),
    .freeze          (freeze),
    .flush           (flush),
    .stopped         (stopped),
    .ar_push         (ar_valid),
    .ar_id           (ar.id),
    .ar_len          (ar.len),
    .ar_bad          (ar_bad),
    .count_next      (read_txns),
    .oldest          (oldest_read),
    .cas_read        (cas_read),
    .cas_rmw         (cas_rmw),
    .cas_slot        (cas_slot[RX_SLOT_W-1:0]),
    .cas_tag         (cas_tag),
    .cas_req         (cas_req),
    .rx_busy         (rx_busy),
    .rx_landed       (rx_landed),
    .rx_landed_slot  (rx_landed_slot),
    .rx_read         (rx_read),
    .rx_slot         (rx_slot),
    .rx_half         (rx_half),
    .rx_free         (rx_free),
    .rx_free_slot    (rx_free_slot),
    .merge_key       (merge_key),
    .merge_found     (merge_found),
    .merge_rec       (merge_rec),
    .merge_start     (merge_start),
    .merge_start_rec (merge_start_rec),
    .merge_start_slot (merge_start_slot),
    .merge_done      (merge_done),
    .merge_done_slot (merge_done_slot),
    .s3_merge        (s3_merge),
    .s3_rec          (s3_rec),
    .s3_half         (s3_half),
    .s4_merge        (s4_merge),
    .s4_rec          (s4_rec),
    .s4_half         (s4_half),
    .dec_valid       (dec_valid),
    .dec_rx          (dec_rx),
    .dec_count       (dec_count),
    .dec_half        (dec_half),
    .dec_addr        (dec_addr),
    .r_space         (r_space),
    .resp_taken      (resp_taken),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_last          (r_last),
    .r_tag           (r_tag),
    .r_burst_end     (r_burst_end)
  );

endmodule
