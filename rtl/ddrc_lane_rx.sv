// Lane receive: capture registers, RX memory write port and Gray pointers.
module ddrc_lane_rx
  import ddrc_pkg::*;
(
  input  logic             rclk,
  input  logic             rst_n_pin,
  input  logic             test_mode,
  input  logic [63:0]      rddata,
  input  logic             rddata_valid,
  input  logic             clk,
  output logic [PTR_W-1:0] wptr_gray,
  input  logic [RX_SLOTS-1:0][RX_SLOT_W-1:0] rd_slot,
  output logic             in_reset,
  output logic             error,
  input  logic             ptr_reset_req,
  input  logic [PTR_W-1:0] ptr_reset_target,
  output logic             ptr_reset_ack,
  input  logic             ren,
  input  logic [5:0]       raddr,
  output logic [63:0]      rdata
);

  // LANE RESET
  logic lane_rst;

  ddrc_reset_sync u_reset_sync (
    .clk       (rclk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  // The reset comes from the pin in scan and from the synchronizer otherwise,
  // so it is registered once more before it crosses into the core.
  logic in_reset_q;

  always_ff @(posedge rclk) begin
    in_reset_q <= lane_rst;
  end

  // CAPTURE
  logic [63:0] capture_data_q;
  logic        capture_valid_q;

  always_ff @(posedge rclk) begin
    capture_data_q <= rddata;
  end

  always_ff @(posedge rclk) begin
    if (lane_rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= rddata_valid;
    end
  end

  // POINTER RESET FROM THE CORE
  // The target is a Gray pointer that the core holds from before the request
  // rises until the acknowledge has fallen. The pointers load it on every
  // lane cycle of the request, so a target bit that resolves a cycle late
  // only delays the acknowledge.
  logic             reset_req_sync;
  logic             reset_ack_q;
  logic [PTR_W-1:0] target_gray;
  logic [PTR_W-1:0] target_bin;

  ddrc_sync u_reset_req_sync (
    .clk (rclk),
    .d   (ptr_reset_req),
    .q   (reset_req_sync)
  );

  ddrc_sync #(
    .WIDTH (PTR_W)
  ) u_target_sync (
    .clk (rclk),
    .d   (ptr_reset_target),
    .q   (target_gray)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_target
    assign target_bin[i] = ^(target_gray >> i);
  end

  // WRITE POINTERS
  logic [PTR_W-1:0] wr_bin_a_q;
  logic [PTR_W-1:0] wr_bin_b_q;  // second copy, compared every lane cycle
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_q;
  logic             error_q;
  logic             pointers_agree;
  logic             write_word;

  assign pointers_agree = wr_bin_a_q == wr_bin_b_q;
  assign wr_bin_next    = wr_bin_a_q + 1'b1;
  assign write_word     = capture_valid_q && pointers_agree && !error_q && !reset_req_sync;

  (* keep *)
  always_ff @(posedge rclk) begin
    if (reset_req_sync) begin
      wr_bin_a_q <= target_bin;
    end else if (write_word) begin
      wr_bin_a_q <= wr_bin_next;
    end
  end

  (* keep *)
  always_ff @(posedge rclk) begin
    if (reset_req_sync) begin
      wr_bin_b_q <= target_bin;
    end else if (write_word) begin
      wr_bin_b_q <= wr_bin_b_q + 1'b1;
    end
  end

  // Kept, or synthesis merges its top bit into wr_bin_a_q and the crossing
  // constraints lose that bit.
  (* keep *)
  always_ff @(posedge rclk) begin
    if (reset_req_sync) begin
      wr_gray_q <= target_gray;
    end else if (write_word) begin
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    if (reset_req_sync) begin
      error_q <= 1'b0;
    end else if (!pointers_agree) begin
      error_q <= 1'b1;
    end
  end

  // The acknowledge waits for the loaded Gray pointer, so it reaches the
  // core at least one lane cycle after the new pointer does.
  always_ff @(posedge rclk) begin
    reset_ack_q <= reset_req_sync && wr_gray_q == target_gray;
  end

  // RX MEMORY
  // Each burst goes to the RX slot that its RD took, from the core's table.
  ddrc_ram_rx u_ram (
    .wclk  (rclk),
    .wen   (write_word),
    .waddr ({rd_slot[wr_bin_a_q[RX_SLOT_W:1]], wr_bin_a_q[0]}),
    .wdata (capture_data_q),
    .rclk  (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // CROSSINGS INTO THE CORE
  ddrc_sync #(
    .WIDTH (PTR_W)
  ) u_wr_ptr_sync (
    .clk (clk),
    .d   (wr_gray_q),
    .q   (wptr_gray)
  );

  ddrc_sync u_in_reset_sync (
    .clk (clk),
    .d   (in_reset_q),
    .q   (in_reset)
  );

  ddrc_sync u_error_sync (
    .clk (clk),
    .d   (error_q),
    .q   (error)
  );

  ddrc_sync u_ack_sync (
    .clk (clk),
    .d   (reset_ack_q),
    .q   (ptr_reset_ack)
  );

endmodule
