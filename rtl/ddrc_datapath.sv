// Copy datapath: read decode and correction, merge and write encode.
module ddrc_datapath
  import ddrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // decode stage, with rx_data
  input  logic [CW_W-1:0]      rx_data,
  input  logic                 dec_valid,
  input  logic                 dec_rx,        // low for a beat answered without data
  input  logic                 dec_count,     // report the errors of this half
  input  logic                 dec_half,
  input  logic [BADDR_W-1:0]   dec_addr,

  // correction stage result
  output logic                 corr_ce,
  output logic                 corr_due,

  // R beat data, part of the response register
  output logic [255:0]         r_data,
  output logic [1:0]           r_resp,

  // encode
  input  logic                 enc_valid,
  input  logic [WB_SLOT_W-1:0] enc_slot,
  input  logic                 enc_half,
  input  logic [7:0]           enc_fold,      // ecc_fold of the burst address, beat 0
  input  logic                 enc_merge,     // keep r_data where no strobe is set
  input  logic                 enc_skip,
  input  logic [255:0]         enc_data,
  input  logic [31:0]          enc_strb,
  output wb_write_t            wb,

  // ECC reports
  output logic                 ce_event,
  output logic                 due_event,
  output logic [BADDR_W-1:0]   err_addr
);

  // DECODE: SYNDROMES
  // Lane byte L of beat k is AXI byte 4k + L, so the 32-bit beat k is
  // bits 32k+31:32k of the 256-bit half.
  logic [255:0]   beat_data;
  logic [7:0][7:0] syndrome;

  for (genvar k = 0; k < 8; k++) begin : g_syndrome
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign beat_data[32*k + 8*lane +: 8] = rx_data[64*lane + 8*k +: 8];
    end
    assign syndrome[k] = ecc_encode(beat_data[32*k +: 32], dec_addr, {dec_half, 3'(k)})
                       ^ rx_data[64*LANE_ECC + 8*k +: 8];
  end

  logic            corr_valid;
  logic            corr_rx;
  logic            corr_count;
  logic [BADDR_W-1:0] corr_addr;
  logic [255:0]    corr_data;
  logic [7:0][7:0] corr_syndrome;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      corr_rx       <= dec_rx;
      corr_count    <= dec_count;
      corr_addr     <= dec_addr;
      corr_data     <= beat_data;
      corr_syndrome <= syndrome;
    end
  end

  // CORRECT
  logic [255:0] corrected;
  logic [7:0]   beat_ce;
  logic [7:0]   beat_due;

  for (genvar k = 0; k < 8; k++) begin : g_correct
    ddrc_datapath_correct u_correct (
      .data      (corr_data[32*k +: 32]),
      .syndrome  (corr_syndrome[k]),
      .corrected (corrected[32*k +: 32]),
      .ce        (beat_ce[k]),
      .due       (beat_due[k])
    );
  end

  assign corr_ce  = corr_valid & corr_rx & (|beat_ce);
  assign corr_due = corr_valid & corr_rx & (|beat_due);

  always_ff @(posedge clk) begin
    if (corr_valid) begin
      r_data <= corr_rx ? corrected : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_resp <= RESP_OKAY;
    end else if (corr_valid) begin
      r_resp <= (!corr_rx || (|beat_due)) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ECC REPORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_event  <= 1'b0;
      due_event <= 1'b0;
    end else begin
      ce_event  <= corr_ce & corr_count;
      due_event <= corr_due & corr_count;
    end
  end

  always_ff @(posedge clk) begin
    if ((corr_ce || corr_due) && corr_count) begin
      err_addr <= corr_addr;
    end
  end

  // MERGE AND ENCODE
  // A merge takes the corrected old data from the response register, which
  // holds it because a merge beat is never presented as an R beat.
  logic [255:0]    merged;
  logic [CW_W-1:0] encoded;

  for (genvar b = 0; b < 32; b++) begin : g_merge
    assign merged[8*b +: 8] = (enc_merge && !enc_strb[b]) ? r_data[8*b +: 8] : enc_data[8*b +: 8];
  end

  for (genvar k = 0; k < 8; k++) begin : g_encode
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign encoded[64*lane + 8*k +: 8] = merged[32*k + 8*lane +: 8];
    end
    assign encoded[64*LANE_ECC + 8*k +: 8] = ecc_data_check(merged[32*k +: 32]) ^ enc_fold
                                           ^ ecc_fold('0, {enc_half, 3'(k)});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb.valid <= 1'b0;
    end else begin
      wb.valid <= enc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      wb.slot <= enc_slot;
      wb.half <= enc_half;
      wb.skip <= enc_skip;
      wb.data <= encoded;
    end
  end

endmodule
