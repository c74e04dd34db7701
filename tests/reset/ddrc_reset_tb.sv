// Four-state reset check: no control output is unknown once every reset has acted.
`timescale 1ns/1ps
module ddrc_reset_tb;

  logic clk_core = 1'b0;
  logic [4:0] rclk = '0;
  logic rst_core_n = 1'b0;
  logic [4:0] rst_lane_n = '0;
  logic dfi_init_complete = 1'b0;
  int errors = 0;
  int cycle = 0;

  // CLOCKS
  always #0.588 clk_core = ~clk_core;
  always #0.590 rclk[0] = ~rclk[0];
  always #0.585 rclk[1] = ~rclk[1];
  always #0.593 rclk[2] = ~rclk[2];
  always #0.581 rclk[3] = ~rclk[3];
  always #0.596 rclk[4] = ~rclk[4];

  // CONTROL OUTPUTS
  wire axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast;
  wire reg_ack, reg_err, reg_irq;
  wire dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3;
  wire dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_rddata_en_p2, dfi_rddata_en_p3;
  wire [3:0] wrdata_en_l0, wrdata_en_l1, wrdata_en_ecc, wrdata_en_l2, wrdata_en_l3;
  wire dfi_reset_n, dfi_init_start, dfi_ctrlupd_req, dfi_phyupd_ack, dfi_dram_clk_disable;

  wire [41:0] control = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         reg_ack, reg_err, reg_irq,
                         dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3,
                         dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_rddata_en_p2, dfi_rddata_en_p3,
                         wrdata_en_l0, wrdata_en_l1, wrdata_en_ecc, wrdata_en_l2, wrdata_en_l3,
                         dfi_reset_n, dfi_init_start, dfi_ctrlupd_req, dfi_phyupd_ack, dfi_dram_clk_disable,
                         axi_rlast};

  ddrc dut (
    .rclk_l0 (rclk[0]), .rst_l0_n (rst_lane_n[0]), .dfi_rddata_l0 (64'd0), .dfi_rddata_valid_l0 (1'b0),
    .dfi_wrdata_l0 (), .dfi_wrdata_en_l0 (wrdata_en_l0), .scan_in_l0 (1'b0), .scan_out_l0 (),
    .rclk_l1 (rclk[1]), .rst_l1_n (rst_lane_n[1]), .dfi_rddata_l1 (64'd0), .dfi_rddata_valid_l1 (1'b0),
    .dfi_wrdata_l1 (), .dfi_wrdata_en_l1 (wrdata_en_l1), .scan_in_l1 (1'b0), .scan_out_l1 (),
    .rclk_ecc (rclk[4]), .rst_ecc_n (rst_lane_n[4]), .dfi_rddata_ecc (64'd0), .dfi_rddata_valid_ecc (1'b0),
    .dfi_wrdata_ecc (), .dfi_wrdata_en_ecc (wrdata_en_ecc), .scan_in_ecc (1'b0), .scan_out_ecc (),
    .rclk_l2 (rclk[2]), .rst_l2_n (rst_lane_n[2]), .dfi_rddata_l2 (64'd0), .dfi_rddata_valid_l2 (1'b0),
    .dfi_wrdata_l2 (), .dfi_wrdata_en_l2 (wrdata_en_l2), .scan_in_l2 (1'b0), .scan_out_l2 (),
    .rclk_l3 (rclk[3]), .rst_l3_n (rst_lane_n[3]), .dfi_rddata_l3 (64'd0), .dfi_rddata_valid_l3 (1'b0),
    .dfi_wrdata_l3 (), .dfi_wrdata_en_l3 (wrdata_en_l3), .scan_in_l3 (1'b0), .scan_out_l3 (),
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .dfi_address_p0 (), .dfi_address_p1 (), .dfi_address_p2 (), .dfi_address_p3 (),
    .dfi_cs_n_p0 (dfi_cs_n_p0), .dfi_cs_n_p1 (dfi_cs_n_p1), .dfi_cs_n_p2 (dfi_cs_n_p2), .dfi_cs_n_p3 (dfi_cs_n_p3),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0), .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata_en_p2 (dfi_rddata_en_p2), .dfi_rddata_en_p3 (dfi_rddata_en_p3),
    .dfi_reset_n (dfi_reset_n), .dfi_init_start (dfi_init_start), .dfi_ctrlupd_req (dfi_ctrlupd_req),
    .dfi_phyupd_ack (dfi_phyupd_ack), .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .dfi_init_complete (dfi_init_complete), .dfi_ctrlupd_ack (1'b0), .dfi_phyupd_req (1'b0), .dfi_phyupd_type (2'd0),
    .axi_awid (8'd0), .axi_awaddr (33'd0), .axi_awlen (8'd0), .axi_awsize (3'd5), .axi_awburst (2'd1),
    .axi_awlock (1'b0), .axi_awcache (4'd0), .axi_awprot (3'd0), .axi_awqos (4'd0),
    .axi_awvalid (1'b0), .axi_awready (axi_awready),
    .axi_wdata (256'd0), .axi_wstrb (32'd0), .axi_wlast (1'b0), .axi_wvalid (1'b0), .axi_wready (axi_wready),
    .axi_bid (), .axi_bresp (), .axi_bvalid (axi_bvalid), .axi_bready (1'b1),
    .axi_arid (8'd0), .axi_araddr (33'd0), .axi_arlen (8'd0), .axi_arsize (3'd5), .axi_arburst (2'd1),
    .axi_arlock (1'b0), .axi_arcache (4'd0), .axi_arprot (3'd0), .axi_arqos (4'd0),
    .axi_arvalid (1'b0), .axi_arready (axi_arready),
    .axi_rid (), .axi_rdata (), .axi_rresp (), .axi_rlast (axi_rlast), .axi_rvalid (axi_rvalid), .axi_rready (1'b1),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (10'd0), .reg_wdata (32'd0),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (), .reg_irq (reg_irq),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out ()
  );

  // RESET SEQUENCE
  initial begin
    repeat (12) @(posedge clk_core);
    rst_lane_n = '1;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    dfi_init_complete = 1'b1;
    repeat (400) @(posedge clk_core);
    if (errors == 0) begin
      $display("RESET X CHECK PASS: %0d control outputs known for 400 cycles after reset", $bits(control));
    end else begin
      $display("RESET X CHECK FAIL: %0d unknown control values", errors);
    end
    $finish;
  end

  // Checked from the fourth core edge after the reset pin rises
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      cycle = cycle + 1;
    end
    if (cycle > 3 && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("unknown control output at cycle %0d: %b", cycle, control);
      end
    end
  end

endmodule
