// Comparators, recovery sequencer, retry log, patrol scrub and error injection.
module ddrc_fault
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scrub_en,
  input  logic [23:0]          scrub_interval,
  input  logic [31:0]          inject,
  output logic                 inject_done,
  output logic [31:0]          fault_status,
  output logic [7:0]           irq_events,
  input  logic                 cfg_error_a,
  input  logic                 cfg_error_b,

  // request compare
  input  logic                 req_valid_a,
  input  breq_t                req_a,
  input  logic                 req_valid_b,
  input  breq_t                req_b,
  output logic                 req_accept_a,
  output logic                 req_accept_b,
  output logic [TAG_W-1:0]     req_tag_a,
  output logic [TAG_W-1:0]     req_tag_b,
  output logic                 log_space_a,
  output logic                 log_space_b,

  // command compare and cancel
  input  cmd_word_t            cmd_a,
  input  cmd_word_t            cmd_b,
  output logic                 cmd_load,
  output cmd_word_t            cmd_sel,

  // write data compare
  input  wb_write_t            wb_a,
  input  wb_write_t            wb_b,
  output logic                 wb_load,
  output wb_write_t            wb_sel,
  output logic [WB_SLOT_W-1:0] wb_slot_b,
  input  logic                 wb_slot_fault,

  // response compare
  input  resp_t                resp_a,
  input  resp_t                resp_b,
  output logic                 resp_load,
  output resp_t                resp_sel,
  output logic                 resp_taken_a,
  output logic                 resp_taken_b,

  // replay and recovery, rail A to copy A and rail B to copy B
  output logic                 replay_valid_a,
  output logic                 replay_valid_b,
  output breq_t                replay_req_a,
  output breq_t                replay_req_b,
  output logic [TAG_W-1:0]     replay_tag_a,
  output logic [TAG_W-1:0]     replay_tag_b,
  output logic                 replay_data_ready_a,
  output logic                 replay_data_ready_b,
  output logic                 hold_a,
  output logic                 hold_b,
  output logic                 flush_a,
  output logic                 flush_b,
  output logic                 stopped_a,
  output logic                 stopped_b,

  // patrol scrub
  output logic                 scrub_valid_a,
  output logic                 scrub_valid_b,
  output logic [BADDR_W-1:0]   scrub_addr,
  input  logic                 scrub_ready_a,
  input  logic                 scrub_ready_b,

  // ECC report compare
  input  logic                 ce_event_a,
  input  logic                 due_event_a,
  input  logic [BADDR_W-1:0]   err_addr_a,
  input  logic                 ce_event_b,
  input  logic                 due_event_b,
  input  logic [BADDR_W-1:0]   err_addr_b,
  output logic                 ce_event,
  output logic                 due_event,
  output logic [BADDR_W-1:0]   err_addr,

  // events for the retry log
  input  logic                 cas_issued,
  input  logic                 cas_issued_write,
  input  logic                 cas_issued_rmw,
  input  logic [TAG_W-1:0]     cas_issued_tag,
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] rx_landed_index,
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_written_skip,
  input  logic                 wb_sent,
  input  logic [TAG_W-1:0]     wb_sent_tag,

  // commands still at the DRAM
  input  logic                 rx_pending,
  input  logic                 wr_pending,

  // lanes
  input  logic [LANES-1:0]     lane_fault,
  output logic                 lane_reset_req,
  input  logic                 lane_reset_done,
  input  logic [RX_SLOT_W-1:0] rx_next_slot,
  input  logic                 source_differ,   // an event's two rails disagree

  // error reports
  input  logic                 wb_ce
);

  localparam logic [3:0] POINT_REQ  = 4'd1;
  localparam logic [3:0] POINT_CMD  = 4'd2;
  localparam logic [3:0] POINT_WB   = 4'd3;
  localparam logic [3:0] POINT_RESP = 4'd4;
  localparam logic [3:0] POINT_SLOT = 4'd6;

  localparam int DRAIN_CYCLES = 64;
  localparam int CREDIT_W     = 6;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,         // commands that left finish at the DRAM
    LANE_RESET,    // lane pointer reset handshake
    FLUSH,
    REPLAY_MERGE,  // read-modify-writes whose RD landed, while the copies still hold
    REPLAY_LOST,   // reads whose data a lane reset dropped
    REPLAY_QUEUE,  // every other request in the arrival list
    STOPPED
  } state_t;

  state_t state_q;
  state_t state_next;

  // ERROR INJECTION
  // An injection at points 1 to 4 and 6 fires at the next valid value of the
  // chosen copy and forces that compare to disagree. Flipping one bit of one
  // copy has the same outcome, because the copies are equal otherwise. It
  // may fire during a recovery: before the flush it joins that recovery,
  // after it it is a second fault.
  logic      inject_fired_q;
  logic      armed;
  logic      inject_copy_b;
  logic      fire_req;
  logic      fire_cmd;
  logic      fire_wb;
  logic      fire_resp;
  logic      inject_req_valid;
  logic      inject_cmd_valid;
  logic      inject_cas;
  logic      inject_cas_write;
  logic      inject_wb_valid;
  logic      inject_resp_valid;
  logic      fire_rail;
  logic      log_inject_done;    // points 13 to 15, in the retry log

  assign armed             = inject[31] & !inject_fired_q;
  assign inject_copy_b     = inject[4];
  assign inject_req_valid  = inject_copy_b ? req_valid_b : req_valid_a;
  assign inject_cas        = inject_copy_b ? cmd_b.cas_valid : cmd_a.cas_valid;
  assign inject_cas_write  = inject_copy_b ? cmd_b.cas_write : cmd_a.cas_write;
  assign inject_cmd_valid  = inject_cas | !(inject_copy_b ? &cmd_b.cs_n : &cmd_a.cs_n);
  assign inject_wb_valid   = inject_copy_b ? wb_b.valid : wb_a.valid;
  assign inject_resp_valid = inject_copy_b ? (resp_b.r_valid | resp_b.b_valid) : (resp_a.r_valid | resp_a.b_valid);

  assign fire_req  = armed & (inject[3:0] == POINT_REQ) & inject_req_valid;
  assign fire_cmd  = armed & (((inject[3:0] == POINT_CMD) & inject_cmd_valid)
                            | ((inject[3:0] == POINT_SLOT) & inject_cas & inject_cas_write));
  assign fire_wb   = armed & (inject[3:0] == POINT_WB) & inject_wb_valid;
  assign fire_resp = armed & (inject[3:0] == POINT_RESP) & inject_resp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_fired_q <= 1'b0;
    end else begin
      inject_fired_q <= fire_req | fire_cmd | fire_wb | fire_resp | fire_rail;
    end
  end

  assign inject_done = inject_fired_q | log_inject_done;

  // COMPARE POINTS
  // These four are single-cycle by design: the results go back into the
  // copies and into the DFI command register in the cycle of the compare.
  logic req_differ;
  logic cmd_differ;
  logic wb_differ;
  logic resp_differ;
  logic report_differ;
  logic rail_differ;
  logic rails_split;
  logic mismatch;
  logic accept_open_q;
  logic wb_open_q;
  logic resp_open_q;
  logic stopped_q;
  logic alloc_ok;

  assign req_differ  = (req_valid_a ^ req_valid_b) | (req_valid_a & (req_a != req_b));
  // The slot, tag and address fields of a command word count only with
  // their valid bit, as every unit that reads them does. A stage that one
  // copy loaded a cycle late keeps its old fields until its next load, and
  // that must not outlast a recovery.
  assign cmd_differ  = (cmd_a.ca != cmd_b.ca) | (cmd_a.cs_n != cmd_b.cs_n)
                     | (cmd_a.cas_valid ^ cmd_b.cas_valid)
                     | (cmd_a.cas_valid & ((cmd_a.cas_write ^ cmd_b.cas_write) | (cmd_a.cas_rmw ^ cmd_b.cas_rmw)
                                         | (cmd_a.cas_addr != cmd_b.cas_addr) | (cmd_a.cas_tag != cmd_b.cas_tag)
                                         | (cmd_a.cas_slot != cmd_b.cas_slot)))
                     | (cmd_a.rx_read ^ cmd_b.rx_read)
                     | (cmd_a.rx_read & ((cmd_a.rx_slot != cmd_b.rx_slot) | (cmd_a.rx_half ^ cmd_b.rx_half)))
                     | (cmd_a.rx_free ^ cmd_b.rx_free) | (cmd_a.rx_free & (cmd_a.rx_free_slot != cmd_b.rx_free_slot));
  assign wb_differ   = (wb_a.valid ^ wb_b.valid) | (wb_a.valid & (wb_a != wb_b));
  // Beat fields count only with their valid bit, like the request and the
  // write data, so that the copies' unreset data registers never decide.
  logic r_differ;
  logic b_differ;

  assign r_differ    = (resp_a.r_id != resp_b.r_id) | (resp_a.r_data != resp_b.r_data)
                     | (resp_a.r_resp != resp_b.r_resp) | (resp_a.r_last != resp_b.r_last)
                     | (resp_a.r_tag != resp_b.r_tag) | (resp_a.r_burst_end != resp_b.r_burst_end);
  assign b_differ    = (resp_a.b_id != resp_b.b_id) | (resp_a.b_resp != resp_b.b_resp);
  assign resp_differ = (resp_a.r_valid ^ resp_b.r_valid) | (resp_a.r_valid & r_differ)
                     | (resp_a.b_valid ^ resp_b.b_valid) | (resp_a.b_valid & b_differ)
                     | (resp_a.aw_ready ^ resp_b.aw_ready) | (resp_a.w_ready ^ resp_b.w_ready)
                     | (resp_a.ar_ready ^ resp_b.ar_ready);

  // The scrub handshake and the ECC reports leave the copies too. The address
  // counts only with an event, like the beat fields.
  assign report_differ = (scrub_ready_a ^ scrub_ready_b) | (ce_event_a ^ ce_event_b) | (due_event_a ^ due_event_b)
                       | ((ce_event_a | due_event_a) & (err_addr_a != err_addr_b))
                       | (cfg_error_a ^ cfg_error_b);

  // Both copies find a configuration word uncorrectable only after two
  // upsets in it. Their timing may then be wrong, so the block stops.
  logic config_failed;

  assign config_failed = cfg_error_a & cfg_error_b;

  // From a mismatch until the flush no half is written, so the halves of a
  // burst always reach the WB in order and the copies encode again exactly
  // the halves that were not reported. A slot disagreement found at the WB
  // stops the half behind it in the same cycle.
  logic accept;
  logic taken;
  logic resp_agree;
  logic stop_alone;

  // A copy that acted alone on a rail of its own has a record of taken
  // requests and responses that differs from the log and the AXI port. After
  // the stop only the other copy is followed, because a compare would hold
  // every remaining response back.
  logic astray_a_q;
  logic astray_b_q;

  assign stop_alone = stopped_q & (astray_a_q | astray_b_q);
  assign resp_agree = stop_alone | (!resp_differ & !fire_resp);

  assign accept     = req_valid_a & !req_differ & !fire_req & accept_open_q & alloc_ok & !rails_split;
  assign cmd_load   = !cmd_differ & !fire_cmd & !stopped_q;
  assign cmd_sel    = cmd_a;
  assign wb_load    = wb_a.valid & !wb_differ & !fire_wb & !wb_slot_fault & wb_open_q;
  assign wb_sel     = wb_a;
  assign wb_slot_b  = wb_b.slot;
  assign resp_load  = resp_agree & resp_open_q & !rails_split;
  assign taken      = resp_load;
  assign resp_sel   = (stop_alone & astray_a_q) ? resp_b : resp_a;
  assign ce_event   = ce_event_a & !report_differ;
  assign due_event  = due_event_a & !report_differ;
  assign err_addr   = err_addr_a;

  assign mismatch = req_differ | fire_req | cmd_differ | fire_cmd | wb_differ | fire_wb | wb_slot_fault
                  | resp_differ | fire_resp | report_differ | rail_differ | source_differ;

  // EVENTS FROM THE COMPARE CYCLE
  logic             read_end_q;
  logic [TAG_W-1:0] read_end_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_end_q <= 1'b0;
    end else begin
      read_end_q <= taken & resp_sel.r_valid & resp_sel.r_burst_end;
    end
  end

  always_ff @(posedge clk) begin
    read_end_tag_q <= resp_sel.r_tag;
  end

  // RETRY LOG
  logic [TAG_W-1:0]     alloc_tag;
  logic                 two_free;
  logic [RX_SLOT_W-1:0] lost_slot_q;
  logic                 lost_clear;
  logic                 slot_ready;
  logic                 slot_pending;
  logic                 slot_rmw;
  logic [TAG_W-1:0]     slot_tag;
  logic                 read_ready;
  logic                 read_req;
  logic [TAG_W-1:0]     read_tag;
  logic                 read_done;
  logic [TAG_W-1:0]     read_done_tag;
  breq_t                read_body;
  logic                 read_live;
  logic                 read_data_ready;
  logic                 read_landed;
  logic                 read_due;
  logic                 scrub_ce;
  logic                 scrub_due;
  logic                 retire_q;       // an entry retired by a reported skip
  logic [TAG_W-1:0]     retire_tag_q;

  ddrc_fault_log #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_log (
    .clk              (clk),
    .rst              (rst),
    .inject           (inject),
    .inject_done      (log_inject_done),
    .alloc_tag        (alloc_tag),
    .alloc_ok         (alloc_ok),
    .two_free         (two_free),
    .accept           (accept),
    .accept_req       (req_a),
    .cas_issued       (cas_issued),
    .cas_issued_write (cas_issued_write),
    .cas_issued_rmw   (cas_issued_rmw),
    .cas_issued_tag   (cas_issued_tag),
    .rd_index         (rx_next_slot),
    .rx_landed        (rx_landed),
    .landed_index     (rx_landed_index),
    .wb_written       (wb_written),
    .wb_written_slot  (wb_written_slot),
    .wb_written_half  (wb_written_half),
    .wb_written_skip  (wb_written_skip),
    .wb_sent          (wb_sent),
    .wb_sent_tag      (wb_sent_tag),
    .read_end         (read_end_q),
    .read_end_tag     (read_end_tag_q),
    .retire           (retire_q),
    .retire_tag       (retire_tag_q),
    .slot_index       (lost_slot_q),
    .slot_clear       (lost_clear),
    .slot_ready       (slot_ready),
    .slot_pending     (slot_pending),
    .slot_rmw         (slot_rmw),
    .slot_tag         (slot_tag),
    .read_ready       (read_ready),
    .read_req         (read_req),
    .read_tag         (read_tag),
    .read_done        (read_done),
    .read_done_tag    (read_done_tag),
    .read_body        (read_body),
    .read_live        (read_live),
    .read_data_ready  (read_data_ready),
    .read_landed      (read_landed),
    .read_due         (read_due),
    .scrub_ce         (scrub_ce),
    .scrub_due        (scrub_due)
  );

  // ARRIVAL ORDER
  // A request leaves the command queues at its last CAS or when it retires.
  logic             stage_valid_q;
  logic [TAG_W-1:0] stage_tag_q;
  logic             final_cas;
  logic             order_space;
  logic             walk_start;
  logic             walk_step;
  logic [TAG_W-1:0] walk_tag;
  logic             walk_valid;
  logic             walk_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag_q <= alloc_tag;
  end

  assign final_cas = cas_issued & (cas_issued_write | !cas_issued_rmw);

  ddrc_fault_order #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_order (
    .clk               (clk),
    .rst               (rst),
    .append            (stage_valid_q),
    .append_tag        (stage_tag_q),
    .remove_cas        (final_cas),
    .remove_cas_tag    (cas_issued_tag),
    .remove_retire     (retire_q),
    .remove_retire_tag (retire_tag_q),
    .walk_start        (walk_start),
    .walk_step         (walk_step),
    .walk_tag          (walk_tag),
    .walk_valid        (walk_valid),
    .walk_end          (walk_end),
    .space             (order_space)
  );

  // REPLAY
  // The arrival list is walked twice. The first pass, while the copies are
  // still held, sends only the read-modify-writes whose RD has landed: the
  // front ends merge those again from the RX as soon as the hold falls, so
  // their entries must be queued first. The second pass, after the reads
  // that a lane reset dropped, sends everything else. Every request leaves
  // the copies' queues through a CAS or a retire, so one credit per queue
  // entry is spent for each read of the log and comes back when the entry
  // leaves or the read is not sent.
  logic                 lost_walk_q;    // a lane reset dropped undelivered reads
  logic [RX_SLOT_W:0]   lost_steps_q;
  logic [RX_SLOT_W:0]   lost_open_q;    // lost reads sent again whose RD has not left
  logic                 lost_rd;
  logic                 lost_end;
  logic                 lost_done;
  logic                 lost_issue;
  logic                 list_pass;
  logic                 list_issue;
  logic                 list_end;
  logic [CREDIT_W-1:0]  credits_q;
  logic [1:0]           reads_in_flight_q;
  logic                 after_flush;
  logic                 merge_class;
  logic                 replay_emit;
  logic                 replay_drop;
  logic                 queue_leave;

  assign after_flush = (state_q == REPLAY_MERGE) | (state_q == REPLAY_LOST) | (state_q == REPLAY_QUEUE);
  assign list_pass   = (state_q == REPLAY_MERGE) | (state_q == REPLAY_QUEUE);

  // The dropped reads fill the slots from the deskew's landed count on, so
  // the walk stops at the first slot that is not pending.
  assign lost_end    = !lost_walk_q | (slot_ready & !slot_pending) | (lost_steps_q == (RX_SLOT_W + 1)'(RX_SLOTS));
  assign lost_clear  = (state_q == REPLAY_LOST) & !lost_end & slot_ready
                     & (slot_rmw | (read_ready & (credits_q != '0)));
  assign lost_issue  = lost_clear & !slot_rmw;
  assign lost_rd     = cas_issued & !cas_issued_write & !cas_issued_rmw;
  assign list_issue  = list_pass & !walk_end & walk_valid & read_ready & (credits_q != '0);
  assign list_end    = walk_end & (reads_in_flight_q == '0);
  assign walk_start  = !list_pass;
  assign walk_step   = list_issue;
  assign read_req    = lost_issue | list_issue;
  assign read_tag    = lost_issue ? slot_tag : walk_tag;

  // A read-modify-write whose RD has landed is sent as a full write, so the
  // command units wait for its merge and do not read it again.
  assign merge_class = read_landed & (read_body.partial | read_body.scrub);
  assign replay_emit = read_done & !read_due & read_live & after_flush
                     & ((state_q == REPLAY_MERGE) ~^ merge_class);
  assign replay_drop = read_done & !replay_emit;
  assign queue_leave = final_cas | retire_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_slot_q  <= '0;
      lost_steps_q <= '0;
    end else if (state_q == FLUSH) begin
      lost_slot_q  <= rx_next_slot;
      lost_steps_q <= '0;
    end else if (lost_clear) begin
      lost_slot_q  <= lost_slot_q + 1'b1;
      lost_steps_q <= lost_steps_q + 1'b1;
    end
  end

  // The lost reads phase ends only when every lost read sent again has left
  // as a RD. Only they can issue a RD in that phase, and a lane fault that
  // arrives later then finds each of them in the RX slot table again.
  always_ff @(posedge clk) begin
    if (rst || state_q != REPLAY_LOST) begin
      lost_open_q <= '0;
    end else begin
      lost_open_q <= lost_open_q + (RX_SLOT_W + 1)'(replay_emit)
                   - (RX_SLOT_W + 1)'(lost_rd && lost_open_q != '0);
    end
  end

  assign lost_done = lost_end & (reads_in_flight_q == '0) & (lost_open_q == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q         <= CREDIT_W'(QUEUE_DEPTH);
      reads_in_flight_q <= '0;
    end else begin
      reads_in_flight_q <= reads_in_flight_q + 2'(read_req) - 2'(read_done);
      if (!after_flush) begin
        credits_q <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credits_q <= credits_q - CREDIT_W'(read_req) + CREDIT_W'(replay_drop) + CREDIT_W'(queue_leave);
      end
    end
  end

  // CONTROL UPSETS
  // Point 12 inverts one rail of one control for one cycle. flush, hold and
  // stopped are inverted in the cycle after the injection fires.
  localparam logic [3:0] POINT_RAIL = 4'd12;

  logic       rail_armed;
  logic [7:0] rail_control;
  logic [5:0] upset_a;
  logic [5:0] upset_b;

  assign rail_armed   = armed & (inject[3:0] == POINT_RAIL);
  assign rail_control = inject[12:5];

  always_comb begin
    case (rail_control)
      8'd3:    fire_rail = rail_armed & inject_req_valid;
      8'd4:    fire_rail = rail_armed & inject_resp_valid;
      8'd5:    fire_rail = rail_armed & replay_emit;
      default: fire_rail = rail_armed;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      upset_a[k] = fire_rail & (rail_control == 8'(k)) & !inject_copy_b;
      upset_b[k] = fire_rail & (rail_control == 8'(k)) & inject_copy_b;
    end
  end

  // TWO RAILS
  // Every control that the copies act on leaves twice, rail A for copy A and
  // rail B for copy B, each from its own registers and its own last gates.
  // Rail B's registers hold the inverted value, so that synthesis cannot
  // merge them with rail A's. A keep attribute on the variable keeps only
  // the net, and one merged register would reach both copies alike. The
  // comparators ahead of the rails are shared, because on their own they can
  // only hold a request or response back, and the log, the AXI port and both
  // copies all see that.
  logic hold_next;
  logic flush_next;

  (* keep *) logic hold_a_q;
  (* keep *) logic hold_b_n_q;
  (* keep *) logic flush_a_q;
  (* keep *) logic flush_b_n_q;
  (* keep *) logic stopped_a_q;
  (* keep *) logic stopped_b_n_q;
  (* keep *) logic accept_open_b_n_q;
  (* keep *) logic resp_open_b_n_q;

  assign hold_next  = (state_next == DRAIN) | (state_next == LANE_RESET) | (state_next == FLUSH)
                    | (state_next == REPLAY_MERGE) | (state_next == STOPPED);
  assign flush_next = (state_next == FLUSH);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_a_q          <= 1'b0;
      hold_b_n_q        <= 1'b1;
      flush_a_q         <= 1'b0;
      flush_b_n_q       <= 1'b1;
      stopped_a_q       <= 1'b0;
      stopped_b_n_q     <= 1'b1;
      accept_open_b_n_q <= 1'b1;
      resp_open_b_n_q   <= 1'b1;
    end else begin
      flush_a_q         <= flush_next ^ upset_a[0];
      flush_b_n_q       <= !(flush_next ^ upset_b[0]);
      hold_a_q          <= hold_next ^ upset_a[1];
      hold_b_n_q        <= !(hold_next ^ upset_b[1]);
      stopped_a_q       <= (state_next == STOPPED) ^ upset_a[2];
      stopped_b_n_q     <= !((state_next == STOPPED) ^ upset_b[2]);
      accept_open_b_n_q <= !(state_next == IDLE);
      resp_open_b_n_q   <= !((state_next == IDLE) | (state_next == REPLAY_LOST) | (state_next == REPLAY_QUEUE)
                           | stop_settled);
    end
  end

  assign flush_a   = flush_a_q;
  assign flush_b   = !flush_b_n_q;
  assign hold_a    = hold_a_q;
  assign hold_b    = !hold_b_n_q;
  assign stopped_a = stopped_a_q;
  assign stopped_b = !stopped_b_n_q;

  // Rail A of the accept and the response taken is the fault unit's own
  // decision, which the log and the AXI port follow.
  (* keep *) logic accept_b;
  (* keep *) logic taken_b;

  assign accept_b     = req_valid_b & !req_differ & !fire_req & !accept_open_b_n_q & alloc_ok & !rails_split;
  assign taken_b      = resp_agree & !resp_open_b_n_q & !rails_split;
  assign req_accept_a = accept ^ upset_a[3];
  assign req_accept_b = accept_b ^ upset_b[3];
  assign log_space_a  = two_free & order_space & accept_open_q;
  assign log_space_b  = two_free & order_space & !accept_open_b_n_q;
  assign req_tag_a    = alloc_tag;
  assign req_tag_b    = alloc_tag;
  assign resp_taken_a = taken ^ upset_a[4];
  assign resp_taken_b = taken_b ^ upset_b[4];

  // The replay rails are combined from registers, so the copies see the
  // replay in the cycle that the log has corrected the entry.
  (* keep *) logic replay_emit_b;
  (* keep *) logic merge_class_b;

  assign merge_class_b = read_landed & (read_body.partial | read_body.scrub);
  assign replay_emit_b = read_done & !read_due & read_live & after_flush
                       & ((state_q == REPLAY_MERGE) ~^ merge_class_b);

  always_comb begin
    replay_req_a = read_body;
    if (merge_class) begin
      replay_req_a.write   = 1'b1;
      replay_req_a.partial = 1'b0;
      replay_req_a.scrub   = 1'b0;
    end
    replay_req_b = read_body;
    if (merge_class_b) begin
      replay_req_b.write   = 1'b1;
      replay_req_b.partial = 1'b0;
      replay_req_b.scrub   = 1'b0;
    end
  end

  assign replay_valid_a      = replay_emit ^ upset_a[5];
  assign replay_valid_b      = replay_emit_b ^ upset_b[5];
  assign replay_tag_a        = read_done_tag;
  assign replay_tag_b        = read_done_tag;
  assign replay_data_ready_a = read_data_ready;
  assign replay_data_ready_b = read_data_ready;

  // RAIL COMPARE
  // In a cycle in which the registered rails disagree, nothing is accepted
  // and no response is taken, in the log, the AXI port and both copies alike.
  // The copy on the wrong rail is held or flushed and would not record it.
  assign rails_split = (flush_a ^ flush_b) | (hold_a ^ hold_b) | (stopped_a ^ stopped_b);

  assign rail_differ = (flush_a ^ flush_b) | (hold_a ^ hold_b) | (stopped_a ^ stopped_b)
                     | (req_accept_a ^ req_accept_b) | (resp_taken_a ^ resp_taken_b)
                     | (replay_valid_a ^ replay_valid_b) | (log_space_a ^ log_space_b) | (scrub_valid_a ^ scrub_valid_b)
                     | (replay_valid_a & (replay_req_a != replay_req_b));

  // RECOVERY SEQUENCER
  logic [LANES-1:0] lane_fault_q;
  logic             lane_new;
  logic             lane_pending_q;
  logic             lane_merge;
  logic             flushed_q;     // the copies have been resynchronized in this recovery
  logic             flush_repeat_q;  // this flush repeats one that a rail missed
  logic [5:0]       drain_count_q;
  logic             drain_busy;
  logic             lane_reset_req_q;
  logic             lane_reset_end;
  logic             replay_failed;
  logic             replay_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_fault_q <= '0;
    end else begin
      lane_fault_q <= lane_fault;
    end
  end

  // A lane fault drains for a fixed time only: reads whose words a lane
  // dropped never land, and their RDs are sent again.
  assign lane_new       = |(lane_fault & ~lane_fault_q);
  assign lane_merge     = lane_pending_q | lane_new;
  assign drain_busy     = wr_pending | (rx_pending & !lane_pending_q);
  assign lane_reset_end = lane_reset_req_q & lane_reset_done;
  assign replay_failed  = read_done & read_due & after_flush;
  assign replay_end     = (state_q == REPLAY_QUEUE) & list_end;

  // PROGRESS AFTER A RECOVERY
  // A mismatch that comes back after a recovery has ended and before the
  // block has moved on is persistent, because recovery did not mend its
  // cause. The window closes at the first accepted request, CAS or
  // transaction answered, or after PROBATION_CYCLES without a mismatch.
  localparam int PROBATION_CYCLES = 1024;

  logic        progress;
  logic        probation_q;
  logic [9:0]  probation_count_q;

  assign progress = accept | (cmd_load & cmd_a.cas_valid)
                  | (taken & ((resp_sel.r_valid & resp_sel.r_last) | resp_sel.b_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      probation_q       <= 1'b0;
      probation_count_q <= '0;
    end else if (replay_end && state_next == IDLE) begin
      probation_q       <= 1'b1;
      probation_count_q <= 10'(PROBATION_CYCLES - 1);
    end else if (progress || probation_count_q == '0 || state_q != IDLE) begin
      probation_q       <= 1'b0;
    end else begin
      probation_count_q <= probation_count_q - 1'b1;
    end
  end

  // Mismatches before the first flush come from copies that have not been
  // resynchronized yet and are part of the recovery that runs. After it a
  // mismatch is a second fault. Lane faults never stop the block. One before
  // the flush joins the recovery, and one after it sends the same recovery
  // back to the drain, except in the lost reads phase, which first sees its
  // reads leave so that none of them is dropped by the second flush.
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (mismatch || lane_new || lane_pending_q) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!drain_busy && drain_count_q == '0 && (lane_pending_q || lane_new)) begin
          state_next = LANE_RESET;
        end else if (!drain_busy && drain_count_q == '0) begin
          state_next = FLUSH;
        end
      end
      LANE_RESET: begin
        if (lane_reset_end) begin
          state_next = FLUSH;
        end
      end
      // A flush or hold rail inverted in the flush cycle keeps one copy from
      // flushing, so the flush is repeated once. The copies only agree again
      // after the repeat, which therefore still counts as before the flush.
      FLUSH: begin
        if (!rails_split || flush_repeat_q) begin
          state_next = REPLAY_MERGE;
        end
      end
      REPLAY_MERGE: begin
        if (lane_merge) begin
          state_next = DRAIN;
        end else if (list_end) begin
          state_next = REPLAY_LOST;
        end
      end
      REPLAY_LOST: begin
        if (lost_done && lane_merge) begin
          state_next = DRAIN;
        end else if (lost_done) begin
          state_next = REPLAY_QUEUE;
        end
      end
      REPLAY_QUEUE: begin
        if (lane_merge) begin
          state_next = DRAIN;
        end else if (replay_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
    if ((flushed_q && mismatch) || (probation_q && mismatch) || replay_failed || config_failed) begin
      state_next = STOPPED;
    end
  end

  // The response path stays shut in the first cycle of the stop, while the
  // copies roll back to their taken beat. A beat that was presented then
  // follows one that the failed compare did not take.
  logic stop_settled;

  assign stop_settled = (state_next == STOPPED) & (state_q == STOPPED);

  always_ff @(posedge clk) begin
    if (rst || (state_next == IDLE && state_q != IDLE)) begin
      astray_a_q <= 1'b0;
      astray_b_q <= 1'b0;
    end else if (!stopped_q) begin
      if ((req_accept_a ^ accept) | (resp_taken_a ^ taken) | (stopped_a ^ stopped_q) | (replay_valid_a ^ replay_emit)) begin
        astray_a_q <= 1'b1;
      end
      if ((req_accept_b ^ accept) | (resp_taken_b ^ taken) | (stopped_b ^ stopped_q) | (replay_valid_b ^ replay_emit)) begin
        astray_b_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q          <= IDLE;
      lane_pending_q   <= 1'b0;
      flushed_q        <= 1'b0;
      flush_repeat_q   <= 1'b0;
      lost_walk_q      <= 1'b0;
      drain_count_q    <= '0;
      lane_reset_req_q <= 1'b0;
      stopped_q        <= 1'b0;
      accept_open_q    <= 1'b0;
      wb_open_q        <= 1'b0;
      resp_open_q      <= 1'b0;
    end else begin
      state_q <= state_next;

      if (state_next == STOPPED) begin
        lane_pending_q <= 1'b0;
      end else if (lane_new) begin
        lane_pending_q <= 1'b1;
      end else if (lane_reset_end) begin
        lane_pending_q <= 1'b0;
      end

      if (state_next == IDLE) begin
        lost_walk_q <= 1'b0;
      end else if (lane_reset_end) begin
        lost_walk_q <= 1'b1;
      end

      if (state_next == IDLE) begin
        flushed_q <= 1'b0;
      end else if (state_q == FLUSH && (!rails_split || flush_repeat_q)) begin
        flushed_q <= 1'b1;
      end

      flush_repeat_q <= (state_q == FLUSH) & rails_split & !flush_repeat_q;

      if (state_q != DRAIN || drain_busy) begin
        drain_count_q <= 6'(DRAIN_CYCLES - 1);
      end else if (drain_count_q != '0) begin
        drain_count_q <= drain_count_q - 1'b1;
      end

      // Commands, R and B resume after the first replay pass while the
      // replay goes on. The command units hold their CAS back until PREab
      // and REFab have left.
      lane_reset_req_q <= (state_next == LANE_RESET) & !lane_reset_end;
      stopped_q        <= (state_next == STOPPED);
      accept_open_q    <= (state_next == IDLE);
      wb_open_q        <= (state_next == IDLE) | (state_next == REPLAY_LOST) | (state_next == REPLAY_QUEUE);
      resp_open_q      <= (state_next == IDLE) | (state_next == REPLAY_LOST) | (state_next == REPLAY_QUEUE)
                        | stop_settled;
    end
  end

  assign lane_reset_req = lane_reset_req_q;

  // PATROL SCRUB
  // The next request is offered SCRUB_INTERVAL cycles after the previous one
  // was taken, or after scrub_en was set.
  logic               scrub_valid_q;
  logic               scrub_valid_next;
  logic [BADDR_W-1:0] scrub_addr_q;
  logic [23:0]        scrub_wait_q;
  logic               scrub_take;

  (* keep *) logic scrub_valid_b_n_q;   // rail B, held inverted

  assign scrub_take = scrub_valid_q & scrub_ready_a;

  always_comb begin
    scrub_valid_next = scrub_valid_q;
    if (!scrub_en) begin
      scrub_valid_next = 1'b0;
    end else if (scrub_take) begin
      scrub_valid_next = (scrub_interval <= 24'd1);
    end else if (!scrub_valid_q && scrub_wait_q <= 24'd1) begin
      scrub_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_valid_q     <= 1'b0;
      scrub_valid_b_n_q <= 1'b1;
      scrub_addr_q      <= '0;
      scrub_wait_q      <= '0;
    end else begin
      scrub_valid_q     <= scrub_valid_next;
      scrub_valid_b_n_q <= !scrub_valid_next;
      if (!scrub_en) begin
        scrub_wait_q <= scrub_interval;
      end else if (scrub_take) begin
        scrub_addr_q <= scrub_addr_q + 1'b1;
        scrub_wait_q <= scrub_interval - 1'b1;
      end else if (!scrub_valid_q && scrub_wait_q > 24'd1) begin
        scrub_wait_q <= scrub_wait_q - 1'b1;
      end
    end
  end

  assign scrub_valid_a = scrub_valid_q;
  assign scrub_valid_b = !scrub_valid_b_n_q;
  assign scrub_addr  = scrub_addr_q;

  // STATUS AND INTERRUPT EVENTS
  logic [7:0] irq_events_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_events_q <= '0;
    end else begin
      irq_events_q[0] <= mismatch & ((state_q == IDLE) | (flushed_q & (state_q != STOPPED)));
      irq_events_q[1] <= (state_next == STOPPED) & (state_q != STOPPED);
      irq_events_q[2] <= wb_ce;
      irq_events_q[3] <= scrub_due | replay_failed | (config_failed & (state_q != STOPPED));
      irq_events_q[4] <= lane_new & (state_q != STOPPED);
      irq_events_q[5] <= replay_end & (state_next == IDLE);
      irq_events_q[6] <= scrub_ce;
      irq_events_q[7] <= 1'b0;
    end
  end

  assign irq_events   = irq_events_q;
  assign fault_status = {3'd0, stopped_q, (state_q != IDLE) & !stopped_q, scrub_addr_q};

endmodule
