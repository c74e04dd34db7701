// Corrects the configuration words of one copy and registers the fields.
module ddrc_copy_config
  import ddrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  cfg_words_t  cfg_word,
  input  cfg_checks_t cfg_check,
  output cfg_t        cfg,
  output logic        cfg_error
);

  // CORRECTION
  // A syndrome of weight one names a check bit and leaves the data as it is.
  // An even syndrome comes from two flipped bits and is flagged.
  cfg_words_t           corrected;
  logic [CFG_WORDS-1:0] uncorrectable;

  always_comb begin
    for (int k = 0; k < CFG_WORDS; k++) begin
      logic [6:0]  syndrome;
      logic [31:0] flip;
      syndrome = cfg_code(cfg_word[k]) ^ cfg_check[k];
      for (int i = 0; i < 32; i++) begin
        flip[i] = (syndrome == CFG_COLUMNS[7*i +: 7]);
      end
      corrected[k]     = cfg_word[k] ^ flip;
      uncorrectable[k] = (syndrome != '0) & !(|flip) & ($countones(syndrome) != 1);
    end
  end

  // FIELD REGISTER
  always_ff @(posedge clk) begin
    cfg <= cfg_fields(corrected);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_error <= 1'b0;
    end else begin
      cfg_error <= |uncorrectable;
    end
  end

endmodule
