// Oldest ready entry of the request queue, one-hot.
module ddrc_cmd_pick #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic [QUEUE_DEPTH-1:0]                  ready,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,  // older[i][j]: entry j arrived before entry i
  output logic [QUEUE_DEPTH-1:0]                  pick
);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pick[i] = ready[i] & ~|(ready & older[i]);
    end
  end

endmodule
