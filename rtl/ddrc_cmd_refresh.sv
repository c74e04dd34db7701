// Refresh pacing, same-bank refresh target and the all-bank refresh sequence.
module ddrc_cmd_refresh (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic [15:0] t_refi,
  input  logic [7:0]  t_rcd,
  input  logic [7:0]  t_rp,
  input  logic        refresh_en,
  input  logic        refresh_ab,
  input  logic        refresh_2x,
  input  logic [3:0]  interest,      // bank indices that queued entries use
  input  logic [1:0]  last_index,    // bank index of the latest CAS
  input  logic [3:0]  stream_next,   // bank index that a stream enters next, one-hot
  input  logic        refsb_go,
  input  logic [1:0]  refsb_index,
  input  logic        preab_go,
  input  logic        refab_go,
  input  logic        refresh_sent,       // refresh that left the block
  input  logic        refresh_sent_all,
  input  logic [1:0]  refresh_sent_index,
  output logic [3:0]  refsb_pending,      // picked, not yet sent
  output logic        refab_pending,
  output logic        target_valid,
  output logic [1:0]  target,
  output logic        urgent,
  output logic        ab_active,
  output logic        ab_soon,       // REFab forced before a new row could be used
  output logic        ab_precharge,  // PREab wanted
  output logic        ab_refresh     // REFab wanted, t_rp met since the PREab
);

  logic same_bank_mode;
  logic all_bank_mode;

  assign same_bank_mode = refresh_en & !refresh_ab;
  assign all_bank_mode  = refresh_en & refresh_ab;

  // INTERVAL
  // Same-bank mode owes one REFsb per t_refi/4, all-bank mode one REFab per
  // t_refi, both halved with refresh_2x.
  logic [15:0] interval;
  logic [15:0] interval_q;
  logic        tick;

  always_comb begin
    if (refresh_ab) begin
      interval = refresh_2x ? {1'b0, t_refi[15:1]} : t_refi;
    end else begin
      interval = refresh_2x ? {3'b000, t_refi[15:3]} : {2'b00, t_refi[15:2]};
    end
  end

  assign tick = (interval_q <= 16'd1);

  always_ff @(posedge clk) begin
    if (rst || !refresh_en || tick) begin
      interval_q <= interval;
    end else begin
      interval_q <= interval_q - 1'b1;
    end
  end

  // REFRESHES ON THEIR WAY
  // The owed count, the round and the refresh timers follow refresh_sent,
  // which both copies receive three cycles after the pick, whatever hold is.
  // A refresh that the compare cancels therefore counts in neither copy.
  // Until its event arrives a picked refresh is pending, and a pending
  // refresh holds off every other refresh and the ACTs that it blocks.
  logic [3:0] refsb_pending_q;
  logic       refab_pending_q;
  logic       pending;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      refsb_pending_q <= '0;
      refab_pending_q <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (refsb_go && refsb_index == 2'(r)) begin
          refsb_pending_q[r] <= 1'b1;
        end else if (refresh_sent && !refresh_sent_all && refresh_sent_index == 2'(r)) begin
          refsb_pending_q[r] <= 1'b0;
        end
      end
      if (refab_go) begin
        refab_pending_q <= 1'b1;
      end else if (refresh_sent && refresh_sent_all) begin
        refab_pending_q <= 1'b0;
      end
    end
  end

  assign pending       = refab_pending_q | (|refsb_pending_q);
  assign refsb_pending = refsb_pending_q;
  assign refab_pending = refab_pending_q;

  // OWED REFRESHES
  // The count saturates at seven rather than four, so that refreshes owed
  // while commands are held are still issued afterwards. The REFab of a
  // flush refreshes every bank, so in same-bank mode it pays for four REFsb.
  logic [2:0] owed_q;
  logic [2:0] owed_paid;
  logic [2:0] paid;

  always_comb begin
    paid = '0;
    if (refresh_sent && (!refresh_sent_all || all_bank_mode)) begin
      paid = 3'd1;
    end else if (refresh_sent) begin
      paid = 3'd4;
    end
    owed_paid = (owed_q > paid) ? owed_q - paid : '0;
  end

  assign urgent = (owed_q >= 3'd4);

  always_ff @(posedge clk) begin
    if (rst || !refresh_en) begin
      owed_q <= '0;
    end else if (tick && owed_paid != 3'd7) begin
      owed_q <= owed_paid + 1'b1;
    end else begin
      owed_q <= owed_paid;
    end
  end

  // SAME-BANK TARGET
  // Each bank index is refreshed once per round, in any order. The target is
  // the first index not yet done in this round that no queued entry uses,
  // looking back from the index of the latest CAS, because a sequential
  // stream returns last to the index that it has just left. While the queue
  // holds requests, the index that a stream enters next is left out as well,
  // because its ACTs would wait for tRFCsb. When four refreshes are owed, the
  // target is taken regardless of use and kept.
  logic [3:0] round_done_q;
  logic [3:0] ahead;
  logic [3:0] candidates;
  logic [1:0] choice;
  logic       choice_valid;
  logic       target_valid_q;
  logic [1:0] target_q;

  assign ahead      = (|interest) ? stream_next : 4'b0000;
  assign candidates = ~round_done_q & (urgent ? 4'hf : ~(interest | ahead));

  always_comb begin
    choice       = last_index;
    choice_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (!choice_valid && candidates[last_index + 2'(k)]) begin
        choice       = last_index + 2'(k);
        choice_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !same_bank_mode) begin
      round_done_q <= '0;
    end else if (refresh_sent && !refresh_sent_all) begin
      if ((round_done_q | (4'b0001 << refresh_sent_index)) == 4'hf) begin
        round_done_q <= '0;
      end else begin
        round_done_q <= round_done_q | (4'b0001 << refresh_sent_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || !same_bank_mode || refsb_go) begin
      target_valid_q <= 1'b0;
    end else if (!(urgent && target_valid_q)) begin
      target_valid_q <= (owed_q != '0) & choice_valid & !pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_q <= '0;
    end else if (!(urgent && target_valid_q)) begin
      target_q <= choice;
    end
  end

  assign target_valid = target_valid_q;
  assign target       = target_q;

  // ALL-BANK SEQUENCE
  // A flush runs the same PREab and REFab sequence in either mode. In
  // all-bank mode the sequence waits while the queue holds requests, until
  // four refreshes are owed. No ACT is issued in the last t_rcd + 2 cycles
  // of the interval that makes four owed, because its row would get no CAS
  // before the sequence and would then hold the PREab for tRAS.
  typedef enum logic [1:0] {
    AB_IDLE,
    AB_PRECHARGE,
    AB_RECOVER
  } ab_state_t;

  ab_state_t  ab_state_q;
  logic [7:0] ab_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ab_state_q <= AB_IDLE;
    end else if (flush) begin
      ab_state_q <= AB_PRECHARGE;
    end else begin
      case (ab_state_q)
        AB_IDLE: begin
          if (all_bank_mode && owed_q != '0 && !pending && (urgent || !(|interest))) begin
            ab_state_q <= AB_PRECHARGE;
          end
        end
        AB_PRECHARGE: begin
          if (preab_go) begin
            ab_state_q <= AB_RECOVER;
          end
        end
        default: begin
          if (refab_go) begin
            ab_state_q <= AB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ab_count_q <= '0;
    end else if (preab_go) begin
      ab_count_q <= t_rp;
    end else if (ab_count_q != '0) begin
      ab_count_q <= ab_count_q - 1'b1;
    end
  end

  logic ab_soon_q;

  always_ff @(posedge clk) begin
    if (rst || !all_bank_mode) begin
      ab_soon_q <= 1'b0;
    end else begin
      ab_soon_q <= urgent | ((owed_q == 3'd3) & (interval_q <= {8'd0, t_rcd} + 16'd4));
    end
  end

  assign ab_active    = (ab_state_q != AB_IDLE);
  assign ab_soon      = ab_soon_q;
  assign ab_precharge = (ab_state_q == AB_PRECHARGE);
  assign ab_refresh   = (ab_state_q == AB_RECOVER) && (ab_count_q <= 8'd2);

  // CHECKS
  // The refresh timers load from the event in the third cycle after the
  // pick, so every event must find its refresh still pending.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(refresh_sent && !refresh_sent_all && !refsb_pending_q[refresh_sent_index]));
      assert (!(refresh_sent && refresh_sent_all && !refab_pending_q));
    end
  end

endmodule
