// Intake queue for captured AXI address requests, with the parity check at its head.
module ddrc_frontend_fifo #(
  parameter int WIDTH = 55,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count,

  // the other copy's queue
  output logic [WIDTH-1:0] peer_out,
  input  logic [WIDTH-1:0] peer_in
);

  // POSITIONS
  // Entries move down one position a cycle towards the head at position 0.
  // Every entry passes position 1, which the other copy sees, so that both
  // copies hold each other's version of the head from the cycle it arrives.
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] peer_head;
  logic [DEPTH:0]   move;       // position i moves to i - 1
  logic [2:0]       kept;
  logic [1:0]       push_index;

  always_comb begin
    move = '0;
    move[1] = valid[1] & (!valid[0] | pop);
    for (int i = 2; i < DEPTH; i++) begin
      move[i] = valid[i] & (!valid[i-1] | move[i-1]);
    end
  end

  // After the moves the entries fill positions 0 up, so a new entry goes
  // behind them, but never straight to the head.
  assign kept       = count - 3'(pop);
  assign push_index = (kept == 3'd0) ? 2'd1 : kept[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid[0] <= (valid[0] & !pop) | move[1];
      for (int i = 1; i < DEPTH; i++) begin
        valid[i] <= (valid[i] & !move[i]) | move[i+1] | (push & (push_index == 2'(i)));
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < DEPTH - 1; i++) begin
      if (move[i+1]) begin
        entries[i] <= entries[i+1];
      end else if (push && push_index == 2'(i)) begin
        entries[i] <= push_data;
      end
    end
    if (push && push_index == 2'(DEPTH - 1)) begin
      entries[DEPTH-1] <= push_data;
    end
  end

  // PARITY CHECK
  // A head that fails its parity is read from the other copy's version and
  // written back. The cycle in which the head is taken never depends on the
  // other copy, so an upset between the copies cannot split their intake.
  logic own_bad;
  logic peer_bad;
  logic use_peer;

  assign own_bad  = ^entries[0];
  assign peer_bad = ^peer_head;
  assign use_peer = own_bad & !peer_bad;
  assign head     = use_peer ? peer_head : entries[0];

  always_ff @(posedge clk) begin
    if (move[1]) begin
      entries[0] <= entries[1];
      peer_head  <= peer_in;
    end else if (valid[0] && use_peer) begin
      entries[0] <= peer_head;
    end
  end

  assign head_valid = valid[0];
  assign peer_out   = entries[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
      assert (!(pop && !valid[0]));
      assert (!(push && valid[push_index] && !move[push_index]));
    end
  end

endmodule
