// DFI command and write data output registers, voted, with the data-phase delay line.
module ddrc_dfi_out
  import ddrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  cfg_t                 cfg,
  input  logic                 cmd_load,
  input  cmd_word_t            cmd,

  // CAS that left the block
  output logic                 cas_issued,
  output logic                 cas_issued_write,
  output logic                 cas_issued_rmw,
  output logic [TAG_W-1:0]     cas_issued_tag,

  // refresh that left the block
  output logic                 refresh_sent,
  output logic                 refresh_sent_all,
  output logic [1:0]           refresh_sent_index,

  // write buffer read-out
  output logic                 wb_rd_valid,
  output logic [WB_SLOT_W-1:0] wb_rd_slot,
  output logic                 wb_rd_half,
  output logic [BADDR_W-1:0]   wb_rd_addr,
  input  logic [CW_W-1:0]      wb_rd_data,
  output logic                 wb_sent,
  output logic [WB_SLOT_W-1:0] wb_sent_slot,
  output logic [TAG_W-1:0]     wb_sent_tag,
  output logic                 wr_pending,
  input  logic                 rx_pending,

  // DFI state
  output logic                 phy_hold,
  output logic                 init_done,
  output logic                 wb_sent_b,        // rails B for copy B
  output logic [WB_SLOT_W-1:0] wb_sent_slot_b,
  output logic                 phy_hold_b,
  output logic                 init_done_b,
  output logic                 refresh_sent_b,
  output logic                 refresh_sent_all_b,
  output logic [1:0]           refresh_sent_index_b,

  // DFI pins
  output logic [13:0]          dfi_address_p0,
  output logic [13:0]          dfi_address_p1,
  output logic [13:0]          dfi_address_p2,
  output logic [13:0]          dfi_address_p3,
  output logic                 dfi_cs_n_p0,
  output logic                 dfi_cs_n_p1,
  output logic                 dfi_cs_n_p2,
  output logic                 dfi_cs_n_p3,
  output logic                 dfi_rddata_en_p0,
  output logic                 dfi_rddata_en_p1,
  output logic                 dfi_rddata_en_p2,
  output logic                 dfi_rddata_en_p3,
  output logic [63:0]          dfi_wrdata_l0,
  output logic [63:0]          dfi_wrdata_l1,
  output logic [63:0]          dfi_wrdata_l2,
  output logic [63:0]          dfi_wrdata_l3,
  output logic [63:0]          dfi_wrdata_ecc,
  output logic [3:0]           dfi_wrdata_en_l0,
  output logic [3:0]           dfi_wrdata_en_l1,
  output logic [3:0]           dfi_wrdata_en_l2,
  output logic [3:0]           dfi_wrdata_en_l3,
  output logic [3:0]           dfi_wrdata_en_ecc,
  output logic                 dfi_reset_n,
  output logic                 dfi_init_start,
  output logic                 dfi_ctrlupd_req,
  output logic                 dfi_phyupd_ack,
  output logic                 dfi_dram_clk_disable,
  input  logic                 dfi_init_complete,
  input  logic                 dfi_ctrlupd_ack,
  input  logic                 dfi_phyupd_req,
  input  logic [1:0]           dfi_phyupd_type
);

  localparam int COPIES      = 3;
  localparam int LINE_LENGTH = 32;
  localparam int QUEUE_DEPTH = 16;  // WRs between issue and wb_sent, one per two cycles
  localparam int QUEUE_W     = 4;
  localparam int RETURN_WAIT = 64;  // longest read return, as in the lane fault drain

  localparam logic [4:0] CA_REF = 5'b10011;

  // Write data line taps, in cycles before the line's target
  localparam int TAP_FETCH = 7;
  localparam int TAP_DATA  = 3;
  localparam int TAP_SENT  = 1;

  function automatic logic [LINE_LENGTH-1:0] line_position(input logic [4:0] delay);
    return LINE_LENGTH'(1) << delay;
  endfunction

  function automatic logic vote(input logic [COPIES-1:0] copies);
    return (copies[0] && copies[1]) || (copies[0] && copies[2]) || (copies[1] && copies[2]);
  endfunction

  // DELAY LINE POSITIONS
  // A marker enters its line at the position of its delay and moves down one
  // stage a cycle, so it reaches stage 0 in the target cycle. The write data
  // line aims two cycles past the data to leave room for wb_sent.
  logic                   rd_insert;
  logic                   wr_insert;
  logic [4:0]             write_data_delay;
  logic [LINE_LENGTH-1:0] rd_position;
  logic [LINE_LENGTH-1:0] wr_enable_position;
  logic [LINE_LENGTH-1:0] wr_data_position;

  assign rd_insert          = cmd_load && cmd.cas_valid && !cmd.cas_write;
  assign wr_insert          = cmd_load && cmd.cas_valid && cmd.cas_write;
  assign write_data_delay   = 5'(cfg.t_phy_wrlat + 8'(cfg.t_phy_wrdata) + 8'd2);
  assign rd_position        = line_position(cfg.t_rddata_en[4:0]);
  assign wr_enable_position = line_position(cfg.t_phy_wrlat[4:0]);
  assign wr_data_position   = line_position(write_data_delay);

  // VOTED COPIES
  logic [COPIES-1:0][3:0][13:0]        address_q;
  logic [COPIES-1:0][3:0]              cs_n_q;
  logic [COPIES-1:0][LINE_LENGTH-1:0]  rd_line_q;
  logic [COPIES-1:0][LINE_LENGTH-1:0]  wr_enable_line_q;
  logic [COPIES-1:0][LINE_LENGTH-1:0]  wr_data_line_q;
  logic [COPIES-1:0]                   rddata_en_q;
  logic [COPIES-1:0]                   wrdata_en_q;
  logic [COPIES-1:0][CW_W-1:0]         wrdata_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || !cmd_load) begin
        address_q[copy] <= '0;
        cs_n_q[copy]    <= '1;
      end else begin
        address_q[copy] <= cmd.ca;
        cs_n_q[copy]    <= cmd.cs_n;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        rd_line_q[copy]        <= '0;
        wr_enable_line_q[copy] <= '0;
        wr_data_line_q[copy]   <= '0;
        rddata_en_q[copy]      <= 1'b0;
        wrdata_en_q[copy]      <= 1'b0;
      end else begin
        rd_line_q[copy]        <= (rd_line_q[copy] >> 1) | (rd_insert ? rd_position : '0);
        wr_enable_line_q[copy] <= (wr_enable_line_q[copy] >> 1) | (wr_insert ? wr_enable_position : '0);
        wr_data_line_q[copy]   <= (wr_data_line_q[copy] >> 1) | (wr_insert ? wr_data_position : '0);
        rddata_en_q[copy]      <= |rd_line_q[copy][1:0];
        wrdata_en_q[copy]      <= |wr_enable_line_q[copy][1:0];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (|wr_data_line_q[copy][TAP_DATA:TAP_DATA-1]) begin
        wrdata_q[copy] <= wb_rd_data;
      end
    end

  end

  // COMMAND PINS
  logic [3:0][13:0] address_vote;
  logic [3:0]       cs_n_vote;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    for (genvar i = 0; i < 14; i++) begin : g_bit
      assign address_vote[phase][i] = vote({address_q[2][phase][i], address_q[1][phase][i], address_q[0][phase][i]});
    end
    assign cs_n_vote[phase] = vote({cs_n_q[2][phase], cs_n_q[1][phase], cs_n_q[0][phase]});
  end

  assign dfi_address_p0 = address_vote[0];
  assign dfi_address_p1 = address_vote[1];
  assign dfi_address_p2 = address_vote[2];
  assign dfi_address_p3 = address_vote[3];
  assign dfi_cs_n_p0    = cs_n_vote[0];
  assign dfi_cs_n_p1    = cs_n_vote[1];
  assign dfi_cs_n_p2    = cs_n_vote[2];
  assign dfi_cs_n_p3    = cs_n_vote[3];

  // DATA ENABLE AND WRITE DATA PINS
  logic            rddata_en_vote;
  logic            wrdata_en_vote;
  logic [CW_W-1:0] wrdata_vote;

  assign rddata_en_vote = vote(rddata_en_q);
  assign wrdata_en_vote = vote(wrdata_en_q);

  for (genvar i = 0; i < CW_W; i++) begin : g_wrdata
    assign wrdata_vote[i] = vote({wrdata_q[2][i], wrdata_q[1][i], wrdata_q[0][i]});
  end

  assign dfi_rddata_en_p0  = rddata_en_vote;
  assign dfi_rddata_en_p1  = rddata_en_vote;
  assign dfi_rddata_en_p2  = rddata_en_vote;
  assign dfi_rddata_en_p3  = rddata_en_vote;
  assign dfi_wrdata_en_l0  = {4{wrdata_en_vote}};
  assign dfi_wrdata_en_l1  = {4{wrdata_en_vote}};
  assign dfi_wrdata_en_l2  = {4{wrdata_en_vote}};
  assign dfi_wrdata_en_l3  = {4{wrdata_en_vote}};
  assign dfi_wrdata_en_ecc = {4{wrdata_en_vote}};
  assign dfi_wrdata_l0     = wrdata_vote[0 +: 64];
  assign dfi_wrdata_l1     = wrdata_vote[64 +: 64];
  assign dfi_wrdata_l2     = wrdata_vote[128 +: 64];
  assign dfi_wrdata_l3     = wrdata_vote[192 +: 64];
  assign dfi_wrdata_ecc    = wrdata_vote[64*LANE_ECC +: 64];

  // CAS EVENT
  logic                 cas_issued_q;
  logic                 cas_write_q;
  logic                 cas_rmw_q;
  logic [TAG_W-1:0]     cas_tag_q;
  logic [WB_SLOT_W-1:0] cas_slot_q;
  logic [BADDR_W-1:0]   cas_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cas_issued_q <= 1'b0;
    end else begin
      cas_issued_q <= cmd_load && cmd.cas_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd.cas_valid) begin
      cas_write_q <= cmd.cas_write;
      cas_rmw_q   <= cmd.cas_rmw;
      cas_tag_q   <= cmd.cas_tag;
      cas_slot_q  <= cmd.cas_slot;
      cas_addr_q  <= cmd.cas_addr;
    end
  end

  assign cas_issued       = cas_issued_q;
  assign cas_issued_write = cas_write_q;
  assign cas_issued_rmw   = cas_rmw_q;
  assign cas_issued_tag   = cas_tag_q;

  // REFRESH EVENT
  // Decoded from the voted command registers, so that only a refresh that
  // reached the pins counts. Rail B is held inverted, like wb_sent_b.
  logic                  refresh_out;
  logic                  refresh_sent_q;
  logic                  refresh_all_q;
  logic [1:0]            refresh_index_q;
  (* keep *) logic       refresh_sent_b_n_q;
  (* keep *) logic       refresh_all_b_n_q;
  (* keep *) logic [1:0] refresh_index_b_n_q;

  assign refresh_out = !cs_n_vote[2] && (address_vote[2][4:0] == CA_REF);

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_sent_q     <= 1'b0;
      refresh_sent_b_n_q <= 1'b1;
    end else begin
      refresh_sent_q     <= refresh_out;
      refresh_sent_b_n_q <= !refresh_out;
    end
  end

  // Bit 10 is high for a REFsb
  always_ff @(posedge clk) begin
    if (refresh_out) begin
      refresh_all_q       <= !address_vote[2][10];
      refresh_index_q     <= address_vote[2][7:6];
      refresh_all_b_n_q   <= address_vote[2][10];
      refresh_index_b_n_q <= ~address_vote[2][7:6];
    end
  end

  assign refresh_sent         = refresh_sent_q;
  assign refresh_sent_all     = refresh_all_q;
  assign refresh_sent_index   = refresh_index_q;
  assign refresh_sent_b       = !refresh_sent_b_n_q;
  assign refresh_sent_all_b   = !refresh_all_b_n_q;
  assign refresh_sent_index_b = ~refresh_index_b_n_q;

  // WRITE QUEUE
  // WRs leave in order and their delay is fixed, so a queue holds slot,
  // address and tag from the CAS event until wb_sent.
  logic [QUEUE_DEPTH-1:0][WB_SLOT_W-1:0] queue_slot_q;
  logic [QUEUE_DEPTH-1:0][BADDR_W-1:0]   queue_addr_q;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0]     queue_tag_q;
  logic [QUEUE_W-1:0]                    push_ptr_q;
  logic [QUEUE_W-1:0]                    fetch_ptr_q;
  logic [QUEUE_W-1:0]                    sent_ptr_q;
  logic                                  push;

  assign push = cas_issued_q && cas_write_q;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_slot_q[push_ptr_q] <= cas_slot_q;
      queue_addr_q[push_ptr_q] <= cas_addr_q;
      queue_tag_q[push_ptr_q]  <= cas_tag_q;
    end
  end

  // WRITE BUFFER FETCH AND SENT EVENT
  logic [COPIES-1:0]    fetch_copies;
  logic [COPIES-1:0]    fetch_second_copies;
  logic [COPIES-1:0]    sent_copies;
  logic                 fetch;
  logic                 fetch_second;
  logic                 sent;
  logic                 wb_rd_valid_q;
  logic                 wb_rd_half_q;
  logic [WB_SLOT_W-1:0] wb_rd_slot_q;
  logic [BADDR_W-1:0]   wb_rd_addr_q;
  logic                 wb_sent_q;
  logic [WB_SLOT_W-1:0] wb_sent_slot_q;
  logic [TAG_W-1:0]     wb_sent_tag_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_tap
    assign fetch_copies[copy]        = |wr_data_line_q[copy][TAP_FETCH:TAP_FETCH-1];
    assign fetch_second_copies[copy] = wr_data_line_q[copy][TAP_FETCH-1];
    assign sent_copies[copy]         = wr_data_line_q[copy][TAP_SENT];
  end

  assign fetch        = vote(fetch_copies);
  assign fetch_second = vote(fetch_second_copies);
  assign sent         = vote(sent_copies);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr_q    <= '0;
      fetch_ptr_q   <= '0;
      sent_ptr_q    <= '0;
      wb_rd_valid_q <= 1'b0;
      wb_sent_q     <= 1'b0;
    end else begin
      push_ptr_q    <= push_ptr_q + QUEUE_W'(push);
      fetch_ptr_q   <= fetch_ptr_q + QUEUE_W'(fetch_second);
      sent_ptr_q    <= sent_ptr_q + QUEUE_W'(sent);
      wb_rd_valid_q <= fetch;
      wb_sent_q     <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      wb_rd_half_q <= fetch_second;
      wb_rd_slot_q <= queue_slot_q[fetch_ptr_q];
      wb_rd_addr_q <= queue_addr_q[fetch_ptr_q];
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      wb_sent_slot_q <= queue_slot_q[sent_ptr_q];
      wb_sent_tag_q  <= queue_tag_q[sent_ptr_q];
    end
  end

  assign wb_rd_valid  = wb_rd_valid_q;
  assign wb_rd_half   = wb_rd_half_q;
  assign wb_rd_slot   = wb_rd_slot_q;
  assign wb_rd_addr   = wb_rd_addr_q;
  assign wb_sent      = wb_sent_q;
  assign wb_sent_slot = wb_sent_slot_q;
  assign wb_sent_tag  = wb_sent_tag_q;
  assign wr_pending   = push_ptr_q != sent_ptr_q;

  // Rail B is held inverted, so that synthesis cannot merge it with rail A
  (* keep *) logic                 wb_sent_b_n_q;
  (* keep *) logic [WB_SLOT_W-1:0] wb_sent_slot_b_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_sent_b_n_q <= 1'b1;
    end else begin
      wb_sent_b_n_q <= !sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      wb_sent_slot_b_n_q <= ~queue_slot_q[sent_ptr_q];
    end
  end

  assign wb_sent_b      = !wb_sent_b_n_q;
  assign wb_sent_slot_b = ~wb_sent_slot_b_n_q;

  // DFI INITIALIZATION
  logic dfi_reset_n_q;
  logic init_start_q;
  logic init_done_q;

  (* keep *) logic init_done_b_n_q;    // rail B, held inverted

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_reset_n_q   <= 1'b0;
      init_start_q    <= 1'b0;
      init_done_q     <= 1'b0;
      init_done_b_n_q <= 1'b1;
    end else begin
      dfi_reset_n_q   <= 1'b1;
      init_start_q    <= !init_done_q && !dfi_init_complete;
      init_done_q     <= init_done_q || dfi_init_complete;
      init_done_b_n_q <= init_done_b_n_q && !dfi_init_complete;
    end
  end

  assign dfi_reset_n    = dfi_reset_n_q;
  assign dfi_init_start = init_start_q;
  assign init_done      = init_done_q;
  assign init_done_b    = !init_done_b_n_q;

  // PHY UPDATE
  // The word in the copies' register when phy_hold rises can still carry a
  // CAS, so the lines are judged empty only from the cycle after. The read
  // enable register keeps a RD busy until the deskew counts it.
  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_SETTLE,
    UPDATE_DRAIN,
    UPDATE_ACK
  } update_state_t;

  update_state_t     update_state_q;
  logic [COPIES-1:0] busy_copies;
  logic              lines_busy;
  logic              reads_owed_q;
  logic [5:0]        return_count_q;
  logic              reads_owed;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_busy
    assign busy_copies[copy] = (|rd_line_q[copy]) || rddata_en_q[copy] || (|wr_enable_line_q[copy])
                            || (|wr_data_line_q[copy]);
  end

  assign lines_busy = vote(busy_copies);

  // The ack waits until the deskew has landed every RD that left. A lane
  // fault stops the landing until recovery resets the lane pointers, and
  // that can wait for RDs that the update holds back, so the wait also ends
  // RETURN_WAIT cycles after the lines have emptied.
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_owed_q   <= 1'b0;
      return_count_q <= '0;
    end else begin
      reads_owed_q <= rx_pending;
      if (lines_busy) begin
        return_count_q <= 6'(RETURN_WAIT - 1);
      end else if (return_count_q != '0) begin
        return_count_q <= return_count_q - 1'b1;
      end
    end
  end

  assign reads_owed = reads_owed_q && return_count_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_state_q <= UPDATE_IDLE;
    end else begin
      case (update_state_q)
        UPDATE_IDLE: begin
          if (dfi_phyupd_req) begin
            update_state_q <= UPDATE_SETTLE;
          end
        end
        UPDATE_SETTLE: begin
          update_state_q <= UPDATE_DRAIN;
        end
        UPDATE_DRAIN: begin
          if (!lines_busy && !reads_owed) begin
            update_state_q <= UPDATE_ACK;
          end
        end
        UPDATE_ACK: begin
          if (!dfi_phyupd_req) begin
            update_state_q <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end

  // phy_hold leaves as two rails, each a register loaded with the next state
  logic            phy_hold_next;
  logic            phy_hold_a_q;
  (* keep *) logic phy_hold_b_n_q;

  assign phy_hold_next = (update_state_q == UPDATE_IDLE) ? dfi_phyupd_req
                                                         : !((update_state_q == UPDATE_ACK) && !dfi_phyupd_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_hold_a_q   <= 1'b0;
      phy_hold_b_n_q <= 1'b1;
    end else begin
      phy_hold_a_q   <= phy_hold_next;
      phy_hold_b_n_q <= !phy_hold_next;
    end
  end

  assign phy_hold             = phy_hold_a_q;
  assign phy_hold_b           = !phy_hold_b_n_q;
  assign dfi_phyupd_ack       = update_state_q == UPDATE_ACK;
  assign dfi_ctrlupd_req      = 1'b0;
  assign dfi_dram_clk_disable = 1'b0;

endmodule
