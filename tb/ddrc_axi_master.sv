// AXI4 master that drives queued transactions and collects their responses.
`timescale 1ns/1ps
module ddrc_axi_master
  import ddrc_pkg::*;
  import ddrc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [7:0]   awid,
  output logic [32:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awlock,
  output logic         awvalid,
  input  logic         awready,

  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,

  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,

  output logic [7:0]   arid,
  output logic [32:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arlock,
  output logic         arvalid,
  input  logic         arready,

  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  // CONTROLS FROM THE TESTBENCH
  int aw_gap_pct = 0;      // chance of an idle cycle before the next address
  int w_gap_pct = 0;
  int ar_gap_pct = 0;
  int rready_pct = 100;    // chance that rready is high in a cycle
  int bready_pct = 100;

  // QUEUES
  axi_txn aw_queue[$];
  axi_txn w_queue[$];
  axi_txn ar_queue[$];
  txn_list wait_b[256];
  txn_list wait_r[256];
  axi_txn aw_current;
  axi_txn w_current;
  axi_txn ar_current;
  int     w_beat = 0;
  int     aw_hold = 0;
  int     in_flight = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      wait_b[i] = new();
      wait_r[i] = new();
    end
    aw_current = null;
    w_current = null;
    ar_current = null;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awlock = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arlock = 1'b0;
  end

  function automatic void push(axi_txn txn);
    in_flight++;
    if (txn.write) begin
      aw_queue.push_back(txn);
      w_queue.push_back(txn);
    end else begin
      ar_queue.push_back(txn);
    end
  endfunction

  function automatic int outstanding();
    return in_flight;
  endfunction

  // A core reset drops every transaction not yet answered
  function automatic void abort_all();
    foreach (aw_queue[k]) begin
      aw_queue[k].dropped = 1'b1;
    end
    foreach (ar_queue[k]) begin
      ar_queue[k].dropped = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      txn_list list;
      list = wait_b[i];
      foreach (list.items[k]) begin
        axi_txn txn;
        txn = list.items[k];
        txn.dropped = 1'b1;
      end
      list = wait_r[i];
      foreach (list.items[k]) begin
        axi_txn txn;
        txn = list.items[k];
        txn.dropped = 1'b1;
      end
      wait_b[i] = new();
      wait_r[i] = new();
    end
    if (aw_current != null) begin
      aw_current.dropped = 1'b1;
    end
    if (ar_current != null) begin
      ar_current.dropped = 1'b1;
    end
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    aw_current = null;
    w_current = null;
    ar_current = null;
    w_beat = 0;
    in_flight = 0;
  endfunction

  // Open transactions, for the report of a hang
  function automatic void describe_open();
    int shown;
    shown = 0;
    for (int i = 0; i < 256; i++) begin
      txn_list list;
      list = wait_r[i];
      foreach (list.items[k]) begin
        if (shown < 12) begin
          $display("    open: read ID %0d 0x%09h len %0d size %0d burst %0d, %0d beats taken", i,
                   list.items[k].addr, list.items[k].len, list.items[k].size, list.items[k].burst,
                   list.items[k].rdata.size());
        end
        shown++;
      end
      list = wait_b[i];
      foreach (list.items[k]) begin
        if (shown < 12) begin
          $display("    open: write ID %0d 0x%09h len %0d size %0d burst %0d, no B", i, list.items[k].addr,
                   list.items[k].len, list.items[k].size, list.items[k].burst);
        end
        shown++;
      end
    end
    $display("    %0d accepted and open, %0d AW, %0d W and %0d AR not yet accepted", shown,
             aw_queue.size() + (aw_current != null), w_queue.size() + (w_current != null),
             ar_queue.size() + (ar_current != null));
  endfunction

  task automatic wait_done(axi_txn txn);
    while (!txn.done && !txn.dropped) begin
      @(posedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end else begin

      // responses taken in this cycle
      if (bvalid && bready) begin
        txn_list list;
        list = wait_b[bid];
        if (list.items.size() > 0) begin
          axi_txn txn;
          txn = list.items.pop_front();
          txn.resp = bresp;
          txn.done = 1'b1;
          in_flight--;
        end
      end
      if (rvalid && rready) begin
        txn_list list;
        list = wait_r[rid];
        if (list.items.size() > 0) begin
          axi_txn txn;
          txn = list.items[0];
          txn.rdata.push_back(rdata);
          txn.rresp.push_back(rresp);
          if (rresp != RESP_OKAY) begin
            txn.resp = rresp;
          end
          if (rlast) begin
            void'(list.items.pop_front());
            txn.done = 1'b1;
            in_flight--;
          end
        end
      end
      bready <= ($urandom_range(99, 0) < bready_pct);
      rready <= ($urandom_range(99, 0) < rready_pct);

      // write address
      if (awvalid && awready) begin
        txn_list list;
        list = wait_b[aw_current.id];
        aw_current.accepted = 1'b1;
        list.items.push_back(aw_current);
        aw_current = null;
      end
      if (aw_current == null && aw_queue.size() > 0 && $urandom_range(99, 0) >= aw_gap_pct) begin
        aw_current = aw_queue.pop_front();
        aw_hold = aw_current.aw_delay;
      end
      if (aw_current != null && aw_hold > 0) begin
        aw_hold--;
        awvalid <= 1'b0;
      end else if (aw_current != null) begin
        awvalid <= 1'b1;
        awid <= aw_current.id;
        awaddr <= aw_current.addr;
        awlen <= aw_current.len;
        awsize <= aw_current.size;
        awburst <= aw_current.burst;
        awlock <= aw_current.lock;
      end else begin
        awvalid <= 1'b0;
      end

      // write data
      if (wvalid && wready) begin
        w_beat++;
        if (w_beat > int'(w_current.len)) begin
          w_current = null;
          w_beat = 0;
        end
      end
      if (w_current == null && w_queue.size() > 0) begin
        w_current = w_queue.pop_front();
        w_beat = 0;
      end
      if (w_current != null && (wvalid && !wready || $urandom_range(99, 0) >= w_gap_pct)) begin
        wvalid <= 1'b1;
        wdata <= w_current.data[w_beat];
        wstrb <= w_current.strb[w_beat];
        wlast <= (w_beat == int'(w_current.len));
      end else begin
        wvalid <= 1'b0;
      end

      // read address
      if (arvalid && arready) begin
        txn_list list;
        list = wait_r[ar_current.id];
        ar_current.accepted = 1'b1;
        list.items.push_back(ar_current);
        ar_current = null;
      end
      if (ar_current == null && ar_queue.size() > 0 && $urandom_range(99, 0) >= ar_gap_pct) begin
        ar_current = ar_queue.pop_front();
      end
      if (ar_current != null) begin
        arvalid <= 1'b1;
        arid <= ar_current.id;
        araddr <= ar_current.addr;
        arlen <= ar_current.len;
        arsize <= ar_current.size;
        arburst <= ar_current.burst;
        arlock <= ar_current.lock;
      end else begin
        arvalid <= 1'b0;
      end
    end
  end

endmodule
