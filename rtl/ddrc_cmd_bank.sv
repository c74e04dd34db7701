// Bank, bank group and rank timing state of the DDR5 subchannel.
module ddrc_cmd_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  // spacings in core cycles
  input  logic [7:0]        t_rcd,
  input  logic [7:0]        t_rp,
  input  logic [7:0]        t_ras,
  input  logic [7:0]        t_rc,
  input  logic [7:0]        t_rrd_s,
  input  logic [7:0]        t_rrd_l,
  input  logic [7:0]        t_faw,
  input  logic [7:0]        t_ccd_s,
  input  logic [7:0]        t_ccd_l,
  input  logic [7:0]        t_ccd_l_wr,
  input  logic [7:0]        t_rtp,
  input  logic [7:0]        t_wr,
  input  logic [7:0]        t_rtw,
  input  logic [7:0]        t_wtr_s,
  input  logic [7:0]        t_wtr_l,
  input  logic [7:0]        t_rfc_sb,
  input  logic [8:0]        t_rfc_ab,

  // commands issued in the previous cycle, bank number {bank, bank group}
  input  logic              cmd_cas,
  input  logic              cmd_cas_write,
  input  logic [4:0]        cmd_cas_bank,
  input  logic              cmd_act,
  input  logic              cmd_pre,
  input  logic [4:0]        cmd_row_bank,
  input  logic [15:0]       cmd_act_row,
  input  logic              cmd_preab,

  // refreshes that left the block, and those picked but not yet sent
  input  logic              refresh_sent,
  input  logic              refresh_sent_all,
  input  logic [1:0]        refresh_sent_index,
  input  logic [3:0]        refsb_pending,
  input  logic              refab_pending,

  // state, and what is legal in the next cycle
  output logic [31:0]       open,
  output logic [31:0][15:0] open_row,    // valid while open, and once the ACT has been applied
  output logic [31:0]       cas_ok,      // open and t_rcd met
  output logic [31:0]       act_ok,      // precharged and every ACT rule met
  output logic [31:0]       pre_ok,      // open and t_ras, t_rtp, t_wr met
  output logic [31:0]       closed_ok,   // precharged and t_rp met
  output logic [7:0]        rd_ok,       // RD legal in this bank group
  output logic [7:0]        wr_ok,       // WR legal in this bank group
  output logic [3:0]        refsb_ok,    // REFsb legal for this bank index
  output logic              refab_ok
);

  // The state takes in each command one cycle after it was issued. Until
  // then, a spacing longer than two cycles from that command is not met,
  // which the readiness below adds in.

  logic clear;
  assign clear = rst | flush;

  // DERIVED SPACINGS
  // The PRE is held until t_rc - t_rp after the ACT when that is longer than
  // t_ras, so that t_rp after the PRE also meets t_rc. The spacings are
  // static, so what is derived from them is registered to keep the
  // configuration off the readiness paths.
  logic [8:0] rc_less_rp;
  logic [7:0] ras_cycles_q;
  logic [7:0] wr_rd_cycles_q;
  logic [7:0] pre_cycles;
  logic [7:0] rp_last_q;       // t_rp of the previous cycle
  logic [7:0] rp_age_q;        // counts down from a change of t_rp
  logic [7:0] rp_cycles;
  logic [7:0] rp_cycles_q;     // PRE to ACT spacing
  logic [7:0] rfc_sb_cycles_q; // tRFCsb less the two cycles to the event
  logic [8:0] rfc_ab_cycles_q;

  typedef struct packed {
    logic rcd;
    logic rp;
    logic ras;
    logic rrd_s;
    logic rrd_l;
    logic ccd_s;
    logic ccd_l;
    logic ccd_l_wr;
    logic rtp;
    logic wr;
    logic rtw;
    logic wtr_s;
    logic wr_rd;
  } longer_t;

  longer_t longer_q;   // spacing of more than two cycles

  assign rc_less_rp = {1'b0, t_rc} - {1'b0, t_rp};

  // PRE TO ACT SPACING
  // A PRE may come t_rc - t_rp after its ACT, with the t_rp of the ACT. A
  // write that shortens t_rp in between would let the next ACT come inside
  // t_rc, so the larger value is kept until t_rp has been steady for 256
  // cycles, longer than any t_rc.
  always_ff @(posedge clk) begin
    if (rst) begin
      rp_age_q <= '0;
    end else if (t_rp != rp_last_q) begin
      rp_age_q <= '1;
    end else if (rp_age_q != '0) begin
      rp_age_q <= rp_age_q - 1'b1;
    end
    rp_last_q <= t_rp;
  end

  always_comb begin
    rp_cycles = rp_cycles_q;
    if (rst || t_rp > rp_cycles_q || (rp_age_q == '0 && t_rp == rp_last_q)) begin
      rp_cycles = t_rp;
    end
  end

  always_ff @(posedge clk) begin
    rp_cycles_q <= rp_cycles;
  end

  always_ff @(posedge clk) begin
    if (!rc_less_rp[8] && rc_less_rp[7:0] > t_ras) begin
      ras_cycles_q <= rc_less_rp[7:0];
    end else begin
      ras_cycles_q <= t_ras;
    end
    if (t_wtr_l > t_ccd_l) begin
      wr_rd_cycles_q <= t_wtr_l;
    end else begin
      wr_rd_cycles_q <= t_ccd_l;
    end
    longer_q.rcd      <= (t_rcd > 8'd2);
    longer_q.rp       <= (rp_cycles > 8'd2);
    longer_q.ras      <= (t_ras > 8'd2) | (!rc_less_rp[8] && rc_less_rp[7:0] > 8'd2);
    longer_q.rrd_s    <= (t_rrd_s > 8'd2);
    longer_q.rrd_l    <= (t_rrd_l > 8'd2);
    longer_q.ccd_s    <= (t_ccd_s > 8'd2);
    longer_q.ccd_l    <= (t_ccd_l > 8'd2);
    longer_q.ccd_l_wr <= (t_ccd_l_wr > 8'd2);
    longer_q.rtp      <= (t_rtp > 8'd2);
    longer_q.wr       <= (t_wr > 8'd2);
    longer_q.rtw      <= (t_rtw > 8'd2);
    longer_q.wtr_s    <= (t_wtr_s > 8'd2);
    longer_q.wr_rd    <= (t_wtr_l > 8'd2) | (t_ccd_l > 8'd2);
    rfc_sb_cycles_q   <= (t_rfc_sb > 8'd2) ? t_rfc_sb - 8'd2 : '0;
    rfc_ab_cycles_q   <= (t_rfc_ab > 9'd2) ? t_rfc_ab - 9'd2 : '0;
  end

  assign pre_cycles = cmd_cas_write ? t_wr : t_rtp;

  // COMMAND DECODE
  logic [31:0] cas_here;
  logic [31:0] act_here;
  logic [31:0] pre_here;
  logic [7:0]  cas_group;
  logic [7:0]  act_group;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      cas_here[b] = cmd_cas & (cmd_cas_bank == 5'(b));
      act_here[b] = cmd_act & (cmd_row_bank == 5'(b));
      pre_here[b] = (cmd_pre & (cmd_row_bank == 5'(b))) | cmd_preab;
    end
    for (int g = 0; g < 8; g++) begin
      cas_group[g] = cmd_cas & (cmd_cas_bank[2:0] == 3'(g));
      act_group[g] = cmd_act & (cmd_row_bank[2:0] == 3'(g));
    end
  end

  // OPEN ROWS
  logic [31:0]       open_q;
  logic [31:0]       open_now;
  logic [31:0][15:0] open_row_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      open_q <= '0;
    end else begin
      open_q <= open_now;
    end
  end

  // A row is written only by an ACT to its bank, through a clock gate of its own
  for (genvar b = 0; b < 32; b++) begin : g_row
    logic        row_clk;
    logic [15:0] row_q;

    ddrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (act_here[b]),
      .test_enable (1'b0),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= cmd_act_row;
    end

    assign open_row_q[b] = row_q;
  end

  assign open_now = (open_q | act_here) & ~pre_here;
  assign open     = open_now;
  assign open_row = open_row_q;

  // PER-BANK TIMERS
  // One counter serves t_rcd while the bank is open and t_rp while it is
  // closed. The other holds the earliest PRE. A CAS keeps the longer of the
  // PRE count and its own spacing, and one compare serves every bank because
  // one CAS is taken in per cycle. An ACT finds the PRE count run out, so it
  // loads plainly.
  logic [31:0]       bank_wait_ready;
  logic [31:0]       bank_pre_ready;
  logic [31:0][7:0]  bank_pre_count;
  logic [7:0]        cas_pre_count;
  logic [7:0]        cas_pre_dec;
  logic [7:0]        cas_pre_cycles;
  logic [7:0]        wait_cycles;

  assign cas_pre_count  = bank_pre_count[cmd_cas_bank];
  assign cas_pre_dec    = (cas_pre_count == '0) ? '0 : cas_pre_count - 1'b1;
  assign cas_pre_cycles = (pre_cycles > cas_pre_dec) ? pre_cycles : cas_pre_dec;

  // One row command per cycle, so the wait spacing is chosen once
  assign wait_cycles = cmd_act ? t_rcd : rp_cycles_q;

  for (genvar b = 0; b < 32; b++) begin : g_bank
    logic wait_count_ready;
    logic pre_count_ready;

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_wait (
      .clk    (clk),
      .clear  (clear),
      .load   (act_here[b] | pre_here[b]),
      .cycles (wait_cycles),
      .ready  (wait_count_ready),
      .count  ()
    );

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_pre (
      .clk    (clk),
      .clear  (clear),
      .load   (act_here[b] | cas_here[b]),
      .cycles (act_here[b] ? ras_cycles_q : cas_pre_cycles),
      .ready  (pre_count_ready),
      .count  (bank_pre_count[b])
    );

    assign bank_wait_ready[b] = wait_count_ready
                              & !(act_here[b] & longer_q.rcd)
                              & !(pre_here[b] & longer_q.rp);
    assign bank_pre_ready[b]  = pre_count_ready
                              & !(act_here[b] & longer_q.ras)
                              & !(cas_here[b] & (cmd_cas_write ? longer_q.wr : longer_q.rtp));
  end

  // BANK GROUP TIMERS
  // The RD timer of the CAS group keeps the longer spacing, with one compare
  // as for the PRE timers.
  logic [7:0]      group_act_ready;
  logic [7:0]      group_rd_ready;
  logic [7:0]      group_wr_ready;
  logic [7:0][7:0] group_rd_count;
  logic [7:0]      rd_cycles;
  logic [7:0]      cas_rd_count;
  logic [7:0]      cas_rd_dec;
  logic [7:0]      cas_rd_cycles;

  assign rd_cycles     = cmd_cas_write ? wr_rd_cycles_q : t_ccd_l;
  assign cas_rd_count  = group_rd_count[cmd_cas_bank[2:0]];
  assign cas_rd_dec    = (cas_rd_count == '0) ? '0 : cas_rd_count - 1'b1;
  assign cas_rd_cycles = (rd_cycles > cas_rd_dec) ? rd_cycles : cas_rd_dec;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic act_count_ready;
    logic rd_count_ready;
    logic wr_count_ready;

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_act (
      .clk    (clk),
      .clear  (clear),
      .load   (act_group[g]),
      .cycles (t_rrd_l),
      .ready  (act_count_ready),
      .count  ()
    );

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_rd (
      .clk    (clk),
      .clear  (clear),
      .load   (cas_group[g]),
      .cycles (cas_rd_cycles),
      .ready  (rd_count_ready),
      .count  (group_rd_count[g])
    );

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_wr (
      .clk    (clk),
      .clear  (clear),
      .load   (cas_group[g] & cmd_cas_write),
      .cycles (t_ccd_l_wr),
      .ready  (wr_count_ready),
      .count  ()
    );

    assign group_act_ready[g] = act_count_ready & !(act_group[g] & longer_q.rrd_l);
    assign group_rd_ready[g]  = rd_count_ready
                              & !(cas_group[g] & (cmd_cas_write ? longer_q.wr_rd : longer_q.ccd_l));
    assign group_wr_ready[g]  = wr_count_ready & !(cas_group[g] & cmd_cas_write & longer_q.ccd_l_wr);
  end

  // RANK TIMERS
  logic act_count_ready;
  logic cas_count_ready;
  logic rd_count_ready;
  logic wr_count_ready;
  logic act_ready;
  logic cas_ready;
  logic rd_ready;
  logic wr_ready;

  ddrc_cmd_timer #(
    .WIDTH (8)
  ) u_rrd_s (
    .clk    (clk),
    .clear  (clear),
    .load   (cmd_act),
    .cycles (t_rrd_s),
    .ready  (act_count_ready),
    .count  ()
  );

  ddrc_cmd_timer #(
    .WIDTH (8)
  ) u_ccd_s (
    .clk    (clk),
    .clear  (clear),
    .load   (cmd_cas),
    .cycles (t_ccd_s),
    .ready  (cas_count_ready),
    .count  ()
  );

  ddrc_cmd_timer #(
    .WIDTH (8)
  ) u_wtr_s (
    .clk    (clk),
    .clear  (clear),
    .load   (cmd_cas & cmd_cas_write),
    .cycles (t_wtr_s),
    .ready  (rd_count_ready),
    .count  ()
  );

  ddrc_cmd_timer #(
    .WIDTH (8)
  ) u_rtw (
    .clk    (clk),
    .clear  (clear),
    .load   (cmd_cas & !cmd_cas_write),
    .cycles (t_rtw),
    .ready  (wr_count_ready),
    .count  ()
  );

  assign act_ready = act_count_ready & !(cmd_act & longer_q.rrd_s);
  assign cas_ready = cas_count_ready & !(cmd_cas & longer_q.ccd_s);
  assign rd_ready  = rd_count_ready & !(cmd_cas & cmd_cas_write & longer_q.wtr_s);
  assign wr_ready  = wr_count_ready & !(cmd_cas & !cmd_cas_write & longer_q.rtw);

  // FOUR-ACTIVATE WINDOW
  // The counter about to be reloaded belongs to the fourth ACT back, or the
  // next one when an ACT is still to be taken in.
  logic [1:0] faw_slot_q;
  logic [3:0] faw_ready;
  logic       faw_ok;

  always_ff @(posedge clk) begin
    if (clear) begin
      faw_slot_q <= '0;
    end else if (cmd_act) begin
      faw_slot_q <= faw_slot_q + 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_faw
    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_faw (
      .clk    (clk),
      .clear  (clear),
      .load   (cmd_act && faw_slot_q == 2'(k)),
      .cycles (t_faw),
      .ready  (faw_ready[k]),
      .count  ()
    );
  end

  assign faw_ok = cmd_act ? faw_ready[faw_slot_q + 2'd1] : faw_ready[faw_slot_q];

  // REFRESH CYCLE TIMES
  // A flush leaves these running. The drain before a flush covers every
  // other spacing, but not a refresh that is still in progress. The timers
  // load from refresh_sent, two cycles later than a load from the command of
  // the previous cycle, so they load two cycles less and then count as if
  // loaded from the command. The pending refresh blocks in the cycles before.
  logic [3:0] rfc_sb_ready;
  logic       rfc_ab_count_ready;
  logic       rfc_ab_ready;

  for (genvar r = 0; r < 4; r++) begin : g_rfc_sb
    logic rfc_sb_count_ready;

    ddrc_cmd_timer #(
      .WIDTH (8)
    ) u_rfc_sb (
      .clk    (clk),
      .clear  (rst),
      .load   (refresh_sent && !refresh_sent_all && refresh_sent_index == 2'(r)),
      .cycles (rfc_sb_cycles_q),
      .ready  (rfc_sb_count_ready),
      .count  ()
    );

    assign rfc_sb_ready[r] = rfc_sb_count_ready & !refsb_pending[r];
  end

  ddrc_cmd_timer #(
    .WIDTH (9)
  ) u_rfc_ab (
    .clk    (clk),
    .clear  (rst),
    .load   (refresh_sent && refresh_sent_all),
    .cycles (rfc_ab_cycles_q),
    .ready  (rfc_ab_count_ready),
    .count  ()
  );

  assign rfc_ab_ready = rfc_ab_count_ready & !refab_pending;

  // READINESS
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      cas_ok[b]    = open_now[b] & bank_wait_ready[b];
      pre_ok[b]    = open_now[b] & bank_pre_ready[b];
      closed_ok[b] = !open_now[b] & bank_wait_ready[b];
      act_ok[b]    = !open_now[b] & bank_wait_ready[b] & group_act_ready[b % 8] & act_ready & faw_ok
                   & rfc_sb_ready[b / 8] & rfc_ab_ready;
    end
    for (int g = 0; g < 8; g++) begin
      rd_ok[g] = group_rd_ready[g] & rd_ready & cas_ready;
      wr_ok[g] = group_wr_ready[g] & wr_ready & cas_ready;
    end
    for (int r = 0; r < 4; r++) begin
      refsb_ok[r] = rfc_sb_ready[r] & rfc_ab_ready;
    end
  end

  assign refab_ok = rfc_ab_ready & (&rfc_sb_ready);

endmodule
