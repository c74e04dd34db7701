// Register port master with protocol checks and a copy of the programmed settings.
`timescale 1ns/1ps
module ddrc_reg_master
  import ddrc_pkg::*;
  import ddrc_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq,
  output cfg_t        cfg
);

  // REGISTER ADDRESSES
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] SCRUB_INTERVAL = 12'h014;
  localparam logic [11:0] SCRUB_ADDR     = 12'h018;
  localparam logic [11:0] CE_COUNT       = 12'h01C;
  localparam logic [11:0] DUE_COUNT      = 12'h020;
  localparam logic [11:0] ERR_ADDR       = 12'h024;
  localparam logic [11:0] MISMATCH_COUNT = 12'h028;
  localparam logic [11:0] RECOVERY_COUNT = 12'h02C;
  localparam logic [11:0] INJECT         = 12'h030;
  localparam logic [11:0] TIMING0        = 12'h040;
  localparam logic [11:0] TIMING1        = 12'h044;
  localparam logic [11:0] TIMING2        = 12'h048;
  localparam logic [11:0] TIMING3        = 12'h04C;
  localparam logic [11:0] TIMING4        = 12'h050;
  localparam logic [11:0] TIMING5        = 12'h054;
  localparam logic [11:0] DFI_TIMING     = 12'h058;

  // PROGRAMMED SETTINGS
  logic [31:0] ctrl_value;
  logic [31:0] timing_value[7];   // TIMING0 to TIMING5, then DFI_TIMING
  bit          busy = 1'b0;
  bit          verbose = 1'b0;
  bit          outstanding = 1'b0;
  bit          held_through_reset = 1'b0;
  bit          checks_on = 1'b0;
  int          reset_edges = 0;
  int          edges_after_reset = 1000;
  int          request_cycles = 0;
  logic        ack_previous = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    verbose = $test$plusargs("verbose");
    load_reset_values();
  end

  function automatic void load_reset_values();
    ctrl_value = 32'h00000008;
    timing_value[0] = 32'h2A1C0E0F;
    timing_value[1] = 32'h020A0502;
    timing_value[2] = 32'h29060905;
    timing_value[3] = 32'h00181203;
    timing_value[4] = 32'h006F0CF3;
    timing_value[5] = 32'h000000FB;
    timing_value[6] = 32'h00010C0C;
  endfunction

  always_comb begin
    cfg.t_rcd        = timing_value[0][7:0];
    cfg.t_rp         = timing_value[0][15:8];
    cfg.t_ras        = timing_value[0][23:16];
    cfg.t_rc         = timing_value[0][31:24];
    cfg.t_rrd_s      = timing_value[1][7:0];
    cfg.t_rrd_l      = timing_value[1][15:8];
    cfg.t_faw        = timing_value[1][23:16];
    cfg.t_ccd_s      = timing_value[1][31:24];
    cfg.t_ccd_l      = timing_value[2][7:0];
    cfg.t_ccd_l_wr   = timing_value[2][15:8];
    cfg.t_rtp        = timing_value[2][23:16];
    cfg.t_wr         = timing_value[2][31:24];
    cfg.t_rtw        = timing_value[3][7:0];
    cfg.t_wtr_s      = timing_value[3][15:8];
    cfg.t_wtr_l      = timing_value[3][23:16];
    cfg.t_refi       = timing_value[4][15:0];
    cfg.t_rfc_sb     = timing_value[4][23:16];
    cfg.t_rfc_ab     = timing_value[5][8:0];
    cfg.t_rddata_en  = timing_value[6][7:0];
    cfg.t_phy_wrlat  = timing_value[6][15:8];
    cfg.t_phy_wrdata = timing_value[6][19:16];
    cfg.refresh_en   = ctrl_value[3];
    cfg.refresh_ab   = ctrl_value[1];
    cfg.refresh_2x   = ctrl_value[2];
  end

  // PORT CHECKS
  // The acknowledge must follow one or two sampled request cycles. Cycles up
  // to the third edge after a core reset do not count, because the port
  // accepts nothing before the fourth edge, and a request held through the
  // reset counts from there.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      edges_after_reset = 0;
      if (reset_edges >= 3) begin
        checks_on = 1'b1;
      end
      load_reset_values();
      request_cycles = 0;
      if (!held_through_reset) begin
        outstanding = 1'b0;
        reg_req <= 1'b0;
      end
    end else begin
      reset_edges = 0;
      if (edges_after_reset < 1000) begin
        edges_after_reset++;
      end
      if (checks_on) begin
        if (reg_ack && !outstanding) begin
          bench_fail("register port: reg_ack without a request");
        end else if (reg_ack && (request_cycles < 1 || request_cycles > 2)) begin
          bench_fail($sformatf("register port: reg_ack %0d cycles after reg_req, one or two expected",
                               request_cycles));
        end
        if (reg_ack && ack_previous) begin
          bench_fail("register port: reg_ack high for more than one cycle");
        end
        if (!reg_ack && reg_rdata !== '0) begin
          bench_fail($sformatf("register port: reg_rdata 0x%08h while reg_ack is low", reg_rdata));
        end
      end
      if (reg_ack) begin
        outstanding = 1'b0;
        request_cycles = 0;
      end else if (outstanding && reg_req && edges_after_reset > 3) begin
        request_cycles++;
      end
    end
    ack_previous = reg_ack;
  end

  // ACCESS
  task automatic access(input bit write, input logic [11:0] byte_addr, input logic [31:0] value,
                        output logic [31:0] data, output bit error);
    int waited;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
    @(posedge clk);
    while (!rst_n) begin
      @(posedge clk);
    end

    // Inputs change on the falling edge, away from the edge that samples them
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = byte_addr[11:2];
    reg_wdata = value;
    outstanding = 1'b1;
    waited = 0;
    data = '0;
    error = 1'b0;
    do begin
      @(posedge clk);
      waited++;
    end while (rst_n && !reg_ack && waited < 12);
    if (!rst_n) begin
      reg_req = 1'b0;
      busy = 1'b0;
      return;
    end
    if (!reg_ack) begin
      bench_fail($sformatf("register port: no reg_ack for 0x%03h", byte_addr));
    end
    data = reg_rdata;
    error = reg_err;
    if (verbose) begin
      $display("%0.3f ns: register %s 0x%03h value 0x%08h data 0x%08h err %0b", $realtime,
               write ? "write" : "read", byte_addr, value, data, error);
    end
    @(negedge clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (write && !error) begin
      case (byte_addr)
        CTRL:       ctrl_value = value;
        TIMING0:    timing_value[0] = value;
        TIMING1:    timing_value[1] = value;
        TIMING2:    timing_value[2] = value;
        TIMING3:    timing_value[3] = value;
        TIMING4:    timing_value[4] = value;
        TIMING5:    timing_value[5] = value;
        DFI_TIMING: timing_value[6] = value;
        default: begin
        end
      endcase
    end
    cover_hit(write ? "reg_write" : "reg_read");
    busy = 1'b0;
  endtask

  // Raises the request while the core is in reset and holds it until the
  // acknowledge after the release
  task automatic read_through_reset(input logic [11:0] byte_addr, output logic [31:0] data);
    int waited;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
    held_through_reset = 1'b1;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = byte_addr[11:2];
    reg_wdata = '0;
    outstanding = 1'b1;
    waited = 0;
    data = '0;
    while (!rst_n && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rst_n && !reg_ack && waited < 12);
    held_through_reset = 1'b0;
    if (!reg_ack) begin
      bench_fail($sformatf("register port: no reg_ack for 0x%03h held through a core reset", byte_addr));
    end else if (reg_err) begin
      bench_fail($sformatf("register port: reg_err on a read of 0x%03h held through a core reset", byte_addr));
    end
    data = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    reg_addr = '0;
    cover_hit("reg_held_through_reset");
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] byte_addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    access(1'b1, byte_addr, value, data, error);
    if (error) begin
      bench_fail($sformatf("register port: reg_err on a write to 0x%03h", byte_addr));
    end
  endtask

  task automatic read(input logic [11:0] byte_addr, output logic [31:0] data);
    bit error;
    access(1'b0, byte_addr, '0, data, error);
    if (error) begin
      bench_fail($sformatf("register port: reg_err on a read of 0x%03h", byte_addr));
    end
  endtask

  task automatic expect_value(input logic [11:0] byte_addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
    logic [31:0] data;
    read(byte_addr, data);
    if ((data & mask) !== (value & mask)) begin
      bench_fail($sformatf("register 0x%03h (%s) reads 0x%08h, 0x%08h expected under mask 0x%08h",
                           byte_addr, what, data, value, mask));
    end
  endtask

endmodule
