// DFI PHY and DDR5 rank model with command decode and timing checks.
`timescale 1ns/1ps
module ddrc_phy
  import ddrc_pkg::*;
  import ddrc_model_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  cfg_t             cfg,               // values the bench has programmed

  input  logic [3:0][13:0] address,
  input  logic [3:0]       cs_n,
  input  logic [3:0]       rddata_en,
  input  logic             dfi_reset_n,
  input  logic             init_start,
  input  logic             ctrlupd_req,
  input  logic             phyupd_ack,
  input  logic             dram_clk_disable,
  output logic             init_complete,
  output logic             phyupd_req,

  output logic [4:0]       rclk,
  output logic [4:0][63:0] rddata,
  output logic [4:0]       rddata_valid,
  input  logic [4:0][63:0] wrdata,
  input  logic [4:0][3:0]  wrdata_en
);

  localparam int  READ_LATENCY = 2;          // PHY cycles from dfi_rddata_en to the lane words
  localparam longint NEVER     = -1000000;
  localparam longint COMMAND_PATH = 4;       // cycles from settings in use to a command at the pins

  typedef enum int {CMD_ACT, CMD_RD, CMD_WR, CMD_PRE, CMD_PREA, CMD_REFSB, CMD_REFAB} command_t;

  typedef struct {
    longint       cycle;
    baddr_t       addr;
    logic [639:0] burst;   // 16 beats of {check, data}
  } transfer_t;

  typedef struct {
    cfg_t   settings;
    longint last_cycle;
  } settings_t;

  typedef struct {
    logic [63:0] data;
    realtime     not_before;
    bit          follows;  // second word, on the edge after the first
    int          word;     // 2 x read number + half
  } lane_word_t;

  // CONTROLS FROM THE TESTBENCH
  real    period_ns = 0.0;
  int     step_ps[5];
  int     step_every[5];
  int     phase_jump_ps[5];
  int     skew_max_ps = 0;
  int     read_delay_max_ps = 0;   // extra delay of one read, common to its lanes
  bit     update_read_check = 1'b0;
  bit     no_commands = 1'b0;    // persistent fault: no command may follow
  bit     verbose = 1'b0;

  // DRAM STATE
  logic [639:0] storage[baddr_t];
  bit           bank_open[32];
  logic [15:0]  bank_row[32];
  longint       last_act[32];
  longint       last_pre[32];
  longint       last_rd[32];
  longint       last_wr[32];
  longint       last_act_group[8];
  longint       last_rd_group[8];
  longint       last_wr_group[8];
  longint       last_refsb[4];
  longint       last_refab;
  longint       act_history[$];
  settings_t    settings_log[$];         // replaced settings, oldest first
  cfg_t         settings_now;
  int           refresh_owed[4];
  int           refsb_ahead[4];          // REFsb per index less intervals, since the last settings change
  longint       refresh_epoch;
  longint       refresh_mode_since;      // last change of the refresh settings
  cfg_t         refresh_cfg;

  // PHY STATE
  bit           checks_on = 1'b0;
  longint       cycle = 0;
  int           edges_in_reset = 0;
  int           edges_since_reset = 0;
  bit           in_reset = 1'b1;
  int           init_count = 0;
  transfer_t    reads_due[$];
  transfer_t    writes_due[$];
  // Lane FIFOs are ring buffers, because Verilator 5.046 can lose a push_back
  // to an unpacked array of queues indexed by a variable.
  localparam int LANE_DEPTH = 256;
  lane_word_t   lane_ring[5][LANE_DEPTH];
  int           lane_head[5];
  int           lane_count[5];
  int           skew_ps[5];
  int           rank_delay_ps = 0;
  realtime      lane_rise[5];
  int           read_count = 0;
  realtime      last_word_time = 0.0;
  realtime      spread_min[int];
  realtime      spread_max[int];
  int           spread_count[int];
  realtime      spread_worst = 0.0;
  realtime      core_edge = 0.0;
  bit           sweep_on = 1'b0;         // phase record of the lanes run
  real          phase_ps[5];             // lane edge after the core edge, unwrapped
  real          phase_last_ps[5];
  real          phase_low_ps[5];
  real          phase_high_ps[5];
  int           phase_edges[5];
  int           phase_steps[5];
  int           lane_words[5];           // words launched since sweep_start
  int           sweep_first_read = 0;
  int           gaps_reported = 8;
  longint       read_first = -1;         // read enable window, for the gap report
  longint       read_last = -1;
  realtime      lane_first[5];           // first and last read word on each lane
  realtime      lane_last[5];
  longint       write_first = -1;        // first and last cycle of write data
  longint       write_last = -1;
  int           read_bursts = 0;
  int           write_bursts = 0;
  int           refab_count = 0;
  int           refsb_count = 0;
  longint       refsb_cycle = -1;      // latest REFsb
  int           preab_count = 0;
  int           reads_of_burst[baddr_t];
  int           rule_errors = 0;       // DRAM, DFI and PHY model failures
  longint       last_command = -1;
  logic [639:0] write_assembly;
  bit           phyupd_active = 1'b0;
  bit           phyupd_ack_seen = 1'b0;
  logic         init_complete_seen = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
    init_complete = 1'b0;
    phyupd_req = 1'b0;
    for (int lane = 0; lane < 5; lane++) begin
      step_ps[lane] = 0;
      step_every[lane] = 0;
      phase_jump_ps[lane] = 0;
      skew_ps[lane] = 0;
      lane_first[lane] = -1.0;
      lane_last[lane] = -1.0;
      lane_words[lane] = 0;
    end
    reset_dram();
  end

  // LANE CLOCKS AND READ DATA
  logic lane_clock [5];

  assign rclk = {lane_clock[4], lane_clock[3], lane_clock[2], lane_clock[1], lane_clock[0]};

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    logic [63:0] word_q = '0;
    logic        valid_q = 1'b0;

    assign rddata[lane] = word_q;
    assign rddata_valid[lane] = valid_q;

    initial begin
      int half_ps;
      int low_ps;
      int count;
      lane_clock[lane] = 1'b0;
      wait (period_ns > 0.0);
      half_ps = int'(period_ns * 500.0);
      #(real'($urandom_range(2 * half_ps - 1, 0)) / 1000.0);
      count = 0;
      forever begin
        lane_clock[lane] = 1'b1;
        lane_rise[lane] = $realtime;
        if (sweep_on) begin
          note_phase(lane);
        end
        #(real'(half_ps) / 1000.0);
        lane_clock[lane] = 1'b0;
        low_ps = int'(period_ns * 1000.0) - half_ps + phase_jump_ps[lane];
        phase_jump_ps[lane] = 0;
        count++;
        if (step_every[lane] > 0 && count >= step_every[lane]) begin
          count = 0;
          low_ps += step_ps[lane];
          if (sweep_on) begin
            phase_steps[lane]++;
          end
        end
        #(real'(low_ps) / 1000.0);
      end
    end

    // The word is launched on this edge and captured by the controller on the next.
    always @(posedge lane_clock[lane]) begin
      if (lane_count[lane] > 0 &&
          (lane_ring[lane][lane_head[lane]].follows || lane_ring[lane][lane_head[lane]].not_before <= $realtime)) begin
        lane_word_t item;
        item = lane_ring[lane][lane_head[lane]];
        lane_head[lane] = (lane_head[lane] + 1) % LANE_DEPTH;
        lane_count[lane]--;
        word_q <= item.data;
        valid_q <= 1'b1;
        last_word_time = $realtime;
        if (lane_first[lane] < 0.0) begin
          lane_first[lane] = $realtime;
        end
        lane_last[lane] = $realtime;
        lane_words[lane]++;
        if (verbose) begin
          $display("%0.3f ns: lane %0d word %0d", $realtime, lane, item.word);
        end
        note_spread(item.word);
      end else begin
        word_q <= {$urandom(), $urandom()};
        valid_q <= 1'b0;
      end
    end
  end

  // PHASE SWEEP RECORD
  // Each lane's rising edge is taken against the last clk_core edge, and the
  // offsets are unwrapped, so the record shows how far each lane's phase has
  // moved against the core clock over the sweep.
  function automatic void sweep_start();
    sweep_on = 1'b1;
    spread_worst = 0.0;
    sweep_first_read = read_count;
    for (int lane = 0; lane < 5; lane++) begin
      phase_edges[lane] = 0;
      phase_steps[lane] = 0;
      lane_words[lane] = 0;
    end
  endfunction

  function automatic void sweep_stop();
    sweep_on = 1'b0;
  endfunction

  function automatic void note_phase(int lane);
    real offset;
    real delta;
    real period_ps;
    period_ps = period_ns * 1000.0;
    offset = ($realtime - core_edge) * 1000.0;
    if (phase_edges[lane] == 0) begin
      phase_ps[lane] = offset;
      phase_low_ps[lane] = offset;
      phase_high_ps[lane] = offset;
    end else begin
      delta = offset - phase_last_ps[lane];
      if (delta > period_ps / 2.0) begin
        delta -= period_ps;
      end else if (delta < -period_ps / 2.0) begin
        delta += period_ps;
      end
      phase_ps[lane] += delta;
      if (phase_ps[lane] < phase_low_ps[lane]) begin
        phase_low_ps[lane] = phase_ps[lane];
      end
      if (phase_ps[lane] > phase_high_ps[lane]) begin
        phase_high_ps[lane] = phase_ps[lane];
      end
    end
    phase_last_ps[lane] = offset;
    phase_edges[lane]++;
  endfunction

  function automatic void note_spread(int word);
    if (!spread_count.exists(word)) begin
      spread_count[word] = 0;
      spread_min[word] = $realtime;
      spread_max[word] = $realtime;
    end
    spread_count[word]++;
    if ($realtime < spread_min[word]) begin
      spread_min[word] = $realtime;
    end
    if ($realtime > spread_max[word]) begin
      spread_max[word] = $realtime;
    end
    if (spread_count[word] == 5) begin
      if (spread_max[word] - spread_min[word] > spread_worst) begin
        spread_worst = spread_max[word] - spread_min[word];
      end
      if (spread_max[word] - spread_min[word] > 2.0 * period_ns) begin
        rule_fail($sformatf("PHY model: lane words of read word %0d arrived %0.3f ns apart, beyond two cycles",
                             word, spread_max[word] - spread_min[word]));
      end
      spread_count.delete(word);
      spread_min.delete(word);
      spread_max.delete(word);
    end
  endfunction

  // One read's two words onto every lane, after the PHY latency and the lane
  // skew, on two consecutive edges of the lane clock
  function automatic void launch_read(transfer_t item);
    realtime base;
    realtime anchor_edge;
    int choices[$];
    int anchor;
    for (int lane = 0; lane < 5; lane++) begin
      // A third of the draws at each end of the range, so that lanes at
      // opposite ends meet often.
      if (lane_count[lane] == 0 && skew_max_ps > 0 && $urandom_range(3, 0) == 0) begin
        case ($urandom_range(2, 0))
          0: skew_ps[lane] = 0;
          1: skew_ps[lane] = skew_max_ps;
          default: skew_ps[lane] = $urandom_range(skew_max_ps, 0);
        endcase
      end
      if (skew_max_ps == 0) begin
        skew_ps[lane] = 0;
      end
    end

    // A delay common to every lane, drawn while all lanes are idle, puts the
    // words 5 to 40 ps ahead of an edge of a lane without skew. A lane at the
    // far end of the skew range that has just missed its own edge is then
    // nearly two cycles behind that lane.
    base = $realtime + real'(READ_LATENCY) * period_ns;
    if (skew_max_ps == 0) begin
      rank_delay_ps = 0;
    end else if (lane_count[0] + lane_count[1] + lane_count[2] + lane_count[3] + lane_count[4] == 0) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (skew_ps[lane] == 0) begin
          choices.push_back(lane);
        end
      end
      anchor = (choices.size() > 0) ? choices[$urandom_range(choices.size() - 1, 0)] : $urandom_range(4, 0);
      anchor_edge = lane_rise[anchor];
      while (anchor_edge < base) begin
        anchor_edge += period_ns;
      end
      rank_delay_ps = int'((anchor_edge - base) * 1000.0) - $urandom_range(40, 5);
      if (rank_delay_ps < 0) begin
        rank_delay_ps += int'(period_ns * 1000.0);
      end
    end
    base += real'(rank_delay_ps) / 1000.0;
    if (read_delay_max_ps > 0) begin
      base += real'($urandom_range(read_delay_max_ps, 0)) / 1000.0;
    end
    for (int lane = 0; lane < 5; lane++) begin
      for (int half = 0; half < 2; half++) begin
        lane_word_t word;
        for (int k = 0; k < 8; k++) begin
          word.data[8*k +: 8] = item.burst[40*(8*half + k) + 8*lane +: 8];
        end
        word.not_before = base + real'(skew_ps[lane]) / 1000.0;
        word.follows = half == 1;
        word.word = 2 * read_count + half;
        if (lane_count[lane] >= LANE_DEPTH) begin
          rule_fail("PHY model: lane FIFO overflow");
        end else begin
          lane_ring[lane][(lane_head[lane] + lane_count[lane]) % LANE_DEPTH] = word;
          lane_count[lane]++;
        end
      end
    end
    read_count++;
    if (verbose) begin
      $display("%0.3f ns: read %0d launched, lane FIFOs %0d %0d %0d %0d %0d", $realtime, read_count - 1,
               lane_count[0], lane_count[1], lane_count[2], lane_count[3], lane_count[4]);
    end
  endfunction

  // DRAM CONTENTS
  function automatic int reads_of(baddr_t addr);
    return reads_of_burst.exists(addr) ? reads_of_burst[addr] : 0;
  endfunction

  function automatic logic [639:0] stored_burst(baddr_t addr);
    logic [639:0] burst;
    if (storage.exists(addr)) begin
      return storage[addr];
    end
    for (int beat = 0; beat < 16; beat++) begin
      burst[40*beat +: 40] = code_word(fill_word(addr, beat), addr, beat);
    end
    return burst;
  endfunction

  function automatic void flip_bit(baddr_t addr, int beat, int bit_index);
    logic [639:0] burst;
    burst = stored_burst(addr);
    burst[40*beat + bit_index] = ~burst[40*beat + bit_index];
    storage[addr] = burst;
  endfunction

  // Corrected contents: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decoded_burst(baddr_t addr, output logic [511:0] data);
    int half_worst[2];
    return decoded_halves(addr, data, half_worst);
  endfunction

  function automatic int decoded_halves(baddr_t addr, output logic [511:0] data, output int half_worst[2]);
    logic [639:0] burst;
    burst = stored_burst(addr);
    half_worst[0] = 0;
    half_worst[1] = 0;
    for (int beat = 0; beat < 16; beat++) begin
      logic [31:0] word;
      int status;
      status = decode_word(burst[40*beat +: 40], addr, beat, word);
      data[32*beat +: 32] = word;
      if (status > half_worst[beat / 8]) begin
        half_worst[beat / 8] = status;
      end
    end
    return (half_worst[0] > half_worst[1]) ? half_worst[0] : half_worst[1];
  endfunction

  function automatic void reset_dram();
    storage.delete();
    for (int bank = 0; bank < 32; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      last_act[bank] = NEVER;
      last_pre[bank] = NEVER;
      last_rd[bank] = NEVER;
      last_wr[bank] = NEVER;
    end
    for (int group = 0; group < 8; group++) begin
      last_act_group[group] = NEVER;
      last_rd_group[group] = NEVER;
      last_wr_group[group] = NEVER;
    end
    for (int index = 0; index < 4; index++) begin
      last_refsb[index] = NEVER;
      refresh_owed[index] = 0;
      refsb_ahead[index] = 0;
    end
    last_refab = NEVER;
    act_history.delete();
    settings_log.delete();
    settings_now = cfg;
    reads_due.delete();
    writes_due.delete();
    for (int lane = 0; lane < 5; lane++) begin
      lane_head[lane] = 0;
      lane_count[lane] = 0;
    end
    refresh_epoch = cycle;
    refresh_mode_since = cycle;
  endfunction

  function automatic void measure_start();
    gaps_reported = 0;
    read_first = -1;
    read_last = -1;
    write_first = -1;
    write_last = -1;
    read_bursts = 0;
    write_bursts = 0;
    for (int lane = 0; lane < 5; lane++) begin
      lane_first[lane] = -1.0;
      lane_last[lane] = -1.0;
    end
  endfunction

  // Data bus occupancy in cycles, first data beat to last, inclusive. A lane
  // clock has the core period, so the widest lane gives the read stream.
  function automatic longint read_span();
    longint widest;
    widest = -1;
    for (int lane = 0; lane < 5; lane++) begin
      longint span;
      if (lane_first[lane] < 0.0) begin
        return -1;
      end
      span = longint'((lane_last[lane] - lane_first[lane]) / period_ns) + 1;
      if (span > widest) begin
        widest = span;
      end
    end
    return widest;
  endfunction

  function automatic longint read_enable_span();
    if (read_first < 0) begin
      return -1;
    end
    return read_last - read_first + 1;
  endfunction

  function automatic longint write_span();
    if (write_first < 0) begin
      return -1;
    end
    return write_last - write_first + 1;
  endfunction

  // TIMING CHECKS
  function automatic void rule_fail(string message);
    rule_errors++;
    bench_fail(message);
  endfunction

  function automatic int spacing(cfg_t settings, string rule);
    case (rule)
      "tRCD":               return int'(settings.t_rcd);
      "tRP":                return int'(settings.t_rp);
      "tRP before refresh": return int'(settings.t_rp);
      "tRAS":               return int'(settings.t_ras);
      "tRC":                return int'(settings.t_rc);
      "tRRD_S":             return int'(settings.t_rrd_s);
      "tRRD_L":             return int'(settings.t_rrd_l);
      "tFAW":               return int'(settings.t_faw);
      "tCCD_S":             return int'(settings.t_ccd_s);
      "tCCD_L":             return int'(settings.t_ccd_l);
      "tCCD_L_WR":          return int'(settings.t_ccd_l_wr);
      "tRTP":               return int'(settings.t_rtp);
      "tWR":                return int'(settings.t_wr);
      "RD to WR":           return int'(settings.t_rtw);
      "tWTR_S":             return int'(settings.t_wtr_s);
      "tWTR_L":             return int'(settings.t_wtr_l);
      "tRFCsb":             return int'(settings.t_rfc_sb);
      "tRFC1":              return int'(settings.t_rfc_ab);
      default: begin
        rule_fail($sformatf("PHY model: no setting for rule %s", rule));
        return 0;
      end
    endcase
  endfunction

  // A pair of commands across a register write must keep the smaller of the
  // old and the new spacing, so the rule takes the lowest value in force from
  // the earlier command to this one. A command reaches the pins a few cycles
  // after the controller chose it, so the window opens COMMAND_PATH cycles
  // before the earlier command.
  function automatic void need(longint since, int minimum, string rule, string what);
    int lowest;
    bit across;
    if (since == NEVER) begin
      return;
    end
    lowest = minimum;
    across = 1'b0;
    for (int k = settings_log.size() - 1; k >= 0; k--) begin
      if (settings_log[k].last_cycle < since - COMMAND_PATH) begin
        break;
      end
      across = 1'b1;
      if (spacing(settings_log[k].settings, rule) < lowest) begin
        lowest = spacing(settings_log[k].settings, rule);
      end
    end
    if (cycle - since < longint'(lowest)) begin
      rule_fail($sformatf("DRAM: %s violated by %s, %0d cycles after the previous command, %0d needed%s",
                           rule, what, cycle - since, lowest,
                           across ? " (the lower of the old and the new setting across a register write)" : ""));
    end
  endfunction

  function automatic void precharge(int bank, string what);
    need(last_act[bank], cfg.t_ras, "tRAS", what);
    need(last_rd[bank], cfg.t_rtp, "tRTP", what);
    need(last_wr[bank], cfg.t_wr, "tWR", what);
    bank_open[bank] = 1'b0;
    last_pre[bank] = cycle;
  endfunction

  function automatic void execute(command_t command, logic [2:0] group, logic [1:0] bank_index,
                                  logic [15:0] row, logic [5:0] column, int phase);
    int bank;
    string what;
    bank = 4 * int'(group) + int'(bank_index);
    what = $sformatf("%s bg %0d ba %0d", command.name(), group, bank_index);
    last_command = cycle;
    if (verbose) begin
      $display("%0.3f ns: cycle %0d %s row 0x%04h column %0d", $realtime, cycle, what, row, column);
    end
    if (no_commands) begin
      rule_fail($sformatf("DRAM: %s after a persistent fault", what));
    end
    if (phyupd_active && phyupd_ack_seen) begin
      rule_fail($sformatf("DRAM: %s during a PHY update", what));
    end
    if (!init_complete_seen) begin
      rule_fail($sformatf("DRAM: %s before dfi_init_complete", what));
    end
    if ((command == CMD_RD || command == CMD_WR) && phase != 0) begin
      rule_fail($sformatf("DRAM: %s on phase %0d, column commands use phase 0", what, phase));
    end
    if (command != CMD_RD && command != CMD_WR && phase != 2) begin
      rule_fail($sformatf("DRAM: %s on phase %0d, row commands use phase 2", what, phase));
    end
    case (command)
      CMD_ACT: begin
        cover_hit("dram_act");
        if (bank_open[bank]) begin
          rule_fail($sformatf("DRAM: %s to an open bank", what));
        end
        need(last_pre[bank], cfg.t_rp, "tRP", what);
        need(last_act[bank], cfg.t_rc, "tRC", what);
        for (int g = 0; g < 8; g++) begin
          need(last_act_group[g], (g == int'(group)) ? cfg.t_rrd_l : cfg.t_rrd_s,
               (g == int'(group)) ? "tRRD_L" : "tRRD_S", what);
        end
        if (act_history.size() >= 4) begin
          need(act_history[act_history.size() - 4], cfg.t_faw, "tFAW", what);
        end
        need(last_refsb[bank_index], cfg.t_rfc_sb, "tRFCsb", what);
        need(last_refab, cfg.t_rfc_ab, "tRFC1", what);
        act_history.push_back(cycle);
        if (act_history.size() > 4) begin
          void'(act_history.pop_front());
        end
        bank_open[bank] = 1'b1;
        bank_row[bank] = row;
        last_act[bank] = cycle;
        last_act_group[group] = cycle;
      end
      CMD_RD, CMD_WR: begin
        baddr_t burst_addr;
        transfer_t item;
        if (!bank_open[bank]) begin
          rule_fail($sformatf("DRAM: %s to a closed bank", what));
          return;
        end
        need(last_act[bank], cfg.t_rcd, "tRCD", what);
        for (int g = 0; g < 8; g++) begin
          bit same;
          same = g == int'(group);
          need(last_rd_group[g], cfg.t_ccd_s, "tCCD_S", what);
          need(last_wr_group[g], cfg.t_ccd_s, "tCCD_S", what);
          if (command == CMD_RD) begin
            if (same) begin
              need(last_rd_group[g], cfg.t_ccd_l, "tCCD_L", what);
              need(last_wr_group[g], cfg.t_ccd_l, "tCCD_L", what);
            end
            need(last_wr_group[g], same ? cfg.t_wtr_l : cfg.t_wtr_s, same ? "tWTR_L" : "tWTR_S", what);
          end else begin
            if (same) begin
              need(last_wr_group[g], cfg.t_ccd_l_wr, "tCCD_L_WR", what);
            end
            need(last_rd_group[g], cfg.t_rtw, "RD to WR", what);
          end
        end
        burst_addr = {bank_row[bank], bank_index, column, group};
        item.addr = burst_addr;
        if (command == CMD_RD) begin
          cover_hit("dram_rd");
          reads_of_burst[burst_addr] = reads_of(burst_addr) + 1;
          foreach (writes_due[k]) begin
            if (writes_due[k].addr == burst_addr) begin
              rule_fail($sformatf("DRAM: RD of burst 0x%07h before the data of its WR", burst_addr));
            end
          end
          item.cycle = cycle + longint'(cfg.t_rddata_en);
          item.burst = stored_burst(burst_addr);
          reads_due.push_back(item);
          read_bursts++;
          last_rd[bank] = cycle;
          last_rd_group[group] = cycle;
        end else begin
          cover_hit("dram_wr");
          item.cycle = cycle + longint'(cfg.t_phy_wrlat);
          item.burst = '0;
          writes_due.push_back(item);
          write_bursts++;
          last_wr[bank] = cycle;
          last_wr_group[group] = cycle;
        end
      end
      CMD_PRE: begin
        cover_hit("dram_pre");
        if (bank_open[bank]) begin
          precharge(bank, what);
        end
      end
      CMD_PREA: begin
        cover_hit("dram_pre_all");
        preab_count++;
        for (int index = 0; index < 4; index++) begin
          need(last_refsb[index], cfg.t_rfc_sb, "tRFCsb", what);
        end
        for (int b = 0; b < 32; b++) begin
          if (bank_open[b]) begin
            precharge(b, what);
          end
        end
      end
      CMD_REFSB: begin
        cover_hit("dram_refsb");
        refsb_count++;
        refsb_cycle = cycle;
        // A REFsb already on its way may still go out just after the switch
        if (refresh_cfg.refresh_en && refresh_cfg.refresh_ab && cycle - refresh_mode_since > 16) begin
          rule_fail($sformatf("DRAM: %s in all-bank refresh mode, %0d cycles after the switch", what,
                               cycle - refresh_mode_since));
        end
        for (int g = 0; g < 8; g++) begin
          if (bank_open[4 * g + int'(bank_index)]) begin
            rule_fail($sformatf("DRAM: %s with bank %0d of group %0d open", what, bank_index, g));
          end
          need(last_pre[4 * g + int'(bank_index)], cfg.t_rp, "tRP before refresh", what);
        end
        need(last_refsb[bank_index], cfg.t_rfc_sb, "tRFCsb", what);
        last_refsb[bank_index] = cycle;
        refresh_owed[bank_index]--;
        refsb_ahead[bank_index]++;
        if (refsb_ahead[bank_index] > 5) begin
          rule_fail($sformatf("DRAM: %s is %0d refresh intervals ahead for bank index %0d", what,
                              refsb_ahead[bank_index], bank_index));
        end
      end
      CMD_REFAB: begin
        cover_hit("dram_refab");
        refab_count++;
        for (int b = 0; b < 32; b++) begin
          if (bank_open[b]) begin
            rule_fail($sformatf("DRAM: %s with bank %0d of group %0d open", what, b % 4, b / 4));
          end
          need(last_pre[b], cfg.t_rp, "tRP before refresh", what);
        end
        for (int index = 0; index < 4; index++) begin
          need(last_refsb[index], cfg.t_rfc_sb, "tRFCsb", what);
        end
        last_refab = cycle;
        for (int index = 0; index < 4; index++) begin
          refresh_owed[index]--;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // SETTINGS HISTORY
  // The bench's copy of the settings changes on the falling edge after
  // reg_ack, so a new value is seen here from the cycle after reg_ack.
  // Settings replaced more than 1024 cycles ago are dropped, because no
  // spacing is that long.
  function automatic void note_settings();
    if (cfg != settings_now) begin
      settings_log.push_back('{settings: settings_now, last_cycle: cycle - 1});
      settings_now = cfg;
    end
    while (settings_log.size() > 0 && settings_log[0].last_cycle < cycle - 1024) begin
      void'(settings_log.pop_front());
    end
  endfunction

  // COMMAND DECODE, ONE CORE CYCLE
  function automatic void decode_cycle();
    bit          second_due;
    command_t    pending;
    logic [13:0] first;
    int          first_phase;
    second_due = 1'b0;
    pending = CMD_ACT;
    first = '0;
    first_phase = 0;
    for (int phase = 0; phase < 4; phase++) begin
      logic [13:0] ca;
      ca = address[phase];
      if (second_due) begin
        second_due = 1'b0;
        if (!cs_n[phase]) begin
          rule_fail($sformatf("DRAM: two-cycle command on phase %0d has no second half", first_phase));
          continue;
        end
        if (pending == CMD_ACT) begin
          if (ca[13:12] != 2'b00) begin
            rule_fail($sformatf("DRAM: ACT second half 0x%04h has CA[13:12] set", ca));
          end
          execute(CMD_ACT, first[10:8], first[7:6], {ca[11:0], first[5:2]}, 6'd0, first_phase);
        end else begin
          if (ca[0] != 1'b1 || ca[9] != 1'b1 || ca[13:10] != 4'b0000 || ca[1] != 1'b0 || ca[8] != 1'b0) begin
            rule_fail($sformatf("DRAM: %s second half 0x%04h is malformed", pending.name(), ca));
          end
          execute(pending, first[10:8], first[7:6], 16'd0, ca[7:2], first_phase);
        end
        continue;
      end
      if (cs_n[phase]) begin
        if (ca != '0) begin
          rule_fail($sformatf("DRAM: deselect on phase %0d with address 0x%04h", phase, ca));
        end
        continue;
      end
      first = ca;
      first_phase = phase;
      if (ca[1:0] == 2'b00) begin
        pending = CMD_ACT;
        second_due = 1'b1;
        if (ca[13:11] != 3'b000) begin
          rule_fail($sformatf("DRAM: ACT first half 0x%04h has CA[13:11] set", ca));
        end
      end else if (ca[4:0] == 5'b11101 || ca[4:0] == 5'b01101) begin
        pending = (ca[4:0] == 5'b11101) ? CMD_RD : CMD_WR;
        second_due = 1'b1;
        if (ca[5] != 1'b1 || ca[13:11] != 3'b000) begin
          rule_fail($sformatf("DRAM: %s first half 0x%04h is malformed", pending.name(), ca));
        end
      end else if (ca[4:0] == 5'b11011) begin
        if (ca[13:11] != 3'b000 || ca[5] != 1'b0) begin
          rule_fail($sformatf("DRAM: PREpb 0x%04h has stray bits", ca));
        end
        execute(CMD_PRE, ca[10:8], ca[7:6], 16'd0, 6'd0, phase);
      end else if (ca[4:0] == 5'b01011) begin
        if (ca[13:5] != '0) begin
          rule_fail($sformatf("DRAM: PREab 0x%04h has stray bits", ca));
        end
        execute(CMD_PREA, 3'd0, 2'd0, 16'd0, 6'd0, phase);
      end else if (ca[4:0] == 5'b10011) begin
        if (ca[10]) begin
          if (ca[13:11] != 3'b000 || ca[9:8] != 2'b00 || ca[5] != 1'b0) begin
            rule_fail($sformatf("DRAM: REFsb 0x%04h has stray bits", ca));
          end
          execute(CMD_REFSB, 3'd0, ca[7:6], 16'd0, 6'd0, phase);
        end else begin
          if (ca[13:5] != '0) begin
            rule_fail($sformatf("DRAM: REFab 0x%04h has stray bits", ca));
          end
          execute(CMD_REFAB, 3'd0, 2'd0, 16'd0, 6'd0, phase);
        end
      end else begin
        rule_fail($sformatf("DRAM: unknown command 0x%04h on phase %0d", ca, phase));
      end
    end
    if (second_due) begin
      rule_fail($sformatf("DRAM: two-cycle command starts on phase %0d, its second half is in the next cycle",
                           first_phase));
    end
  endfunction

  // DATA TRANSFERS, ONE CORE CYCLE
  function automatic void data_cycle();
    bit read_window;
    int read_half;
    bit write_window;
    int write_half;
    transfer_t read_item;
    read_window = 1'b0;
    read_half = 0;
    write_window = 1'b0;
    write_half = 0;

    // read enable and lane words
    while (reads_due.size() > 0 && reads_due[0].cycle + 1 < cycle) begin
      void'(reads_due.pop_front());
    end
    foreach (reads_due[k]) begin
      if (reads_due[k].cycle == cycle || reads_due[k].cycle + 1 == cycle) begin
        read_window = 1'b1;
        read_half = int'(cycle - reads_due[k].cycle);
        read_item = reads_due[k];
      end
    end
    if (rddata_en != (read_window ? 4'b1111 : 4'b0000)) begin
      rule_fail($sformatf("DFI: dfi_rddata_en %04b, %0s expected", rddata_en, read_window ? "1111" : "0000"));
    end
    if (read_window) begin
      if (read_half == 0) begin
        launch_read(read_item);
      end
      if (read_first >= 0 && cycle > read_last + 1 && gaps_reported < 8) begin
        $display("data bus: %0d idle cycles in the read stream before cycle %0d", cycle - read_last - 1, cycle);
        gaps_reported++;
      end
      if (read_first < 0) begin
        read_first = cycle;
      end
      read_last = cycle;
    end

    // write enable and data
    foreach (writes_due[k]) begin
      if (writes_due[k].cycle == cycle || writes_due[k].cycle + 1 == cycle) begin
        write_window = 1'b1;
      end
    end
    for (int lane = 0; lane < 5; lane++) begin
      if (wrdata_en[lane] != (write_window ? 4'b1111 : 4'b0000)) begin
        rule_fail($sformatf("DFI: dfi_wrdata_en of lane %0d is %04b, %0s expected", lane, wrdata_en[lane],
                             write_window ? "1111" : "0000"));
      end
    end
    while (writes_due.size() > 0) begin
      transfer_t item;
      longint data_cycle;
      item = writes_due[0];
      data_cycle = item.cycle + longint'(cfg.t_phy_wrdata);
      if (cycle < data_cycle) begin
        break;
      end
      if (cycle > data_cycle + 1) begin
        rule_fail($sformatf("PHY model: write data of burst 0x%07h was not collected", item.addr));
        void'(writes_due.pop_front());
        continue;
      end
      write_half = int'(cycle - data_cycle);
      if (write_first >= 0 && cycle > write_last + 1 && gaps_reported < 8) begin
        $display("data bus: %0d idle cycles in the write stream before cycle %0d", cycle - write_last - 1, cycle);
        gaps_reported++;
      end
      if (write_first < 0) begin
        write_first = cycle;
      end
      write_last = cycle;
      for (int lane = 0; lane < 5; lane++) begin
        for (int k = 0; k < 8; k++) begin
          write_assembly[40*(8*write_half + k) + 8*lane +: 8] = wrdata[lane][8*k +: 8];
        end
      end
      if (write_half == 0) begin
        break;
      end
      for (int beat = 0; beat < 16; beat++) begin
        logic [39:0] word;
        word = write_assembly[40*beat +: 40];
        if (word[39:32] !== ecc_encode(word[31:0], item.addr, 4'(beat))) begin
          rule_fail($sformatf("DRAM: WR of burst 0x%07h beat %0d has check bits %02h, %02h expected",
                               item.addr, beat, word[39:32], ecc_encode(word[31:0], item.addr, 4'(beat))));
        end
      end
      storage[item.addr] = write_assembly;
      void'(writes_due.pop_front());
    end
  endfunction

  // REFRESH DEBT
  // Intervals are counted from init_complete or from the last change of the
  // refresh settings, and the controller's own intervals may start up to one
  // interval later. Five owed intervals are therefore allowed, not four, and
  // the same five for REFsb commands ahead of the rate. A REFab gives no lead,
  // because every recovery issues one whatever is owed.
  function automatic void refresh_cycle();
    longint interval;
    if (refresh_cfg.t_refi != cfg.t_refi || refresh_cfg.refresh_en != cfg.refresh_en ||
        refresh_cfg.refresh_2x != cfg.refresh_2x || refresh_cfg.refresh_ab != cfg.refresh_ab) begin
      refresh_cfg = cfg;
      refresh_epoch = cycle;
      refresh_mode_since = cycle;
      for (int index = 0; index < 4; index++) begin
        refresh_owed[index] = 0;
        refsb_ahead[index] = 0;
      end
    end
    if (!cfg.refresh_en || no_commands || !init_complete_seen || cfg.t_refi == 0) begin
      refresh_epoch = cycle;
      return;
    end
    interval = cfg.refresh_2x ? longint'(cfg.t_refi / 2) : longint'(cfg.t_refi);
    if (cycle - refresh_epoch >= interval) begin
      refresh_epoch = cycle;
      for (int index = 0; index < 4; index++) begin
        refresh_owed[index]++;
        refsb_ahead[index]--;
        if (refresh_owed[index] > 5) begin
          rule_fail($sformatf("DRAM: bank index %0d owes %0d refresh intervals", index, refresh_owed[index]));
        end
      end
    end
  endfunction

  // CORE CLOCK SAMPLE
  always @(posedge clk_core) begin
    cycle++;
    core_edge = $realtime;
    if (!rst_core_n) begin
      edges_in_reset++;
      edges_since_reset = 0;
      in_reset = 1'b1;
      init_complete <= 1'b0;
      init_complete_seen = 1'b0;
      init_count = 0;
      reset_dram();
      if (edges_in_reset >= 3) begin
        checks_on = 1'b1;
      end
      if (checks_on && edges_in_reset >= 4 && dfi_reset_n !== 1'b0) begin
        rule_fail("DFI: dfi_reset_n is not low during a core reset");
      end
    end else begin
      edges_in_reset = 0;
      edges_since_reset++;
      if (edges_since_reset > 3) begin
        in_reset = 1'b0;
      end
    end

    if (checks_on && !in_reset) begin
      if (dfi_reset_n !== 1'b1) begin
        rule_fail("DFI: dfi_reset_n is not high after the core reset");
      end
      if (ctrlupd_req !== 1'b0 || dram_clk_disable !== 1'b0) begin
        rule_fail("DFI: dfi_ctrlupd_req or dfi_dram_clk_disable is not low");
      end

      // initialisation handshake
      if (init_complete_seen && init_count > 3 && init_start !== 1'b0) begin
        rule_fail("DFI: dfi_init_start still high after dfi_init_complete");
      end
      if (!init_complete_seen && !init_complete && init_start !== 1'b1) begin
        rule_fail("DFI: dfi_init_start low before dfi_init_complete");
      end
      if (init_start || init_complete_seen) begin
        init_count++;
      end
      if (!init_complete_seen && !init_complete && init_count >= 16) begin
        init_complete <= 1'b1;
        init_count = 0;
      end

      // PHY update
      if (phyupd_ack && !phyupd_active) begin
        rule_fail("DFI: dfi_phyupd_ack without dfi_phyupd_req");
      end
      if (phyupd_ack && !phyupd_ack_seen) begin
        phyupd_ack_seen = 1'b1;
        foreach (reads_due[k]) begin
          if (reads_due[k].cycle + 1 >= cycle) begin
            rule_fail("DFI: dfi_phyupd_ack raised while read data is being transferred");
          end
        end
        foreach (writes_due[k]) begin
          if (writes_due[k].cycle + longint'(cfg.t_phy_wrdata) + 1 >= cycle) begin
            rule_fail("DFI: dfi_phyupd_ack raised while write data is being transferred");
          end
        end

        // A word on the pins is owed until the lane edge that captures it.
        if (update_read_check) begin
          int owed[5];
          for (int lane = 0; lane < 5; lane++) begin
            owed[lane] = lane_count[lane] + int'(rddata_valid[lane]);
          end
          if (owed.sum() > 0) begin
            rule_fail($sformatf("DFI: dfi_phyupd_ack raised at cycle %0d while words of issued RDs are still owed (l0 %0d, l1 %0d, l2 %0d, l3 %0d, ecc %0d)",
                                cycle, owed[0], owed[1], owed[2], owed[3], owed[4]));
          end
        end
      end

      note_settings();
      decode_cycle();
      data_cycle();
      refresh_cycle();

      // A command may follow only once the controller has sampled init_complete.
      if (init_complete) begin
        init_complete_seen = 1'b1;
      end
    end
  end

  // PHY UPDATE REQUEST
  task automatic phy_update(int hold_cycles);
    int waited;
    @(negedge clk_core);
    phyupd_req = 1'b1;
    phyupd_active = 1'b1;
    phyupd_ack_seen = 1'b0;
    waited = 0;
    while (!phyupd_ack && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!phyupd_ack) begin
      rule_fail("DFI: no dfi_phyupd_ack within 1000 cycles");
    end
    cover_hit("phy_update");
    repeat (hold_cycles) begin
      @(posedge clk_core);
      if (!phyupd_ack) begin
        rule_fail("DFI: dfi_phyupd_ack fell while dfi_phyupd_req was high");
      end
    end
    @(negedge clk_core);
    phyupd_req = 1'b0;
    waited = 0;
    @(posedge clk_core);
    while (phyupd_ack && waited < 4) begin
      @(posedge clk_core);
      waited++;
    end
    if (phyupd_ack) begin
      rule_fail("DFI: dfi_phyupd_ack still high four cycles after dfi_phyupd_req fell");
    end
    phyupd_active = 1'b0;
  endtask

endmodule
