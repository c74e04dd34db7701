// Register port, configuration with SEC-DED, status and interrupts.
module ddrc_regs
  import ddrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [11:2]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic               reg_err,
  output logic [31:0]        reg_rdata,
  output logic               reg_irq,
  output ddrc_pkg::cfg_words_t  cfg_word,
  output ddrc_pkg::cfg_checks_t cfg_check,
  output logic               scrub_en,
  output logic [23:0]        scrub_interval,
  output logic [31:0]        inject,
  input  logic               inject_done,
  input  logic               init_done,
  input  logic [4:0]         lane_in_reset,
  input  logic [31:0]        fault_status,
  input  logic [7:0]         irq_events,
  input  logic               ce_event,
  input  logic               due_event,
  input  logic [ddrc_pkg::BADDR_W-1:0] err_addr,
  input  logic [ddrc_pkg::BADDR_W-1:0] wb_ce_addr   // with the write buffer's wb_ce, a cycle ahead of irq_events[2]
);

  // REGISTER MAP (word index)
  localparam logic [9:0] A_ID             = 10'h000;
  localparam logic [9:0] A_CTRL           = 10'h001;
  localparam logic [9:0] A_STATUS         = 10'h002;
  localparam logic [9:0] A_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] A_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] A_SCRUB_INTERVAL = 10'h005;
  localparam logic [9:0] A_SCRUB_ADDR     = 10'h006;
  localparam logic [9:0] A_CE_COUNT       = 10'h007;
  localparam logic [9:0] A_DUE_COUNT      = 10'h008;
  localparam logic [9:0] A_ERR_ADDR       = 10'h009;
  localparam logic [9:0] A_MISMATCH_COUNT = 10'h00A;
  localparam logic [9:0] A_RECOVERY_COUNT = 10'h00B;
  localparam logic [9:0] A_INJECT         = 10'h00C;
  localparam logic [9:0] A_TIMING0        = 10'h010;
  localparam logic [9:0] A_DFI_TIMING     = 10'h016;

  localparam logic [31:0] BLOCK_ID = 32'h44445235;

  // CONFIGURATION REGISTERS
  // Every read-write register is held with seven check bits of a (39,32)
  // SEC-DED code over its 32-bit value. Bits outside a register's mask are
  // not stored and read as zero.
  localparam int CFG_REGS   = 11;
  localparam int C_CTRL     = 0;
  localparam int C_IRQ_EN   = 1;
  localparam int C_INTERVAL = 2;
  localparam int C_INJECT   = 3;
  localparam int C_TIMING0  = 4;
  localparam int C_DFI      = 10;
  localparam int INJECT_ARM = 31;

  localparam logic [CFG_REGS*32-1:0] CFG_MASK = {
    32'h000F_FFFF,   // DFI_TIMING
    32'h0000_01FF,   // TIMING5
    32'h00FF_FFFF,   // TIMING4
    32'h00FF_FFFF,   // TIMING3
    32'hFFFF_FFFF,   // TIMING2
    32'hFFFF_FFFF,   // TIMING1
    32'hFFFF_FFFF,   // TIMING0
    32'h8000_FFFF,   // INJECT
    32'h00FF_FFFF,   // SCRUB_INTERVAL
    32'h0000_003F,   // IRQ_ENABLE
    32'h0000_000F    // CTRL
  };

  localparam logic [CFG_REGS*32-1:0] CFG_RESET = {
    32'h0001_0C0C,
    32'h0000_00FB,
    32'h006F_0CF3,
    32'h0018_1203,
    32'h2906_0905,
    32'h020A_0502,
    32'h2A1C_0E0F,
    32'h0000_0000,
    32'h0000_1000,
    32'h0000_000A,
    32'h0000_0008
  };

  // REQUEST CAPTURE
  logic        req_q;
  logic        req_prev_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        start;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q      <= 1'b0;
      req_prev_q <= 1'b0;
    end else begin
      req_q      <= reg_req;
      req_prev_q <= req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign start = req_q & !req_prev_q;

  // ADDRESS DECODE
  logic                cfg_hit;
  logic [3:0]          cfg_index;
  logic                ro_hit;
  logic                w1c_hit;
  logic                mapped;
  logic [CFG_REGS-1:0] bus_write;

  always_comb begin
    cfg_hit   = 1'b1;
    cfg_index = '0;
    case (addr_q)
      A_CTRL:           cfg_index = 4'(C_CTRL);
      A_IRQ_ENABLE:     cfg_index = 4'(C_IRQ_EN);
      A_SCRUB_INTERVAL: cfg_index = 4'(C_INTERVAL);
      A_INJECT:         cfg_index = 4'(C_INJECT);
      default: begin
        if (addr_q >= A_TIMING0 && addr_q <= A_DFI_TIMING) begin
          cfg_index = 4'(addr_q - A_TIMING0) + 4'(C_TIMING0);
        end else begin
          cfg_hit = 1'b0;
        end
      end
    endcase
  end

  always_comb begin
    case (addr_q)
      A_ID, A_STATUS, A_SCRUB_ADDR, A_CE_COUNT, A_DUE_COUNT, A_ERR_ADDR,
      A_MISMATCH_COUNT, A_RECOVERY_COUNT: ro_hit = 1'b1;
      default:                            ro_hit = 1'b0;
    endcase
  end

  assign w1c_hit = (addr_q == A_IRQ_STATUS);
  assign mapped  = cfg_hit | ro_hit | w1c_hit;

  always_comb begin
    for (int k = 0; k < CFG_REGS; k++) begin
      bus_write[k] = start & we_q & cfg_hit & (cfg_index == 4'(k));
    end
  end

  // CONFIGURATION STORAGE
  // Every read goes through the mask, so a bit outside it drives nothing and
  // synthesis keeps no flop for it.
  logic [CFG_REGS-1:0][31:0] cfg_q;
  logic [CFG_REGS-1:0][6:0]  check_q;
  logic [31:0]               write_value;
  logic [6:0]                write_check;
  logic                      arm_clear;

  assign write_value = wdata_q & CFG_MASK[32*cfg_index +: 32];
  assign write_check = cfg_code(write_value);

  // UPSET INJECTION
  // Point 11 flips one bit of a timing word and leaves its check bits alone,
  // as a single upset in the register would.
  localparam logic [3:0] POINT_CONFIG = 4'd11;

  logic                upset;
  logic                upset_done_q;
  logic [2:0]          upset_lane;
  logic [31:0]         upset_mask;
  logic [CFG_REGS-1:0] upset_select;
  logic [CFG_REGS-1:0] upset_write;

  assign upset_lane = cfg_q[C_INJECT][15:13];
  assign upset_mask = 32'd1 << cfg_q[C_INJECT][9:5];

  // Lanes above 4 select no word, and the injection still clears its arm bit
  always_comb begin
    for (int k = 0; k < CFG_REGS; k++) begin
      upset_select[k] = (k >= C_TIMING0) && (k <= C_TIMING0 + 4) && (upset_lane == 3'(k - C_TIMING0));
    end
  end

  assign upset       = cfg_q[C_INJECT][INJECT_ARM] & (cfg_q[C_INJECT][3:0] == POINT_CONFIG) & !upset_done_q
                     & !(|(bus_write & upset_select));
  assign upset_write = upset_select & {CFG_REGS{upset}};

  always_ff @(posedge clk) begin
    if (rst) begin
      upset_done_q <= 1'b0;
    end else begin
      upset_done_q <= upset;
    end
  end

  assign arm_clear   = (inject_done | upset_done_q) & cfg_q[C_INJECT][INJECT_ARM] & !bus_write[C_INJECT];

  // Scrub, one register per cycle. The bus and the scrub share one read
  // port. A bus read takes it for its cycle, and the scrub then reads the
  // same register in the next one.
  logic                bus_read;
  logic [CFG_REGS-1:0] port_select;
  logic [31:0]         port_value;
  logic [6:0]          port_check;
  logic [3:0]  scrub_index_q;
  logic [3:0]  fix_index_q;
  logic        fix_valid_q;
  logic [6:0]  syndrome_q;
  logic [31:0] fix_data;
  logic        fix_check_bit;
  logic [6:0]  fix_check;
  logic        fix_found;
  logic [CFG_REGS-1:0] fix_write;
  logic        scrub_touched;
  logic        config_corrected;

  assign bus_read = start & !we_q & cfg_hit;

  always_comb begin
    port_value = '0;
    port_check = '0;
    for (int k = 0; k < CFG_REGS; k++) begin
      port_select[k] = bus_read ? (cfg_index == 4'(k)) : (scrub_index_q == 4'(k));
      port_value     = port_value | (cfg_q[k] & CFG_MASK[32*k +: 32] & {32{port_select[k]}});
      port_check     = port_check | (check_q[k] & {7{port_select[k]}});
    end
  end

  assign scrub_touched = bus_write[scrub_index_q] | ((scrub_index_q == 4'(C_INJECT)) & arm_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_index_q <= '0;
      fix_valid_q   <= 1'b0;
    end else begin
      if (!bus_read) begin
        scrub_index_q <= (scrub_index_q == 4'(CFG_REGS - 1)) ? 4'd0 : scrub_index_q + 4'd1;
      end
      fix_valid_q <= !scrub_touched & !bus_read;
    end
  end

  always_ff @(posedge clk) begin
    fix_index_q <= scrub_index_q;
    syndrome_q  <= cfg_code(port_value) ^ port_check;
  end

  // A syndrome that names a bit outside the mask comes from more than one upset and is left alone
  always_comb begin
    fix_data = '0;
    for (int i = 0; i < 32; i++) begin
      fix_data[i] = (syndrome_q == CFG_COLUMNS[7*i +: 7]) & CFG_MASK[32*fix_index_q + i];
    end
    fix_check = '0;
    for (int j = 0; j < 7; j++) begin
      fix_check[j] = (syndrome_q == 7'(1 << j));
    end
  end

  assign fix_check_bit = |fix_check;
  assign fix_found     = (|fix_data) | fix_check_bit;

  always_comb begin
    for (int k = 0; k < CFG_REGS; k++) begin
      fix_write[k] = fix_valid_q & fix_found & (fix_index_q == 4'(k)) & !bus_write[k]
                   & !((k == C_INJECT) & arm_clear);
    end
  end

  assign config_corrected = |fix_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < CFG_REGS; k++) begin
        cfg_q[k]   <= CFG_RESET[32*k +: 32];
        check_q[k] <= cfg_code(CFG_RESET[32*k +: 32]);
      end
    end else begin
      for (int k = 0; k < CFG_REGS; k++) begin
        if (bus_write[k]) begin
          cfg_q[k]   <= write_value;
          check_q[k] <= write_check;
        end else if (fix_write[k] || upset_write[k]) begin
          cfg_q[k]   <= cfg_q[k] ^ (fix_write[k] ? fix_data : 32'd0) ^ (upset_write[k] ? upset_mask : 32'd0);
          check_q[k] <= fix_write[k] ? check_q[k] ^ fix_check : check_q[k];
        end
      end
      // The block clears the arm bit and its share of the check bits
      if (arm_clear) begin
        cfg_q[C_INJECT][INJECT_ARM] <= 1'b0;
        check_q[C_INJECT]           <= check_q[C_INJECT] ^ CFG_COLUMNS[7*INJECT_ARM +: 7];
      end
    end
  end

  // CONFIGURATION OUTPUTS
  assign scrub_en       = cfg_q[C_CTRL][0];
  assign scrub_interval = cfg_q[C_INTERVAL][23:0];
  assign inject         = cfg_q[C_INJECT] & CFG_MASK[32*C_INJECT +: 32];

  // The copies and the DFI output take the words that they use with their
  // check bits and correct them on their own side.
  always_comb begin
    cfg_word[0]  = cfg_q[C_CTRL] & CFG_MASK[32*C_CTRL +: 32];
    cfg_check[0] = check_q[C_CTRL];
    for (int k = 0; k < 6; k++) begin
      cfg_word[1 + k]  = cfg_q[C_TIMING0 + k] & CFG_MASK[32*(C_TIMING0 + k) +: 32];
      cfg_check[1 + k] = check_q[C_TIMING0 + k];
    end
    cfg_word[7]  = cfg_q[C_DFI] & CFG_MASK[32*C_DFI +: 32];
    cfg_check[7] = check_q[C_DFI];
  end

  // EVENTS
  // irq_events: 0 mismatch, 1 persistent fault, 2 WB read-out corrected,
  // 3 retry log uncorrectable, 4 lane fault, 5 recovery completed,
  // 6 retry log corrected.
  logic [5:0] irq_set;
  logic [1:0] ce_step;
  logic [1:0] due_step;
  logic [1:0] mismatch_step;

  assign irq_set[0] = irq_events[0];
  assign irq_set[1] = irq_events[1];
  assign irq_set[2] = ce_event | irq_events[2] | irq_events[6];
  assign irq_set[3] = due_event | irq_events[3];
  assign irq_set[4] = irq_events[4];
  assign irq_set[5] = config_corrected;

  assign ce_step       = 2'(ce_event) + 2'(irq_events[2]);
  assign due_step      = 2'(due_event) + 2'(irq_events[3]);
  assign mismatch_step = 2'(irq_events[0]) + 2'(irq_events[4]);

  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // STATUS AND COUNTERS
  logic [5:0]         irq_status_q;
  logic [31:0]        ce_count_q;
  logic [31:0]        due_count_q;
  logic [31:0]        mismatch_count_q;
  logic [31:0]        recovery_count_q;
  logic [BADDR_W-1:0] err_addr_q;
  logic [BADDR_W-1:0] wb_ce_addr_q;
  logic [5:0]         irq_clear;

  assign irq_clear = (start & we_q & w1c_hit) ? wdata_q[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q     <= '0;
      ce_count_q       <= '0;
      due_count_q      <= '0;
      mismatch_count_q <= '0;
      recovery_count_q <= '0;
      err_addr_q       <= '0;
    end else begin
      irq_status_q     <= (irq_status_q & ~irq_clear) | irq_set;
      ce_count_q       <= saturate_add(ce_count_q, ce_step);
      due_count_q      <= saturate_add(due_count_q, due_step);
      mismatch_count_q <= saturate_add(mismatch_count_q, mismatch_step);
      recovery_count_q <= saturate_add(recovery_count_q, 2'(irq_events[5]));
      if (ce_event || due_event) begin
        err_addr_q <= err_addr;
      end else if (irq_events[2]) begin
        err_addr_q <= wb_ce_addr_q;
      end
    end
  end

  // The fault unit reports a WB read-out correction a cycle after the write
  // buffer, so its burst address waits a cycle here.
  always_ff @(posedge clk) begin
    wb_ce_addr_q <= wb_ce_addr;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (cfg_hit) begin
      read_value = port_value;
    end else begin
      case (addr_q)
        A_ID:             read_value = BLOCK_ID;
        A_STATUS:         read_value = {24'd0, lane_in_reset, fault_status[28], fault_status[27], init_done};
        A_IRQ_STATUS:     read_value = {26'd0, irq_status_q};
        A_SCRUB_ADDR:     read_value = {5'd0, fault_status[26:0]};
        A_CE_COUNT:       read_value = ce_count_q;
        A_DUE_COUNT:      read_value = due_count_q;
        A_ERR_ADDR:       read_value = {5'd0, err_addr_q};
        A_MISMATCH_COUNT: read_value = mismatch_count_q;
        A_RECOVERY_COUNT: read_value = recovery_count_q;
        default:          read_value = '0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      reg_irq   <= 1'b0;
    end else begin
      reg_ack   <= start;
      reg_err   <= start & (!mapped | (we_q & ro_hit));
      reg_rdata <= (start && !we_q) ? read_value : 32'd0;
      reg_irq   <= |(irq_status_q & cfg_q[C_IRQ_EN][5:0]);
    end
  end

endmodule
