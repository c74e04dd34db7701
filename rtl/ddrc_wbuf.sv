// Write buffer: five lane memories, slot check and SEC correction on the read-out.
module ddrc_wbuf
  import ddrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0]          inject,
  output logic                 inject_done,
  input  logic                 wb_load,
  input  wb_write_t            wb,
  input  logic [WB_SLOT_W-1:0] wb_slot_b,
  output logic                 slot_fault,
  output logic                 wb_written,
  output logic [WB_SLOT_W-1:0] wb_written_slot,
  output logic                 wb_written_half,
  output logic                 wb_written_skip,     // a merge skip, nothing written
  output logic                 wb_written_b,        // rail B for copy B
  output logic [WB_SLOT_W-1:0] wb_written_slot_b,
  output logic                 wb_written_half_b,
  output logic                 wb_written_skip_b,
  input  logic                 rd_valid,
  input  logic [WB_SLOT_W-1:0] rd_slot,
  input  logic                 rd_half,
  input  logic [BADDR_W-1:0]   rd_addr,
  output logic [CW_W-1:0]      rd_data,
  output logic                 rd_ce,
  output logic [BADDR_W-1:0]   rd_ce_addr     // burst of the corrected word, with rd_ce
);

  localparam logic [3:0] INJECT_POINT = 4'd5;

  // WRITE STAGE
  // The data registers load on the valid bit of the compared word and not on
  // wb_load, which keeps the 320-bit compare off their enables.
  logic                 wr_valid_q;
  logic [WB_SLOT_W-1:0] wr_slot_q;
  logic [WB_SLOT_W-1:0] wr_slot_b_q;
  logic                 wr_half_q;
  logic                 wr_skip_q;
  logic [CW_W-1:0]      wr_data_q;
  logic                 wr_go;
  logic                 wr_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wb_load && wb.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb.valid) begin
      wr_slot_q   <= wb.slot;
      wr_slot_b_q <= wb_slot_b;
      wr_half_q   <= wb.half;
      wr_skip_q   <= wb.skip;
      wr_data_q   <= wb.data;
    end
  end

  // Both copies' slots must still agree after the compare, so that an upset
  // slot register never overwrites another burst. A half dropped here is
  // reported as a write data mismatch.
  assign wr_go      = wr_valid_q && wr_slot_q == wr_slot_b_q;
  assign slot_fault = wr_valid_q && wr_slot_q != wr_slot_b_q;
  assign wr_en      = wr_go && !wr_skip_q;

  // WORD INJECTION
  // The flip is applied whenever armed, because the memory ignores its data
  // while wen is low. That keeps the slot compare off the data path. The
  // arm bit, lane and bit index are registered here, next to the memories,
  // so the injection register in ddrc_regs reaches the write data only
  // through a flop; all three lag the register by one cycle alike.
  logic       inject_armed;
  logic       inject_go;
  logic       inject_taken_q;
  logic       inject_done_q;
  logic       inject_point_q;
  logic [2:0] inject_lane_q;
  logic [5:0] inject_bit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_point_q <= 1'b0;
    end else begin
      inject_point_q <= inject[31] && inject[3:0] == INJECT_POINT;
    end
  end

  always_ff @(posedge clk) begin
    inject_lane_q <= inject[15:13];
    inject_bit_q  <= inject[10:5];
  end

  assign inject_armed = inject_point_q && !inject_taken_q;
  assign inject_go    = inject_armed && wr_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken_q <= 1'b0;
      inject_done_q  <= 1'b0;
    end else begin
      inject_taken_q <= inject[31] && (inject_taken_q || inject_go);
      inject_done_q  <= inject_go;
    end
  end

  assign inject_done = inject_done_q;

  // WRITE REPORT
  logic                 wb_written_q;
  logic [WB_SLOT_W-1:0] wb_written_slot_q;
  logic                 wb_written_half_q;
  logic                 wb_written_skip_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_written_q <= 1'b0;
    end else begin
      wb_written_q <= wr_go;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_go) begin
      wb_written_slot_q <= wr_slot_q;
      wb_written_half_q <= wr_half_q;
      wb_written_skip_q <= wr_skip_q;
    end
  end

  assign wb_written      = wb_written_q;
  assign wb_written_slot = wb_written_slot_q;
  assign wb_written_half = wb_written_half_q;
  assign wb_written_skip = wb_written_skip_q;

  // Rail B is held inverted, so that synthesis cannot merge it with rail A
  (* keep *) logic                 wb_written_b_n_q;
  (* keep *) logic [WB_SLOT_W-1:0] wb_written_slot_b_n_q;
  (* keep *) logic                 wb_written_half_b_n_q;
  (* keep *) logic                 wb_written_skip_b_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_written_b_n_q <= 1'b1;
    end else begin
      wb_written_b_n_q <= !wr_go;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_go) begin
      wb_written_slot_b_n_q <= ~wr_slot_q;
      wb_written_half_b_n_q <= !wr_half_q;
      wb_written_skip_b_n_q <= !wr_skip_q;
    end
  end

  assign wb_written_b      = !wb_written_b_n_q;
  assign wb_written_slot_b = ~wb_written_slot_b_n_q;
  assign wb_written_half_b = !wb_written_half_b_n_q;
  assign wb_written_skip_b = !wb_written_skip_b_n_q;

  // MEMORIES
  logic [63:0]            flip_bit;
  logic [LANES-1:0][63:0] ram_wdata;
  logic [LANES-1:0][63:0] ram_rdata;

  for (genvar i = 0; i < 64; i++) begin : g_flip_bit
    assign flip_bit[i] = inject_bit_q == 6'(i);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flip
    assign ram_wdata[lane] = wr_data_q[64*lane +: 64] ^ ({64{inject_armed && inject_lane_q == 3'(lane)}} & flip_bit);
  end

  ddrc_ram_wb u_ram_l0 (
    .clk   (clk),
    .wen   (wr_en),
    .waddr ({wr_slot_q, wr_half_q}),
    .wdata (ram_wdata[0]),
    .ren   (rd_valid),
    .raddr ({rd_slot, rd_half}),
    .rdata (ram_rdata[0])
  );

  ddrc_ram_wb u_ram_l1 (
    .clk   (clk),
    .wen   (wr_en),
    .waddr ({wr_slot_q, wr_half_q}),
    .wdata (ram_wdata[1]),
    .ren   (rd_valid),
    .raddr ({rd_slot, rd_half}),
    .rdata (ram_rdata[1])
  );

  ddrc_ram_wb u_ram_ecc (
    .clk   (clk),
    .wen   (wr_en),
    .waddr ({wr_slot_q, wr_half_q}),
    .wdata (ram_wdata[LANE_ECC]),
    .ren   (rd_valid),
    .raddr ({rd_slot, rd_half}),
    .rdata (ram_rdata[LANE_ECC])
  );

  ddrc_ram_wb u_ram_l2 (
    .clk   (clk),
    .wen   (wr_en),
    .waddr ({wr_slot_q, wr_half_q}),
    .wdata (ram_wdata[2]),
    .ren   (rd_valid),
    .raddr ({rd_slot, rd_half}),
    .rdata (ram_rdata[2])
  );

  ddrc_ram_wb u_ram_l3 (
    .clk   (clk),
    .wen   (wr_en),
    .waddr ({wr_slot_q, wr_half_q}),
    .wdata (ram_wdata[3]),
    .ren   (rd_valid),
    .raddr ({rd_slot, rd_half}),
    .rdata (ram_rdata[3])
  );

  // READ-OUT PIPELINE
  // The address part of the fold is made while the memory reads.
  logic            read_valid_q;
  logic            read_half_q;
  logic [7:0]      read_fold_q;
  logic            hold_valid_q;
  logic            hold_half_q;
  logic [7:0]      hold_fold_q;
  logic [CW_W-1:0] hold_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
      hold_valid_q <= read_valid_q;
    end
  end

  logic [BADDR_W-1:0] read_addr_q;
  logic [BADDR_W-1:0] hold_addr_q;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_half_q <= rd_half;
      read_fold_q <= ecc_fold(rd_addr, 4'd0);
      read_addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      hold_half_q <= read_half_q;
      hold_fold_q <= read_fold_q;
      hold_data_q <= ram_rdata;
      hold_addr_q <= read_addr_q;
    end
  end

  // SEC CORRECTORS
  // A single error is corrected in place. The check byte keeps its folded
  // value, so the copies can check the word against the burst address again.
  logic [CW_W-1:0] corrected;
  logic [7:0]      beat_corrected;

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic [31:0] data;
    logic [7:0]  check;
    logic [7:0]  syndrome;
    logic [31:0] data_flip;
    logic [7:0]  check_flip;

    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      assign data[8*lane +: 8] = hold_data_q[64*lane + 8*beat +: 8];
    end
    assign check = hold_data_q[64*LANE_ECC + 8*beat +: 8];

    assign syndrome = check ^ ecc_data_check(data) ^ hold_fold_q ^ ecc_fold('0, {hold_half_q, 3'(beat)});

    for (genvar i = 0; i < 32; i++) begin : g_data_bit
      assign data_flip[i] = syndrome == data_column(i);
    end

    for (genvar j = 0; j < 8; j++) begin : g_check_bit
      assign check_flip[j] = syndrome == 8'(1 << j);
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_out
      assign corrected[64*lane + 8*beat +: 8] = data[8*lane +: 8] ^ data_flip[8*lane +: 8];
    end
    assign corrected[64*LANE_ECC + 8*beat +: 8] = check ^ check_flip;

    assign beat_corrected[beat] = (|data_flip) || (|check_flip);
  end

  logic               out_ce_q;
  logic [CW_W-1:0]    out_data_q;
  logic [BADDR_W-1:0] out_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_ce_q <= 1'b0;
    end else begin
      out_ce_q <= hold_valid_q && (|beat_corrected);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid_q) begin
      out_data_q <= corrected;
      out_addr_q <= hold_addr_q;
    end
  end

  assign rd_data    = out_data_q;
  assign rd_ce      = out_ce_q;
  assign rd_ce_addr = out_addr_q;

endmodule
