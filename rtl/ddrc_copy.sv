// One lockstep copy: front end, command unit and datapath.
module ddrc_copy
  import ddrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // scan chains, stitched by the flow
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [4:0]           scan_in,
  output logic [4:0]           scan_out,

  // configuration words with their check bits
  input  cfg_words_t           cfg_word,
  input  cfg_checks_t          cfg_check,
  output logic                 cfg_error,

  // AXI requests captured for this copy
  input  logic                 aw_valid,
  input  axi_addr_t            aw,
  input  logic                 w_valid,
  input  axi_w_t               w,
  input  logic                 ar_valid,
  input  axi_addr_t            ar,

  // patrol scrub requests
  input  logic                 scrub_valid,
  input  logic [BADDR_W-1:0]   scrub_addr,
  output logic                 scrub_ready,

  // request compare and retry log
  output logic                 req_valid,
  output breq_t                req,
  input  logic                 req_accept,
  input  logic [TAG_W-1:0]     req_tag,
  input  logic                 log_space,
  input  logic                 replay_valid,
  input  breq_t                replay_req,
  input  logic [TAG_W-1:0]     replay_tag,
  input  logic                 replay_data_ready,

  // recovery and DFI state
  input  logic                 hold,
  input  logic                 flush,
  input  logic                 stopped,
  input  logic                 phy_hold,
  input  logic                 init_done,
  input  logic                 refresh_sent,
  input  logic                 refresh_sent_all,
  input  logic [1:0]           refresh_sent_index,

  // command compare
  output cmd_word_t            cmd,

  // read data
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] rx_landed_slot,
  input  logic [CW_W-1:0]      rx_data,

  // write data compare and write buffer events
  output wb_write_t            wb,
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_written_skip,
  input  logic                 wb_sent,
  input  logic [WB_SLOT_W-1:0] wb_sent_slot,

  // response compare
  output resp_t                resp,
  input  logic                 resp_taken,
  input  logic [3:0]           r_space,
  input  logic                 b_space,

  // ECC reports
  output logic                 ce_event,
  output logic                 due_event,
  output logic [BADDR_W-1:0]   err_addr,

  // upsets in the captured AXI entries
  input  logic [31:0]          inject,
  output logic                 inject_done,

  // the other copy's intake heads and staging read
  output axi_addr_t            peer_aw_out,
  input  axi_addr_t            peer_aw_in,
  output axi_addr_t            peer_ar_out,
  input  axi_addr_t            peer_ar_in,
  output staged_beat_t         peer_w_out,
  input  staged_beat_t         peer_w_in
);

  // SCAN
  // The flow swaps the scan flops in and stitches the chains to these ports.
  assign scan_out = '0;

  // FLUSH
  // The flush of a recovery always comes with hold high. A flush without
  // hold is a one-rail upset outside a recovery, which the rail compare
  // reports, so the copy ignores it and stays in step with the other copy.
  logic flush_held;

  assign flush_held = flush & hold;

  // CONFIGURATION
  cfg_t cfg;

  ddrc_copy_config u_config (
    .clk       (clk),
    .rst       (rst),
    .cfg_word  (cfg_word),
    .cfg_check (cfg_check),
    .cfg       (cfg),
    .cfg_error (cfg_error)
  );

  // ENQUEUE
  // Replays arrive only while hold is high, when no request is presented.
  logic             enq_valid;
  breq_t            enq_req;
  logic [TAG_W-1:0] enq_tag;
  logic             enq_data_ready;
  logic             enq_space;
  logic             enq_read_space;

  assign enq_valid      = replay_valid | (req_valid & req_accept);
  assign enq_req        = replay_valid ? replay_req : req;
  assign enq_tag        = replay_valid ? replay_tag : req_tag;
  assign enq_data_ready = replay_valid & replay_data_ready;

  // COMMAND UNIT
  logic [RX_SLOTS-1:0]  rx_busy;
  logic                 data_ready;
  logic [WB_SLOT_W-1:0] data_ready_slot;
  logic                 data_skip;
  logic [3:0][13:0]     cmd_ca;
  logic [3:0]           cmd_cs_n;
  logic                 cas_valid;
  logic                 cas_write;
  logic                 cas_rmw;
  logic [BADDR_W-1:0]   cas_addr;
  logic [TAG_W-1:0]     cas_tag;
  logic [WB_SLOT_W-1:0] cas_slot;
  breq_t                cas_req;

  ddrc_cmd #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .init_done       (init_done),
    .hold            (hold),
    .phy_hold        (phy_hold),
    .flush           (flush_held),
    .refresh_sent       (refresh_sent),
    .refresh_sent_all   (refresh_sent_all),
    .refresh_sent_index (refresh_sent_index),
    .enq_valid       (enq_valid),
    .enq_req         (enq_req),
    .enq_tag         (enq_tag),
    .enq_data_ready  (enq_data_ready),
    .enq_space       (enq_space),
    .enq_read_space  (enq_read_space),
    .data_ready      (data_ready),
    .data_ready_slot (data_ready_slot),
    .data_skip       (data_skip),
    .rx_busy         (rx_busy),
    .ca              (cmd_ca),
    .cs_n            (cmd_cs_n),
    .cas_valid       (cas_valid),
    .cas_write       (cas_write),
    .cas_rmw         (cas_rmw),
    .cas_addr        (cas_addr),
    .cas_tag         (cas_tag),
    .cas_slot        (cas_slot),
    .cas_req         (cas_req),
    .queue_empty     ()
  );

  // FRONT END
  logic                 rx_read;
  logic [RX_SLOT_W-1:0] rx_slot;
  logic                 rx_half;
  logic                 rx_free;
  logic [RX_SLOT_W-1:0] rx_free_slot;
  logic                 dec_valid;
  logic                 dec_rx;
  logic                 dec_count;
  logic                 dec_half;
  logic [BADDR_W-1:0]   dec_addr;
  logic                 corr_ce;
  logic                 corr_due;
  logic                 enc_valid;
  logic [WB_SLOT_W-1:0] enc_slot;
  logic                 enc_half;
  logic [7:0]           enc_fold;
  logic                 enc_merge;
  logic                 enc_skip;
  logic [255:0]         enc_data;
  logic [31:0]          enc_strb;
  logic                 r_valid;
  logic [7:0]           r_id;
  logic                 r_last;
  logic [TAG_W-1:0]     r_tag;
  logic                 r_burst_end;
  logic [255:0]         r_data;
  logic [1:0]           r_resp;
  logic                 b_valid;
  logic [7:0]           b_id;
  logic [1:0]           b_resp;
  logic                 aw_ready;
  logic                 w_ready;
  logic                 ar_ready;

  ddrc_frontend u_frontend (
    .clk             (clk),
    .rst             (rst),
    .hold            (hold),
    .flush           (flush_held),
    .stopped         (stopped),
    .aw_valid        (aw_valid),
    .aw              (aw),
    .w_valid         (w_valid),
    .w               (w),
    .ar_valid        (ar_valid),
    .ar              (ar),
    .scrub_valid     (scrub_valid),
    .scrub_addr      (scrub_addr),
    .scrub_ready     (scrub_ready),
    .req_valid       (req_valid),
    .req             (req),
    .req_accept      (req_accept),
    .log_space       (log_space),
    .enq_space       (enq_space),
    .enq_read_space  (enq_read_space),
    .cas_valid       (cas_valid),
    .cas_write       (cas_write),
    .cas_rmw         (cas_rmw),
    .cas_tag         (cas_tag),
    .cas_slot        (cas_slot),
    .cas_req         (cas_req),
    .rx_busy         (rx_busy),
    .data_ready      (data_ready),
    .data_ready_slot (data_ready_slot),
    .data_skip       (data_skip),
    .rx_read         (rx_read),
    .rx_slot         (rx_slot),
    .rx_half         (rx_half),
    .rx_free         (rx_free),
    .rx_free_slot    (rx_free_slot),
    .rx_landed       (rx_landed),
    .rx_landed_slot  (rx_landed_slot),
    .dec_valid       (dec_valid),
    .dec_rx          (dec_rx),
    .dec_count       (dec_count),
    .dec_half        (dec_half),
    .dec_addr        (dec_addr),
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
    .wb_sent         (wb_sent),
    .wb_sent_slot    (wb_sent_slot),
    .resp_taken      (resp_taken),
    .r_space         (r_space),
    .b_space         (b_space),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_last          (r_last),
    .r_tag           (r_tag),
    .r_burst_end     (r_burst_end),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .aw_ready        (aw_ready),
    .w_ready         (w_ready),
    .ar_ready        (ar_ready),
    .peer_aw_out     (peer_aw_out),
    .peer_aw_in      (peer_aw_in),
    .peer_ar_out     (peer_ar_out),
    .peer_ar_in      (peer_ar_in),
    .peer_w_out      (peer_w_out),
    .peer_w_in       (peer_w_in),
    .inject          (inject),
    .inject_done     (inject_done)
  );

  // DATAPATH
  ddrc_datapath u_datapath (
    .clk           (clk),
    .rst           (rst),
    .rx_data       (rx_data),
    .dec_valid     (dec_valid),
    .dec_rx        (dec_rx),
    .dec_count     (dec_count),
    .dec_half      (dec_half),
    .dec_addr      (dec_addr),
    .corr_ce       (corr_ce),
    .corr_due      (corr_due),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .enc_valid     (enc_valid),
    .enc_slot      (enc_slot),
    .enc_half      (enc_half),
    .enc_fold      (enc_fold),
    .enc_merge     (enc_merge),
    .enc_skip      (enc_skip),
    .enc_data      (enc_data),
    .enc_strb      (enc_strb),
    .wb            (wb),
    .ce_event      (ce_event),
    .due_event     (due_event),
    .err_addr      (err_addr)
  );

  // COMPARED OUTPUTS
  // Every field below is a register output of one of the three units.
  always_comb begin
    cmd.ca           = cmd_ca;
    cmd.cs_n         = cmd_cs_n;
    cmd.cas_valid    = cas_valid;
    cmd.cas_write    = cas_write;
    cmd.cas_rmw      = cas_rmw;
    cmd.cas_addr     = cas_addr;
    cmd.cas_tag      = cas_tag;
    cmd.cas_slot     = cas_slot;
    cmd.rx_read      = rx_read;
    cmd.rx_slot      = rx_slot;
    cmd.rx_half      = rx_half;
    cmd.rx_free      = rx_free;
    cmd.rx_free_slot = rx_free_slot;
  end

  always_comb begin
    resp.r_valid     = r_valid;
    resp.r_id        = r_id;
    resp.r_data      = r_data;
    resp.r_resp      = r_resp;
    resp.r_last      = r_last;
    resp.b_valid     = b_valid;
    resp.b_id        = b_id;
    resp.b_resp      = b_resp;
    resp.aw_ready    = aw_ready;
    resp.w_ready     = w_ready;
    resp.ar_ready    = ar_ready;
    resp.r_tag       = r_tag;
    resp.r_burst_end = r_burst_end;
  end

endmodule
