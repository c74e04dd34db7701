// Arrival order of the requests that still wait in the command queues.
module ddrc_fault_order
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             append,
  input  logic [TAG_W-1:0] append_tag,
  input  logic             remove_cas,
  input  logic [TAG_W-1:0] remove_cas_tag,
  input  logic             remove_retire,
  input  logic [TAG_W-1:0] remove_retire_tag,
  input  logic             walk_start,
  input  logic             walk_step,
  output logic [TAG_W-1:0] walk_tag,
  output logic             walk_valid,
  output logic             walk_end,
  output logic             space
);

  // The list runs a few removals behind the command queues, gaps take a
  // position until they are closed, and three requests can be accepted
  // after space falls.
  localparam int SIZE  = QUEUE_DEPTH + 4;
  localparam int POS_W = 6;

  logic [SIZE-1:0][TAG_W-1:0] tag_q;
  logic [SIZE-1:0]            valid_q;
  logic [POS_W-1:0]           count_q;     // positions in use, gaps included
  logic [POS_W-1:0]           walk_q;
  logic                       space_q;

  // REMOVAL
  // A removed request leaves a gap. Only the valid bit depends on the
  // removal, which keeps the compare off the shift path.
  logic [SIZE-1:0] hit;
  logic [SIZE-1:0] kept;

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      hit[p]  = (remove_cas & (tag_q[p] == remove_cas_tag)) | (remove_retire & (tag_q[p] == remove_retire_tag));
      kept[p] = valid_q[p] & !hit[p];
    end
  end

  // GAP CLOSING
  // Every position from the first gap on takes the next one, so one gap
  // closes per cycle.
  logic [SIZE-1:0] gap;
  logic [SIZE-1:0] shift;

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      gap[p] = !valid_q[p] & (POS_W'(p) < count_q);
    end
    for (int p = 0; p < SIZE; p++) begin
      shift[p] = 1'b0;
      for (int q = 0; q <= p; q++) begin
        shift[p] = shift[p] | gap[q];
      end
    end
  end

  // APPEND
  logic [POS_W-1:0] count_closed;
  logic [POS_W-1:0] count_next;

  assign count_closed = count_q - POS_W'(shift[SIZE-1]);
  assign count_next   = count_closed + POS_W'(append);

  always_ff @(posedge clk) begin
    for (int p = 0; p < SIZE; p++) begin
      if (append && count_closed == POS_W'(p)) begin
        tag_q[p] <= append_tag;
      end else if (shift[p] && p + 1 < SIZE) begin
        tag_q[p] <= tag_q[(p + 1) % SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      count_q <= '0;
      space_q <= 1'b1;
    end else begin
      for (int p = 0; p < SIZE; p++) begin
        if (append && count_closed == POS_W'(p)) begin
          valid_q[p] <= 1'b1;
        end else if (shift[p]) begin
          valid_q[p] <= (p + 1 < SIZE) ? kept[(p + 1) % SIZE] : 1'b0;
        end else begin
          valid_q[p] <= kept[p];
        end
      end
      count_q <= count_next;
      space_q <= (count_next <= POS_W'(SIZE - 4));
    end
  end

  assign space = space_q;

  // REPLAY WALK
  // The walk waits on a gap until it closes, and steps back when a gap
  // ahead of it closes, so that it neither skips nor repeats a request.
  logic walk_back;

  always_comb begin
    walk_back  = 1'b0;
    walk_tag   = '0;
    walk_valid = 1'b0;
    for (int p = 0; p < SIZE; p++) begin
      if (walk_q == POS_W'(p + 1)) begin
        walk_back = shift[p];
      end
      if (walk_q == POS_W'(p)) begin
        walk_tag   = tag_q[p];
        walk_valid = valid_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_q <= '0;
    end else if (walk_start) begin
      walk_q <= '0;
    end else begin
      walk_q <= walk_q + POS_W'(walk_step) - POS_W'(walk_back);
    end
  end

  assign walk_end = (walk_q >= count_q);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(append && count_closed == POS_W'(SIZE)));
      assert (!(walk_step && (walk_end || !walk_valid)));
    end
  end

endmodule
