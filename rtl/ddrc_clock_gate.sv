// Integrated clock gate with a test enable.
module ddrc_clock_gate
  import ddrc_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || test_enable;
    end
  end

  assign gclk = clk && enable_latch;

endmodule
