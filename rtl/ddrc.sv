// Lockstep DDR5 ECC subchannel controller, top level.
module ddrc
  import ddrc_pkg::*;
(
  // LANE 0
  input  logic         rclk_l0,
  input  logic         rst_l0_n,
  input  logic [63:0]  dfi_rddata_l0,
  input  logic         dfi_rddata_valid_l0,
  output logic [63:0]  dfi_wrdata_l0,
  output logic [3:0]   dfi_wrdata_en_l0,
  input  logic         scan_in_l0,
  output logic         scan_out_l0,

  // LANE 1
  input  logic         rclk_l1,
  input  logic         rst_l1_n,
  input  logic [63:0]  dfi_rddata_l1,
  input  logic         dfi_rddata_valid_l1,
  output logic [63:0]  dfi_wrdata_l1,
  output logic [3:0]   dfi_wrdata_en_l1,
  input  logic         scan_in_l1,
  output logic         scan_out_l1,

  // ECC LANE
  input  logic         rclk_ecc,
  input  logic         rst_ecc_n,
  input  logic [63:0]  dfi_rddata_ecc,
  input  logic         dfi_rddata_valid_ecc,
  output logic [63:0]  dfi_wrdata_ecc,
  output logic [3:0]   dfi_wrdata_en_ecc,
  input  logic         scan_in_ecc,
  output logic         scan_out_ecc,

  // LANE 2
  input  logic         rclk_l2,
  input  logic         rst_l2_n,
  input  logic [63:0]  dfi_rddata_l2,
  input  logic         dfi_rddata_valid_l2,
  output logic [63:0]  dfi_wrdata_l2,
  output logic [3:0]   dfi_wrdata_en_l2,
  input  logic         scan_in_l2,
  output logic         scan_out_l2,

  // LANE 3
  input  logic         rclk_l3,
  input  logic         rst_l3_n,
  input  logic [63:0]  dfi_rddata_l3,
  input  logic         dfi_rddata_valid_l3,
  output logic [63:0]  dfi_wrdata_l3,
  output logic [3:0]   dfi_wrdata_en_l3,
  input  logic         scan_in_l3,
  output logic         scan_out_l3,

  // COMMAND AND ADDRESS
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [13:0]  dfi_address_p0,
  output logic [13:0]  dfi_address_p1,
  output logic [13:0]  dfi_address_p2,
  output logic [13:0]  dfi_address_p3,
  output logic         dfi_cs_n_p0,
  output logic         dfi_cs_n_p1,
  output logic         dfi_cs_n_p2,
  output logic         dfi_cs_n_p3,
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  output logic         dfi_rddata_en_p2,
  output logic         dfi_rddata_en_p3,
  output logic         dfi_reset_n,
  output logic         dfi_init_start,
  output logic         dfi_ctrlupd_req,
  output logic         dfi_phyupd_ack,
  output logic         dfi_dram_clk_disable,
  input  logic         dfi_init_complete,
  input  logic         dfi_ctrlupd_ack,
  input  logic         dfi_phyupd_req,
  input  logic [1:0]   dfi_phyupd_type,

  // AXI WRITE ADDRESS
  input  logic [7:0]   axi_awid,
  input  logic [32:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  // AXI WRITE DATA
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  // AXI WRITE RESPONSE
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  // AXI READ ADDRESS
  input  logic [7:0]   axi_arid,
  input  logic [32:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  // AXI READ DATA
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic [LANES-1:0] rclk;
  logic [LANES-1:0] lane_rst_n_pin;

  assign rclk           = {rclk_ecc, rclk_l3, rclk_l2, rclk_l1, rclk_l0};
  assign lane_rst_n_pin = {rst_ecc_n, rst_l3_n, rst_l2_n, rst_l1_n, rst_l0_n};

  ddrc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // SCAN PORTS
  // Chains are stitched after placement; the outputs are driven there.
  assign scan_out[15:10] = '0;
  assign scan_out_l0  = 1'b0;
  assign scan_out_l1  = 1'b0;
  assign scan_out_ecc = 1'b0;
  assign scan_out_l2  = 1'b0;
  assign scan_out_l3  = 1'b0;

  // CONFIGURATION AND STATUS
  cfg_words_t  cfg_word;
  cfg_checks_t cfg_check;
  cfg_t        cfg;           // corrected for the DFI output
  logic        cfg_error_a;
  logic        cfg_error_b;
  logic        scrub_en;
  logic [23:0] scrub_interval;

  // AXI PORT TO COPIES
  logic      aw_valid_a, aw_valid_b, w_valid_a, w_valid_b, ar_valid_a, ar_valid_b;
  axi_addr_t aw_a, aw_b, ar_a, ar_b;
  axi_w_t    w_a, w_b;
  logic [3:0] r_space, r_space_b;
  logic      b_space, b_space_b;

  // COPIES TO FAULT UNIT
  logic      req_valid_a, req_valid_b;
  breq_t     req_a, req_b;
  cmd_word_t cmd_a, cmd_b;
  wb_write_t wb_a, wb_b;
  resp_t     resp_a, resp_b;
  logic      ce_event_a, ce_event_b, due_event_a, due_event_b;
  logic [BADDR_W-1:0] err_addr_a, err_addr_b;

  // FAULT UNIT TO COPIES
  // Controls that both copies act on are two rails, _a into copy A and _b
  // into copy B.
  logic             req_accept_a, req_accept_b;
  logic [TAG_W-1:0] req_tag_a, req_tag_b;
  logic             log_space_a, log_space_b;
  logic             replay_valid_a, replay_valid_b;
  breq_t            replay_req_a, replay_req_b;
  logic [TAG_W-1:0] replay_tag_a, replay_tag_b;
  logic             replay_data_ready_a, replay_data_ready_b;
  logic             hold_a, hold_b;
  logic             flush_a, flush_b;
  logic             stopped_a, stopped_b;
  logic             scrub_valid_a, scrub_valid_b;
  logic [BADDR_W-1:0] scrub_addr;
  logic             scrub_ready_a, scrub_ready_b;
  logic             resp_taken_a, resp_taken_b;

  // FAULT UNIT TO OUTPUT UNITS
  logic      cmd_load;
  cmd_word_t cmd_sel;
  logic      wb_load;
  wb_write_t wb_sel;
  logic [WB_SLOT_W-1:0] wb_slot_b;
  logic      wb_slot_fault;
  logic      resp_load;
  resp_t     resp_sel;

  // EVENTS FROM OUTSIDE THE COPIES
  // Each leaves its unit as two rails from separate registers, the plain name
  // into copy A and the other units, _b into copy B.
  logic                 rx_landed;
  logic [RX_SLOT_W-1:0] rx_landed_slot;
  logic [RX_SLOT_W-1:0] rx_landed_index;
  logic [CW_W-1:0]      rx_data;
  logic                 wb_written;
  logic [WB_SLOT_W-1:0] wb_written_slot;
  logic                 wb_written_half;
  logic                 wb_written_skip;
  logic                 wb_sent;
  logic [WB_SLOT_W-1:0] wb_sent_slot;
  logic [TAG_W-1:0]     wb_sent_tag;
  logic                 rx_pending;
  logic                 wr_pending;
  logic                 cas_issued;
  logic                 cas_issued_write;
  logic                 cas_issued_rmw;
  logic [TAG_W-1:0]     cas_issued_tag;
  logic                 refresh_sent;
  logic                 refresh_sent_all;
  logic [1:0]           refresh_sent_index;
  logic                 phy_hold;
  logic                 init_done;
  logic                 rx_landed_b;
  logic [RX_SLOT_W-1:0] rx_landed_slot_b;
  logic                 wb_written_b;
  logic [WB_SLOT_W-1:0] wb_written_slot_b;
  logic                 wb_written_half_b;
  logic                 wb_written_skip_b;
  logic                 wb_sent_b;
  logic [WB_SLOT_W-1:0] wb_sent_slot_b;
  logic                 phy_hold_b;
  logic                 init_done_b;
  logic                 refresh_sent_b;
  logic                 refresh_sent_all_b;
  logic [1:0]           refresh_sent_index_b;
  logic                 source_differ;

  // WRITE BUFFER READ-OUT
  logic                 wb_rd_valid;
  logic [WB_SLOT_W-1:0] wb_rd_slot;
  logic                 wb_rd_half;
  logic [BADDR_W-1:0]   wb_rd_addr;
  logic [CW_W-1:0]      wb_rd_data;
  logic                 wb_ce;
  logic [BADDR_W-1:0]   wb_ce_addr;

  // LANES AND DESKEW
  logic [LANES-1:0][PTR_W-1:0] lane_wptr_gray;
  logic [RX_SLOTS-1:0][RX_SLOT_W-1:0] rd_slot;
  logic [LANES-1:0]            lane_in_reset;
  logic [LANES-1:0]            lane_error;
  logic                        ptr_reset_req;
  logic [PTR_W-1:0]            ptr_reset_target;
  logic [LANES-1:0]            ptr_reset_ack;
  logic [LANES-1:0]            rx_ren;
  logic [LANES-1:0][5:0]       rx_raddr;
  logic [LANES-1:0][63:0]      rx_rdata;
  logic [LANES-1:0]            lane_fault;
  logic [RX_SLOT_W-1:0]        rx_next_slot;
  logic                        lane_reset_req;
  logic                        lane_reset_done;

  // ERROR INJECTION AND REPORTS
  logic [31:0]          inject;
  logic                 inject_done;
  logic                 fault_inject_done;
  logic                 wbuf_inject_done;
  logic                 deskew_inject_done;
  logic [31:0]          inject_a, inject_b;
  logic                 copy_a_inject_done, copy_b_inject_done;
  logic                 ce_event, due_event;
  logic [BADDR_W-1:0]   err_addr;
  logic [31:0]          fault_status;
  logic [7:0]           irq_events;

  // Injection points 5 and 7 sit in the write buffer and the deskew.
  assign inject_done = fault_inject_done || wbuf_inject_done || deskew_inject_done
                    || copy_a_inject_done || copy_b_inject_done;

  // Points 8 to 10 sit in the copies, so only the selected copy sees the word
  assign inject_a = inject[4] ? '0 : inject;
  assign inject_b = inject[4] ? inject : '0;

  // REGISTERS
  ddrc_regs u_regs (
    .clk            (clk_core),
    .rst            (rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .cfg_word       (cfg_word),
    .cfg_check      (cfg_check),
    .scrub_en       (scrub_en),
    .scrub_interval (scrub_interval),
    .inject         (inject),
    .inject_done    (inject_done),
    .init_done      (init_done),
    .lane_in_reset  (lane_in_reset),
    .fault_status   (fault_status),
    .irq_events     (irq_events),
    .ce_event       (ce_event),
    .due_event      (due_event),
    .err_addr       (err_addr),
    .wb_ce_addr     (wb_ce_addr)
  );

  // AXI PORTS
  ddrc_axi_port u_axi (
    .clk         (clk_core),
    .rst         (rst),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .aw_valid_a  (aw_valid_a),
    .aw_a        (aw_a),
    .aw_valid_b  (aw_valid_b),
    .aw_b        (aw_b),
    .w_valid_a   (w_valid_a),
    .w_a         (w_a),
    .w_valid_b   (w_valid_b),
    .w_b         (w_b),
    .ar_valid_a  (ar_valid_a),
    .ar_a        (ar_a),
    .ar_valid_b  (ar_valid_b),
    .ar_b        (ar_b),
    .resp_load   (resp_load),
    .resp        (resp_sel),
    .r_space     (r_space),
    .b_space     (b_space),
    .r_space_b   (r_space_b),
    .b_space_b   (b_space_b)
  );

  // LOCKSTEP COPIES
  axi_addr_t    peer_aw_a, peer_aw_b;
  axi_addr_t    peer_ar_a, peer_ar_b;
  staged_beat_t peer_w_a, peer_w_b;

  ddrc_copy u_copy_a (
    .clk               (clk_core),
    .rst               (rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:0]),
    .scan_out          (scan_out[4:0]),
    .cfg_word          (cfg_word),
    .cfg_check         (cfg_check),
    .cfg_error         (cfg_error_a),
    .aw_valid          (aw_valid_a),
    .aw                (aw_a),
    .w_valid           (w_valid_a),
    .w                 (w_a),
    .ar_valid          (ar_valid_a),
    .ar                (ar_a),
    .scrub_valid       (scrub_valid_a),
    .scrub_addr        (scrub_addr),
    .scrub_ready       (scrub_ready_a),
    .req_valid         (req_valid_a),
    .req               (req_a),
    .req_accept        (req_accept_a),
    .req_tag           (req_tag_a),
    .log_space         (log_space_a),
    .replay_valid      (replay_valid_a),
    .replay_req        (replay_req_a),
    .replay_tag        (replay_tag_a),
    .replay_data_ready (replay_data_ready_a),
    .hold              (hold_a),
    .flush             (flush_a),
    .stopped           (stopped_a),
    .phy_hold          (phy_hold),
    .init_done         (init_done),
    .refresh_sent       (refresh_sent),
    .refresh_sent_all   (refresh_sent_all),
    .refresh_sent_index (refresh_sent_index),
    .cmd               (cmd_a),
    .rx_landed         (rx_landed),
    .rx_landed_slot    (rx_landed_slot),
    .rx_data           (rx_data),
    .wb                (wb_a),
    .wb_written        (wb_written),
    .wb_written_slot   (wb_written_slot),
    .wb_written_half   (wb_written_half),
    .wb_written_skip   (wb_written_skip),
    .wb_sent           (wb_sent),
    .wb_sent_slot      (wb_sent_slot),
    .resp              (resp_a),
    .resp_taken        (resp_taken_a),
    .r_space           (r_space),
    .b_space           (b_space),
    .ce_event          (ce_event_a),
    .due_event         (due_event_a),
    .err_addr          (err_addr_a),
    .inject            (inject_a),
    .inject_done       (copy_a_inject_done),
    .peer_aw_out       (peer_aw_a),
    .peer_aw_in        (peer_aw_b),
    .peer_ar_out       (peer_ar_a),
    .peer_ar_in        (peer_ar_b),
    .peer_w_out        (peer_w_a),
    .peer_w_in         (peer_w_b)
  );

  ddrc_copy u_copy_b (
    .clk               (clk_core),
    .rst               (rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:5]),
    .scan_out          (scan_out[9:5]),
    .cfg_word          (cfg_word),
    .cfg_check         (cfg_check),
    .cfg_error         (cfg_error_b),
    .aw_valid          (aw_valid_b),
    .aw                (aw_b),
    .w_valid           (w_valid_b),
    .w                 (w_b),
    .ar_valid          (ar_valid_b),
    .ar                (ar_b),
    .scrub_valid       (scrub_valid_b),
    .scrub_addr        (scrub_addr),
    .scrub_ready       (scrub_ready_b),
    .req_valid         (req_valid_b),
    .req               (req_b),
    .req_accept        (req_accept_b),
    .req_tag           (req_tag_b),
    .log_space         (log_space_b),
    .replay_valid      (replay_valid_b),
    .replay_req        (replay_req_b),
    .replay_tag        (replay_tag_b),
    .replay_data_ready (replay_data_ready_b),
    .hold              (hold_b),
    .flush             (flush_b),
    .stopped           (stopped_b),
    .phy_hold          (phy_hold_b),
    .init_done         (init_done_b),
    .refresh_sent       (refresh_sent_b),
    .refresh_sent_all   (refresh_sent_all_b),
    .refresh_sent_index (refresh_sent_index_b),
    .cmd               (cmd_b),
    .rx_landed         (rx_landed_b),
    .rx_landed_slot    (rx_landed_slot_b),
    .rx_data           (rx_data),
    .wb                (wb_b),
    .wb_written        (wb_written_b),
    .wb_written_slot   (wb_written_slot_b),
    .wb_written_half   (wb_written_half_b),
    .wb_written_skip   (wb_written_skip_b),
    .wb_sent           (wb_sent_b),
    .wb_sent_slot      (wb_sent_slot_b),
    .resp              (resp_b),
    .resp_taken        (resp_taken_b),
    .r_space           (r_space_b),
    .b_space           (b_space_b),
    .ce_event          (ce_event_b),
    .due_event         (due_event_b),
    .err_addr          (err_addr_b),
    .inject            (inject_b),
    .inject_done       (copy_b_inject_done),
    .peer_aw_out       (peer_aw_b),
    .peer_aw_in        (peer_aw_a),
    .peer_ar_out       (peer_ar_b),
    .peer_ar_in        (peer_ar_a),
    .peer_w_out        (peer_w_b),
    .peer_w_in         (peer_w_a)
  );

  // RAILS OF THE EVENTS
  // A slot or half counts only with its event, like the compared fields.
  assign source_differ = (rx_landed ^ rx_landed_b) | (rx_landed & (rx_landed_slot != rx_landed_slot_b))
                       | (wb_written ^ wb_written_b)
                       | (wb_written & ((wb_written_slot != wb_written_slot_b) | (wb_written_half ^ wb_written_half_b)
                                       | (wb_written_skip ^ wb_written_skip_b)))
                       | (wb_sent ^ wb_sent_b) | (wb_sent & (wb_sent_slot != wb_sent_slot_b))
                       | (refresh_sent ^ refresh_sent_b)
                       | (refresh_sent & ((refresh_sent_all ^ refresh_sent_all_b)
                                          | (refresh_sent_index != refresh_sent_index_b)))
                       | (phy_hold ^ phy_hold_b) | (init_done ^ init_done_b)
                       | (r_space != r_space_b) | (b_space ^ b_space_b);

  // FAULT UNIT
  ddrc_fault #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_fault (
    .clk               (clk_core),
    .rst               (rst),
    .scrub_en          (scrub_en),
    .scrub_interval    (scrub_interval),
    .inject            (inject),
    .inject_done       (fault_inject_done),
    .cfg_error_a       (cfg_error_a),
    .cfg_error_b       (cfg_error_b),
    .fault_status      (fault_status),
    .irq_events        (irq_events),
    .req_valid_a       (req_valid_a),
    .req_a             (req_a),
    .req_valid_b       (req_valid_b),
    .req_b             (req_b),
    .req_accept_a      (req_accept_a),
    .req_accept_b      (req_accept_b),
    .req_tag_a         (req_tag_a),
    .req_tag_b         (req_tag_b),
    .log_space_a       (log_space_a),
    .log_space_b       (log_space_b),
    .cmd_a             (cmd_a),
    .cmd_b             (cmd_b),
    .cmd_load          (cmd_load),
    .cmd_sel           (cmd_sel),
    .wb_a              (wb_a),
    .wb_b              (wb_b),
    .wb_load           (wb_load),
    .wb_sel            (wb_sel),
    .wb_slot_b         (wb_slot_b),
    .wb_slot_fault     (wb_slot_fault),
    .resp_a            (resp_a),
    .resp_b            (resp_b),
    .resp_load         (resp_load),
    .resp_sel          (resp_sel),
    .resp_taken_a      (resp_taken_a),
    .resp_taken_b      (resp_taken_b),
    .replay_valid_a    (replay_valid_a),
    .replay_valid_b    (replay_valid_b),
    .replay_req_a      (replay_req_a),
    .replay_req_b      (replay_req_b),
    .replay_tag_a      (replay_tag_a),
    .replay_tag_b      (replay_tag_b),
    .replay_data_ready_a (replay_data_ready_a),
    .replay_data_ready_b (replay_data_ready_b),
    .hold_a            (hold_a),
    .hold_b            (hold_b),
    .flush_a           (flush_a),
    .flush_b           (flush_b),
    .stopped_a         (stopped_a),
    .stopped_b         (stopped_b),
    .scrub_valid_a     (scrub_valid_a),
    .scrub_valid_b     (scrub_valid_b),
    .scrub_addr        (scrub_addr),
    .scrub_ready_a     (scrub_ready_a),
    .scrub_ready_b     (scrub_ready_b),
    .ce_event_a        (ce_event_a),
    .due_event_a       (due_event_a),
    .err_addr_a        (err_addr_a),
    .ce_event_b        (ce_event_b),
    .due_event_b       (due_event_b),
    .err_addr_b        (err_addr_b),
    .ce_event          (ce_event),
    .due_event         (due_event),
    .err_addr          (err_addr),
    .cas_issued        (cas_issued),
    .cas_issued_write  (cas_issued_write),
    .cas_issued_rmw    (cas_issued_rmw),
    .cas_issued_tag    (cas_issued_tag),
    .rx_landed         (rx_landed),
    .rx_landed_index   (rx_landed_index),
    .wb_written        (wb_written),
    .wb_written_slot   (wb_written_slot),
    .wb_written_half   (wb_written_half),
    .wb_written_skip   (wb_written_skip),
    .wb_sent           (wb_sent),
    .wb_sent_tag       (wb_sent_tag),
    .rx_pending        (rx_pending),
    .wr_pending        (wr_pending),
    .lane_fault        (lane_fault),
    .lane_reset_req    (lane_reset_req),
    .lane_reset_done   (lane_reset_done),
    .rx_next_slot      (rx_next_slot),
    .source_differ     (source_differ),
    .wb_ce             (wb_ce)
  );

  // DFI OUTPUT
  // The DFI output corrects its own copy of the words. A word that it finds
  // uncorrectable is flagged by both copies as well.
  ddrc_copy_config u_dfi_config (
    .clk       (clk_core),
    .rst       (rst),
    .cfg_word  (cfg_word),
    .cfg_check (cfg_check),
    .cfg       (cfg),
    .cfg_error ()
  );

  ddrc_dfi_out u_dfi_out (
    .clk                  (clk_core),
    .rst                  (rst),
    .cfg                  (cfg),
    .cmd_load             (cmd_load),
    .cmd                  (cmd_sel),
    .cas_issued           (cas_issued),
    .cas_issued_write     (cas_issued_write),
    .cas_issued_rmw       (cas_issued_rmw),
    .cas_issued_tag       (cas_issued_tag),
    .refresh_sent         (refresh_sent),
    .refresh_sent_all     (refresh_sent_all),
    .refresh_sent_index   (refresh_sent_index),
    .wb_rd_valid          (wb_rd_valid),
    .wb_rd_slot           (wb_rd_slot),
    .wb_rd_half           (wb_rd_half),
    .wb_rd_addr           (wb_rd_addr),
    .wb_rd_data           (wb_rd_data),
    .wb_sent              (wb_sent),
    .wb_sent_slot         (wb_sent_slot),
    .wb_sent_tag          (wb_sent_tag),
    .wr_pending           (wr_pending),
    .rx_pending           (rx_pending),
    .phy_hold             (phy_hold),
    .init_done            (init_done),
    .wb_sent_b            (wb_sent_b),
    .wb_sent_slot_b       (wb_sent_slot_b),
    .phy_hold_b           (phy_hold_b),
    .init_done_b          (init_done_b),
    .refresh_sent_b       (refresh_sent_b),
    .refresh_sent_all_b   (refresh_sent_all_b),
    .refresh_sent_index_b (refresh_sent_index_b),
    .dfi_address_p0       (dfi_address_p0),
    .dfi_address_p1       (dfi_address_p1),
    .dfi_address_p2       (dfi_address_p2),
    .dfi_address_p3       (dfi_address_p3),
    .dfi_cs_n_p0          (dfi_cs_n_p0),
    .dfi_cs_n_p1          (dfi_cs_n_p1),
    .dfi_cs_n_p2          (dfi_cs_n_p2),
    .dfi_cs_n_p3          (dfi_cs_n_p3),
    .dfi_rddata_en_p0     (dfi_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi_rddata_en_p1),
    .dfi_rddata_en_p2     (dfi_rddata_en_p2),
    .dfi_rddata_en_p3     (dfi_rddata_en_p3),
    .dfi_wrdata_l0        (dfi_wrdata_l0),
    .dfi_wrdata_l1        (dfi_wrdata_l1),
    .dfi_wrdata_l2        (dfi_wrdata_l2),
    .dfi_wrdata_l3        (dfi_wrdata_l3),
    .dfi_wrdata_ecc       (dfi_wrdata_ecc),
    .dfi_wrdata_en_l0     (dfi_wrdata_en_l0),
    .dfi_wrdata_en_l1     (dfi_wrdata_en_l1),
    .dfi_wrdata_en_l2     (dfi_wrdata_en_l2),
    .dfi_wrdata_en_l3     (dfi_wrdata_en_l3),
    .dfi_wrdata_en_ecc    (dfi_wrdata_en_ecc),
    .dfi_reset_n          (dfi_reset_n),
    .dfi_init_start       (dfi_init_start),
    .dfi_ctrlupd_req      (dfi_ctrlupd_req),
    .dfi_phyupd_ack       (dfi_phyupd_ack),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_ctrlupd_ack      (dfi_ctrlupd_ack),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_type      (dfi_phyupd_type)
  );

  // WRITE BUFFER
  ddrc_wbuf u_wbuf (
    .clk             (clk_core),
    .rst             (rst),
    .inject          (inject),
    .inject_done     (wbuf_inject_done),
    .wb_load         (wb_load),
    .wb              (wb_sel),
    .wb_slot_b       (wb_slot_b),
    .slot_fault      (wb_slot_fault),
    .wb_written      (wb_written),
    .wb_written_slot (wb_written_slot),
    .wb_written_half (wb_written_half),
    .wb_written_skip (wb_written_skip),
    .wb_written_b      (wb_written_b),
    .wb_written_slot_b (wb_written_slot_b),
    .wb_written_half_b (wb_written_half_b),
    .wb_written_skip_b (wb_written_skip_b),
    .rd_valid        (wb_rd_valid),
    .rd_slot         (wb_rd_slot),
    .rd_half         (wb_rd_half),
    .rd_addr         (wb_rd_addr),
    .rd_data         (wb_rd_data),
    .rd_ce           (wb_ce),
    .rd_ce_addr      (wb_ce_addr)
  );

  // LANE RECEIVE
  logic [LANES-1:0][63:0] lane_rddata;
  logic [LANES-1:0]       lane_rddata_valid;

  assign lane_rddata       = {dfi_rddata_ecc, dfi_rddata_l3, dfi_rddata_l2, dfi_rddata_l1, dfi_rddata_l0};
  assign lane_rddata_valid = {dfi_rddata_valid_ecc, dfi_rddata_valid_l3, dfi_rddata_valid_l2,
                              dfi_rddata_valid_l1, dfi_rddata_valid_l0};

  ddrc_lane_rx u_lane_l0 (
    .rclk             (rclk[0]),
    .rst_n_pin        (lane_rst_n_pin[0]),
    .test_mode        (test_mode),
    .rddata           (lane_rddata[0]),
    .rddata_valid     (lane_rddata_valid[0]),
    .clk              (clk_core),
    .wptr_gray        (lane_wptr_gray[0]),
    .rd_slot          (rd_slot),
    .in_reset         (lane_in_reset[0]),
    .error            (lane_error[0]),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack[0]),
    .ren              (rx_ren[0]),
    .raddr            (rx_raddr[0]),
    .rdata            (rx_rdata[0])
  );

  ddrc_lane_rx u_lane_l1 (
    .rclk             (rclk[1]),
    .rst_n_pin        (lane_rst_n_pin[1]),
    .test_mode        (test_mode),
    .rddata           (lane_rddata[1]),
    .rddata_valid     (lane_rddata_valid[1]),
    .clk              (clk_core),
    .wptr_gray        (lane_wptr_gray[1]),
    .rd_slot          (rd_slot),
    .in_reset         (lane_in_reset[1]),
    .error            (lane_error[1]),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack[1]),
    .ren              (rx_ren[1]),
    .raddr            (rx_raddr[1]),
    .rdata            (rx_rdata[1])
  );

  ddrc_lane_rx u_lane_l2 (
    .rclk             (rclk[2]),
    .rst_n_pin        (lane_rst_n_pin[2]),
    .test_mode        (test_mode),
    .rddata           (lane_rddata[2]),
    .rddata_valid     (lane_rddata_valid[2]),
    .clk              (clk_core),
    .wptr_gray        (lane_wptr_gray[2]),
    .rd_slot          (rd_slot),
    .in_reset         (lane_in_reset[2]),
    .error            (lane_error[2]),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack[2]),
    .ren              (rx_ren[2]),
    .raddr            (rx_raddr[2]),
    .rdata            (rx_rdata[2])
  );

  ddrc_lane_rx u_lane_l3 (
    .rclk             (rclk[3]),
    .rst_n_pin        (lane_rst_n_pin[3]),
    .test_mode        (test_mode),
    .rddata           (lane_rddata[3]),
    .rddata_valid     (lane_rddata_valid[3]),
    .clk              (clk_core),
    .wptr_gray        (lane_wptr_gray[3]),
    .rd_slot          (rd_slot),
    .in_reset         (lane_in_reset[3]),
    .error            (lane_error[3]),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack[3]),
    .ren              (rx_ren[3]),
    .raddr            (rx_raddr[3]),
    .rdata            (rx_rdata[3])
  );

  ddrc_lane_rx u_lane_ecc (
    .rclk             (rclk[4]),
    .rst_n_pin        (lane_rst_n_pin[4]),
    .test_mode        (test_mode),
    .rddata           (lane_rddata[4]),
    .rddata_valid     (lane_rddata_valid[4]),
    .clk              (clk_core),
    .wptr_gray        (lane_wptr_gray[4]),
    .rd_slot          (rd_slot),
    .in_reset         (lane_in_reset[4]),
    .error            (lane_error[4]),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack[4]),
    .ren              (rx_ren[4]),
    .raddr            (rx_raddr[4]),
    .rdata            (rx_rdata[4])
  );

  // DESKEW
  ddrc_deskew u_deskew (
    .clk              (clk_core),
    .rst              (rst),
    .inject           (inject),
    .inject_done      (deskew_inject_done),
    .cmd_a            (cmd_a),
    .cmd_load         (cmd_load),
    .cmd_sel          (cmd_sel),
    .lane_wptr_gray   (lane_wptr_gray),
    .rd_slot          (rd_slot),
    .lane_in_reset    (lane_in_reset),
    .lane_error       (lane_error),
    .lane_reset_req   (lane_reset_req),
    .lane_reset_done  (lane_reset_done),
    .ptr_reset_req    (ptr_reset_req),
    .ptr_reset_target (ptr_reset_target),
    .ptr_reset_ack    (ptr_reset_ack),
    .lane_fault       (lane_fault),
    .rx_ren           (rx_ren),
    .rx_raddr         (rx_raddr),
    .rx_rdata         (rx_rdata),
    .rx_landed        (rx_landed),
    .rx_landed_slot   (rx_landed_slot),
    .rx_landed_index  (rx_landed_index),
    .rx_next_slot     (rx_next_slot),
    .rx_landed_b      (rx_landed_b),
    .rx_landed_slot_b (rx_landed_slot_b),
    .rx_pending       (rx_pending),
    .rx_data          (rx_data)
  );

endmodule
