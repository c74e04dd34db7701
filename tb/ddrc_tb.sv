// Self-checking top-level testbench of the DDR5 subchannel controller.
`timescale 1ns/1ps
module ddrc_tb;
  import ddrc_pkg::*;
  import ddrc_model_pkg::*;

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

  // TRANSACTION KINDS
  localparam int KIND_FULL      = 1;
  localparam int KIND_NARROW    = 2;
  localparam int KIND_UNALIGNED = 4;
  localparam int KIND_WRAP      = 8;
  localparam int KIND_FIXED     = 16;
  localparam int KIND_BYTE      = 32;
  localparam int KIND_ALL       = 63;
  localparam int KIND_BURST     = 64;    // one whole aligned burst, kept apart from KIND_ALL

  // CLOCKS AND RESETS
  real        period_ns = 1.176;
  string      test_name = "workload";
  logic       clk_core = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [4:0] lane_rst_n = '0;    // l0, l1, l2, l3, ecc
  logic       test_mode = 1'b1;   // power-on only
  longint     cycle = 0;
  longint     ack_cycle = -1;     // latest reg_ack

  // DUT PORTS
  logic [4:0]       rclk;
  logic [4:0][63:0] rddata;
  logic [4:0]       rddata_valid;
  logic [4:0][63:0] wrdata;
  logic [4:0][3:0]  wrdata_en;
  logic [4:0]       lane_scan_out;
  logic [3:0][13:0] dfi_address;
  logic [3:0]       dfi_cs_n;
  logic [3:0]       dfi_rddata_en;
  logic             dfi_reset_n;
  logic             dfi_init_start;
  logic             dfi_ctrlupd_req;
  logic             dfi_phyupd_ack;
  logic             dfi_dram_clk_disable;
  logic             dfi_init_complete;
  logic             dfi_phyupd_req;

  logic [7:0]   axi_awid;
  logic [32:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_arid;
  logic [32:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         reg_req;
  logic         reg_we;
  logic [11:2]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;
  cfg_t         programmed;

  ddrc dut (
    .rclk_l0              (rclk[0]),
    .rst_l0_n             (lane_rst_n[0]),
    .dfi_rddata_l0        (rddata[0]),
    .dfi_rddata_valid_l0  (rddata_valid[0]),
    .dfi_wrdata_l0        (wrdata[0]),
    .dfi_wrdata_en_l0     (wrdata_en[0]),
    .scan_in_l0           (1'b0),
    .scan_out_l0          (lane_scan_out[0]),
    .rclk_l1              (rclk[1]),
    .rst_l1_n             (lane_rst_n[1]),
    .dfi_rddata_l1        (rddata[1]),
    .dfi_rddata_valid_l1  (rddata_valid[1]),
    .dfi_wrdata_l1        (wrdata[1]),
    .dfi_wrdata_en_l1     (wrdata_en[1]),
    .scan_in_l1           (1'b0),
    .scan_out_l1          (lane_scan_out[1]),
    .rclk_ecc             (rclk[4]),
    .rst_ecc_n            (lane_rst_n[4]),
    .dfi_rddata_ecc       (rddata[4]),
    .dfi_rddata_valid_ecc (rddata_valid[4]),
    .dfi_wrdata_ecc       (wrdata[4]),
    .dfi_wrdata_en_ecc    (wrdata_en[4]),
    .scan_in_ecc          (1'b0),
    .scan_out_ecc         (lane_scan_out[4]),
    .rclk_l2              (rclk[2]),
    .rst_l2_n             (lane_rst_n[2]),
    .dfi_rddata_l2        (rddata[2]),
    .dfi_rddata_valid_l2  (rddata_valid[2]),
    .dfi_wrdata_l2        (wrdata[2]),
    .dfi_wrdata_en_l2     (wrdata_en[2]),
    .scan_in_l2           (1'b0),
    .scan_out_l2          (lane_scan_out[2]),
    .rclk_l3              (rclk[3]),
    .rst_l3_n             (lane_rst_n[3]),
    .dfi_rddata_l3        (rddata[3]),
    .dfi_rddata_valid_l3  (rddata_valid[3]),
    .dfi_wrdata_l3        (wrdata[3]),
    .dfi_wrdata_en_l3     (wrdata_en[3]),
    .scan_in_l3           (1'b0),
    .scan_out_l3          (lane_scan_out[3]),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .dfi_address_p0       (dfi_address[0]),
    .dfi_address_p1       (dfi_address[1]),
    .dfi_address_p2       (dfi_address[2]),
    .dfi_address_p3       (dfi_address[3]),
    .dfi_cs_n_p0          (dfi_cs_n[0]),
    .dfi_cs_n_p1          (dfi_cs_n[1]),
    .dfi_cs_n_p2          (dfi_cs_n[2]),
    .dfi_cs_n_p3          (dfi_cs_n[3]),
    .dfi_rddata_en_p0     (dfi_rddata_en[0]),
    .dfi_rddata_en_p1     (dfi_rddata_en[1]),
    .dfi_rddata_en_p2     (dfi_rddata_en[2]),
    .dfi_rddata_en_p3     (dfi_rddata_en[3]),
    .dfi_reset_n          (dfi_reset_n),
    .dfi_init_start       (dfi_init_start),
    .dfi_ctrlupd_req      (dfi_ctrlupd_req),
    .dfi_phyupd_ack       (dfi_phyupd_ack),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_ctrlupd_ack      (1'b0),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_type      (2'b00),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awlock           (axi_awlock),
    .axi_awcache          (4'b0011),
    .axi_awprot           (3'b000),
    .axi_awqos            (4'b0000),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (4'b0011),
    .axi_arprot           (3'b000),
    .axi_arqos            (4'b0000),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_err              (reg_err),
    .reg_rdata            (reg_rdata),
    .reg_irq              (reg_irq),
    .test_mode            (test_mode),
    .scan_en              (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (scan_out)
  );

  ddrc_phy u_phy (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg              (programmed),
    .address          (dfi_address),
    .cs_n             (dfi_cs_n),
    .rddata_en        (dfi_rddata_en),
    .dfi_reset_n      (dfi_reset_n),
    .init_start       (dfi_init_start),
    .ctrlupd_req      (dfi_ctrlupd_req),
    .phyupd_ack       (dfi_phyupd_ack),
    .dram_clk_disable (dfi_dram_clk_disable),
    .init_complete    (dfi_init_complete),
    .phyupd_req       (dfi_phyupd_req),
    .rclk             (rclk),
    .rddata           (rddata),
    .rddata_valid     (rddata_valid),
    .wrdata           (wrdata),
    .wrdata_en        (wrdata_en)
  );

  ddrc_axi_master u_axi (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  ddrc_reg_master u_reg (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .cfg       (programmed)
  );

  ddrc_scoreboard u_sb (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // CORE CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    u_phy.period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (reg_ack) begin
      ack_cycle = cycle;
    end
  end

  // OUTPUTS DURING A CORE RESET
  // The synchronized reset acts at the third edge after each change of
  // rst_core_n. Outputs are sampled before the edge, so they are judged from
  // the fourth edge after the fall up to the third edge after the rise.
  int  reset_low_edges = 0;
  int  edges_after_reset = 1000;
  bit  reset_acted = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_low_edges++;
      edges_after_reset = 0;
      if (reset_low_edges >= 4) begin
        reset_acted = 1'b1;
      end
    end else begin
      reset_low_edges = 0;
      if (edges_after_reset < 1000) begin
        edges_after_reset++;
      end
    end
    if (reset_acted && ((!rst_core_n && reset_low_edges >= 4) || (rst_core_n && edges_after_reset <= 3))) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0 || reg_ack !== 1'b0) begin
        bench_fail($sformatf("reset: %0d edges %s the core reset, awready %b wready %b arready %b bvalid %b rvalid %b reg_ack %b",
                             rst_core_n ? edges_after_reset : reset_low_edges, rst_core_n ? "after" : "into",
                             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, reg_ack));
      end
      if (dfi_cs_n !== 4'b1111) begin
        bench_fail($sformatf("reset: DFI command %04b %0d edges %s the core reset", dfi_cs_n,
                             rst_core_n ? edges_after_reset : reset_low_edges, rst_core_n ? "after" : "into"));
      end
    end
  end

  // ERROR LIMIT
  // The upsets run goes through all of its cases, each of which gives a few
  // errors on a block whose point is missing or fails.
  int unsigned error_limit = 20;

  always @(posedge clk_core) begin
    if (bench_errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", bench_errors);
      $finish;
    end
  end

  // READ LATENCY PROBE
  bit      latency_armed = 1'b0;
  realtime rvalid_launch = 0.0;

  always @(posedge clk_core) begin
    if (latency_armed && axi_rvalid === 1'b1) begin
      rvalid_launch = $realtime - period_ns;
      latency_armed = 1'b0;
    end
  end

  // TRAFFIC REGION
  int region_rows[$];
  int region_banks = 4;
  int region_groups = 8;
  int region_columns = 4;
  int region_ids = 16;

  function automatic logic [32:0] burst_address(int row, int bank, int group, int column);
    return {row[15:0], bank[1:0], column[5:0], group[2:0], 6'b000000};
  endfunction

  // Bursts of the WB word sweep, 128 to a row
  function automatic logic [32:0] wb_sweep_address(int index);
    return burst_address(4670 + index / 128, index % 4, (index / 4) % 8, (index / 32) % 4);
  endfunction

  function automatic logic [32:0] random_burst();
    int row;
    row = region_rows[$urandom_range(region_rows.size() - 1, 0)];
    return burst_address(row, $urandom_range(region_banks - 1, 0), $urandom_range(region_groups - 1, 0),
                         $urandom_range(region_columns - 1, 0));
  endfunction

  // TRANSACTION BUILDERS
  function automatic axi_txn make_read(logic [7:0] id, logic [32:0] addr, int len, int size, int burst);
    axi_txn txn;
    txn = new();
    txn.write = 1'b0;
    txn.id = id;
    txn.addr = addr;
    txn.len = 8'(len);
    txn.size = 3'(size);
    txn.burst = 2'(burst);
    return txn;
  endfunction

  // Strobe styles: 0 every active lane, 1 random lanes, 2 one byte
  function automatic axi_txn make_write(logic [7:0] id, logic [32:0] addr, int len, int size, int burst,
                                        int style);
    axi_txn txn;
    txn = make_read(id, addr, len, size, burst);
    txn.write = 1'b1;
    for (int n = 0; n <= len; n++) begin
      logic [31:0] lanes;
      logic [31:0] strobe;
      logic [255:0] data;
      for (int k = 0; k < 8; k++) begin
        data[32*k +: 32] = $urandom();
      end
      lanes = (size <= 5) ? lane_mask(beat_address(addr, 8'(len), 3'(size), 2'(burst), n), 3'(size)) : '1;
      case (style)
        1: strobe = lanes & $urandom();
        2: begin
          int pick;
          strobe = '0;
          pick = $urandom_range(31, 0);
          for (int j = 0; j < 32; j++) begin
            if (lanes[(pick + j) % 32] && strobe == '0) begin
              strobe[(pick + j) % 32] = 1'b1;
            end
          end
        end
        default: strobe = lanes;
      endcase
      txn.data.push_back(data);
      txn.strb.push_back(strobe);
    end
    return txn;
  endfunction

  // Longest INCR length that stays inside the 4 KB page
  function automatic int clamp_len(logic [32:0] addr, int len, int size);
    longint bytes;
    longint aligned;
    longint page_end;
    longint available;
    bytes = longint'(1) << size;
    aligned = (longint'(addr) / bytes) * bytes;
    page_end = ((longint'(addr) >> 12) + 1) << 12;
    available = (page_end - aligned) / bytes;
    return (longint'(len) + 1 > available) ? int'(available) - 1 : len;
  endfunction

  function automatic axi_txn random_txn(bit write, int kinds);
    int kind;
    int size;
    int len;
    int burst;
    int style;
    logic [32:0] base;
    logic [32:0] addr;
    if (kinds == KIND_BURST) begin
      base = random_burst();
      if (!write) begin
        return make_read(8'($urandom_range(region_ids - 1, 0)), base, 1, 5, 1);
      end
      return make_write(8'($urandom_range(region_ids - 1, 0)), base, 1, 5, 1, 0);
    end
    do begin
      kind = 1 << $urandom_range(5, 0);
    end while ((kinds & kind) == 0);
    base = random_burst();
    burst = 1;
    case (kind)
      KIND_NARROW: begin
        size = $urandom_range(4, 0);
        addr = base + 33'(($urandom_range(63, 0) >> size) << size);
        len = $urandom_range(15, 0);
      end
      KIND_UNALIGNED: begin
        size = 5;
        addr = base + 33'($urandom_range(63, 0));
        len = $urandom_range(4, 0);
      end
      KIND_WRAP: begin
        size = $urandom_range(5, 2);
        len = (2 << $urandom_range(3, 0)) - 1;
        addr = base + 33'(($urandom_range(63, 0) >> size) << size);
        burst = 2;
      end
      KIND_FIXED: begin
        size = $urandom_range(5, 0);
        addr = base + 33'($urandom_range(63, 0));
        len = $urandom_range(3, 0);
        burst = 0;
      end
      KIND_BYTE: begin
        size = 0;
        addr = base + 33'($urandom_range(63, 0));
        len = 0;
      end
      default: begin
        size = 5;
        addr = base + 33'(32 * $urandom_range(1, 0));
        len = $urandom_range(7, 0);
      end
    endcase
    if (burst == 1) begin
      len = clamp_len(addr, len, size);
    end
    if (!write) begin
      return make_read(8'($urandom_range(region_ids - 1, 0)), addr, len, size, burst);
    end
    style = $urandom_range(9, 0);
    style = (style < 6) ? 0 : (style < 9) ? 1 : 2;
    return make_write(8'($urandom_range(region_ids - 1, 0)), addr, len, size, burst, style);
  endfunction

  // TRAFFIC
  bit traffic_stop = 1'b0;
  int traffic_write_pct = 50;
  int traffic_kinds = KIND_ALL;
  int traffic_limit = 12;

  task automatic background_traffic();
    while (!traffic_stop) begin
      if (rst_core_n && u_axi.outstanding() < traffic_limit) begin
        u_axi.push(random_txn($urandom_range(99, 0) < traffic_write_pct, traffic_kinds));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic start_traffic();
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  task automatic run_transactions(int count, int write_pct, int kinds, int limit);
    for (int i = 0; i < count; i++) begin
      while (u_axi.outstanding() >= limit) begin
        @(posedge clk_core);
      end
      u_axi.push(random_txn($urandom_range(99, 0) < write_pct, kinds));
      @(posedge clk_core);
    end
  endtask

  task automatic wait_idle(int limit, string what = "");
    int waited;
    waited = 0;
    while (u_axi.outstanding() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_axi.outstanding() > 0) begin
      logic [31:0] status;
      logic [31:0] mismatches;
      logic [31:0] recoveries;
      bench_fail($sformatf("%s%0d transactions still open after %0d cycles", (what == "") ? "" : {what, ": "},
                           u_axi.outstanding(), limit));
      u_axi.describe_open();
      read_reg(STATUS, status);
      read_reg(MISMATCH_COUNT, mismatches);
      read_reg(RECOVERY_COUNT, recoveries);
      $display("    STATUS 0x%08h, MISMATCH_COUNT %0d, RECOVERY_COUNT %0d, last DRAM command at cycle %0d",
               status, mismatches, recoveries, u_phy.last_command);
      abort_run();
    end
    repeat (4) @(posedge clk_core);
  endtask

  // A hang makes every later step meaningless, so the run ends here.
  task automatic abort_run();
    cover_print();
    $display("BENCH FAIL: %0d errors, run %s abandoned", bench_errors, test_name);
    $finish;
  endtask

  task automatic do_transaction(axi_txn txn);
    u_axi.push(txn);
    u_axi.wait_done(txn);
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    u_axi.abort_all();
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cover_hit("core_reset");
  endtask

  task automatic lane_reset(int lane, int lane_cycles);
    @(negedge rclk[lane]);
    lane_rst_n[lane] = 1'b0;
    repeat (lane_cycles) @(posedge rclk[lane]);
    @(negedge rclk[lane]);
    lane_rst_n[lane] = 1'b1;
    cover_hit("lane_reset");
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_reg.read(STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) begin
      bench_fail("STATUS.init_done never set");
    end
  endtask

  // REGISTER HELPERS
  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    u_reg.read(addr, value);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string what);
    u_reg.expect_value(addr, 32'hFFFF_FFFF, value, what);
  endtask

  task automatic clear_irq();
    u_reg.write(IRQ_STATUS, 32'h0000_003F);
  endtask

  // Waits until the injection has happened and the block is back in service
  task automatic inject(int point, int copy, int bit_index, int lane);
    u_reg.write(INJECT, {1'b1, 15'd0, 3'(lane), 8'(bit_index), 1'(copy), 4'(point)});
    wait_injected(point, copy);
  endtask

  task automatic wait_injected(int point, int copy);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_reg.read(INJECT, value);
      polls++;
    end while (value[31] && polls < 2000);
    if (value[31]) begin
      bench_fail($sformatf("injection at point %0d copy %0d never happened", point, copy));
    end
    cover_hit($sformatf("inject_point_%0d", point));
  endtask

  task automatic wait_recovered(string what = "");
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_reg.read(STATUS, status);
      polls++;
    end while (status[1] && polls < 2000);
    if (status[1]) begin
      bench_fail({(what == "") ? "" : {what, ": "}, "STATUS.recovering never fell"});
    end
  endtask

  // FINAL CHECKS
  // Every burst that the model knows must match the DRAM after correction,
  // and every burst the DRAM holds must be one the model expects.
  task automatic check_dram();
    logic [511:0] expected;
    logic [511:0] stored;
    logic [1:0] poison;
    int half_status[2];
    int status;
    int checked;
    checked = 0;
    foreach (u_sb.model.memory[addr]) begin
      if (!u_sb.model.final_data(addr, expected, poison)) begin
        continue;
      end
      void'(u_phy.decoded_halves(addr, stored, half_status));
      checked++;
      for (int half = 0; half < 2; half++) begin
        if (poison[half] && half_status[half] != 2) begin
          bench_fail($sformatf("DRAM burst 0x%07h half %0d should hold an uncorrectable error", addr, half));
        end else if (!poison[half] &&
                     (half_status[half] == 2 || stored[256*half +: 256] !== expected[256*half +: 256])) begin
          bench_fail($sformatf("DRAM burst 0x%07h half %0d holds %0s%064h, model %064h", addr, half,
                               half_status[half] == 2 ? "uncorrectable " : "", stored[256*half +: 256],
                               expected[256*half +: 256]));
        end
      end
    end
    foreach (u_phy.storage[addr]) begin
      if (!u_sb.model.memory.exists(addr)) begin
        status = u_phy.decoded_burst(addr, stored);
        checked++;
        if (status == 2 || stored !== fill_burst(addr)) begin
          bench_fail($sformatf("DRAM burst 0x%07h was written but no AXI write covers it", addr));
        end
      end
    end
    $display("final DRAM check: %0d bursts compared", checked);
  endtask

  // Stored code words of one burst, before any correction
  task automatic expect_dram_exact(baddr_t addr, string what);
    logic [511:0] expected;
    logic [639:0] stored;
    logic [1:0] poison;
    if (!u_sb.model.final_data(addr, expected, poison)) begin
      bench_fail($sformatf("model holds no defined data for burst 0x%07h after %0s", addr, what));
      return;
    end
    stored = u_phy.stored_burst(addr);
    for (int beat = 0; beat < 16; beat++) begin
      if (stored[40*beat +: 40] !== code_word(expected[32*beat +: 32], addr, beat)) begin
        bench_fail($sformatf("DRAM burst 0x%07h beat %0d received %010h, %010h expected, after %0s", addr, beat,
                             stored[40*beat +: 40], code_word(expected[32*beat +: 32], addr, beat), what));
      end
    end
  endtask

  task automatic finish_run();
    wait_idle(20000);
    repeat (50) @(posedge clk_core);

    // Only the faults and resets runs cause faults, so no other run may see a recovery
    if (test_name != "faults" && test_name != "resets" && test_name != "upsets") begin
      expect_reg(MISMATCH_COUNT, 0, "no fault in this run");
      expect_reg(RECOVERY_COUNT, 0, "no fault in this run");
    end
    if (u_sb.model.outstanding() != 0) begin
      bench_fail($sformatf("%0d transactions in the model never completed", u_sb.model.outstanding()));
    end
    check_dram();
    cover_print();
    $display("lane spread worst %0.3f ns over %0d reads", u_phy.spread_worst, u_phy.read_count);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    int extra;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "lanes":    limit = 80000;
      "faults":   limit = 100000;
      "upsets":   limit = 150000;
      "traffic":  limit = 150000;
      "regs":     limit = 30000;
      "ecc":      limit = 60000;
      default:    limit = 60000;
    endcase
    if ($value$plusargs("switch_traffic=%d", extra)) begin
      limit += 8 * (longint'(extra) + 3000);
    end
    wait (cycle >= limit);
    bench_fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // RUN: WORKLOAD
  task automatic test_workload();
    longint read_span;
    longint write_span;
    real    figure;
    wait_init();
    u_axi.ar_gap_pct = 0;
    u_axi.aw_gap_pct = 0;
    u_axi.w_gap_pct = 0;

    // read stream
    u_phy.measure_start();
    for (int t = 0; t < 64; t++) begin
      u_axi.push(make_read(8'(t % 16), 33'(t) << 12, 127, 5, 1));
    end
    wait_idle(40000);
    read_span = u_phy.read_span();
    if (u_phy.read_bursts != 4096) begin
      bench_fail($sformatf("workload: the read stream issued %0d RD commands for 4096 bursts", u_phy.read_bursts));
    end

    // write stream
    u_phy.measure_start();
    for (int t = 0; t < 64; t++) begin
      u_axi.push(make_write(8'(t % 16), 33'(t) << 12, 127, 5, 1, 0));
    end
    wait_idle(40000);
    write_span = u_phy.write_span();
    if (u_phy.write_bursts != 4096) begin
      bench_fail($sformatf("workload: the write stream issued %0d WR commands for 4096 bursts", u_phy.write_bursts));
    end

    // read-back sample
    region_rows = {0};
    region_columns = 8;
    u_axi.rready_pct = 80;
    run_transactions(64, 0, KIND_FULL | KIND_NARROW, 16);
    wait_idle(20000);

    figure = 100.0 * real'(read_span > write_span ? read_span : write_span) / 4096.0;
    $display("workload: read stream %0d cycles, write stream %0d cycles for 4096 bursts each",
             read_span, write_span);
    $display("FIGURE burst_cycles_x100 %0.2f", figure);
    if (read_span < 0 || write_span < 0 || figure > 200.0) begin
      bench_fail($sformatf("burst_cycles_x100 %0.2f is above the limit of 200", figure));
    end

    // same-bank refresh against streams from other starts
    stream_from(1'b1, 33'h0_2202_4000);
    stream_from(1'b0, 33'h1_47C7_4000);

    stream_after_traffic();
    streams_into_open_rows();
  endtask

  // A stream of 4 KB transactions from a start in the middle of a bank index,
  // after a core reset so that every bank is closed. Refresh is switched off
  // and on just before it, so that a REFsb falls due every 828 cycles from
  // the start. The third one of the round is due shortly before the stream
  // enters its fourth bank index, with the indices behind the stream done,
  // and it must not take the index that the stream enters next. 22
  // transactions reach 128 bursts into that index. Reads run with lanes up to
  // two cycles apart, and their rate is taken from dfi_rddata_en, which the
  // lane skew cannot move.
  task automatic stream_from(bit write, logic [32:0] start);
    int transactions = 22;
    longint span;
    real rate;
    u_axi.rready_pct = 100;
    u_phy.skew_max_ps = write ? 0 : int'(period_ns * 1000.0) - 30;
    core_reset(8);
    wait_init();
    u_reg.write(CTRL, 32'h0000_0000);
    u_reg.write(CTRL, 32'h0000_0008);

    u_phy.measure_start();
    for (int t = 0; t < transactions; t++) begin
      if (write) begin
        u_axi.push(make_write(8'(t % 16), start + (33'(t) << 12), 127, 5, 1, 0));
      end else begin
        u_axi.push(make_read(8'(t % 16), start + (33'(t) << 12), 127, 5, 1));
      end
    end
    wait_idle(20000);
    span = write ? u_phy.write_span() : u_phy.read_enable_span();
    rate = 100.0 * real'(span) / real'(64 * transactions);
    $display("workload: %0s stream from 0x%09h, %0d cycles for %0d bursts, %0.2f cycles x100 per burst",
             write ? "write" : "read", start, span, 64 * transactions, rate);
    if (span < 0 || rate > 200.0) begin
      bench_fail($sformatf("workload: %0s stream from 0x%09h at %0.2f cycles x100 per burst, above the limit of 200",
                           write ? "write" : "read", start, rate));
    end
    u_phy.skew_max_ps = 0;
  endtask

  // Streams after random traffic with both ready pins at half rate. The
  // traffic leaves the write encoder and the read path in whatever phase it
  // ends in, and the streams must still keep one burst per two cycles.
  task automatic stream_after_traffic();
    int transactions = 12;
    logic [32:0] base;
    longint span;
    real rate;
    region_rows = {80};
    region_banks = 2;
    region_columns = 3;
    region_ids = 8;
    u_axi.rready_pct = 50;
    u_axi.bready_pct = 50;
    run_transactions(200, 50, KIND_ALL, 14);
    wait_idle(20000);
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    region_banks = 4;
    region_ids = 16;
    repeat ($urandom_range(600, 50)) @(posedge clk_core);
    // The stream starts in a bank that the traffic left open on another row
    base = {16'($urandom_range(65535, 81)), 2'($urandom_range(1, 0)), 3'($urandom_range(7, 0)), 12'h000};

    for (int write = 1; write >= 0; write--) begin
      u_phy.measure_start();
      for (int t = 0; t < transactions; t++) begin
        if (write) begin
          u_axi.push(make_write(8'(t % 16), base + (33'(t) << 12), 127, 5, 1, 0));
        end else begin
          u_axi.push(make_read(8'(t % 16), base + (33'(t) << 12), 127, 5, 1));
        end
      end
      wait_idle(20000);
      span = write ? u_phy.write_span() : u_phy.read_span();
      rate = 100.0 * real'(span) / real'(64 * transactions);
      $display("workload: %0s stream from 0x%09h after traffic, %0d cycles for %0d bursts, %0.2f cycles x100 per burst",
               write ? "write" : "read", base, span, 64 * transactions, rate);
      if (span < 0 || rate > 200.0) begin
        bench_fail($sformatf("workload: %0s stream after traffic at %0.2f cycles x100 per burst, above the limit of 200",
                             write ? "write" : "read", rate));
      end
    end
  endtask

  // Read streams into a bank index in which some groups still hold other
  // rows. Single writes open those rows and every group of a neighbouring
  // index, and the stream follows about 50 to 60 cycles after the last B,
  // before the idle rows have all been closed. The held groups then need a
  // PRE and tRP before their ACT. The first RD may come later for it, but
  // once read data has started the bus must not idle.
  task automatic streams_into_open_rows();
    logic [32:0] starts[5] = '{33'h0_DF6C_8000, 33'h0_DF6C_8000, 33'h0_DF6C_F000, 33'h1_EC9F_7000, 33'h1_EC9F_0000};
    logic [7:0]  held[5] = '{8'h10, 8'h52, 8'h52, 8'hFF, 8'hFF};
    int          neighbours[5] = '{0, 0, 0, 1, 1};
    int          gaps[5] = '{48, 52, 50, 55, 60};
    int          transactions = 16;
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    for (int v = 0; v < 5; v++) begin
      int bank;
      longint span;
      real rate;
      bank = int'(starts[v][16:15]);
      core_reset(8);
      wait_init();

      // rows left open
      for (int g = 0; g < 8; g++) begin
        u_axi.push(make_write(8'(g), burst_address(16'h0BEE, neighbours[v], g, 5), 1, 5, 1, 0));
      end
      for (int g = 0; g < 8; g++) begin
        if (held[v][g]) begin
          u_axi.push(make_write(8'(8 + g), burst_address(16'h0BEE, bank, g, 3), 1, 5, 1, 0));
        end
      end
      wait_idle(2000);
      repeat (gaps[v]) @(posedge clk_core);

      // stream
      u_phy.measure_start();
      for (int t = 0; t < transactions; t++) begin
        u_axi.push(make_read(8'(t % 16), starts[v] + (33'(t) << 12), 127, 5, 1));
      end
      wait_idle(20000);
      span = u_phy.read_span();
      if (u_phy.read_bursts != 64 * transactions) begin
        bench_fail($sformatf("workload: the read stream from 0x%09h issued %0d RD commands for %0d bursts", starts[v],
                             u_phy.read_bursts, 64 * transactions));
      end
      rate = 100.0 * real'(span) / real'(64 * transactions);
      $display("workload: read stream from 0x%09h, groups %08b of bank %0d open, %0d idle cycles, %0d cycles for %0d bursts, %0.2f cycles x100 per burst",
               starts[v], held[v], bank, gaps[v], span, 64 * transactions, rate);
      if (span < 0 || rate > 200.0) begin
        bench_fail($sformatf("workload: read stream from 0x%09h into open rows at %0.2f cycles x100 per burst, above the limit of 200",
                             starts[v], rate));
      end
    end
  endtask

  // RUN: LATENCY
  task automatic test_latency();
    int worst;
    axi_txn txn;
    wait_init();
    worst = 0;
    for (int k = 0; k < 24; k++) begin
      int latency;
      realtime elapsed;
      for (int lane = 0; lane < 5; lane++) begin
        u_phy.phase_jump_ps[lane] = $urandom_range(int'(period_ns * 1000.0) - 1, 0);
      end
      repeat (40) @(posedge clk_core);
      txn = make_read(8'(k), burst_address(k % 3, k % 4, k % 8, k), 1, 5, 1);
      latency_armed = 1'b1;
      do_transaction(txn);
      elapsed = rvalid_launch - u_phy.last_word_time;
      latency = int'($ceil(elapsed / period_ns - 0.001));
      if (latency > worst) begin
        worst = latency;
      end
      repeat (20) @(posedge clk_core);
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 12) begin
      bench_fail($sformatf("read latency %0d cycles is above the limit of 12", worst));
    end
  endtask

  // RUN: LANES
  bit updates_done;

  task automatic test_lanes();
    longint start;
    int steps[5] = '{1, -1, 2, -2, 3};
    int every[5] = '{32, 30, 32, 30, 32};
    string names[5] = '{"l0", "l1", "l2", "l3", "ecc"};
    int period_ps;
    int first_beat;
    int bursts;
    int beats;
    real least_sweep;
    real worst_ps;
    logic [31:0] mismatches;
    logic [31:0] irq;
    wait_init();

    // pre-fill the read region
    region_rows = {3, 700};
    region_banks = 4;
    region_groups = 8;
    region_columns = 2;
    for (int k = 0; k < 128; k++) begin
      u_axi.push(make_write(8'(k % 8), burst_address(k < 64 ? 3 : 700, (k / 16) % 4, k % 8, (k / 8) % 2),
                            1, 5, 1, 0));
    end
    wait_idle(10000);

    // phase sweep and skew
    // Lanes drift 1/32 to 3/32 ps per cycle late or 1/30 to 2/30 ps per cycle
    // early, so every lane moves at least 1,250 ps against clk_core and
    // against every other lane in the 40,000 cycles.
    // A word leaves on the first lane edge after its skew, up to one lane
    // period later, so a skew 30 ps short of a period keeps every word's lanes
    // within two cycles with room for the lane clocks' steps.
    period_ps = int'(period_ns * 1000.0);
    for (int lane = 0; lane < 5; lane++) begin
      u_phy.step_ps[lane] = steps[lane];
      u_phy.step_every[lane] = every[lane];
    end
    u_phy.skew_max_ps = period_ps - 30;
    first_beat = coverage.exists("r_beat") ? coverage["r_beat"] : 0;
    u_phy.sweep_start();
    start = cycle;
    // R is held for 300 cycles in every 5,000, so the RX fills to its last
    // slot while the lanes are skewed.
    while (cycle - start < 40000) begin
      u_axi.rready_pct = ((cycle - start) % 5000 >= 2500 && (cycle - start) % 5000 < 2800) ? 0 : 90;
      if (u_axi.outstanding() < 24) begin
        u_axi.push(random_txn($urandom_range(99, 0) < 10, KIND_ALL));
      end
      @(posedge clk_core);
    end
    u_phy.sweep_stop();
    wait_idle(20000);

    // figures
    bursts = u_phy.read_count - u_phy.sweep_first_read;
    beats = coverage["r_beat"] - first_beat;
    worst_ps = u_phy.spread_worst * 1000.0;
    least_sweep = 1.0e9;
    for (int lane = 0; lane < 5; lane++) begin
      real swept;
      swept = u_phy.phase_high_ps[lane] - u_phy.phase_low_ps[lane];
      if (swept < least_sweep) begin
        least_sweep = swept;
      end
      if (swept < real'(period_ps)) begin
        bench_fail($sformatf("lanes: lane %s phase swept %0.0f ps, less than the core period", names[lane], swept));
      end
      if (u_phy.lane_words[lane] != 2 * bursts || u_phy.lane_count[lane] != 0) begin
        bench_fail($sformatf("lanes: lane %s sent %0d words for %0d bursts, %0d left", names[lane],
                             u_phy.lane_words[lane], bursts, u_phy.lane_count[lane]));
      end
    end
    if (worst_ps < 1.9 * real'(period_ps)) begin
      bench_fail($sformatf("lanes: worst lane skew %0.0f ps, under the 1.9 cycles that the sweep must reach", worst_ps));
    end
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(IRQ_STATUS, irq);
    $display("lanes: cycles 40000 of traffic, %0d to the last response", cycle - start);
    $display("lanes: phase steps %0d %0d %0d %0d %0d per lane (l0 l1 l2 l3 ecc), swept %0.0f %0.0f %0.0f %0.0f %0.0f ps, least %0.2f periods",
             u_phy.phase_steps[0], u_phy.phase_steps[1], u_phy.phase_steps[2], u_phy.phase_steps[3],
             u_phy.phase_steps[4], u_phy.phase_high_ps[0] - u_phy.phase_low_ps[0],
             u_phy.phase_high_ps[1] - u_phy.phase_low_ps[1], u_phy.phase_high_ps[2] - u_phy.phase_low_ps[2],
             u_phy.phase_high_ps[3] - u_phy.phase_low_ps[3], u_phy.phase_high_ps[4] - u_phy.phase_low_ps[4],
             least_sweep / real'(period_ps));
    $display("lanes: bursts checked %0d, two words each on every lane, %0d R beats compared", bursts, beats);
    $display("lanes: worst lane skew %0.0f ps (%0.2f cycles)", worst_ps, worst_ps / real'(period_ps));
    $display("lanes: overflow %0d at most (MISMATCH_COUNT, which counts every lane fault), IRQ_STATUS 0x%08h",
             mismatches, irq);

    expect_reg(MISMATCH_COUNT, 0, "no lane fault");
    expect_reg(RECOVERY_COUNT, 0, "no recovery");
    expect_reg(IRQ_STATUS, 0, "no event");
    expect_reg(STATUS, 32'h1, "init_done only");

    // PHY updates against reads in flight
    // Bursts return 2 to 4 cycles after their first dfi_rddata_en cycle, with
    // the lanes within a cycle of each other. The last RDs before an update
    // then still owe words after their enables have ended.
    u_phy.skew_max_ps = period_ps / 2;
    u_phy.read_delay_max_ps = period_ps;
    u_phy.update_read_check = 1'b1;
    u_axi.rready_pct = 100;
    updates_done = 1'b0;
    fork
      begin
        for (int update = 0; update < 10; update++) begin
          repeat ($urandom_range(400, 100)) @(posedge clk_core);
          u_phy.phy_update($urandom_range(40, 1));
        end
        updates_done = 1'b1;
      end
      while (!updates_done) begin
        if (u_axi.outstanding() < 16) begin
          u_axi.push(random_txn(1'b0, KIND_ALL));
        end
        @(posedge clk_core);
      end
    join
    wait_idle(5000, "reads under PHY updates");
  endtask

  // RUN: ORDERING
  task automatic test_ordering();
    axi_txn first;
    axi_txn second;
    axi_txn third;
    wait_init();
    u_reg.write(CTRL, 32'h0000_000C);

    // same ID, row miss then row hit in another bank group
    for (int k = 0; k < 4; k++) begin
      do_transaction(make_read(8'd1, burst_address(5, 1, 2, k), 1, 5, 1));
      do_transaction(make_read(8'd1, burst_address(9, 1, 3, k), 1, 5, 1));
      u_axi.push(make_read(8'd7, burst_address(6 + k, 1, 3, k), 1, 5, 1));
      u_axi.push(make_read(8'd7, burst_address(5, 1, 2, k), 1, 5, 1));
      wait_idle(2000);
      u_axi.push(make_write(8'd7, burst_address(40 + k, 2, 4, k), 1, 5, 1, 0));
      u_axi.push(make_write(8'd7, burst_address(6 + k, 1, 3, k), 1, 5, 1, 0));
      wait_idle(2000);
      cover_hit("same_id_miss_then_hit");
    end

    // write, read, write to one burst
    for (int k = 0; k < 6; k++) begin
      logic [32:0] addr;
      addr = burst_address(11, k % 4, k, 2);
      u_axi.push(make_write(8'd1, addr, 1, 5, 1, 0));
      u_axi.push(make_read(8'd2, addr, 1, 5, 1));
      u_axi.push(make_write(8'd3, addr + 33'(32 * (k % 2)), 0, 5, 1, 1));
      wait_idle(3000);
      do_transaction(make_read(8'd4, addr, 1, 5, 1));
    end

    // AW and AR in one cycle, same burst
    for (int k = 0; k < 8; k++) begin
      logic [32:0] addr;
      addr = burst_address(12, k % 4, k, 0);
      repeat (10) @(posedge clk_core);
      u_axi.push(make_write(8'(k), addr, 1, 5, 1, k % 2));
      u_axi.push(make_read(8'(k + 1), addr, 1, 5, 1));
      wait_idle(3000);
    end

    // write, then read after B
    for (int k = 0; k < 6; k++) begin
      logic [32:0] addr;
      addr = burst_address(13, 3, k, 1) + 33'(k * 5);
      do_transaction(make_write(8'(k), addr, 3, 3, 1, 1));
      do_transaction(make_read(8'(k + 9), addr & ~33'h3F, 1, 5, 1));
    end

    // WRAP reads that start inside a burst and wrap back to it, racing writes
    for (int k = 0; k < 8; k++) begin
      logic [32:0] addr;
      addr = burst_address(22, k % 4, 2 * (k % 4), k / 4);
      u_axi.push(make_write(8'd24, addr, 1, 5, 1, 0));
      u_axi.push(make_read(8'd23, addr + 33'd32, 3, 5, 2));
      repeat (k) @(posedge clk_core);
      u_axi.push(make_write(8'd25, addr, 1, 5, 1, 1));
      u_axi.push(make_read(8'd26, addr + 33'd48, 7, 4, 2));
      u_axi.push(make_write(8'd24, addr + 33'd64, 1, 5, 1, 0));
      wait_idle(3000);
      do_transaction(make_read(8'd27, addr, 3, 5, 1));
    end

    // WRAP writes that start inside a burst, read while their W beats arrive
    u_axi.w_gap_pct = 60;
    for (int k = 0; k < 8; k++) begin
      logic [32:0] addr;
      addr = burst_address(23, k % 4, k, 0);
      u_axi.push(make_write(8'd28, addr + 33'(8 * (1 + k % 7)), 7, 3, 2, k % 2));
      repeat (4 + 2 * k) @(posedge clk_core);
      u_axi.push(make_read(8'd29, addr, 1, 5, 1));
      wait_idle(3000);
      do_transaction(make_read(8'd29, addr, 1, 5, 1));
    end
    u_axi.w_gap_pct = 0;

    // reads with many IDs
    region_rows = {14, 15, 16};
    region_columns = 4;
    for (int k = 0; k < 48; k++) begin
      u_axi.push(make_read(8'(k), random_burst(), $urandom_range(7, 0), 5, 1));
    end
    wait_idle(5000);

    // W before AW
    for (int k = 0; k < 4; k++) begin
      first = make_write(8'(k), burst_address(17, k, k, 0), 3, 5, 1, 0);
      first.aw_delay = 6 + k;
      do_transaction(first);
      do_transaction(make_read(8'(k), burst_address(17, k, k, 0), 3, 5, 1));
    end

    // two writes to one burst with different IDs and overlapping bytes
    for (int k = 0; k < 6; k++) begin
      logic [32:0] addr;
      addr = burst_address(18, k % 4, k, 3);
      u_axi.push(make_write(8'd20, addr, 1, 5, 1, 1));
      u_axi.push(make_write(8'd21, addr, 1, 5, 1, 1));
      wait_idle(3000);
      do_transaction(make_read(8'd22, addr, 1, 5, 1));
    end

    // unsupported size and burst type, exclusive access
    first = make_read(8'd30, burst_address(19, 0, 0, 0), 0, 6, 1);
    do_transaction(first);
    first = make_read(8'd31, burst_address(19, 0, 1, 0), 1, 5, 3);
    do_transaction(first);
    first = make_write(8'd32, burst_address(19, 0, 2, 0), 0, 7, 1, 0);
    do_transaction(first);
    first = make_write(8'd33, burst_address(19, 0, 3, 0), 1, 5, 3, 0);
    do_transaction(first);
    for (int k = 0; k < 4; k++) begin
      do_transaction(make_read(8'd34, burst_address(19, 0, k, 0), 1, 5, 1));
    end
    first = make_write(8'd35, burst_address(19, 1, 0, 0), 1, 5, 1, 0);
    first.lock = 1'b1;
    do_transaction(first);
    second = make_read(8'd35, burst_address(19, 1, 0, 0), 1, 5, 1);
    second.lock = 1'b1;
    do_transaction(second);

    // An older miss among a stream of younger hits to its bank, in a group
    // whose bit 1 is clear. Once the miss is the oldest entry its row must be
    // opened ahead of the hits, so at most one queue of younger hits (16)
    // may end before it.
    first = make_read(8'd40, burst_address(25, 1, 4, 0), 1, 5, 1);
    do_transaction(make_read(8'd41, burst_address(24, 1, 4, 0), 1, 5, 1));
    for (int k = 0; k < 8; k++) begin
      u_axi.push(make_read(8'(41 + k % 15), burst_address(24, 1, 4, 1 + k), 1, 5, 1));
    end
    u_axi.push(first);
    for (int k = 0; k < 160; k++) begin
      u_axi.push(make_read(8'(41 + k % 15), burst_address(24, 1, 4, (9 + k) % 64), 1, 5, 1));
    end
    u_axi.wait_done(first);
    $display("ordering: the row miss ended with %0d of 160 younger hits left", u_axi.outstanding());
    if (u_axi.outstanding() < 144) begin
      bench_fail($sformatf("a row miss waited behind a stream of younger hits, %0d of 160 left when it ended",
                           u_axi.outstanding()));
    end
    wait_idle(5000);
    cover_hit("miss_behind_hit_stream");

    // hot bursts with random traffic and a PHY update in the middle
    region_rows = {20, 21};
    region_banks = 2;
    region_groups = 2;
    region_columns = 2;
    region_ids = 4;
    u_axi.rready_pct = 70;
    u_axi.bready_pct = 70;
    u_axi.aw_gap_pct = 20;
    u_axi.ar_gap_pct = 20;
    u_axi.w_gap_pct = 10;
    fork
      run_transactions(500, 50, KIND_ALL, 16);
      begin
        repeat (1500) @(posedge clk_core);
        u_phy.phy_update(12);
      end
    join
    wait_idle(20000);
  endtask

  // RUN: PARTIAL
  task automatic test_partial();
    wait_init();

    // Slower DRAM timing and other DFI latencies. t_rc is above t_ras + t_rp,
    // and t_rtp and t_wr allow a PRE soon after a RD or WR.
    u_reg.write(TIMING0, 32'h3014_1011);
    u_reg.write(TIMING1, 32'h030C_0603);
    u_reg.write(TIMING2, 32'h0201_0A06);
    u_reg.write(TIMING3, 32'h001A_1404);
    u_reg.write(DFI_TIMING, 32'h0002_090A);

    // a PRE right after the last RD to the open row, in every bank
    for (int k = 0; k < 32; k++) begin
      do_transaction(make_read(8'd12, burst_address(40, k / 8, k % 8, 0), 0, 5, 1));
      for (int column = 1; column < 4; column++) begin
        u_axi.push(make_read(8'd12, burst_address(40, k / 8, k % 8, column), 0, 5, 1));
      end
      u_axi.push(make_read(8'd12, burst_address(41, k / 8, k % 8, 0), 0, 5, 1));
      wait_idle(2000);
    end

    // and right after the last WR
    for (int k = 0; k < 32; k++) begin
      do_transaction(make_write(8'd13, burst_address(42, k / 8, k % 8, 0), 1, 5, 1, 0));
      for (int column = 1; column < 4; column++) begin
        u_axi.push(make_write(8'd13, burst_address(42, k / 8, k % 8, column), 1, 5, 1, 0));
      end
      u_axi.push(make_write(8'd13, burst_address(43, k / 8, k % 8, 0), 1, 5, 1, 0));
      wait_idle(2000);
    end

    // single bytes
    for (int k = 0; k < 24; k++) begin
      logic [32:0] addr;
      addr = burst_address(30, k % 4, k % 8, k / 8) + 33'($urandom_range(63, 0));
      u_axi.push(make_write(8'(k % 4), addr, 0, 0, 1, 0));
    end
    wait_idle(5000);
    for (int k = 0; k < 24; k++) begin
      u_axi.push(make_read(8'(k % 4), burst_address(30, k % 4, k % 8, k / 8), 1, 5, 1));
    end
    wait_idle(5000);

    // narrow sizes, each read back narrow and full
    for (int size = 0; size <= 4; size++) begin
      for (int k = 0; k < 4; k++) begin
        logic [32:0] addr;
        int len;
        addr = burst_address(31, k, size, 1) + 33'(($urandom_range(63, 0) >> size) << size);
        len = clamp_len(addr, $urandom_range(15, 0), size);
        do_transaction(make_write(8'(size), addr, len, size, 1, k % 3));
        do_transaction(make_read(8'(size), addr, len, size, 1));
        do_transaction(make_read(8'(size), addr & ~33'h3F, 3, 5, 1));
      end
    end

    // unaligned full-width bursts
    for (int k = 0; k < 8; k++) begin
      logic [32:0] addr;
      addr = burst_address(32, k % 4, k, 2) + 33'($urandom_range(63, 1));
      do_transaction(make_write(8'd5, addr, 3, 5, 1, 0));
      do_transaction(make_read(8'd6, addr, 3, 5, 1));
    end

    // WRAP and FIXED
    for (int k = 0; k < 12; k++) begin
      logic [32:0] addr;
      int size;
      int len;
      size = 2 + k % 4;
      len = (2 << (k % 4)) - 1;
      addr = burst_address(33, k % 4, k % 8, 3) + 33'(($urandom_range(63, 0) >> size) << size);
      do_transaction(make_write(8'd7, addr, len, size, 2, k % 2));
      do_transaction(make_read(8'd8, addr, len, size, 2));
      addr = burst_address(34, k % 4, k % 8, 0) + 33'($urandom_range(63, 0));
      do_transaction(make_write(8'd9, addr, k % 4, k % 6, 0, 1));
      do_transaction(make_read(8'd9, addr, k % 4, k % 6, 0));
    end

    // strobes with holes
    for (int k = 0; k < 12; k++) begin
      logic [32:0] addr;
      addr = burst_address(35, k % 4, k % 8, 0);
      do_transaction(make_write(8'd10, addr, 3, 5, 1, 1));
      do_transaction(make_read(8'd11, addr, 3, 5, 1));
    end

    // partial writes back to back until the W staging buffer is full
    u_axi.w_gap_pct = 0;
    u_axi.aw_gap_pct = 0;
    for (int k = 0; k < 48; k++) begin
      u_axi.push(make_write(8'(k % 8), burst_address(36, k % 4, k % 8, k / 32), 1, 5, 1, 1 + k % 2));
    end
    wait_idle(10000);
    for (int k = 0; k < 48; k++) begin
      u_axi.push(make_read(8'(k % 8), burst_address(36, k % 4, k % 8, k / 32), 1, 5, 1));
    end
    wait_idle(10000);

    // random mix over a small region
    region_rows = {37, 38};
    region_banks = 2;
    region_groups = 4;
    region_columns = 2;
    region_ids = 6;
    u_axi.rready_pct = 85;
    u_axi.bready_pct = 85;
    run_transactions(400, 60, KIND_ALL, 12);
    wait_idle(20000);
  endtask

  // RUN: ECC
  task automatic test_ecc();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    logic [32:0] addr;
    baddr_t target;
    wait_init();

    // one flipped data bit, then one flipped check bit
    for (int k = 0; k < 2; k++) begin
      addr = burst_address(4660, 2, 5, 7 + k);
      target = addr[32:6];
      do_transaction(make_write(8'd1, addr, 1, 5, 1, 0));
      read_reg(CE_COUNT, count_before);
      u_phy.flip_bit(target, 3 + k, k == 0 ? 7 : 35);
      cover_hit("dram_single_flip");
      do_transaction(make_read(8'd2, addr, 1, 5, 1));
      read_reg(CE_COUNT, count_after);
      if (count_after != count_before + 1) begin
        bench_fail($sformatf("CE_COUNT went from %0d to %0d after one corrected read", count_before, count_after));
      end
      expect_reg(ERR_ADDR, 32'(target), "corrected burst");
      u_reg.expect_value(IRQ_STATUS, 32'h4, 32'h4, "corrected");
      clear_irq();
      expect_reg(IRQ_STATUS, 0, "cleared");
    end

    // One flipped bit in every beat of 40 bursts, at bit (round + beat) % 40,
    // so that each corrector meets every data and check bit column once on
    // the read path. A missed column turns its read into SLVERR.
    begin
      logic [31:0] due_before;
      read_reg(CE_COUNT, count_before);
      read_reg(DUE_COUNT, due_before);
      for (int round = 0; round < 40; round++) begin
        u_axi.push(make_write(8'(16 + round % 8), burst_address(4662, 0, round % 8, round / 8), 1, 5, 1, 0));
      end
      wait_idle(3000);
      for (int round = 0; round < 40; round++) begin
        addr = burst_address(4662, 0, round % 8, round / 8);
        for (int beat = 0; beat < 16; beat++) begin
          u_phy.flip_bit(addr[32:6], beat, (round + beat) % 40);
        end
        u_axi.push(make_read(8'(24 + round % 8), addr, 1, 5, 1));
      end
      wait_idle(3000);
      expect_reg(DUE_COUNT, due_before, "no uncorrectable error from single bits in every beat");
      read_reg(CE_COUNT, count_after);
      if (count_after < count_before + 40) begin
        bench_fail($sformatf("CE_COUNT went from %0d to %0d over 40 reads with a flipped bit in every beat",
                             count_before, count_after));
      end
      cover_hit("dram_single_flip_sweep");
      clear_irq();
    end

    // two flipped bits in one beat
    addr = burst_address(4660, 3, 6, 9);
    target = addr[32:6];
    do_transaction(make_write(8'd1, addr, 1, 5, 1, 0));
    read_reg(DUE_COUNT, count_before);
    u_phy.flip_bit(target, 5, 0);
    u_phy.flip_bit(target, 5, 9);
    u_sb.model.dram_poison(target, 5);
    cover_hit("dram_double_flip");
    do_transaction(make_read(8'd3, addr, 1, 5, 1));
    read_reg(DUE_COUNT, count_after);
    if (count_after != count_before + 1) begin
      bench_fail($sformatf("DUE_COUNT went from %0d to %0d after one uncorrectable read", count_before, count_after));
    end
    expect_reg(ERR_ADDR, 32'(target), "uncorrectable burst");
    u_reg.expect_value(IRQ_STATUS, 32'h8, 32'h8, "uncorrectable");
    repeat (3) @(posedge clk_core);
    if (reg_irq !== 1'b1) begin
      bench_fail("reg_irq low with IRQ_STATUS.uncorrectable set and enabled");
    end
    clear_irq();
    repeat (3) @(posedge clk_core);
    if (reg_irq !== 1'b0) begin
      bench_fail("reg_irq still high after IRQ_STATUS was cleared");
    end

    // a partial write cannot merge into it, a full write replaces it. Each
    // refused write meets four longer writes of other IDs still being sent.
    for (int round = 0; round < 13; round++) begin
      u_axi.push(make_write(8'd4, addr + 33'(4 * (round % 8)), 0, 2, 1, 0));
      for (int k = 0; k < 4; k++) begin
        u_axi.push(make_write(8'(10 + k), burst_address(4661 + round % 2, k, 0, round % 4), 7, 5, 1, 0));
      end
      wait_idle(3000);
    end
    do_transaction(make_write(8'd4, addr + 33'd36, 0, 2, 1, 0));
    do_transaction(make_write(8'd4, addr, 1, 5, 1, 1));
    do_transaction(make_read(8'd5, addr, 1, 5, 1));
    do_transaction(make_write(8'd4, addr, 1, 5, 1, 0));
    do_transaction(make_read(8'd5, addr, 1, 5, 1));
    clear_irq();

    // two flipped bits in the upper half only
    addr = burst_address(4660, 1, 4, 10);
    target = addr[32:6];
    do_transaction(make_write(8'd1, addr, 1, 5, 1, 0));
    u_phy.flip_bit(target, 12, 3);
    u_phy.flip_bit(target, 12, 36);
    u_sb.model.dram_poison(target, 12);
    do_transaction(make_read(8'd3, addr, 1, 5, 1));
    do_transaction(make_read(8'd3, addr, 0, 5, 1));
    do_transaction(make_read(8'd3, addr + 33'd40, 0, 3, 1));
    do_transaction(make_read(8'd3, addr + 33'd32, 1, 5, 2));
    do_transaction(make_read(8'd3, addr + 33'd16, 3, 4, 2));
    cover_hit("dram_double_flip_upper_half");

    // the old data of a partial write to the clean half is still uncorrectable
    do_transaction(make_write(8'd4, addr + 33'd4, 0, 2, 1, 0));
    do_transaction(make_read(8'd5, addr, 1, 5, 1));
    do_transaction(make_write(8'd4, addr, 1, 5, 1, 0));
    do_transaction(make_read(8'd5, addr, 1, 5, 1));
    clear_irq();

    // patrol scrub corrects single bits in DRAM
    read_reg(CE_COUNT, count_before);
    for (int k = 0; k < 5; k++) begin
      int burst_index;
      burst_index = 2 + 7 * k;
      u_phy.flip_bit(baddr_t'(burst_index), k % 16, 3 * k);
    end
    u_phy.flip_bit(baddr_t'(48), 2, 11);
    u_phy.flip_bit(baddr_t'(52), 9, 30);
    u_reg.write(SCRUB_INTERVAL, 32'd24);
    u_reg.write(CTRL, 32'h0000_0009);

    // client writes racing the scrub of bursts 48 and 52
    begin
      int polls;
      polls = 0;
      do begin
        read_reg(SCRUB_ADDR, value);
        polls++;
      end while (value < 47 && polls < 3000);
      u_axi.push(make_write(8'd6, 33'd48 << 6, 1, 5, 1, 0));
      do begin
        read_reg(SCRUB_ADDR, value);
        polls++;
      end while (value < 51 && polls < 3000);
      u_axi.push(make_write(8'd6, (33'd52 << 6) + 33'd4, 0, 2, 1, 0));
      wait_idle(3000);
      do begin
        read_reg(SCRUB_ADDR, value);
        polls++;
      end while (value < 64 && polls < 3000);
      if (value < 64) begin
        bench_fail($sformatf("SCRUB_ADDR reached only %0d", value));
      end
    end
    u_reg.write(CTRL, 32'h0000_0008);
    repeat (100) @(posedge clk_core);
    for (int k = 0; k < 5; k++) begin
      logic [511:0] data;
      int burst_index;
      burst_index = 2 + 7 * k;
      if (u_phy.decoded_burst(baddr_t'(burst_index), data) != 0) begin
        bench_fail($sformatf("scrub left a flipped bit in burst %0d", burst_index));
      end
    end
    read_reg(CE_COUNT, count_after);
    if (count_after < count_before + 5 || count_after > count_before + 7) begin
      bench_fail($sformatf("CE_COUNT went from %0d to %0d over a scrub of 5 to 7 corrected bursts", count_before, count_after));
    end
    do_transaction(make_read(8'd7, 33'd48 << 6, 1, 5, 1));
    do_transaction(make_read(8'd7, 33'd52 << 6, 1, 5, 1));
    clear_irq();

    // WB word injection at every bit of every lane word: 64 bits on each of
    // the four data lanes and the check lane, so every compare of all eight
    // correctors sees its syndrome once. Lane word bit 8*beat + i is bit i of
    // DRAM beat beat. The DRAM must receive the corrected code word exactly,
    // because a wrong or missing flip can still leave a word that the read
    // path corrects or a count that looks right.
    begin
      logic [31:0] due_before;
      logic [31:0] ce_start;
      int injected;
      read_reg(CE_COUNT, ce_start);
      read_reg(DUE_COUNT, due_before);
      injected = 0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        for (int lane = 0; lane < 5; lane++) begin
          addr = wb_sweep_address(injected);
          target = addr[32:6];
          u_reg.write(INJECT, {1'b1, 15'd0, 3'(lane), 8'(bit_index), 1'(injected % 2), 4'd5});
          do_transaction(make_write(8'd8, addr, 1, 5, 1, 0));
          wait_injected(5, injected % 2);
          injected++;
          repeat (16) @(posedge clk_core);
          expect_dram_exact(target, $sformatf("a WB word injection at bit %0d of lane %0d", bit_index, lane));
          read_reg(CE_COUNT, count_after);
          if (count_after != ce_start + 32'(injected)) begin
            bench_fail($sformatf("CE_COUNT is %0d after %0d WB word injections from %0d, the last at bit %0d of lane %0d",
                                 count_after, injected, ce_start, bit_index, lane));
            ce_start = count_after - 32'(injected);
          end
          expect_reg(ERR_ADDR, 32'(target), "burst of the corrected WB word");
        end
      end
      expect_reg(DUE_COUNT, due_before, "no uncorrectable error from single WB word bits");

      // read-back of every swept burst, clean
      read_reg(CE_COUNT, count_before);
      for (int k = 0; k < injected; k++) begin
        u_axi.push(make_read(8'd9, wb_sweep_address(k), 1, 5, 1));
      end
      wait_idle(20000);
      expect_reg(CE_COUNT, count_before, "no correction when reading back the swept bursts");
      expect_reg(DUE_COUNT, due_before, "no uncorrectable error when reading back the swept bursts");
    end
    cover_hit("wb_word_bit_sweep");
    clear_irq();
  endtask

  // RUN: FAULTS
  task automatic test_faults();
    logic [31:0] mismatches;
    logic [31:0] recoveries;
    logic [31:0] corrected;
    logic [31:0] value;
    int bits[8] = '{0, 32, 64, 256, 256, 64, 6, 7};
    wait_init();
    region_rows = {50, 51};
    region_banks = 4;
    region_groups = 8;
    region_columns = 2;
    region_ids = 8;
    traffic_limit = 12;
    u_axi.rready_pct = 90;
    u_axi.bready_pct = 90;

    // every point in both copies, each during traffic
    for (int point = 1; point <= 7; point++) begin
      for (int copy = 0; copy < 2; copy++) begin
        $display("faults: point %0d, copy %0d at %0.3f ns", point, copy, $realtime);
        read_reg(MISMATCH_COUNT, mismatches);
        read_reg(RECOVERY_COUNT, recoveries);
        read_reg(CE_COUNT, corrected);
        start_traffic();
        repeat (150) @(posedge clk_core);
        // Copy B takes a large bit index at the lane pointer, which must still
        // give exactly one recovery.
        if (point == 7 && copy == 1) begin
          inject(point, copy, 7 * $urandom_range(36, 1), $urandom_range(4, 0));
        end else begin
          inject(point, copy, $urandom_range(bits[point] - 1, 0), $urandom_range(4, 0));
        end
        repeat (300) @(posedge clk_core);
        traffic_stop = 1'b1;
        wait_idle(10000);
        wait_recovered();
        if (point == 5) begin
          expect_reg(CE_COUNT, corrected + 1, "one corrected WB word");
          expect_reg(MISMATCH_COUNT, mismatches, "no mismatch from a WB word");
          expect_reg(RECOVERY_COUNT, recoveries, "no recovery from a WB word");
        end else begin
          expect_reg(MISMATCH_COUNT, mismatches + 1, $sformatf("point %0d copy %0d", point, copy));
          expect_reg(RECOVERY_COUNT, recoveries + 1, $sformatf("point %0d copy %0d", point, copy));
          if (point == 7) begin
            read_reg(IRQ_STATUS, value);
            if (value[1] || (value[4:0] & 5'h11) == 5'h00) begin
              bench_fail($sformatf("IRQ_STATUS 0x%08h after a lane pointer injection, mismatch or lane_fault expected",
                                   value));
            end
          end else begin
            u_reg.expect_value(IRQ_STATUS, 32'h1, 32'h1, "mismatch");
          end
        end
        u_reg.expect_value(STATUS, 32'h6, 32'h0, "not stopped, not recovering");
        clear_irq();
      end
    end

    // Captured AW and W entries in each copy. The front end of the selected
    // copy alone flips the bit: with no flip the arm bit stays set, and the
    // same flip in both copies passes both compares and writes a wrong burst.
    for (int point = 8; point <= 10; point += 2) begin
      for (int copy = 0; copy < 2; copy++) begin
        $display("faults: point %0d, copy %0d at %0.3f ns", point, copy, $realtime);
        read_reg(MISMATCH_COUNT, mismatches);
        read_reg(RECOVERY_COUNT, recoveries);
        traffic_kinds = KIND_FULL;
        start_traffic();
        repeat (150) @(posedge clk_core);
        u_reg.write(INJECT, {1'b1, 15'd0, 3'd0, 8'((point == 8) ? 20 : 77), 1'(copy), 4'(point)});
        if (point == 10) begin
          u_axi.push(make_write(8'd6, random_burst(), 1, 5, 1, 0));
        end
        wait_injected(point, copy);
        repeat (300) @(posedge clk_core);
        traffic_stop = 1'b1;
        wait_idle(10000);
        wait_recovered();
        read_reg(MISMATCH_COUNT, value);
        if (value > mismatches + 1) begin
          bench_fail($sformatf("MISMATCH_COUNT rose by %0d after point %0d in copy %0d, at most 1 expected",
                               value - mismatches, point, copy));
        end
        read_reg(RECOVERY_COUNT, value);
        if (value > recoveries + 1) begin
          bench_fail($sformatf("RECOVERY_COUNT rose by %0d after point %0d in copy %0d, at most 1 expected",
                               value - recoveries, point, copy));
        end
        u_reg.expect_value(STATUS, 32'h6, 32'h0, "not stopped, not recovering");
        clear_irq();
      end
    end
    traffic_kinds = KIND_ALL;
    check_dram();

    // Replay while the log fills. R is hardly taken, so read entries stay
    // live and tags are handed out upwards from an empty log while patrol
    // scrub runs between the requests. Each round faults a little later, so
    // the entries still queued at the fault, which are replayed from their
    // log bodies alone, sit further up the log.
    u_reg.write(SCRUB_INTERVAL, 32'd20);
    u_reg.write(CTRL, 32'h0000_0009);
    traffic_limit = 40;
    traffic_write_pct = 20;
    for (int round = 0; round < 8; round++) begin
      $display("faults: point %0d, copy %0d as the log fills at %0.3f ns", 1 + round % 2, (round / 2) % 2,
               $realtime);
      read_reg(RECOVERY_COUNT, recoveries);
      u_axi.rready_pct = 2;
      start_traffic();
      repeat (20 + 20 * round) @(posedge clk_core);
      inject(1 + round % 2, (round / 2) % 2, $urandom_range(bits[1 + round % 2] - 1, 0), 0);
      repeat (100) @(posedge clk_core);
      traffic_stop = 1'b1;
      u_axi.rready_pct = 100;
      wait_idle(10000);
      wait_recovered();
      expect_reg(RECOVERY_COUNT, recoveries + 1, "replay as the log fills");
      u_reg.expect_value(STATUS, 32'h6, 32'h0, "not stopped, not recovering");
      clear_irq();
    end
    cover_hit("replay_log_filling");
    u_reg.write(CTRL, 32'h0000_0008);
    traffic_limit = 12;
    traffic_write_pct = 50;
    u_axi.rready_pct = 90;
    u_axi.bready_pct = 90;

    // R and B held around a fault, with a read then a write to one burst. The
    // injection is armed before the writes, so that the compare point still
    // has a value to carry once the reads have left.
    for (int point = 2; point <= 3; point++) begin
      logic [32:0] addr;
      addr = burst_address(52, point, 1, 0);
      $display("faults: point %0d with R and B held at %0.3f ns", point, $realtime);
      read_reg(RECOVERY_COUNT, recoveries);
      u_axi.rready_pct = 0;
      u_axi.bready_pct = 0;
      u_axi.push(make_read(8'd1, addr, 3, 5, 1));
      u_axi.push(make_read(8'd3, addr + 33'd64, 1, 5, 1));
      repeat (60) @(posedge clk_core);
      u_reg.write(INJECT, {1'b1, 15'd0, 3'd0, 8'd0, 1'b1, 4'(point)});
      u_axi.push(make_write(8'd2, addr, 3, 5, 1, 0));
      u_axi.push(make_write(8'd2, addr + 33'd128, 1, 5, 1, 1));
      u_axi.push(make_read(8'd1, addr, 1, 5, 1));
      wait_injected(point, 1);
      repeat (600) @(posedge clk_core);
      u_axi.rready_pct = 100;
      u_axi.bready_pct = 100;
      wait_idle(10000);
      wait_recovered();
      expect_reg(RECOVERY_COUNT, recoveries + 1, "fault under back-pressure");
      do_transaction(make_read(8'd4, addr, 3, 5, 1));
      clear_irq();
    end
    u_axi.rready_pct = 90;
    u_axi.bready_pct = 90;
    check_dram();

    // two injections back to back: persistent fault
    $display("faults: persistent fault at %0.3f ns", $realtime);
    start_traffic();
    repeat (150) @(posedge clk_core);
    inject(2, 0, 3, 0);
    u_sb.model.set_stop(1);
    u_reg.write(INJECT, {1'b1, 15'd0, 3'd0, 8'd5, 1'b1, 4'd2});
    begin
      int polls;
      polls = 0;
      do begin
        read_reg(STATUS, value);
        polls++;
      end while (!value[2] && polls < 2000);
      if (!value[2]) begin
        bench_fail("STATUS.stopped never set after two injections back to back");
      end
    end
    u_phy.no_commands = 1'b1;
    u_sb.model.set_stop(2);
    cover_hit("persistent_fault");
    u_reg.expect_value(IRQ_STATUS, 32'h2, 32'h2, "persistent");
    repeat (2) @(posedge clk_core);
    if (reg_irq !== 1'b1) begin
      bench_fail("reg_irq low after a persistent fault");
    end
    repeat (200) @(posedge clk_core);
    traffic_stop = 1'b1;
    for (int k = 0; k < 4; k++) begin
      u_axi.push(make_read(8'(k), burst_address(50, k, k, 0), 1, 5, 1));
      u_axi.push(make_write(8'(k), burst_address(50, k, k, 1), 1, 5, 1, 0));
    end
    wait_idle(10000);

    // a core reset brings the block back
    core_reset(8);
    u_phy.no_commands = 1'b0;
    wait_init();
    expect_reg(STATUS, 32'h1, "running again");
    do_transaction(make_write(8'd1, burst_address(53, 0, 0, 0), 1, 5, 1, 0));
    do_transaction(make_read(8'd1, burst_address(53, 0, 0, 0), 1, 5, 1));
  endtask

  // RUN: RESETS
  task automatic test_resets();
    logic [31:0] mismatches;
    logic [31:0] recoveries;
    logic [31:0] value;
    axi_txn read_first;
    axi_txn write_first;
    wait_init();
    region_rows = {60, 61};
    region_banks = 4;
    region_groups = 8;
    region_columns = 2;
    region_ids = 8;
    traffic_limit = 12;

    // core reset in mid-traffic, then an access in the first cycle after it
    for (int k = 0; k < 2; k++) begin
      $display("resets: core reset %0d at %0.3f ns", k, $realtime);
      start_traffic();
      repeat (300 + 50 * k) @(posedge clk_core);
      traffic_stop = 1'b1;
      fork
        core_reset(6);
        begin
          repeat (3) @(posedge clk_core);
          read_first = make_read(8'd1, burst_address(62, 1, 1, 0), 1, 5, 1);
          write_first = make_write(8'd2, burst_address(62, 1, 2, 0), 1, 5, 1, 0);
          u_axi.push(read_first);
          u_axi.push(write_first);
        end
        if (k == 1) begin
          repeat (2) @(posedge clk_core);
          u_reg.read_through_reset(ID, value);
          if (value !== 32'h4444_5235) begin
            bench_fail($sformatf("ID reads 0x%08h through a core reset", value));
          end
        end
      join
      expect_reg(ID, 32'h4444_5235, "first access after a core reset");
      u_axi.wait_done(read_first);
      u_axi.wait_done(write_first);
      wait_idle(10000);
      do_transaction(make_read(8'd3, burst_address(62, 1, 2, 0), 1, 5, 1));
    end

    // each lane reset alone in mid-traffic
    for (int lane = 0; lane < 5; lane++) begin
      $display("resets: lane %0d at %0.3f ns", lane, $realtime);
      read_reg(MISMATCH_COUNT, mismatches);
      read_reg(RECOVERY_COUNT, recoveries);
      traffic_write_pct = 20;
      start_traffic();
      repeat (200) @(posedge clk_core);
      fork
        lane_reset(lane, 40);
        begin
          repeat (20) @(posedge clk_core);
          u_reg.expect_value(STATUS, 32'(1) << (3 + lane), 32'(1) << (3 + lane), "lane_in_reset");
        end
      join
      u_axi.push(make_read(8'd9, burst_address(62, 2, lane, 1), 1, 5, 1));
      read_reg(ID, value);
      repeat (300) @(posedge clk_core);
      traffic_stop = 1'b1;
      wait_idle(10000);
      wait_recovered();
      expect_reg(MISMATCH_COUNT, mismatches + 1, $sformatf("lane %0d reset", lane));
      expect_reg(RECOVERY_COUNT, recoveries + 1, $sformatf("lane %0d reset", lane));
      u_reg.expect_value(IRQ_STATUS, 32'h12, 32'h10, "lane fault, not persistent");
      u_reg.expect_value(STATUS, 32'hFE, 32'h0, "no lane in reset, running");
      clear_irq();
    end

    // two lane resets, staggered
    $display("resets: lanes 1 and 3 at %0.3f ns", $realtime);
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(RECOVERY_COUNT, recoveries);
    start_traffic();
    repeat (200) @(posedge clk_core);
    fork
      lane_reset(1, 20);
      begin
        repeat (10) @(posedge clk_core);
        lane_reset(3, 20);
      end
    join
    u_axi.push(make_read(8'd9, burst_address(62, 3, 3, 1), 1, 5, 1));
    repeat (300) @(posedge clk_core);
    traffic_stop = 1'b1;
    wait_idle(10000);
    wait_recovered();
    read_reg(MISMATCH_COUNT, value);
    if (value < mismatches + 1 || value > mismatches + 2) begin
      bench_fail($sformatf("MISMATCH_COUNT went from %0d to %0d over two lane resets", mismatches, value));
    end
    expect_reg(RECOVERY_COUNT, recoveries + 1, "two lane resets merged into one recovery");
    u_reg.expect_value(STATUS, 32'hFE, 32'h0, "running");
    clear_irq();

    // a lane reset during the recovery from a compare mismatch
    for (int copy = 0; copy < 2; copy++) begin
      int polls;
      $display("resets: lane 2 during a recovery at %0.3f ns", $realtime);
      read_reg(MISMATCH_COUNT, mismatches);
      read_reg(RECOVERY_COUNT, recoveries);
      start_traffic();
      repeat (150) @(posedge clk_core);
      inject(2, copy, 17, 0);
      polls = 0;
      do begin
        read_reg(STATUS, value);
        polls++;
      end while (!value[1] && polls < 200);
      if (!value[1]) begin
        bench_fail("STATUS.recovering not seen after a command compare injection");
      end
      lane_reset(2, 10 + 20 * copy);
      repeat (300) @(posedge clk_core);
      traffic_stop = 1'b1;
      wait_idle(10000);
      wait_recovered();
      expect_reg(MISMATCH_COUNT, mismatches + 2, "a mismatch and a lane fault");
      expect_reg(RECOVERY_COUNT, recoveries + 1, "a lane fault merged into a running recovery");
      u_reg.expect_value(IRQ_STATUS, 32'h13, 32'h11, "mismatch and lane fault, not persistent");
      u_reg.expect_value(STATUS, 32'hFE, 32'h0, "running");
      cover_hit("lane_reset_in_recovery");
      clear_irq();
    end

    // reads replayed beyond the queue, and a second lane reset at the
    // recovery's REFab while the replay is still to run. If the recovery has
    // not completed ten cycles later, the second lane fault arrived inside it
    // and must be merged.
    $display("resets: lanes 0 and 3 around a replay at %0.3f ns", $realtime);
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(RECOVERY_COUNT, recoveries);
    region_rows = {63, 64};
    for (int k = 0; k < 40; k++) begin
      u_axi.push(make_read(8'(k % 8), random_burst(), $urandom_range(3, 0), 5, 1));
    end
    repeat (40) @(posedge clk_core);
    begin
      int refreshes;
      int waited;
      int expected_recoveries;
      refreshes = u_phy.refab_count;
      lane_reset(0, 10);
      waited = 0;
      while (u_phy.refab_count == refreshes && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.refab_count == refreshes) begin
        bench_fail("no REFab within 2000 cycles of a lane reset");
      end
      fork
        lane_reset(3, 10);
        begin
          repeat (10) @(posedge clk_core);
          read_reg(RECOVERY_COUNT, value);
        end
      join
      expected_recoveries = (value == recoveries) ? recoveries + 1 : recoveries + 2;
      if (value == recoveries) begin
        cover_hit("lane_reset_after_refab_in_recovery");
      end
      wait_idle(10000);
      wait_recovered();
      expect_reg(MISMATCH_COUNT, mismatches + 2, "two lane faults");
      expect_reg(RECOVERY_COUNT, expected_recoveries,
                 (expected_recoveries == recoveries + 1) ? "second lane fault merged into the running recovery" :
                                                           "second lane fault after the first recovery");
    end
    u_reg.expect_value(IRQ_STATUS, 32'h12, 32'h10, "lane fault, not persistent");
    u_reg.expect_value(STATUS, 32'hFE, 32'h0, "running");
    clear_irq();

    // A read lost to a lane reset, and a second lane reset swept over the
    // lost reads phase while the read, sent again, waits for its RD behind
    // REFab. The recovery may go back to the drain only once that RD has
    // left, and the read completes once.
    begin
      int delays[4] = '{20, 100, 180, 240};
      int in_phase;
      in_phase = 0;
      foreach (delays[k]) begin
        axi_txn lost;
        logic [32:0] addr;
        int reads;
        int refreshes;
        int preabs;
        int waited;
        bit pending;
        $display("resets: second lane reset %0d cycles after REFab in the lost reads phase at %0.3f ns", delays[k],
                 $realtime);
        read_reg(MISMATCH_COUNT, mismatches);
        read_reg(RECOVERY_COUNT, recoveries);
        addr = burst_address(65 + k, 1, 2, 0);
        reads = u_phy.reads_of(addr[32:6]);
        lost = make_read(8'd1, addr, 1, 5, 1);
        u_axi.push(lost);
        waited = 0;
        while (u_phy.reads_of(addr[32:6]) == reads && waited < 500) begin
          @(posedge clk_core);
          waited++;
        end
        refreshes = u_phy.refab_count;
        lane_reset(1, 20);
        waited = 0;
        while (u_phy.refab_count == refreshes && waited < 3000) begin
          @(posedge clk_core);
          waited++;
        end
        if (u_phy.refab_count == refreshes) begin
          bench_fail("no REFab within 3000 cycles of a lane reset");
        end
        reads = u_phy.reads_of(addr[32:6]);
        preabs = u_phy.preab_count;
        repeat (delays[k]) @(posedge clk_core);
        pending = u_phy.reads_of(addr[32:6]) == reads;
        lane_reset(3, 10);

        // the next PREab only after the lost read's RD
        if (pending) begin
          in_phase++;
          waited = 0;
          while (u_phy.reads_of(addr[32:6]) == reads && u_phy.preab_count == preabs && waited < 3000) begin
            @(posedge clk_core);
            waited++;
          end
          if (u_phy.reads_of(addr[32:6]) == reads) begin
            bench_fail($sformatf("lost read of 0x%09h not sent again before %0s", addr,
                                 (u_phy.preab_count == preabs) ? "3000 cycles passed" :
                                                                 "the second lane fault's PREab"));
          end
        end
        u_axi.wait_done(lost);
        wait_idle(10000);
        wait_recovered();
        expect_reg(MISMATCH_COUNT, mismatches + 2, "two lane faults");
        expect_reg(RECOVERY_COUNT, recoveries + 1, "a second lane fault in the lost reads phase");
        u_reg.expect_value(IRQ_STATUS, 32'h12, 32'h10, "lane fault, not persistent");
        u_reg.expect_value(STATUS, 32'hFE, 32'h0, "running");
        clear_irq();
      end
      if (in_phase == 0) begin
        bench_fail("no second lane reset arrived while the lost read waited for its RD");
      end else begin
        cover_hit("lane_reset_in_lost_reads_phase");
      end
    end
  endtask

  // RUN: BACKPRESSURE
  // Pushes writes with R held and checks that each gets its B
  task automatic await_writes_held(axi_txn writes[$], string what);
    int waited;
    foreach (writes[k]) begin
      u_axi.push(writes[k]);
    end
    waited = 0;
    while (waited < 3000) begin
      int answered;
      answered = 0;
      foreach (writes[k]) begin
        answered += writes[k].done;
      end
      if (answered == writes.size()) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    foreach (writes[k]) begin
      if (!writes[k].done) begin
        bench_fail($sformatf("backpressure, %s: write %0d of %0d (ID %0d, size %0d) got no B in 3000 cycles while axi_rready was low",
                             what, k, writes.size(), writes[k].id, writes[k].size));
      end
    end
  endtask

  // ALL-BANK SWITCH AT A REFSB PICK
  // A CTRL write takes effect in the copies in the cycle after reg_ack,
  // because each copy registers its corrected configuration words. A picked
  // REFsb reaches the DFI two cycles after its pick, through the command word
  // register and the voted output registers. A switch in the pick cycle
  // therefore shows as a REFsb 3 cycles after reg_ack at the pins, and one
  // in the cycle before the pick as 4 cycles.
  int switch_hits;
  int switch_traffic;

  function automatic void count_switch(longint switch_ack);
    if (u_phy.refsb_cycle - switch_ack inside {[3:4]}) begin
      switch_hits++;
    end
  endfunction

  function automatic void check_switches(string what);
    $display("%s: %0d switches at a REFsb pick", what, switch_hits);
    if (switch_hits == 0) begin
      bench_fail($sformatf("%s: no switch took effect in the cycle of a REFsb pick or the one before", what));
    end
  endfunction

  // Same-bank refresh at a t_refi of 500 under full-burst traffic from six
  // IDs to 24 bursts of bank index 0, then the switch once all is answered.
  // The switch is timed from the REFsb pace at the pins, one REFsb every 125
  // cycles once none is owed, and each try puts the next REFsb one cycle
  // later after reg_ack.
  task automatic switch_after_traffic(int traffic_cycles);
    logic [32:0] bursts[24];
    u_reg.write(TIMING4, 32'h006F_01F4);
    switch_hits = 0;
    foreach (bursts[k]) begin
      bursts[k] = burst_address($urandom_range(3, 0), 0, k % 8, k / 8);
    end
    for (int point = 0; point < 8; point++) begin
      longint start;
      longint previous;
      longint due;
      longint switch_ack;
      int refreshes;
      int waited;
      u_reg.write(CTRL, 32'h0000_0008);

      // Traffic
      start = cycle;
      while (cycle - start < traffic_cycles) begin
        if (u_axi.outstanding() < 12) begin
          logic [32:0] target;
          logic [7:0] id;
          target = bursts[$urandom_range(23, 0)];
          id = 8'($urandom_range(5, 0));
          if ($urandom_range(1, 0) == 1) begin
            u_axi.push(make_write(id, target, 1, 5, 1, 0));
          end else begin
            u_axi.push(make_read(id, target, 1, 5, 1));
          end
        end
        @(posedge clk_core);
      end
      wait_idle(4000, "traffic to bank index 0 at a t_refi of 500");

      // REFsb pace
      waited = 0;
      do begin
        previous = u_phy.refsb_cycle;
        while (u_phy.refsb_cycle == previous && waited < 2000) begin
          @(negedge clk_core);
          waited++;
        end
      end while (u_phy.refsb_cycle - previous != 125 && waited < 2000);
      if (u_phy.refsb_cycle - previous != 125) begin
        bench_fail("no two REFsb 125 cycles apart within 2000 cycles of the traffic's end");
        continue;
      end

      // Switch, its reg_ack sampled four edges after the call
      due = u_phy.refsb_cycle + 125;
      while (cycle < due - 5 - point) begin
        @(negedge clk_core);
      end
      refreshes = u_phy.refab_count;
      u_reg.write(CTRL, 32'h0000_000A);
      switch_ack = ack_cycle;
      waited = 0;
      while (u_phy.refab_count == refreshes && waited < 800) begin
        @(posedge clk_core);
        waited++;
      end
      $display("all-bank switch after traffic: REFsb %0d cycles after reg_ack", u_phy.refsb_cycle - switch_ack);
      if (u_phy.refab_count == refreshes) begin
        bench_fail("no REFab within 800 cycles of a switch to all-bank refresh after traffic");
      end
      count_switch(switch_ack);
    end
    check_switches("all-bank switch after traffic");
    u_reg.write(TIMING4, 32'h006F_0CF3);
    u_reg.write(CTRL, 32'h0000_0008);
  endtask

  // Plain reads held on R fill 28 of the 32 RX slots, and the seven-entry R
  // queue takes the beats of three more bursts, whose slots are freed. With
  // full-burst reads waiting, exactly 31 RDs are therefore issued, and an RX
  // slot that stays busy after its free shows as 30.
  task automatic expect_reads_held(int issued_before, string what);
    if (u_phy.read_bursts - issued_before != 31) begin
      bench_fail($sformatf("backpressure, %s: %0d RDs issued while axi_rready was low, 31 expected (28 RX slots and 3 bursts in the R queue)",
                           what, u_phy.read_bursts - issued_before));
    end
  endtask

  task automatic test_backpressure();
    axi_txn full_write;
    axi_txn narrow_write;
    axi_txn partial_writes[$];
    int waited;
    int reads_before;
    wait_init();

    // Partial write with the RX full of reads held on R
    // The 48 full-burst reads fill the RX and are never taken on R. The
    // narrow write's read-modify-write must still complete, because B does
    // not wait for R.
    region_rows = {60, 61};
    region_ids = 8;
    u_axi.rready_pct = 0;
    reads_before = u_phy.read_bursts;
    for (int k = 0; k < 48; k++) begin
      u_axi.push(make_read(8'(k % 8), random_burst(), 1, 5, 1));
    end
    repeat (600) @(posedge clk_core);
    expect_reads_held(reads_before, "48 reads");
    full_write = make_write(8'd20, burst_address(62, 1, 3, 5), 1, 5, 1, 0);
    narrow_write = make_write(8'd21, burst_address(62, 2, 6, 9) + 33'd12, 0, 2, 1, 0);
    u_axi.push(full_write);
    u_axi.push(narrow_write);
    waited = 0;
    while (!(full_write.done && narrow_write.done) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!full_write.done) begin
      bench_fail("backpressure: a full write got no B in 2000 cycles while axi_rready was low");
    end
    if (!narrow_write.done) begin
      bench_fail("backpressure: a narrow write got no B in 2000 cycles while axi_rready was low, B must not wait for R");
    end

    // Many partial writes with R still held
    // Narrow and strobe-masked writes, four of them to one burst, then a
    // full write. Every B must come while the reads still wait for R.
    partial_writes.delete();
    for (int k = 0; k < 12; k++) begin
      logic [32:0] target;
      target = (k % 3 == 0) ? burst_address(63, 0, 4, 7) : burst_address(63, k % 4, k % 8, 10 + k);
      if (k % 2 == 0) begin
        partial_writes.push_back(make_write(8'(24 + k % 4), target + 33'(4 * (k % 8)), 0, 2, 1, 0));
      end else begin
        partial_writes.push_back(make_write(8'(24 + k % 4), target, 1, 5, 1, 1));
      end
    end
    partial_writes.push_back(make_write(8'd28, burst_address(63, 3, 1, 40), 1, 5, 1, 0));
    await_writes_held(partial_writes, "partial writes behind 48 reads");

    // Two more rounds of reads held on R, then narrow writes of twelve IDs
    for (int round = 0; round < 2; round++) begin
      u_axi.rready_pct = 100;
      wait_idle(5000, "reads held on R");
      u_axi.rready_pct = 0;
      reads_before = u_phy.read_bursts;
      for (int k = 0; k < 48; k++) begin
        u_axi.push(make_read(8'(k % 8), random_burst(), 1, 5, 1));
      end
      repeat (600) @(posedge clk_core);
      expect_reads_held(reads_before, $sformatf("48 reads, round %0d", round + 2));
      partial_writes.delete();
      for (int k = 0; k < 12; k++) begin
        logic [32:0] target;
        target = burst_address(64 + round, k % 4, $urandom_range(7, 0), 3 * k + round);
        partial_writes.push_back(make_write(8'(32 + k), target + 33'(4 * $urandom_range(15, 0)), 0, 2, 1, 1));
      end
      await_writes_held(partial_writes, $sformatf("narrow writes, round %0d", round + 2));
    end
    u_axi.rready_pct = 100;
    wait_idle(5000, "reads held on R");

    // all-bank refresh, patrol scrub in every gap
    u_reg.write(SCRUB_INTERVAL, 32'd16);
    u_reg.write(CTRL, 32'h0000_000B);
    region_rows = {70, 71, 72};
    region_banks = 4;
    region_groups = 8;
    region_columns = 4;
    region_ids = 16;

    // R and B held while the queues, RX slots, WB and retry log fill
    for (int round = 0; round < 2; round++) begin
      u_axi.rready_pct = 0;
      u_axi.bready_pct = 0;
      for (int k = 0; k < 48; k++) begin
        u_axi.push(make_read(8'(k % 16), random_burst(), 1, 5, 1));
      end
      for (int k = 0; k < 80; k++) begin
        u_axi.push(make_write(8'(k % 16), random_burst(), 1, 5, 1, (k % 5 == 0) ? 1 : 0));
      end
      for (int k = 0; k < 16; k++) begin
        u_axi.push(make_read(8'(k), random_burst(), 7, 5, 1));
      end
      repeat (3000) @(posedge clk_core);
      u_axi.rready_pct = round == 0 ? 100 : 30;
      u_axi.bready_pct = round == 0 ? 100 : 30;
      wait_idle(30000);
    end

    // long stretches of R and B low during random traffic
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    fork
      run_transactions(400, 40, KIND_ALL, 40);
      for (int stretch = 0; stretch < 12; stretch++) begin
        repeat (400) @(posedge clk_core);
        u_axi.rready_pct = (stretch % 2 == 0) ? 0 : 100;
        u_axi.bready_pct = (stretch % 3 == 0) ? 0 : 100;
      end

      // PHY updates that meet reads and writes still on the bus
      for (int update = 0; update < 6; update++) begin
        repeat (300 + 97 * update) @(posedge clk_core);
        u_phy.phy_update(4 + update);
      end
    join
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    wait_idle(20000);

    // A lone read to bank 1 of group 2 every other 80-cycle all-bank refresh
    // interval, with a short tRFC1, so that its ACTs step two cycles at a
    // time through every offset from the start of the PREab sequence. The
    // PREab must still wait tRAS from an ACT just before it. A read in every
    // interval would not do: an ACT that delays the PREab moves the REFab
    // and its tRFC1 over the next read. Refresh is switched off and on so
    // that the new interval starts at once, and the reads are timed from one
    // REFab.
    u_reg.write(TIMING5, 32'd16);
    u_reg.write(TIMING4, 32'h006F_0050);
    u_reg.write(CTRL, 32'h0000_0002);
    u_reg.write(CTRL, 32'h0000_000A);
    begin
      int refreshes;
      int waited;
      refreshes = u_phy.refab_count;
      waited = 0;
      while (u_phy.refab_count == refreshes && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.refab_count == refreshes) begin
        bench_fail("no REFab within 400 cycles at an 80-cycle all-bank interval");
      end
    end
    for (int offset = 0; offset < 40; offset++) begin
      repeat (162) @(posedge clk_core);
      u_axi.push(make_read(8'(offset % 16), burst_address(74 + offset % 4, 1, 2, offset), 1, 5, 1));
    end
    wait_idle(2000);

    // An ACT in the cycle that makes four refreshes owed
    // With t_refi at 0 one refresh falls due in every cycle once refresh is
    // on, and with a request queued the PREab sequence starts when four are
    // owed. Two reads to bank 1 of group 2 on two rows put the second ACT a
    // fixed time after the first, and refresh is switched on at a swept time
    // after the first ACT. At 30 cycles the second ACT falls in the cycle
    // that makes four owed, and the PREab must still wait tRAS from it.
    u_reg.write(CTRL, 32'h0000_0002);
    u_reg.write(TIMING4, 32'h006F_0000);
    for (int offset = 14; offset < 26; offset++) begin
      longint first_act;
      int waited;
      first_act = u_phy.last_act[9];
      u_axi.push(make_read(8'd1, burst_address(80, 1, 2, offset), 1, 5, 1));
      u_axi.push(make_read(8'd2, burst_address(81, 1, 2, offset), 1, 5, 1));
      waited = 0;
      while (u_phy.last_act[9] == first_act && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.last_act[9] == first_act) begin
        bench_fail("no ACT to bank 1 of group 2 within 200 cycles of two reads to it");
      end
      repeat (10 + offset) @(posedge clk_core);
      u_reg.write(CTRL, 32'h0000_000A);
      repeat (100) @(posedge clk_core);
      u_reg.write(CTRL, 32'h0000_0002);
      wait_idle(2000, "reads to bank 1 of group 2 around a refresh switched on at t_refi 0");
    end
    u_reg.write(TIMING5, 32'h0000_00FB);

    // Same-bank refresh at a t_refi of 8,200 cycles, and of 16,400 with
    // refresh_2x, which both owe one REFsb every 2,050 cycles from the top
    // bits of t_refi. Refresh is switched off first, so that nothing is owed,
    // and 800 cycles may then hold one round of four REFsb at most.
    for (int mode = 0; mode < 2; mode++) begin
      int refreshes;
      u_reg.write(TIMING4, (mode == 0) ? 32'h006F_2008 : 32'h006F_4010);
      u_reg.write(CTRL, 32'h0000_0000);
      refreshes = u_phy.refsb_count;
      u_reg.write(CTRL, (mode == 0) ? 32'h0000_0008 : 32'h0000_000C);
      repeat (800) @(posedge clk_core);
      if (u_phy.refsb_count - refreshes > 4) begin
        bench_fail($sformatf("%0d REFsb in 800 cycles at a t_refi of %0d and refresh_2x %0d, at most 4 allowed",
                             u_phy.refsb_count - refreshes, (mode == 0) ? 8200 : 16400, mode));
      end
    end

    // All-bank refresh at a t_refi of 603 with refresh_2x owes one REFab per
    // 301.5 cycles against a tRFC1 of 251, which leaves 50 cycles to open a
    // row and reach its CAS unless a REFab is postponed. Refresh is off while
    // the interval is written, so that the new one starts at once, and the
    // traffic starts after a REFab, so that it meets this pace from the first
    // request.
    u_reg.write(CTRL, 32'h0000_0000);
    u_reg.write(TIMING4, 32'h006F_025B);
    u_reg.write(CTRL, 32'h0000_000E);
    begin
      int refreshes;
      int waited;
      refreshes = u_phy.refab_count;
      waited = 0;
      while (u_phy.refab_count == refreshes && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.refab_count == refreshes) begin
        bench_fail("no REFab within 1000 cycles at a 301-cycle all-bank interval");
      end
    end
    run_transactions(16, 50, KIND_ALL, 16);
    wait_idle(4000, "all-bank refresh every 301 cycles, every accepted transaction must be answered");

    // A switch to all-bank refresh in the cycle in which a REFsb is picked,
    // or in the cycle before, at a t_refi of 500. The PREab must wait for
    // that REFsb and its tRFCsb. Refresh is switched off and on before each
    // try, so that the first REFsb is owed t_refi/4 after the write, and the
    // switch is swept over eight cycles around its pick, which a lead of 122
    // or 123 cycles meets. A short tRFC1 keeps the REFab of one try from
    // delaying the REFsb of the next.
    u_reg.write(TIMING4, 32'h006F_01F4);
    u_reg.write(TIMING5, 32'd16);
    switch_hits = 0;
    for (int lead = 118; lead < 126; lead++) begin
      int refreshes;
      int waited;
      longint switch_ack;
      u_reg.write(CTRL, 32'h0000_0000);
      u_reg.write(CTRL, 32'h0000_0008);
      repeat (lead) @(posedge clk_core);
      refreshes = u_phy.refab_count;
      u_reg.write(CTRL, 32'h0000_000A);
      switch_ack = ack_cycle;
      waited = 0;
      while (u_phy.refab_count == refreshes && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.refab_count == refreshes) begin
        bench_fail($sformatf("no REFab within 400 cycles of a switch to all-bank refresh %0d cycles after refresh was turned on",
                             lead));
      end
      count_switch(switch_ack);
    end
    check_switches("all-bank switch sweep");
    u_reg.write(TIMING5, 32'h0000_00FB);
    u_reg.write(TIMING4, 32'h006F_0CF3);
    u_reg.write(CTRL, 32'h0000_0008);

    if ($value$plusargs("switch_traffic=%d", switch_traffic)) begin
      switch_after_traffic(switch_traffic);
    end
  endtask

  // RUN: REGS
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    logic [11:0] read_only[8] = '{ID, STATUS, SCRUB_ADDR, CE_COUNT, DUE_COUNT, ERR_ADDR, MISMATCH_COUNT,
                                  RECOVERY_COUNT};
    logic [11:0] unmapped[6] = '{12'h034, 12'h038, 12'h03C, 12'h05C, 12'h100, 12'hFFC};
    logic [11:0] read_write[10] = '{TIMING0, TIMING1, TIMING2, TIMING3, TIMING4, TIMING5, DFI_TIMING,
                                    IRQ_ENABLE, SCRUB_INTERVAL, INJECT};
    logic [31:0] field_mask[10] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
                                    32'h00FF_FFFF, 32'h0000_01FF, 32'h000F_FFFF, 32'h0000_003F,
                                    32'h00FF_FFFF, 32'h0000_FFFF};

    // reset values, the first access right after reset
    expect_reg(ID, 32'h4444_5235, "ID");
    u_reg.expect_value(STATUS, 32'hFE, 32'h0, "STATUS");
    expect_reg(CTRL, 32'h0000_0008, "CTRL");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS");
    expect_reg(IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    expect_reg(SCRUB_INTERVAL, 32'h0000_1000, "SCRUB_INTERVAL");
    expect_reg(SCRUB_ADDR, 0, "SCRUB_ADDR");
    expect_reg(CE_COUNT, 0, "CE_COUNT");
    expect_reg(DUE_COUNT, 0, "DUE_COUNT");
    expect_reg(ERR_ADDR, 0, "ERR_ADDR");
    expect_reg(MISMATCH_COUNT, 0, "MISMATCH_COUNT");
    expect_reg(RECOVERY_COUNT, 0, "RECOVERY_COUNT");
    expect_reg(INJECT, 0, "INJECT");
    expect_reg(TIMING0, 32'h2A1C_0E0F, "TIMING0");
    expect_reg(TIMING1, 32'h020A_0502, "TIMING1");
    expect_reg(TIMING2, 32'h2906_0905, "TIMING2");
    expect_reg(TIMING3, 32'h0018_1203, "TIMING3");
    expect_reg(TIMING4, 32'h006F_0CF3, "TIMING4");
    expect_reg(TIMING5, 32'h0000_00FB, "TIMING5");
    expect_reg(DFI_TIMING, 32'h0001_0C0C, "DFI_TIMING");
    if (reg_irq !== 1'b0) begin
      bench_fail("reg_irq high after reset");
    end
    wait_init();
    expect_reg(STATUS, 32'h1, "STATUS after init");

    // read-write fields, with refresh off so no command uses the odd values
    u_reg.write(CTRL, 32'h0000_0000);
    expect_reg(CTRL, 32'h0000_0000, "CTRL");
    repeat (20) @(posedge clk_core);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 10; k++) begin
        logic [31:0] pattern;
        pattern = (pass == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3) & field_mask[k];
        u_reg.write(read_write[k], pattern);
        u_reg.expect_value(read_write[k], field_mask[k], pattern, "read-write field");
      end
    end
    u_reg.write(TIMING0, 32'h2A1C_0E0F);
    u_reg.write(TIMING1, 32'h020A_0502);
    u_reg.write(TIMING2, 32'h2906_0905);
    u_reg.write(TIMING3, 32'h0018_1203);
    u_reg.write(TIMING4, 32'h006F_0CF3);
    u_reg.write(TIMING5, 32'h0000_00FB);
    u_reg.write(DFI_TIMING, 32'h0001_0C0C);
    u_reg.write(IRQ_ENABLE, 32'h0000_000A);
    u_reg.write(SCRUB_INTERVAL, 32'h0000_1000);
    u_reg.write(INJECT, 32'h0000_0000);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] pattern;
      pattern = (k == 0) ? 32'hF : (k == 1) ? 32'h6 : (k == 2) ? 32'h9 : 32'h8;
      u_reg.write(CTRL, pattern);
      u_reg.expect_value(CTRL, 32'hF, pattern, "CTRL");
    end

    // unmapped addresses and read-only registers
    foreach (unmapped[k]) begin
      u_reg.access(1'b0, unmapped[k], 0, data, error);
      if (!error) begin
        bench_fail($sformatf("no reg_err on a read of unmapped 0x%03h", unmapped[k]));
      end
      u_reg.access(1'b1, unmapped[k], 32'hFFFF_FFFF, data, error);
      if (!error) begin
        bench_fail($sformatf("no reg_err on a write to unmapped 0x%03h", unmapped[k]));
      end
    end
    foreach (read_only[k]) begin
      read_reg(read_only[k], value);
      u_reg.access(1'b1, read_only[k], ~value, data, error);
      if (!error) begin
        bench_fail($sformatf("no reg_err on a write to read-only 0x%03h", read_only[k]));
      end
      if (read_only[k] != STATUS && read_only[k] != SCRUB_ADDR) begin
        expect_reg(read_only[k], value, "read-only after a write");
      end
    end

    // IRQ_STATUS is write-one-to-clear and reg_irq follows IRQ_ENABLE
    do_transaction(make_write(8'd1, burst_address(80, 1, 1, 1), 1, 5, 1, 0));
    u_phy.flip_bit(baddr_t'(burst_address(80, 1, 1, 1) >> 6), 4, 12);
    do_transaction(make_read(8'd1, burst_address(80, 1, 1, 1), 1, 5, 1));
    u_reg.expect_value(IRQ_STATUS, 32'h3F, 32'h4, "corrected only");
    if (reg_irq !== 1'b0) begin
      bench_fail("reg_irq high for an event that is not enabled");
    end
    u_reg.write(IRQ_STATUS, 32'h0000_0000);
    u_reg.expect_value(IRQ_STATUS, 32'h3F, 32'h4, "a zero write clears nothing");
    u_reg.write(IRQ_ENABLE, 32'h0000_0004);
    repeat (2) @(posedge clk_core);
    if (reg_irq !== 1'b1) begin
      bench_fail("reg_irq low for an enabled event");
    end
    u_reg.write(IRQ_STATUS, 32'h0000_0004);
    u_reg.expect_value(IRQ_STATUS, 32'h3F, 32'h0, "cleared");
    repeat (2) @(posedge clk_core);
    if (reg_irq !== 1'b0) begin
      bench_fail("reg_irq high after the event was cleared");
    end
    u_reg.write(IRQ_ENABLE, 32'h0000_000A);

    // accesses back to back
    for (int k = 0; k < 16; k++) begin
      u_reg.write(SCRUB_INTERVAL, 32'(k * 77 + 5));
      expect_reg(SCRUB_INTERVAL, 32'(k * 77 + 5), "back to back");
    end
    u_reg.write(SCRUB_INTERVAL, 32'h0000_1000);

    // scrub pace: never faster than SCRUB_INTERVAL, and it moves on
    for (int interval = 1; interval <= 3; interval++) begin
      logic [31:0] start_addr;
      longint start_cycle;
      u_reg.write(SCRUB_INTERVAL, 32'(interval));
      read_reg(SCRUB_ADDR, start_addr);
      start_cycle = cycle;
      u_reg.write(CTRL, 32'h0000_0009);
      for (int k = 0; k < 16; k++) begin
        read_reg(SCRUB_ADDR, value);
        if (value - start_addr > (cycle - start_cycle) / interval + 1) begin
          bench_fail($sformatf("SCRUB_ADDR moved %0d in %0d cycles at SCRUB_INTERVAL %0d", value - start_addr,
                               cycle - start_cycle, interval));
        end
      end
      if (value - start_addr < 4) begin
        bench_fail($sformatf("SCRUB_ADDR moved only %0d at SCRUB_INTERVAL %0d", value - start_addr, interval));
      end
      u_reg.write(CTRL, 32'h0000_0008);
      repeat (200) @(posedge clk_core);
    end
    u_reg.write(SCRUB_INTERVAL, 32'h0000_1000);

    timing_write_under_traffic();
  endtask

  // TIMING0 WRITES UNDER TRAFFIC
  // The PHY model holds every pair of commands across a write to the smaller
  // of the old and the new spacing. Each round opens a bank and writes TIMING0
  // as soon as its ACT is seen, before the PRE that closes the row again.
  // Going from t_rc 45 and t_rp 19 to t_rc 58 and t_rp 11 shortens tRP
  // under a PRE that was timed from the ACT with the old t_rp.
  task automatic timing_write_under_traffic();
    logic [31:0] settings[2] = '{32'h2D14_1309, 32'h3A10_0B0D};

    for (int round = 0; round < 8; round++) begin
      int group;
      int bank;
      int index;
      int waited;
      longint opened;
      group = round % 2;
      bank = (round / 2) % 2;
      index = 4 * group + bank;
      u_reg.write(TIMING0, settings[round % 2]);
      opened = u_phy.last_act[index];
      for (int k = 0; k < 3; k++) begin
        u_axi.push(make_read(8'(k), burst_address(3 * round + k, bank, group, k), 1, 5, 1));
      end
      waited = 0;
      while (u_phy.last_act[index] == opened && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_phy.last_act[index] == opened) begin
        bench_fail($sformatf("TIMING0 under traffic: no ACT to bank %0d of group %0d within 400 cycles",
                             bank, group));
      end
      u_reg.write(TIMING0, settings[(round + 1) % 2]);
      wait_idle(2000, "TIMING0 under traffic");
    end

    // random reads to two banks of two groups, a write at a random point
    for (int round = 0; round < 24; round++) begin
      for (int k = 0; k < 6; k++) begin
        u_axi.push(make_read(8'(k), burst_address($urandom_range(7, 0), $urandom_range(1, 0),
                                                  $urandom_range(1, 0), k), 1, 5, 1));
      end
      repeat ($urandom_range(40, 5)) @(posedge clk_core);
      u_reg.write(TIMING0, settings[(round + 1) % 2]);
    end
    wait_idle(4000, "TIMING0 under traffic");
    u_reg.write(TIMING0, 32'h2A1C_0E0F);
  endtask

  // RUN: UPSETS
  string       case_name;
  int unsigned case_errors;
  int          case_slverrs;
  int          case_rule_errors;
  logic [31:0] case_mismatches;
  logic [31:0] case_recoveries;
  int          cases_run = 0;
  int          cases_failed = 0;
  int          slverr_responses = 0;
  bit          stop_seen = 1'b0;
  longint      stop_cycle = 0;
  int          late_okays = 0;
  int          case_late_okays;

  always @(posedge clk_core) begin
    if (rst_core_n && axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rresp !== 2'b00) begin
      slverr_responses++;
    end
    if (rst_core_n && axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp !== 2'b00) begin
      slverr_responses++;
    end
  end

  // Field of a configuration word that a point 11 flip hits, with its old and new value
  function automatic string timing_field(int word, int bit_index);
    string names[5][4] = '{'{"t_rcd", "t_rp", "t_ras", "t_rc"},
                           '{"t_rrd_s", "t_rrd_l", "t_faw", "t_ccd_s"},
                           '{"t_ccd_l", "t_ccd_l_wr", "t_rtp", "t_wr"},
                           '{"t_rtw", "t_wtr_s", "t_wtr_l", "unused"},
                           '{"t_refi", "t_refi", "t_rfc_sb", "unused"}};
    int low;
    int width;
    int value;
    low = 8 * (bit_index / 8);
    width = 8;
    if (word == 4 && bit_index < 16) begin
      low = 0;
      width = 16;
    end
    value = int'((u_reg.timing_value[word] >> low) & ((32'd1 << width) - 1));
    return $sformatf("%s %0d to %0d", names[word][bit_index / 8], value, value ^ (1 << (bit_index - low)));
  endfunction

  // Traffic patterns that keep one timing rule binding
  localparam int ROW_MISSES      = 0;    // reads over all banks, every one a row miss: tRCD, tFAW
  localparam int BANK_CONFLICTS  = 1;    // reads to eight banks on eight rows: tRP, tRAS
  localparam int WRITE_CONFLICTS = 2;    // the same with writes: write recovery
  localparam int GROUP_READS     = 3;    // reads that hit one open row: tCCD_L
  localparam int GROUP_WRITES    = 4;    // the same with writes: tCCD_L_WR
  localparam int GROUP_MISSES    = 5;    // reads to the four banks of one group on eight rows: tRRD_L
  localparam int TURNAROUNDS     = 6;    // reads and writes that hit open rows: tWTR, RD to WR

  task automatic binding_traffic(int pattern);
    region_rows = {100, 101, 102, 103, 104, 105, 106, 107};
    region_banks = 4;
    region_groups = 8;
    region_columns = 1;
    traffic_kinds = KIND_BURST;
    traffic_write_pct = 0;
    traffic_limit = 16;
    case (pattern)
      BANK_CONFLICTS, WRITE_CONFLICTS: begin
        region_groups = 2;
        traffic_write_pct = (pattern == WRITE_CONFLICTS) ? 100 : 0;
      end
      GROUP_READS, GROUP_WRITES: begin
        region_rows = {100};
        region_banks = 1;
        region_groups = 1;
        region_columns = 16;
        traffic_write_pct = (pattern == GROUP_WRITES) ? 100 : 0;
      end
      GROUP_MISSES: begin
        region_groups = 1;
      end
      TURNAROUNDS: begin
        region_rows = {100};
        region_columns = 16;
        traffic_write_pct = 50;
      end
      default: begin
      end
    endcase
  endtask

  // Only the persistent bit is enabled in IRQ_ENABLE during this run, so
  // reg_irq marks a stop. The model is told at once, so that the case reports
  // the stop once rather than every SLVERR response that follows it.
  task automatic watch_stop();
    forever begin
      @(posedge clk_core);
      if (rst_core_n && reg_irq === 1'b1 && !stop_seen) begin
        stop_seen = 1'b1;
        stop_cycle = cycle;
        u_sb.model.set_stop(1);
      end
    end
  endtask

  // Responses after a stop. Beats that passed the response compare before
  // the stop may still leave with OKAY, so the check starts STOP_SETTLE cycles
  // after reg_irq. From then on every response is SLVERR with zero data, new
  // reads are held to that by the model, and the DRAM sees no command.
  localparam int STOP_SETTLE = 64;

  always @(posedge clk_core) begin
    if (rst_core_n && stop_seen && cycle - stop_cycle == 8) begin
      u_phy.no_commands = 1'b1;
    end
    if (rst_core_n && stop_seen && cycle - stop_cycle == STOP_SETTLE) begin
      u_sb.model.set_stop(2);
    end
    if (rst_core_n && stop_seen && cycle - stop_cycle > STOP_SETTLE) begin
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && (axi_rresp !== RESP_SLVERR || axi_rdata !== '0)) begin
        late_okays++;
        bench_fail($sformatf("%s: R beat of ID %0d with RRESP %0d %0d cycles after the stop, SLVERR with zero data expected",
                             case_name, axi_rid, axi_rresp, cycle - stop_cycle));
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp !== RESP_SLVERR) begin
        late_okays++;
        bench_fail($sformatf("%s: B of ID %0d with BRESP %0d %0d cycles after the stop, SLVERR expected", case_name,
                             axi_bid, axi_bresp, cycle - stop_cycle));
      end
    end
  end

  task automatic case_begin(string name);
    case_name = name;
    case_errors = bench_errors;
    case_slverrs = slverr_responses;
    case_rule_errors = u_phy.rule_errors;
    case_late_okays = late_okays;
    read_reg(MISMATCH_COUNT, case_mismatches);
    read_reg(RECOVERY_COUNT, case_recoveries);
  endtask

  task automatic arm_upset(int point, int copy, int bit_index, int lane);
    u_reg.write(INJECT, {1'b1, 15'd0, 3'(lane), 8'(bit_index), 1'(copy), 4'(point)});
  endtask

  // A point that has not fired is disarmed, so that it cannot fire in a later case.
  task automatic wait_upset(int point, int limit, output bit fired);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      read_reg(INJECT, value);
    end while (value[31] && cycle - start < limit);
    fired = !value[31];
    if (fired) begin
      cover_hit($sformatf("inject_point_%0d", point));
    end else begin
      bench_fail($sformatf("%s: INJECT.arm for point %0d still set %0d cycles after it was written, the injection never happened",
                           case_name, point, cycle - start));
      u_reg.write(INJECT, 32'h0000_0000);
    end
  endtask

  task automatic wait_rows_open(int count);
    int open;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      open = 0;
      foreach (u_phy.bank_open[bank]) begin
        open += int'(u_phy.bank_open[bank]);
      end
      waited++;
    end while (open < count && waited < 1000);
    if (open < count) begin
      bench_fail($sformatf("%s: only %0d rows open after %0d cycles of traffic, %0d wanted", case_name, open, waited,
                           count));
    end
  endtask

  task automatic drain_case();
    traffic_stop = 1'b1;
    wait_idle(10000, case_name);
    wait_recovered(case_name);
  endtask

  // The counts are judged only when the injection happened, because without
  // it they would only repeat that failure.
  task automatic case_end(bit fired, int mismatch_min, int mismatch_max, int recovery_min, int recovery_max,
                          logic [31:0] irq_required, string expected);
    logic [31:0] mismatches;
    logic [31:0] recoveries;
    logic [31:0] status;
    logic [31:0] irq;
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(RECOVERY_COUNT, recoveries);
    read_reg(STATUS, status);
    read_reg(IRQ_STATUS, irq);
    mismatches -= case_mismatches;
    recoveries -= case_recoveries;
    if (fired && (mismatches < 32'(mismatch_min) || mismatches > 32'(mismatch_max) ||
                  recoveries < 32'(recovery_min) || recoveries > 32'(recovery_max))) begin
      bench_fail($sformatf("%s: MISMATCH_COUNT rose by %0d and RECOVERY_COUNT by %0d, %s expected", case_name,
                           mismatches, recoveries, expected));
    end
    if (fired && (irq & irq_required) != irq_required) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h, bits 0x%02h expected", case_name, irq, irq_required));
    end
    if (status[2] || irq[1] || stop_seen) begin
      bench_fail($sformatf("%s: persistent fault (STATUS 0x%08h, IRQ_STATUS 0x%08h), the block must not stop",
                           case_name, status, irq));
    end
    if (slverr_responses != case_slverrs) begin
      bench_fail($sformatf("%s: %0d responses with SLVERR, no visible error expected", case_name,
                           slverr_responses - case_slverrs));
    end
    if (u_phy.rule_errors != case_rule_errors) begin
      bench_fail($sformatf("%s: %0d DRAM or DFI rule failures, none expected", case_name,
                           u_phy.rule_errors - case_rule_errors));
    end
    clear_irq();

    // a stopped block is reset, so that the next case starts clean
    if (status[2] || stop_seen) begin
      restart_core();
    end
    case_report(mismatches, recoveries);
  endtask

  task automatic restart_core();
    traffic_stop = 1'b1;
    core_reset(8);
    u_phy.no_commands = 1'b0;
    wait_init();
    u_reg.write(IRQ_ENABLE, 32'h0000_0002);
    stop_seen = 1'b0;
  endtask

  task automatic case_report(logic [31:0] mismatches, logic [31:0] recoveries);
    int unsigned errors;
    errors = bench_errors - case_errors;
    cases_run++;
    if (errors != 0) begin
      cases_failed++;
    end
    $display("upsets: %s: %s, mismatches +%0d, recoveries +%0d, at %0.3f ns", case_name,
             (errors == 0) ? "pass" : $sformatf("FAIL with %0d errors", errors), mismatches, recoveries, $realtime);
  endtask

  // A control that one copy has already acted on alone stops the block. Every
  // transaction must have been answered when this is called, and the core is
  // reset afterwards for the next case.
  task automatic case_end_stopped(bit fired, int mismatch_min, string expected);
    logic [31:0] mismatches;
    logic [31:0] recoveries;
    logic [31:0] status;
    logic [31:0] irq;
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(RECOVERY_COUNT, recoveries);
    read_reg(STATUS, status);
    read_reg(IRQ_STATUS, irq);
    mismatches -= case_mismatches;
    recoveries -= case_recoveries;
    if (fired && mismatches < 32'(mismatch_min)) begin
      bench_fail($sformatf("%s: MISMATCH_COUNT rose by %0d, %s expected", case_name, mismatches, expected));
    end
    if (fired && (!status[2] || !irq[1] || !stop_seen)) begin
      bench_fail($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%08h, reg_irq %0s, a persistent fault expected",
                           case_name, status, irq, stop_seen ? "seen" : "never seen"));
    end
    if (u_phy.rule_errors != case_rule_errors) begin
      bench_fail($sformatf("%s: %0d DRAM or DFI rule failures, none expected", case_name,
                           u_phy.rule_errors - case_rule_errors));
    end
    if (late_okays != case_late_okays) begin
      $display("    %0d OKAY responses after the stop", late_okays - case_late_okays);
    end
    clear_irq();
    restart_core();
    case_report(mismatches, recoveries);
  endtask

  // A recovery of the request compare with R held back from the injection on,
  // so that its replay runs over a log full of landed reads. The point under
  // test is armed once the recovery's PREab is on the DFI, and its next log
  // read then falls in the replay. R is held only until then, because a log
  // full of unanswered reads accepts no request.
  task automatic replay_case(int point, int bit_index);
    bit trigger_fired;
    bit fired;
    int preabs;
    int waited;
    case_begin($sformatf("point %0d bit %0d in a replay", point, bit_index));
    start_traffic();
    repeat (100) @(posedge clk_core);
    preabs = u_phy.preab_count;
    arm_upset(1, 0, 20, 0);
    u_axi.rready_pct = 0;
    wait_upset(1, 600, trigger_fired);
    waited = 0;
    while (u_phy.preab_count == preabs && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_phy.preab_count == preabs) begin
      bench_fail($sformatf("%s: no PREab within 3000 cycles of the request compare injection", case_name));
    end
    arm_upset(point, 0, bit_index, 0);
    u_axi.rready_pct = 90;
    wait_upset(point, 600, fired);
    repeat (150) @(posedge clk_core);
    drain_case();
    case_end(trigger_fired && fired, 1, 1000, 1, 2, 32'h1,
             "the request compare's recovery and at most one more");
  endtask

  // One rail of flush or hold inverted while merges or R bursts are in
  // flight. Six partial writes, or six full reads, go to six bank groups,
  // and the upset is armed a set number of cycles after the first RD of
  // them reaches the DFI. The offsets place the flush over the merged bursts
  // going into the WB, and the hold over the R beats and the RX slots that
  // they free.
  task automatic stream_rail_case(int control, int rail, int offset);
    string control_name;
    string stream_name;
    bit fired;
    int reads;
    int waited;
    control_name = (control == 0) ? "flush" : "hold";
    stream_name = (control == 0) ? "partial write stream" : "read stream";
    case_begin($sformatf("point 12 rail %0d %s, %0d cycles into a %s", rail, control_name, offset, stream_name));
    reads = u_phy.read_bursts;
    for (int k = 0; k < 6; k++) begin
      logic [32:0] addr;
      logic [31:0] strobe;
      axi_txn txn;
      addr = burst_address(98, k % 4, k, 2 * k + rail);
      if (control == 1) begin
        txn = make_read(8'(k), addr, 1, 5, 1);
      end else if (k % 2 == 0) begin
        txn = make_write(8'(k), addr + 33'(4 * k), 0, 2, 1, 0);
      end else begin
        txn = make_write(8'(k), addr, 1, 5, 1, 0);
        strobe = txn.strb[0];
        strobe[4 * k] = 1'b0;
        txn.strb[0] = strobe;
      end
      u_axi.push(txn);
    end
    waited = 0;
    while (u_phy.read_bursts == reads && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_phy.read_bursts == reads) begin
      bench_fail($sformatf("%s: no RD within 1000 cycles of the stream", case_name));
    end
    repeat (offset) @(posedge clk_core);
    arm_upset(12, rail, control, 0);
    wait_upset(12, 600, fired);
    start_traffic();
    repeat (150) @(posedge clk_core);
    drain_case();
    case_end(fired, 1, 1, 1, 1, 32'h1, "one mismatch and one recovery");
  endtask

  // One rail of hold inverted in the cycle in which the copies pick a
  // refresh command. Refresh runs at a short interval with short refresh
  // cycle times, and the block is idle when the upset is armed, so that
  // refreshes leave at a steady pace and the upset can be aimed at one. The
  // copy that was not held issues the refresh alone, and the compare cancels
  // it. Traffic before and after the upset, random or sequential, uses the
  // refresh state that the recovery must leave alike in both copies. The
  // refresh reaches the pins two cycles after its pick and the upset fires
  // five cycles after it is armed, so a lead of 7 holds one copy in the pick
  // cycle and a lead of 6 in the cycle after.
  task automatic refresh_hold_case(bit all_bank, int rail, int lead, bit sequential);
    bit fired;
    int period;
    int count;
    int waited;
    longint last;
    longint spacing;
    case_begin($sformatf("point 12 rail %0d hold %0d cycles before a %s, %s traffic", rail, lead,
                         all_bank ? "REFab" : "REFsb", sequential ? "sequential" : "random"));
    period = all_bank ? 96 : 24;
    u_reg.write(CTRL, 32'h0000_0000);
    u_reg.write(TIMING4, 32'h0028_0060);
    u_reg.write(TIMING5, 32'h0000_003C);
    u_reg.write(CTRL, all_bank ? 32'h0000_000A : 32'h0000_0008);
    refresh_traffic(sequential);
    wait_idle(4000, case_name);

    // two refreshes a period apart, then the upset ahead of the third. With
    // four owed after the traffic, each all-bank sequence waits out the last
    // REFab's tRFC1 before its PREab, so the backlog takes up to 20 periods.
    spacing = 0;
    last = 0;
    waited = 0;
    while (spacing != longint'(period) && waited < 32 * period) begin
      count = all_bank ? u_phy.refab_count : u_phy.refsb_count;
      do begin
        @(negedge clk_core);
        waited++;
      end while (count == (all_bank ? u_phy.refab_count : u_phy.refsb_count) && waited < 32 * period);
      spacing = cycle - last;
      last = cycle;
    end
    if (spacing != longint'(period)) begin
      bench_fail($sformatf("%s: no two refreshes %0d cycles apart while idle", case_name, period));
    end
    repeat (period - lead) @(posedge clk_core);
    arm_upset(12, rail, 1, 0);
    wait_upset(12, 600, fired);
    refresh_traffic(!sequential);
    drain_case();
    case_end(fired, 1, 1, 1, 1, 32'h1, "one mismatch and one recovery");
  endtask

  task automatic refresh_traffic(bit sequential);
    if (sequential) begin
      logic [32:0] base;
      base = burst_address(region_rows[0], 0, 0, 0) + 33'(512 * $urandom_range(7, 0));
      u_axi.push(make_write(8'd1, base, 15, 5, 1, 0));
      u_axi.push(make_read(8'd2, base, 15, 5, 1));
    end else begin
      run_transactions(8, 50, KIND_ALL, 8);
    end
  endtask

  // One rail of flush or hold inverted inside a recovery. The recovery is
  // started by the other copy's flush rail, which the copies ignore outside
  // a recovery, and the rail under test follows a set delay later. Over
  // landed reads that wait for R the drain is quiet and lasts a fixed time,
  // so the delays reach from its last cycles to its flush cycle.
  task automatic recovery_rail_case(int control, int rail, int delay);
    string control_name;
    bit trigger_fired;
    bit fired;
    int reads;
    int waited;
    control_name = (control == 0) ? "flush" : "hold";
    case_begin($sformatf("point 12 rail %0d %s in a recovery, %0d cycles after its start over landed reads", rail,
                         control_name, delay));
    reads = u_phy.read_bursts;
    u_axi.rready_pct = 0;
    for (int k = 0; k < 6; k++) begin
      u_axi.push(make_read(8'(k), burst_address(97, k % 4, k, 2 * k + rail + 4 * control), 1, 5, 1));
    end
    waited = 0;
    while (u_phy.read_bursts - reads < 6 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_phy.read_bursts - reads < 6) begin
      bench_fail($sformatf("%s: %0d RDs within 1000 cycles of the reads", case_name, u_phy.read_bursts - reads));
    end
    repeat (100) @(posedge clk_core);
    arm_upset(12, 1 - rail, 0, 0);
    wait_upset(12, 600, trigger_fired);
    repeat (delay) @(posedge clk_core);
    arm_upset(12, rail, control, 0);
    wait_upset(12, 600, fired);
    u_axi.rready_pct = 100;
    drain_case();
    case_end(trigger_fired && fired, 1, 1, 1, 1, 32'h1, "one mismatch and one recovery");
  endtask

  // A merge that writes nothing, with one rail of hold inverted near its
  // decision. Either a partial write P2 meets an uncorrectable old half and
  // a full write W3 to the same burst waits behind it, or a patrol scrub
  // finds nothing to correct. The upset is armed a set number of cycles after
  // the burst's RD reaches the DFI. A full write to another burst then takes
  // the WB slot that the skip freed, and must write only its own burst.
  task automatic skip_case(bit scrub, int rail, int offset);
    logic [32:0] target_addr;
    baddr_t target;
    int reads;
    int waited;
    bit fired;
    target_addr = burst_address(97, rail, offset % 8, 0);
    target = target_addr[32:6];
    case_begin($sformatf("point 12 rail %0d hold, %0d cycles after the RD of a %s", rail, offset,
                         scrub ? "scrub with nothing to correct" : "partial write over an uncorrectable half"));
    if (scrub) begin
      reads = u_phy.read_bursts;
      u_reg.write(SCRUB_INTERVAL, 32'd64);
      u_reg.write(CTRL, 32'h0000_0009);
    end else begin
      do_transaction(make_write(8'd1, target_addr, 1, 5, 1, 0));
      u_phy.flip_bit(target, 2, 0);
      u_phy.flip_bit(target, 2, 9);
      u_sb.model.dram_poison(target, 2);
      reads = u_phy.reads_of(target);
      u_axi.push(make_write(8'd2, target_addr + 33'd4, 0, 2, 1, 0));
      u_axi.push(make_write(8'd3, target_addr, 1, 5, 1, 0));
    end
    waited = 0;
    while ((scrub ? u_phy.read_bursts : u_phy.reads_of(target)) == reads && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited == 2000) begin
      bench_fail($sformatf("%s: no RD within 2000 cycles", case_name));
    end
    repeat (offset) @(posedge clk_core);
    arm_upset(12, rail, 1, 0);
    wait_upset(12, 600, fired);
    if (scrub) begin
      u_reg.write(CTRL, 32'h0000_0008);
    end else begin
      // P2 answers SLVERR
      case_slverrs++;
    end
    u_axi.push(make_write(8'd4, burst_address(97, 2 + rail, offset % 8, 1), 1, 5, 1, 0));
    drain_case();

    // a stop must have settled in the model before the core reset
    repeat (STOP_SETTLE + 8) @(posedge clk_core);
    case_end(fired, 1, 1, 1, 1, 32'h1, "one mismatch and one recovery");
  endtask

  task automatic test_upsets();
    int capture_bits[2][3] = '{'{30, 54, 255}, '{5, 54, 55}};
    int data_bits[2][3] = '{'{0, 131, 255}, '{64, 200, 255}};
    int staging_bits[2][2] = '{'{41, 234}, '{121, 196}};
    int flips[15][3] = '{'{0, 3, ROW_MISSES}, '{0, 1, ROW_MISSES}, '{0, 11, BANK_CONFLICTS},
                         '{0, 9, BANK_CONFLICTS}, '{0, 20, BANK_CONFLICTS}, '{0, 18, BANK_CONFLICTS},
                         '{1, 19, ROW_MISSES}, '{1, 10, GROUP_MISSES}, '{2, 2, GROUP_READS},
                         '{2, 11, GROUP_WRITES}, '{2, 29, WRITE_CONFLICTS}, '{2, 27, WRITE_CONFLICTS},
                         '{3, 12, TURNAROUNDS}, '{3, 20, TURNAROUNDS}, '{3, 0, TURNAROUNDS}};
    string controls[6] = '{"flush", "hold", "stopped", "request accept", "response taken", "replay request"};
    int traffic_bits[3][2] = '{'{0, 5}, '{7, 40}, '{0, 6}};
    int replay_bits[3] = '{2, 58, 5};
    string copies = "AB";
    int stream_first[2] = '{20, 20};   // flush, hold
    int stream_last[2] = '{26, 25};
    int flush_first = 56;   // from the recovery's trigger to its flush cycle
    int flush_last = 57;
    int skip_first = 19;           // cycles after the RD, over the skip
    int skip_last = 22;
    bit fired;
    bit all_fired;
    error_limit = 300;
    wait_init();
    u_reg.write(IRQ_ENABLE, 32'h0000_0002);
    fork
      watch_stop();
    join_none
    region_rows = {90, 91, 92, 93};
    region_banks = 4;
    region_groups = 8;
    region_columns = 2;
    region_ids = 8;
    traffic_limit = 10;
    u_axi.rready_pct = 90;
    u_axi.bready_pct = 90;

    // captured AW, AR and W entries, full bursts then a partial mix
    for (int point = 8; point <= 10; point++) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int k = 0; k < 3; k++) begin
          int bit_index;
          bit_index = (point == 10) ? data_bits[copy][k] : capture_bits[copy][k];
          traffic_kinds = (k == 0) ? KIND_FULL : KIND_ALL;
          case_begin($sformatf("point %0d copy %s bit %0d", point, copies.substr(copy, copy), bit_index));
          start_traffic();
          repeat (100) @(posedge clk_core);
          arm_upset(point, copy, bit_index, 0);

          // Point 10 waits for a beat with the chosen byte's strobe, which
          // the mixed traffic may not send in time.
          if (point == 10) begin
            u_axi.push(make_write(8'd5, random_burst(), 1, 5, 1, 0));
          end
          wait_upset(point, 600, fired);
          repeat (150) @(posedge clk_core);
          drain_case();
          case_end(fired, 0, 1000, 0, 1, 32'h0, "at most one recovery");
        end
      end
      check_dram();
    end
    traffic_kinds = KIND_ALL;

    // Configuration flips that shorten one timing each, under the traffic
    // that keeps that rule binding. A block that used the flipped value in
    // both copies for the cycles until scrub repairs the word would issue a
    // command too early here. Each case flips its bit three times, because
    // the window before the repair is only about ten cycles.
    foreach (flips[k]) begin
      logic [31:0] value;
      int word;
      int bit_index;
      word = flips[k][0];
      bit_index = flips[k][1];
      binding_traffic(flips[k][2]);
      if (traffic_stop) begin
        start_traffic();
      end
      repeat (200) @(posedge clk_core);
      case_begin($sformatf("point 11 TIMING%0d bit %0d (%s)", word, bit_index, timing_field(word, bit_index)));
      all_fired = 1'b1;
      for (int flip = 0; flip < 3; flip++) begin
        arm_upset(11, 0, bit_index, word);
        wait_upset(11, 600, fired);
        all_fired &= fired;
        repeat (40) @(posedge clk_core);
        read_reg(TIMING0 + 12'(4 * word), value);
        if (fired && value !== u_reg.timing_value[word]) begin
          bench_fail($sformatf("%s: TIMING%0d reads 0x%08h after scrub, 0x%08h programmed", case_name, word, value,
                               u_reg.timing_value[word]));
        end
      end
      case_end(all_fired, 0, 0, 0, 0, 32'h20, "no mismatch and no recovery");
    end
    traffic_stop = 1'b1;
    wait_idle(10000, "point 11");
    check_dram();
    region_rows = {90, 91, 92, 93};
    region_banks = 4;
    region_groups = 8;
    region_columns = 2;
    traffic_kinds = KIND_ALL;
    traffic_limit = 10;
    traffic_write_pct = 50;

    // Two-rail controls. Flush and hold are inverted with rows open and are
    // rolled back by one recovery. Stopped, accept, taken and replay have
    // already acted in one copy, so the block stops and any response from the
    // upset on may be SLVERR. The replay request only fires in a replay, here
    // that of a lane fault, whose own mismatch is counted too.
    for (int control = 0; control < 6; control++) begin
      for (int rail = 0; rail < 2; rail++) begin
        case_begin($sformatf("point 12 rail %0d %s", rail, controls[control]));
        start_traffic();
        repeat (150) @(posedge clk_core);
        if (control <= 1) begin
          wait_rows_open(6);
        end else begin
          u_sb.model.set_stop(1);
        end
        arm_upset(12, rail, control, 0);
        if (control == 5) begin
          lane_reset(1 + 2 * rail, 20);
          wait_upset(12, 3000, fired);
        end else begin
          wait_upset(12, 600, fired);
        end
        repeat (150) @(posedge clk_core);
        if (control <= 1) begin
          drain_case();
          case_end(fired, 1, 1, 1, 1, 32'h1, "one mismatch and one recovery");
        end else begin
          traffic_stop = 1'b1;
          wait_idle(10000, case_name);
          case_end_stopped(fired, (control == 5) ? 2 : 1,
                           (control == 5) ? "the lane fault and the rail mismatch" : "the rail mismatch");
        end
      end
    end
    check_dram();

    // retry log read index, read pipeline and stored WB slot or write flag
    for (int point = 13; point <= 15; point++) begin
      for (int k = 0; k < 2; k++) begin
        case_begin($sformatf("point %0d bit %0d", point, traffic_bits[point - 13][k]));
        start_traffic();
        repeat (100) @(posedge clk_core);
        arm_upset(point, 0, traffic_bits[point - 13][k], 0);
        wait_upset(point, 600, fired);
        repeat (150) @(posedge clk_core);
        drain_case();
        case_end(fired, 0, 1000, 0, 1, 32'h0, "at most one recovery");
      end
      replay_case(point, replay_bits[point - 13]);
      check_dram();
    end

    // Point 10 on a full write among partial writes, which hold their staging
    // slots until they are merged. Every half of the partial writes has a
    // strobe on the flipped byte, and the recovery merges them again, so a
    // rewrite that reached any slot but the failing one would show there. The
    // full write comes second or third, which puts its failing half in slot 2
    // or 4, and each case flips another byte.
    for (int copy = 0; copy < 2; copy++) begin
      for (int position = 1; position <= 2; position++) begin
        int bit_index;
        bit_index = staging_bits[copy][position - 1];
        case_begin($sformatf("point 10 copy %s bit %0d, full write %0d among partial writes",
                             copies.substr(copy, copy), bit_index, position + 1));
        for (int k = 0; k < 5; k++) begin
          axi_txn txn;
          logic [31:0] strobe;
          if (k == position) begin
            repeat (12) @(posedge clk_core);
            arm_upset(10, copy, bit_index, 0);
          end
          txn = make_write(8'(k), burst_address(94 + copy, k % 4, 2 * k + position, position), 1, 5, 1, 0);
          if (k != position) begin
            strobe = txn.strb[1];
            strobe[31] = 1'b0;
            txn.strb[1] = strobe;
          end
          u_axi.push(txn);
        end
        wait_upset(10, 600, fired);
        repeat (150) @(posedge clk_core);
        drain_case();
        case_end(fired, 0, 1000, 0, 1, 32'h0, "at most one recovery");
      end
    end
    check_dram();

    // flush and hold over merges and R bursts
    traffic_stop = 1'b1;
    u_axi.rready_pct = 100;
    for (int control = 0; control < 2; control++) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int offset = stream_first[control]; offset <= stream_last[control]; offset++) begin
          stream_rail_case(control, rail, offset);
        end
      end
    end
    check_dram();

    // hold rail in the pick cycle of a refresh and in the cycle after
    for (int all_bank = 0; all_bank < 2; all_bank++) begin
      refresh_hold_case(1'(all_bank), 0, 7, 1'b1);
      refresh_hold_case(1'(all_bank), 1, 7, 1'b0);
      refresh_hold_case(1'(all_bank), all_bank, 6, 1'(all_bank));
    end
    u_reg.write(CTRL, 32'h0000_0000);
    u_reg.write(TIMING4, 32'h006F_0CF3);
    u_reg.write(TIMING5, 32'h0000_00FB);
    u_reg.write(CTRL, 32'h0000_0008);

    // flush and hold in the last cycles of a drain and in its flush cycle
    for (int control = 0; control < 2; control++) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int delay = flush_first; delay <= flush_last; delay++) begin
          recovery_rail_case(control, rail, delay);
        end
      end
    end
    check_dram();

    // merges that write nothing
    for (int scrub = 0; scrub < 2; scrub++) begin
      for (int offset = skip_first; offset <= skip_last; offset++) begin
        skip_case(1'(scrub), offset % 2, offset);
      end
    end
    check_dram();

    $display("upsets: %0d of %0d cases passed", cases_run - cases_failed, cases_run);
  endtask

  // RUN: TRAFFIC
  // Random traffic over sixteen bursts, eleven of them in one row, from six
  // IDs, at 12 to 14 transactions outstanding.
  logic [32:0] pool_bursts[$];
  int          pool_limit = 12;
  int          pool_pushed = 0;
  int          items_run = 0;
  int          items_failed = 0;
  int unsigned item_errors;
  int          item_rule_errors;
  int unsigned run_seed = 1;
  bit          hold_only;
  int          item_seeds[7] = '{3011, 17, 52, 31, 14, 72, 32};
  int          hold_upsets = 3;           // per hold rail item
  int          stream_transactions = 60;  // random ones before the streams
  int          stream_count = 8;          // 4 KB transactions per stream
  string       stream_only = "";

  function automatic void pick_pool();
    int row;
    row = $urandom_range(4000, 200);
    pool_bursts.delete();
    while (pool_bursts.size() < 16) begin
      logic [32:0] addr;
      bit taken;
      addr = burst_address((pool_bursts.size() < 11) ? row : row + $urandom_range(6, 1), $urandom_range(3, 0),
                           $urandom_range(7, 0), $urandom_range(7, 0));
      taken = 1'b0;
      foreach (pool_bursts[k]) begin
        taken |= (pool_bursts[k] == addr);
      end
      if (!taken) begin
        pool_bursts.push_back(addr);
      end
    end
  endfunction

  // About a fifth narrow, a tenth WRAP, one in twelve FIXED and 3% with a
  // size or burst type that the block must refuse.
  function automatic axi_txn pool_txn(bit write);
    logic [32:0] base;
    logic [32:0] addr;
    int pick;
    int size;
    int len;
    int burst;
    int style;
    axi_txn txn;
    base = pool_bursts[$urandom_range(pool_bursts.size() - 1, 0)];
    pick = $urandom_range(99, 0);
    burst = 1;
    if (pick < 3) begin
      size = (pick == 2) ? 5 : 6 + pick;
      burst = (pick == 2) ? 3 : 1;
      addr = base;
      len = $urandom_range(1, 0);
    end else if (pick < 23) begin
      size = $urandom_range(4, 0);
      addr = base + 33'(($urandom_range(63, 0) >> size) << size);
      len = $urandom_range(7, 0);
    end else if (pick < 33) begin
      size = $urandom_range(5, 2);
      len = (2 << $urandom_range(2, 0)) - 1;
      addr = base + 33'(($urandom_range(63, 0) >> size) << size);
      burst = 2;
    end else if (pick < 41) begin
      size = $urandom_range(5, 0);
      addr = base + 33'($urandom_range(63, 0));
      len = $urandom_range(3, 0);
      burst = 0;
    end else begin
      size = 5;
      addr = base + 33'(($urandom_range(3, 0) == 0) ? $urandom_range(63, 0) : 32 * $urandom_range(1, 0));
      len = $urandom_range(7, 0);
    end
    if (burst == 1 && size <= 5) begin
      len = clamp_len(addr, len, size);
    end
    if (!write) begin
      return make_read(8'($urandom_range(5, 0)), addr, len, size, burst);
    end
    style = $urandom_range(9, 0);
    style = (style < 6) ? 0 : (style < 9) ? 1 : 2;
    txn = make_write(8'($urandom_range(5, 0)), addr, len, size, burst, style);
    if ($urandom_range(7, 0) == 0) begin
      txn.strb[$urandom_range(len, 0)] = '0;
    end
    return txn;
  endfunction

  task automatic pool_traffic();
    while (!traffic_stop) begin
      if (rst_core_n && u_axi.outstanding() < pool_limit) begin
        u_axi.push(pool_txn($urandom_range(1, 0)));
        pool_pushed++;
      end
      @(posedge clk_core);
    end
  endtask

  // New ready rates, depth and lane phases. Each lane is moved to a drawn
  // offset from the core edge rather than by a drawn step, so that the phases
  // do not depend on how long the items before took.
  task automatic shake_traffic();
    real period_ps;
    u_axi.rready_pct = $urandom_range(100, 60);
    u_axi.bready_pct = $urandom_range(100, 60);
    pool_limit = $urandom_range(14, 12);
    period_ps = period_ns * 1000.0;
    for (int lane = 0; lane < 5; lane++) begin
      real offset_ps;
      real jump_ps;
      offset_ps = (u_phy.lane_rise[lane] - period_ns / 2.0) * 1000.0;
      jump_ps = real'($urandom_range(int'(period_ps) - 1, 0)) - offset_ps;
      jump_ps -= $floor(jump_ps / period_ps) * period_ps;
      u_phy.phase_jump_ps[lane] = int'(jump_ps);
    end
  endtask

  // Each item draws from its own seed, so that it sees the same traffic
  // whatever the items before it did.
  task automatic item_begin(string name, int item);
    void'($urandom(run_seed * 1000 + 32'(item_seeds[item])));
    case_name = name;
    item_errors = bench_errors;
    item_rule_errors = u_phy.rule_errors;
    $display("traffic: %s at %0.3f ns", name, $realtime);
  endtask

  task automatic item_end();
    int unsigned errors;
    if (stop_seen) begin
      bench_fail($sformatf("%s: persistent fault at cycle %0d, the block must not stop", case_name, stop_cycle));
    end
    if (u_phy.rule_errors != item_rule_errors) begin
      bench_fail($sformatf("%s: %0d DRAM or DFI rule failures, none expected", case_name,
                           u_phy.rule_errors - item_rule_errors));
    end
    check_dram();
    errors = bench_errors - item_errors;
    items_run++;
    if (errors != 0) begin
      items_failed++;
    end
    $display("traffic: %s: %s at %0.3f ns", case_name, (errors == 0) ? "pass" : $sformatf("FAIL with %0d errors", errors),
             $realtime);
    restart_core();
  endtask

  // Waits until RECOVERY_COUNT reaches its expected value and the block is
  // out of recovery. A stop ends the wait at once.
  task automatic wait_recovery_count(logic [31:0] expected, int limit);
    logic [31:0] recoveries;
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_reg(RECOVERY_COUNT, recoveries);
      read_reg(STATUS, status);
    end while ((recoveries < expected || status[1]) && !status[2] && cycle - start < limit);
  endtask

  // Upsets under traffic, each followed by its recovery and twenty more
  // transactions. The first two items invert the hold rail of a random copy
  // at point 12, without and with patrol scrub. The third steps through
  // points 1 to 4 with a random copy and bit. MISMATCH_COUNT and
  // RECOVERY_COUNT must rise by exactly one per upset.
  task automatic upsets_under_traffic(int item);
    string names[3] = '{"hold rail upsets", "hold rail upsets with patrol scrub", "points 1 to 4 with patrol scrub"};
    int counts[3] = '{hold_upsets, hold_upsets, 3};
    int widths[5] = '{0, 32, 64, 256, 256};
    string name;
    bit scrub;
    bit hold;
    int upsets;
    logic [31:0] base_mismatches;
    logic [31:0] base_recoveries;
    logic [31:0] mismatches;
    logic [31:0] recoveries;
    logic [31:0] status;
    int done;
    int counted;
    bit fired;
    name = names[item];
    scrub = (item > 0);
    hold = (item < 2);
    upsets = counts[item];
    item_begin(name, item);
    pick_pool();
    if (scrub) begin
      u_reg.write(SCRUB_INTERVAL, $urandom_range(24, 4));
      u_reg.write(CTRL, 32'h0000_0009);
    end
    read_reg(MISMATCH_COUNT, base_mismatches);
    read_reg(RECOVERY_COUNT, base_recoveries);
    shake_traffic();
    traffic_stop = 1'b0;
    fork
      pool_traffic();
    join_none
    repeat (200) @(posedge clk_core);

    done = 0;
    counted = 0;
    for (int upset = 0; upset < upsets && !stop_seen; upset++) begin
      int point;
      int copy;
      int bit_index;
      int pushed;
      repeat ($urandom_range(30, 0)) @(posedge clk_core);
      copy = $urandom_range(1, 0);
      point = hold ? 12 : 1 + upset % 4;
      bit_index = hold ? 1 : $urandom_range(widths[point] - 1, 0);
      u_reg.write(INJECT, {1'b1, 15'd0, 3'd0, 8'(bit_index), 1'(copy), 4'(point)});
      wait_upset(point, 2000, fired);
      if (!fired) begin
        break;
      end
      done++;
      wait_recovery_count(base_recoveries + 32'(done), 6000);
      pushed = pool_pushed;
      while (pool_pushed - pushed < 20 && !stop_seen) begin
        @(posedge clk_core);
      end
      read_reg(MISMATCH_COUNT, mismatches);
      read_reg(RECOVERY_COUNT, recoveries);
      if (mismatches - base_mismatches != 32'(done) || recoveries - base_recoveries != 32'(done)) begin
        bench_fail($sformatf("%s: MISMATCH_COUNT +%0d and RECOVERY_COUNT +%0d after upset %0d (point %0d copy %0d bit %0d), one each per upset expected",
                             name, mismatches - base_mismatches, recoveries - base_recoveries, done, point, copy,
                             bit_index));
        base_mismatches = mismatches - 32'(done);
        base_recoveries = recoveries - 32'(done);
      end
      shake_traffic();
    end

    // A state left in one copy can bring a mismatch up to a few refresh
    // intervals later, so traffic runs on for a while.
    repeat (1000) @(posedge clk_core);
    traffic_stop = 1'b1;
    wait_idle(10000, name);
    read_reg(MISMATCH_COUNT, mismatches);
    read_reg(RECOVERY_COUNT, recoveries);
    read_reg(STATUS, status);
    $display("traffic: %s: %0d upsets, MISMATCH_COUNT +%0d, RECOVERY_COUNT +%0d, STATUS 0x%08h", name, done,
             mismatches - base_mismatches, recoveries - base_recoveries, status);
    if (mismatches - base_mismatches != 32'(done) || recoveries - base_recoveries != 32'(done)) begin
      bench_fail($sformatf("%s: MISMATCH_COUNT +%0d and RECOVERY_COUNT +%0d at the end, %0d each expected", name,
                           mismatches - base_mismatches, recoveries - base_recoveries, done));
    end
    if (status[2:1] != 2'b00) begin
      bench_fail($sformatf("%s: STATUS 0x%08h at the end, neither stopped nor recovering expected", name, status));
    end
    item_end();
  endtask

  // Full-burst reads held on R, then partial writes to other bursts. Every
  // partial write must be answered while axi_rready is still low.
  task automatic writes_under_held_reads(int rounds);
    logic [32:0] read_bursts[$];
    axi_txn writes[$];
    item_begin("partial writes while R is held", 3);
    for (int round = 0; round < rounds; round++) begin
      int answered;
      int waited;
      region_rows = {300 + 2 * round, 301 + 2 * round};
      region_banks = 4;
      region_groups = 8;
      region_columns = 8;
      u_axi.rready_pct = 0;
      u_axi.bready_pct = 100;
      read_bursts.delete();
      for (int k = 0; k < 48; k++) begin
        read_bursts.push_back(random_burst());
        u_axi.push(make_read(8'(k % 8), read_bursts[k], 1, 5, 1));
      end
      repeat (600) @(posedge clk_core);

      writes.delete();
      while (writes.size() < 12) begin
        logic [32:0] addr;
        bit taken;
        axi_txn txn;
        logic [31:0] strobe;
        addr = random_burst();
        taken = 1'b0;
        foreach (read_bursts[k]) begin
          taken |= (read_bursts[k] == addr);
        end
        foreach (writes[k]) begin
          taken |= (writes[k].addr[32:6] == addr[32:6]);
        end
        if (taken) begin
          continue;
        end
        addr += 33'(4 * $urandom_range(15, 0));
        txn = make_write(8'(16 + writes.size()), addr, 0, 2, 1, 0);
        strobe = txn.strb[0];
        strobe &= {8{4'($urandom_range(15, 1))}};
        txn.strb[0] = strobe;
        writes.push_back(txn);
        u_axi.push(txn);
      end
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        answered = 0;
        foreach (writes[k]) begin
          answered += int'(writes[k].done);
        end
      end while (answered < 12 && waited < 2000);
      $display("traffic: round %0d, %0d of 12 partial writes answered while axi_rready was low", round, answered);
      if (answered < 12) begin
        bench_fail($sformatf("%s: %0d of 12 partial writes got no B in %0d cycles while axi_rready was low, B must not wait for R",
                             case_name, 12 - answered, waited));
      end
      u_axi.rready_pct = 100;
      wait_idle(10000, case_name);
      foreach (writes[k]) begin
        u_axi.push(make_read(8'(k % 8), {writes[k].addr[32:6], 6'd0}, 1, 5, 1));
      end
      wait_idle(5000, case_name);
    end
    item_end();
  endtask

  // Random traffic, an idle gap, then a sequential write stream and a read
  // stream of it, each at one 64-byte burst per two cycles at most.
  task automatic traffic_streams(int item, int transactions, int streams, bit reads);
    logic [32:0] base;
    longint span;
    real rate;
    int gap;
    item_begin($sformatf("streams after random traffic, seed %0d", item_seeds[item]), item);
    region_rows = {500, 501};
    region_banks = 1;
    region_groups = 8;
    region_columns = 3;
    region_ids = 8;
    u_axi.rready_pct = 50;
    u_axi.bready_pct = 50;
    run_transactions(transactions, 50, KIND_ALL, 16);
    wait_idle(20000, case_name);
    gap = $urandom_range(600, 50);
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    repeat (gap) @(posedge clk_core);
    base = 33'($urandom_range((1 << 21) - streams - 1, 0)) << 12;

    for (int write = 1; write >= (reads ? 0 : 1); write--) begin
      if ((stream_only == "read" && write) || (stream_only == "write" && !write)) begin
        continue;
      end
      u_phy.measure_start();
      for (int t = 0; t < streams; t++) begin
        if (write) begin
          u_axi.push(make_write(8'(t % 16), base + (33'(t) << 12), 127, 5, 1, 0));
        end else begin
          u_axi.push(make_read(8'(t % 16), base + (33'(t) << 12), 127, 5, 1));
        end
      end
      wait_idle(40000, case_name);
      span = write ? u_phy.write_span() : u_phy.read_span();
      if ((write ? u_phy.write_bursts : u_phy.read_bursts) != 64 * streams) begin
        bench_fail($sformatf("%s: the %0s stream issued %0d %0s commands for %0d bursts", case_name,
                             write ? "write" : "read", write ? u_phy.write_bursts : u_phy.read_bursts,
                             write ? "WR" : "RD", 64 * streams));
      end
      rate = 100.0 * real'(span) / real'(64 * streams);
      $display("traffic: %0s stream from 0x%09h after %0d idle cycles, %0d cycles for %0d bursts, %0.2f cycles x100 per burst",
               write ? "write" : "read", base, gap, span, 64 * streams, rate);
      if (span < 0 || rate > 200.0) begin
        bench_fail($sformatf("%s: %0s stream at %0.2f cycles x100 per burst, above the limit of 200", case_name,
                             write ? "write" : "read", rate));
      end
    end
    region_ids = 16;
    item_end();
  endtask

  task automatic test_traffic();
    int only_item;
    error_limit = 200;
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("seed_hold=%d", item_seeds[0]));
    void'($value$plusargs("seed_hold_scrub=%d", item_seeds[1]));
    void'($value$plusargs("seed_points=%d", item_seeds[2]));
    void'($value$plusargs("seed_held_r=%d", item_seeds[3]));
    void'($value$plusargs("seed_streams=%d", item_seeds[4]));
    void'($value$plusargs("hold_upsets=%d", hold_upsets));
    void'($value$plusargs("stream_transactions=%d", stream_transactions));
    void'($value$plusargs("streams=%d", stream_count));
    void'($value$plusargs("stream_only=%s", stream_only));
    wait_init();
    u_reg.write(IRQ_ENABLE, 32'h0000_0002);
    fork
      watch_stop();
    join_none

    // The upset items come last, because a failing one can end the run.
    // With +hold_only the run keeps only the items up to the first hold
    // item, so that a draw of it at another +seed costs little.
    hold_only = $test$plusargs("hold_only");

    // One item alone
    if ($value$plusargs("item=%d", only_item)) begin
      case (only_item)
        0, 1, 2: upsets_under_traffic(only_item);
        3:       writes_under_held_reads(1);
        4, 5, 6: traffic_streams(only_item, stream_transactions, stream_count, 1'b1);
        default: bench_fail($sformatf("traffic: no item %0d", only_item));
      endcase
      $display("traffic: %0d of %0d items passed", items_run - items_failed, items_run);
      return;
    end

    writes_under_held_reads(1);
    // The draw of item 6 (item seed 32) misses in its write stream, so its read
    // stream is left out to save run time.
    for (int item = 4; item < (hold_only ? 5 : 7); item++) begin
      traffic_streams(item, stream_transactions, stream_count, item != 6);
    end
    for (int item = 0; item < (hold_only ? 1 : 3); item++) begin
      upsets_under_traffic(item);
    end
    $display("traffic: %0d of %0d items passed", items_run - items_failed, items_run);
  endtask

  // SEQUENCE
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    region_rows = {1, 2};
    rst_core_n = 1'b0;
    lane_rst_n = '0;

    // Power-on. The reset synchronizers start in any state, so test_mode
    // holds every domain in reset from the first edge until they have
    // flushed; otherwise the RTL's checks judge the state before any reset.
    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    repeat (5) @(posedge clk_core);
    lane_rst_n = '1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("run %s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     test_workload();
      "lanes":        test_lanes();
      "ordering":     test_ordering();
      "partial":      test_partial();
      "ecc":          test_ecc();
      "faults":       test_faults();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      // The read latency goes first, on registers at their reset values.
      "regs": begin
        test_latency();
        test_regs();
      end
      "upsets":       test_upsets();
      "traffic":      test_traffic();
      default:        bench_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
