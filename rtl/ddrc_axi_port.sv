// AXI pin registers, captured once for each copy, and the R and B queues.
module ddrc_axi_port
  import ddrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [7:0]          axi_awid,
  input  logic [32:0]         axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [255:0]        axi_wdata,
  input  logic [31:0]         axi_wstrb,
  input  logic                axi_wlast,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  output logic [7:0]          axi_bid,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  input  logic [7:0]          axi_arid,
  input  logic [32:0]         axi_araddr,
  input  logic [7:0]          axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  output logic [7:0]          axi_rid,
  output logic [255:0]        axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic                aw_valid_a,
  output ddrc_pkg::axi_addr_t aw_a,
  output logic                aw_valid_b,
  output ddrc_pkg::axi_addr_t aw_b,
  output logic                w_valid_a,
  output ddrc_pkg::axi_w_t    w_a,
  output logic                w_valid_b,
  output ddrc_pkg::axi_w_t    w_b,
  output logic                ar_valid_a,
  output ddrc_pkg::axi_addr_t ar_a,
  output logic                ar_valid_b,
  output ddrc_pkg::axi_addr_t ar_b,
  input  logic                resp_load,
  input  ddrc_pkg::resp_t     resp,
  output logic [3:0]          r_space,
  output logic                b_space,
  output logic [3:0]          r_space_b,     // rail B for copy B
  output logic                b_space_b
);

  localparam int R_DEPTH  = 7;
  localparam int R_BUFFER = R_DEPTH - 1;   // entries behind the output register

  typedef struct packed {
    logic [7:0]   id;
    logic [255:0] data;
    logic [1:0]   resp;
    logic         last;
  } r_beat_t;

  typedef struct packed {
    logic [7:0]   id;
    logic [255:0] data;
    logic [1:0]   resp;
  } r_head_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] resp;
  } b_beat_t;

  // READY OUTPUTS
  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= resp_load & resp.aw_ready;
      w_ready_q  <= resp_load & resp.w_ready;
      ar_ready_q <= resp_load & resp.ar_ready;
    end
  end

  assign axi_awready = aw_ready_q;
  assign axi_wready  = w_ready_q;
  assign axi_arready = ar_ready_q;

  // PIN VALUES WITH PARITY
  axi_addr_t aw_pin;
  axi_addr_t ar_pin;
  axi_w_t    w_pin;

  always_comb begin
    aw_pin.id     = axi_awid;
    aw_pin.addr   = axi_awaddr;
    aw_pin.len    = axi_awlen;
    aw_pin.size   = axi_awsize;
    aw_pin.burst  = axi_awburst;
    aw_pin.parity = ^{axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
  end

  always_comb begin
    ar_pin.id     = axi_arid;
    ar_pin.addr   = axi_araddr;
    ar_pin.len    = axi_arlen;
    ar_pin.size   = axi_arsize;
    ar_pin.burst  = axi_arburst;
    ar_pin.parity = ^{axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  end

  logic [31:0] w_parity;

  for (genvar i = 0; i < 32; i++) begin : g_parity
    assign w_parity[i] = ^axi_wdata[8*i +: 8];
  end

  always_comb begin
    w_pin.data   = axi_wdata;
    w_pin.strb   = axi_wstrb;
    w_pin.last   = axi_wlast;
    w_pin.parity = w_parity;
  end

  // CAPTURE FOR COPY A
  // Each copy has its own capture registers and clock gates, marked keep so
  // that synthesis never merges the two copies' registers, which would
  // remove the redundancy. Test enables are tied low here and joined to
  // scan_en when the scan flops are swapped in.
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = axi_awvalid & aw_ready_q;
  assign w_take  = axi_wvalid & w_ready_q;
  assign ar_take = axi_arvalid & ar_ready_q;

  logic      aw_valid_a_q;
  logic      w_valid_a_q;
  logic      ar_valid_a_q;
  axi_addr_t aw_a_q;
  axi_w_t    w_a_q;
  axi_addr_t ar_a_q;
  logic      aw_clk_a;
  logic      w_clk_a;
  logic      ar_clk_a;

  (* keep *)
  ddrc_clock_gate u_aw_gate_a (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (1'b0),
    .gclk        (aw_clk_a)
  );

  (* keep *)
  ddrc_clock_gate u_w_gate_a (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (1'b0),
    .gclk        (w_clk_a)
  );

  (* keep *)
  ddrc_clock_gate u_ar_gate_a (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (1'b0),
    .gclk        (ar_clk_a)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_a_q <= 1'b0;
      w_valid_a_q  <= 1'b0;
      ar_valid_a_q <= 1'b0;
    end else begin
      aw_valid_a_q <= aw_take;
      w_valid_a_q  <= w_take;
      ar_valid_a_q <= ar_take;
    end
  end

  (* keep *)
  always_ff @(posedge aw_clk_a) begin
    aw_a_q <= aw_pin;
  end

  (* keep *)
  always_ff @(posedge w_clk_a) begin
    w_a_q <= w_pin;
  end

  (* keep *)
  always_ff @(posedge ar_clk_a) begin
    ar_a_q <= ar_pin;
  end

  // CAPTURE FOR COPY B
  logic      aw_valid_b_q;
  logic      w_valid_b_q;
  logic      ar_valid_b_q;
  axi_addr_t aw_b_q;
  axi_w_t    w_b_q;
  axi_addr_t ar_b_q;
  logic      aw_clk_b;
  logic      w_clk_b;
  logic      ar_clk_b;

  (* keep *)
  ddrc_clock_gate u_aw_gate_b (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (1'b0),
    .gclk        (aw_clk_b)
  );

  (* keep *)
  ddrc_clock_gate u_w_gate_b (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (1'b0),
    .gclk        (w_clk_b)
  );

  (* keep *)
  ddrc_clock_gate u_ar_gate_b (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (1'b0),
    .gclk        (ar_clk_b)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_b_q <= 1'b0;
      w_valid_b_q  <= 1'b0;
      ar_valid_b_q <= 1'b0;
    end else begin
      aw_valid_b_q <= aw_take;
      w_valid_b_q  <= w_take;
      ar_valid_b_q <= ar_take;
    end
  end

  (* keep *)
  always_ff @(posedge aw_clk_b) begin
    aw_b_q <= aw_pin;
  end

  (* keep *)
  always_ff @(posedge w_clk_b) begin
    w_b_q <= w_pin;
  end

  (* keep *)
  always_ff @(posedge ar_clk_b) begin
    ar_b_q <= ar_pin;
  end

  assign aw_valid_a = aw_valid_a_q;
  assign aw_a       = aw_a_q;
  assign w_valid_a  = w_valid_a_q;
  assign w_a        = w_a_q;
  assign ar_valid_a = ar_valid_a_q;
  assign ar_a       = ar_a_q;
  assign aw_valid_b = aw_valid_b_q;
  assign aw_b       = aw_b_q;
  assign w_valid_b  = w_valid_b_q;
  assign w_b        = w_b_q;
  assign ar_valid_b = ar_valid_b_q;
  assign ar_b       = ar_b_q;

  // R QUEUE
  // The output register is the head. Beats that arrive while it is busy wait
  // in a ring of six entries behind it. Seven entries are what one beat per
  // cycle needs, because a free entry reaches the R builder as r_space one
  // cycle later and the beat that it lets through is pushed five cycles
  // after that.
  // Ring writes do not wait for the compare result: a beat that is not
  // pushed only writes a free entry. Every ring entry and the head have a
  // clock gate of their own in place of a load multiplexer.
  // axi_rready reaches only the head's gate enable and the pointers: a ring
  // entry is written on every beat (a beat that goes straight to the head
  // writes a free entry of an empty ring; as before, the R builder offers a
  // beat only against r_space, so no beat meets a full ring with the head
  // held), and the head's data
  // multiplexer follows the ring alone, since the head loads only when it is
  // free, and then from the ring whenever the ring holds a beat. The 256 data
  // selects and the ring's gates were on axi_rready's path before.
  r_beat_t                          r_in;
  r_beat_t                          r_ring_out;
  r_head_t                          r_head_next;
  r_head_t                          r_head_q;
  logic                             r_head_valid_q;
  r_beat_t [R_BUFFER-1:0]           r_ring_q;
  logic [2:0]                       r_read_q;
  logic [2:0]                       r_write_q;
  logic [2:0]                       r_count_q;
  logic                             r_push;
  logic                             r_pop;
  logic                             r_head_free;
  logic                             r_ring_empty;
  logic                             r_to_head;
  logic                             r_to_ring;
  logic                             r_from_ring;
  logic                             r_head_load;
  logic                             r_head_clk;

  assign r_in.id   = resp.r_id;
  assign r_in.data = resp.r_data;
  assign r_in.resp = resp.r_resp;
  assign r_in.last = resp.r_last;

  assign r_push       = resp_load & resp.r_valid;
  assign r_pop        = r_head_valid_q & axi_rready;
  assign r_head_free  = !r_head_valid_q | axi_rready;
  assign r_ring_empty = (r_count_q == 3'd0);
  assign r_from_ring  = r_head_free & !r_ring_empty;
  assign r_to_head    = r_head_free & r_ring_empty;
  assign r_to_ring    = !r_to_head;
  assign r_head_load  = r_from_ring | (r_to_head & resp.r_valid);

  function automatic logic [2:0] ring_next(input logic [2:0] index);
    return (index == 3'(R_BUFFER - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      r_head_valid_q <= 1'b0;
      r_read_q       <= '0;
      r_write_q      <= '0;
      r_count_q      <= '0;
    end else begin
      r_head_valid_q <= (r_head_valid_q & !axi_rready) | !r_ring_empty | r_push;
      if (r_from_ring) begin
        r_read_q <= ring_next(r_read_q);
      end
      if (r_push && r_to_ring) begin
        r_write_q <= ring_next(r_write_q);
      end
      r_count_q <= r_count_q + 3'(r_push & r_to_ring) - 3'(r_from_ring);
    end
  end

  for (genvar i = 0; i < R_BUFFER; i++) begin : g_ring
    logic    entry_clk;
    r_beat_t entry_q;

    ddrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (resp.r_valid & (r_write_q == 3'(i))),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= r_in;
    end

    assign r_ring_q[i] = entry_q;
  end

  assign r_ring_out = r_ring_q[r_read_q];

  always_comb begin
    if (!r_ring_empty) begin
      r_head_next.id   = r_ring_out.id;
      r_head_next.data = r_ring_out.data;
      r_head_next.resp = r_ring_out.resp;
    end else begin
      r_head_next.id   = r_in.id;
      r_head_next.data = r_in.data;
      r_head_next.resp = r_in.resp;
    end
  end

  ddrc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (r_head_load),
    .test_enable (1'b0),
    .gclk        (r_head_clk)
  );

  always_ff @(posedge r_head_clk) begin
    r_head_q <= r_head_next;
  end

  // RLAST is reset on its own, so that it is never unknown at the pin
  logic r_head_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_head_last_q <= 1'b0;
    end else if (r_head_load) begin
      r_head_last_q <= !r_ring_empty ? r_ring_out.last : r_in.last;
    end
  end

  assign axi_rvalid = r_head_valid_q;
  assign axi_rid    = r_head_q.id;
  assign axi_rdata  = r_head_q.data;
  assign axi_rresp  = r_head_q.resp;
  assign axi_rlast  = r_head_last_q;

  // B QUEUE
  b_beat_t b_in;
  b_beat_t b_head_q;
  b_beat_t b_spare_q;
  logic    b_head_valid_q;
  logic    b_spare_valid_q;
  logic    b_push;
  logic    b_head_free;
  logic    b_to_head;

  assign b_in.id   = resp.b_id;
  assign b_in.resp = resp.b_resp;

  assign b_push      = resp_load & resp.b_valid;
  assign b_head_free = !b_head_valid_q | axi_bready;
  assign b_to_head   = b_head_free & !b_spare_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_head_valid_q  <= 1'b0;
      b_spare_valid_q <= 1'b0;
    end else begin
      b_head_valid_q  <= (b_head_valid_q & !axi_bready) | b_spare_valid_q | b_push;
      b_spare_valid_q <= (b_spare_valid_q & !b_head_free) | (b_push & !b_to_head);
    end
  end

  always_ff @(posedge clk) begin
    if (b_head_free && b_spare_valid_q) begin
      b_head_q <= b_spare_q;
    end else if (b_to_head && resp.b_valid) begin
      b_head_q <= b_in;
    end
    if (resp.b_valid && !b_to_head && (b_head_free || !b_spare_valid_q)) begin
      b_spare_q <= b_in;
    end
  end

  assign axi_bvalid = b_head_valid_q;
  assign axi_bid    = b_head_q.id;
  assign axi_bresp  = b_head_q.resp;

  // SPACE FOR THE COPIES
  // Free entries after this cycle's pushes and pops. A copy subtracts the
  // beats that it has in flight and not yet had taken.
  logic [3:0] r_used_next;
  logic [1:0] b_used_next;

  assign r_used_next = 4'(r_head_valid_q) + 4'(r_count_q) + 4'(r_push) - 4'(r_pop);
  assign b_used_next = 2'(b_head_valid_q) + 2'(b_spare_valid_q) + 2'(b_push)
                     - 2'(b_head_valid_q & axi_bready);

  // Rail B is held inverted, so that synthesis cannot merge it with rail A
  (* keep *) logic [3:0] r_space_b_n_q;
  (* keep *) logic       b_space_b_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_space       <= 4'(R_DEPTH);
      b_space       <= 1'b1;
      r_space_b_n_q <= ~4'(R_DEPTH);
      b_space_b_n_q <= 1'b0;
    end else begin
      r_space       <= 4'(R_DEPTH) - r_used_next;
      b_space       <= (b_used_next != 2'd2);
      r_space_b_n_q <= ~(4'(R_DEPTH) - r_used_next);
      b_space_b_n_q <= (b_used_next == 2'd2);
    end
  end

  assign r_space_b = ~r_space_b_n_q;
  assign b_space_b = !b_space_b_n_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(r_push && r_count_q == 3'(R_BUFFER) && !r_from_ring));
      assert (!(b_push && b_spare_valid_q && !b_head_free));
    end
  end

endmodule
