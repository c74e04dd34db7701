// Intake queue for captured AXI address requests.
module ddrc_frontend_fifo #(
  parameter int WIDTH = 47,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [WIDTH-1:0] entries [DEPTH];

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  logic [DEPTH-1:0] read_select;

  always_comb begin
    read_select = '0;
    read_select[read_index] = 1'b1;
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entries[e] & {WIDTH{read_select[e]}});
    end
  end

  assign head_valid = (count != 3'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
