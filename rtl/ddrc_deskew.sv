// Deskew: releases a burst once all five lanes hold both of its words.
module ddrc_deskew
  import ddrc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [31:0]                 inject,
  output logic                        inject_done,
  input  cmd_word_t                   cmd_a,
  input  logic                        cmd_load,
  input  cmd_word_t                   cmd_sel,
  input  logic [LANES-1:0][PTR_W-1:0] lane_wptr_gray,
  output logic [RX_SLOTS-1:0][RX_SLOT_W-1:0] rd_slot,
  input  logic [LANES-1:0]            lane_in_reset,
  input  logic [LANES-1:0]            lane_error,
  input  logic                        lane_reset_req,
  output logic                        lane_reset_done,
  output logic                        ptr_reset_req,
  output logic [PTR_W-1:0]            ptr_reset_target,
  input  logic [LANES-1:0]            ptr_reset_ack,
  output logic [LANES-1:0]            lane_fault,
  output logic [LANES-1:0]            rx_ren,
  output logic [LANES-1:0][5:0]       rx_raddr,
  input  logic [LANES-1:0][63:0]      rx_rdata,
  output logic                        rx_landed,
  output logic [RX_SLOT_W-1:0]        rx_landed_slot,
  output logic [RX_SLOT_W-1:0]        rx_landed_index,
  output logic [RX_SLOT_W-1:0]        rx_next_slot,
  output logic                        rx_landed_b,       // rails B for copy B
  output logic [RX_SLOT_W-1:0]        rx_landed_slot_b,
  output logic                        rx_pending,
  output logic [CW_W-1:0]             rx_data
);

  localparam logic [3:0] INJECT_POINT = 4'd7;

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    for (int i = 0; i < PTR_W; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Bit index modulo 7: 8 is 1 modulo 7, so the octal digits sum to the same residue.
  function automatic logic [2:0] modulo_seven(input logic [7:0] value);
    logic [4:0] digit_sum;
    logic [3:0] fold;
    digit_sum = 5'(value[7:6]) + 5'(value[5:3]) + 5'(value[2:0]);
    fold = 4'(digit_sum[4:3]) + 4'(digit_sum[2:0]);
    if (fold >= 4'd7) begin
      fold = fold - 4'd7;
    end
    return fold[2:0];
  endfunction

  // POINTER RESET HANDSHAKE
  // Every lane's write pointers are set to the landed boundary, so bursts
  // that landed stay in the RX and the words of incomplete bursts are
  // written over. The target is loaded one cycle before the request rises
  // and held until every acknowledge has fallen, so each lane can take it
  // through its synchronizer while its request is high. A core reset starts
  // the handshake with a target of zero, because nothing else clears the
  // lane write pointers.
  typedef enum logic [2:0] {
    RESET_IDLE,
    RESET_SETUP,    // target loaded, request still low
    RESET_HOLD,     // request high until every lane acknowledges
    RESET_RELEASE,  // request low until every acknowledge falls
    RESET_DONE      // wait for lane_reset_req to fall
  } reset_state_t;

  reset_state_t       reset_state_q;
  reset_state_t       reset_state_next;
  logic               ptr_reset_req_q;
  logic [PTR_W-1:0]   target_gray_q;
  logic               lane_reset_done_q;
  logic               resetting;
  logic [RX_SLOT_W:0] landed_q;  // slots released, with wrap bit
  logic [PTR_W-1:0]   landed_words;

  always_comb begin
    reset_state_next = reset_state_q;
    case (reset_state_q)
      RESET_IDLE: begin
        if (lane_reset_req) begin
          reset_state_next = RESET_SETUP;
        end
      end
      RESET_SETUP: begin
        reset_state_next = RESET_HOLD;
      end
      RESET_HOLD: begin
        if ((&ptr_reset_ack) && !(|lane_in_reset)) begin
          reset_state_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        if (!(|ptr_reset_ack) && lane_reset_req) begin
          reset_state_next = RESET_DONE;
        end else if (!(|ptr_reset_ack)) begin
          reset_state_next = RESET_IDLE;
        end
      end
      default: begin
        if (!lane_reset_req) begin
          reset_state_next = RESET_IDLE;
        end
      end
    endcase
  end

  assign landed_words = {landed_q, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_state_q     <= RESET_HOLD;
      ptr_reset_req_q   <= 1'b1;
      target_gray_q     <= '0;
      lane_reset_done_q <= 1'b0;
    end else begin
      reset_state_q     <= reset_state_next;
      ptr_reset_req_q   <= reset_state_next == RESET_HOLD;
      lane_reset_done_q <= reset_state_q == RESET_RELEASE && reset_state_next == RESET_DONE;
      if (reset_state_q == RESET_IDLE) begin
        target_gray_q <= landed_words ^ (landed_words >> 1);
      end
    end
  end

  assign resetting        = reset_state_q != RESET_IDLE;
  assign ptr_reset_req    = ptr_reset_req_q;
  assign ptr_reset_target = target_gray_q;
  assign lane_reset_done  = lane_reset_done_q;

  // POINTER INJECTION
  // The flipped bit is held until the pointer reset. A flip for one cycle
  // that moves the pointer one word ahead looks exactly like the lane's next
  // word, so it could pass unseen. Held, it shows as a backward step at the
  // lane's next word, or as a pointer past the issued RDs when the lane is idle.
  // It is applied only while the lane's pointer is even: a pointer between
  // the two words of a burst could then read one word ahead and release a
  // burst whose second word has not arrived.
  logic                        inject_go;
  logic                        inject_taken_q;
  logic                        inject_done_q;
  logic [LANES-1:0]            lane_even;
  logic [LANES-1:0][PTR_W-1:0] flip_set;
  logic [LANES-1:0][PTR_W-1:0] flip_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_even
    assign lane_even[lane] = !(^lane_wptr_gray[lane]);
  end

  assign inject_go = inject[31] && inject[3:0] == INJECT_POINT && !inject_taken_q && !resetting
                  && inject[15:13] < 3'(LANES) && lane_even[inject[15:13]];

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken_q <= 1'b0;
      inject_done_q  <= 1'b0;
    end else begin
      inject_taken_q <= inject[31] && (inject_taken_q || inject_go);
      inject_done_q  <= inject_go;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flip
    for (genvar i = 0; i < PTR_W; i++) begin : g_bit
      assign flip_set[lane][i] = inject_go && inject[15:13] == 3'(lane) && modulo_seven(inject[12:5]) == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || resetting) begin
      flip_q <= '0;
    end else begin
      flip_q <= flip_q | flip_set;
    end
  end

  assign inject_done = inject_done_q;

  // COMMAND EVENTS
  // RDs are counted one cycle after the command word, which keeps the
  // cancel path off the counters.
  logic rd_issue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_issue_q <= 1'b0;
    end else begin
      rd_issue_q <= cmd_load && cmd_sel.cas_valid && !cmd_sel.cas_write;
    end
  end

  // RDs issued, with wrap bit. After a lane reset the reads that had not
  // landed are issued again from the landed boundary.
  logic [RX_SLOT_W:0] rd_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_count_q <= '0;
    end else if (resetting) begin
      rd_count_q <= landed_q;
    end else if (rd_issue_q) begin
      rd_count_q <= rd_count_q + 1'b1;
    end
  end

  assign rx_next_slot = rd_count_q[RX_SLOT_W-1:0];

  // RX SLOT OF EVERY RD
  // Entry n names the slot into which each lane writes the burst of RD n,
  // read on the lane clock. It is written from copy A's word in the RD's own
  // cycle, so it is stable one cycle before the RD is on the pins and at
  // least two before its first word can reach a lane memory. A cancelled
  // RD writes only the entry of the next RD, which that RD writes again.
  // While all 32 entries wait for their landing nothing is written, so an
  // upset in copy A cannot move a burst still in flight.
  logic [RX_SLOTS-1:0][RX_SLOT_W-1:0] rd_slot_q;
  logic                               table_full;

  assign table_full = (rd_count_q ^ landed_q) == {1'b1, RX_SLOT_W'(0)};

  always_ff @(posedge clk) begin
    if (cmd_a.cas_valid && !cmd_a.cas_write && !table_full) begin
      rd_slot_q[rd_count_q[RX_SLOT_W-1:0]] <= cmd_a.cas_slot[RX_SLOT_W-1:0];
    end
  end

  assign rd_slot = rd_slot_q;

  assign rx_pending = rd_count_q != landed_q;

  // LANE CHECKS AND LANDING
  logic [LANES-1:0][PTR_W-1:0] wptr_bin;
  logic [LANES-1:0][PTR_W-1:0] wptr_prev_q;
  logic [LANES-1:0][PTR_W-1:0] step;
  logic [LANES-1:0][PTR_W-1:0] outstanding;
  logic [LANES-1:0][PTR_W-1:0] ahead;
  logic [LANES-1:0]            fault_now;
  logic [LANES-1:0]            slot_ready;
  logic [LANES-1:0]            lane_fault_q;
  logic [PTR_W-1:0]            land_target;
  logic                        land;
  logic                        rx_landed_q;
  logic [RX_SLOT_W-1:0]        rx_landed_slot_q;

  assign land_target = {landed_q + 1'b1, 1'b0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign wptr_bin[lane]    = gray_to_binary(lane_wptr_gray[lane] ^ flip_q[lane]);
    assign step[lane]        = wptr_bin[lane] - wptr_prev_q[lane];
    assign outstanding[lane] = {rd_count_q, 1'b0} - wptr_bin[lane];
    assign ahead[lane]       = wptr_bin[lane] - land_target;

    // A lane may step by two words at most, never backwards, and never past
    // the words that the issued RDs can return.
    assign fault_now[lane] = step[lane] > 7'd2 || outstanding[lane] > 7'd64 || lane_error[lane] || lane_in_reset[lane];

    assign slot_ready[lane] = !ahead[lane][PTR_W-1];
  end

  assign land = (&slot_ready) && !(|fault_now) && !(|lane_fault_q) && !resetting;

  // The landed count and the release pointer survive a lane reset, because
  // the bursts that landed stay in the RX.
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr_prev_q <= '0;
      landed_q    <= '0;
    end else begin
      wptr_prev_q <= wptr_bin;
      landed_q    <= landed_q + (RX_SLOT_W + 1)'(land);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || resetting) begin
      lane_fault_q <= '0;
      rx_landed_q  <= 1'b0;
    end else begin
      lane_fault_q <= lane_fault_q | fault_now;
      rx_landed_q  <= land;
    end
  end

  logic [RX_SLOT_W-1:0] landed_index_q;
  logic [RX_SLOT_W-1:0] land_slot;

  assign land_slot = rd_slot_q[landed_q[RX_SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (land) begin
      rx_landed_slot_q <= land_slot;
      landed_index_q   <= landed_q[RX_SLOT_W-1:0];
    end
  end

  assign lane_fault     = lane_fault_q;
  assign rx_landed      = rx_landed_q;
  assign rx_landed_slot  = rx_landed_slot_q;
  assign rx_landed_index = landed_index_q;

  (* keep *) logic                 rx_landed_b_n_q;
  (* keep *) logic [RX_SLOT_W-1:0] rx_landed_slot_b_n_q;

  always_ff @(posedge clk) begin
    if (rst || resetting) begin
      rx_landed_b_n_q <= 1'b1;
    end else begin
      rx_landed_b_n_q <= !land;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      rx_landed_slot_b_n_q <= ~land_slot;
    end
  end

  assign rx_landed_b      = !rx_landed_b_n_q;
  assign rx_landed_slot_b = ~rx_landed_slot_b_n_q;

  // RX READ AND TRANSFER REGISTER
  logic            read_q;
  logic [CW_W-1:0] rx_data_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign rx_ren[lane]   = cmd_a.rx_read;
    assign rx_raddr[lane] = {cmd_a.rx_slot, cmd_a.rx_half};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= cmd_a.rx_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rx_data_q <= rx_rdata;
    end
  end

  assign rx_data = rx_data_q;

endmodule
