// Saturating down counter that spaces two DDR5 commands.
module ddrc_cmd_timer #(
  parameter int WIDTH    = 8,
  parameter bit MAX_LOAD = 1'b0   // keep the longer of the new and the remaining spacing
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             load,
  input  logic [WIDTH-1:0] cycles,
  output logic             ready    // count allows the command in the next cycle
);

  // The load comes one cycle after the command that it spaces from, so a
  // spacing of N is met once the count has fallen to two.
  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] count_dec;
  logic [WIDTH-1:0] count_load;

  assign count_dec = (count_q == '0) ? '0 : count_q - 1'b1;

  if (MAX_LOAD) begin : g_max
    assign count_load = (cycles > count_dec) ? cycles : count_dec;
  end else begin : g_plain
    assign count_load = cycles;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= count_load;
    end else begin
      count_q <= count_dec;
    end
  end

  assign ready = (count_q <= WIDTH'(3));

endmodule
