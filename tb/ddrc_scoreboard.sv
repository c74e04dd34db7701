// Checks every AXI handshake at the pins against the reference model.
`timescale 1ns/1ps
module ddrc_scoreboard
  import ddrc_pkg::*;
  import ddrc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   awid,
  input  logic [32:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [7:0]   arid,
  input  logic [32:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready
);

  ddrc_model model;
  longint    cycle = 0;
  bit        was_in_reset = 1'b0;
  bit        r_held = 1'b0;
  logic [7:0]   r_held_id;
  logic [255:0] r_held_data;
  logic [1:0]   r_held_resp;
  logic         r_held_last;
  bit        b_held = 1'b0;
  logic [7:0] b_held_id;
  logic [1:0] b_held_resp;
  logic [7:0] last_r_id;
  bit        last_r_open = 1'b0;

  bit        verbose = 1'b0;

  initial begin
    model = new();
    verbose = $test$plusargs("verbose");
  end

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (!rst_n) begin
      if (!was_in_reset) begin
        model.reset();
      end
      was_in_reset = 1'b1;
      r_held = 1'b0;
      b_held = 1'b0;
      last_r_open = 1'b0;
    end else begin
      was_in_reset = 1'b0;

      // response payload stable until taken
      if (r_held && (!rvalid || rid !== r_held_id || rdata !== r_held_data || rresp !== r_held_resp ||
                     rlast !== r_held_last)) begin
        bench_fail("AXI: R payload changed or rvalid fell before rready");
      end
      if (b_held && (!bvalid || bid !== b_held_id || bresp !== b_held_resp)) begin
        bench_fail("AXI: B payload changed or bvalid fell before bready");
      end
      r_held = rvalid && !rready;
      r_held_id = rid;
      r_held_data = rdata;
      r_held_resp = rresp;
      r_held_last = rlast;
      b_held = bvalid && !bready;
      b_held_id = bid;
      b_held_resp = bresp;

      // AR is handled before B and R before W, so that an event of the same
      // cycle never counts as earlier.
      if (verbose) begin
        if (arvalid && arready) begin
          $display("%0.3f ns: AR ID %0d 0x%09h len %0d size %0d burst %0d", $realtime, arid, araddr, arlen, arsize,
                   arburst);
        end
        if (awvalid && awready) begin
          $display("%0.3f ns: AW ID %0d 0x%09h len %0d size %0d burst %0d", $realtime, awid, awaddr, awlen, awsize,
                   awburst);
        end
        if (wvalid && wready) begin
          $display("%0.3f ns: W strb %08h last %0b data %064h", $realtime, wstrb, wlast, wdata);
        end
        if (rvalid && rready) begin
          $display("%0.3f ns: R ID %0d resp %0d last %0b data %064h", $realtime, rid, rresp, rlast, rdata);
        end
        if (bvalid && bready) begin
          $display("%0.3f ns: B ID %0d resp %0d", $realtime, bid, bresp);
        end
      end
      if (arvalid && arready) begin
        model.axi_ar(arid, araddr, arlen, arsize, arburst);
        if (awvalid && awready) begin
          cover_hit("aw_ar_same_cycle");
        end
      end
      if (rvalid && rready) begin
        if (last_r_open && rid != last_r_id) begin
          cover_hit("r_id_switch_mid_transaction");
        end
        model.axi_r(rid, rdata, rresp, rlast);
        last_r_id = rid;
        last_r_open = !rlast;
      end
      if (bvalid && bready) begin
        model.axi_b(bid, bresp);
      end
      if (wvalid && wready) begin
        model.axi_w(wdata, wstrb, wlast);
      end
      if (awvalid && awready) begin
        model.axi_aw(awid, awaddr, awlen, awsize, awburst);
      end

      // stalls seen at the pins
      if (wvalid && !wready) begin
        cover_hit("w_stall");
        if (model.w_order.size() == 0) begin
          cover_hit("w_waits_for_aw");
        end
      end
      if (arvalid && !arready) begin
        cover_hit("ar_stall");
      end
      if (awvalid && !awready) begin
        cover_hit("aw_stall");
      end
      if (rvalid && !rready) begin
        cover_hit("r_backpressure");
      end
      if (bvalid && !bready) begin
        cover_hit("b_backpressure");
      end
    end
  end

endmodule
