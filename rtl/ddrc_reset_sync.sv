// Two-flop reset synchronizer with a scan bypass.
module ddrc_reset_sync
  import ddrc_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;  // first stage, samples the asynchronous pin
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_pin;
    sync_q <= meta_q;
  end

  // Scan takes the reset straight from the pin so that the tester controls it.
  assign rst = test_mode ? !rst_n_pin : !sync_q;

endmodule
