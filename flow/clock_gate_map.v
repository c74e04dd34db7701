module ddrc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);
  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );
endmodule
