// Retry log: one protected entry per accepted burst request, with its state.
module ddrc_fault_log
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0]          inject,
  output logic                 inject_done,

  // allocation
  output logic [TAG_W-1:0]     alloc_tag,
  output logic                 alloc_ok,
  output logic                 two_free,
  input  logic                 accept,
  input  breq_t                accept_req,

  // events
  input  logic                 cas_issued,
  input  logic                 cas_issued_write,
  input  logic                 cas_issued_rmw,
  input  logic [TAG_W-1:0]     cas_issued_tag,
  input  logic [RX_SLOT_W-1:0] rd_index,        // place of the RD in RD order
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] landed_index,
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_written_skip,
  input  logic                 wb_sent,
  input  logic [TAG_W-1:0]     wb_sent_tag,
  input  logic                 read_end,
  input  logic [TAG_W-1:0]     read_end_tag,
  output logic                 retire,        // an entry left through a reported skip
  output logic [TAG_W-1:0]     retire_tag,

  // RX slot table, for the reads that a lane fault lost
  input  logic [RX_SLOT_W-1:0] slot_index,
  input  logic                 slot_clear,
  output logic                 slot_ready,
  output logic                 slot_pending,
  output logic                 slot_rmw,
  output logic [TAG_W-1:0]     slot_tag,

  // corrected entry for replay; idle cycles scrub
  output logic                 read_ready,
  input  logic                 read_req,
  input  logic [TAG_W-1:0]     read_tag,
  output logic                 read_done,
  output logic [TAG_W-1:0]     read_done_tag,
  output breq_t                read_body,
  output logic                 read_live,
  output logic                 read_data_ready,
  output logic                 read_landed,
  output logic                 read_due,
  output logic                 scrub_ce,
  output logic                 scrub_due
);

  localparam int ENTRIES = QUEUE_DEPTH + 32;
  localparam int BODY_W  = 59;
  localparam int CHECK_W = 8;
  localparam int WORD_W  = BODY_W + CHECK_W;

  // SEC-DED CODE OVER THE BODY
  // Body bit i has the i-th eight-bit column of weight three, then of weight
  // five, in ascending order. Check bit j has the unit column j.
  function automatic int count_ones(input int value);
    int ones;
    ones = 0;
    for (int b = 0; b < CHECK_W; b++) begin
      ones = ones + ((value >> b) & 1);
    end
    return ones;
  endfunction

  function automatic logic [BODY_W*CHECK_W-1:0] make_columns();
    logic [BODY_W*CHECK_W-1:0] columns;
    int                        n;
    columns = '0;
    n = 0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int v = 0; v < 256; v++) begin
        if (count_ones(v) == weight && n < BODY_W) begin
          columns[CHECK_W*n +: CHECK_W] = CHECK_W'(v);
          n = n + 1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [BODY_W*CHECK_W-1:0] COLUMNS = make_columns();

  function automatic logic [CHECK_W-1:0] body_check(input logic [BODY_W-1:0] body);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < BODY_W; i++) begin
      if (body[i]) begin
        check = check ^ COLUMNS[CHECK_W*i +: CHECK_W];
      end
    end
    return check;
  endfunction

  // PACKED BODY
  // A write carries no read fields and a read no write flags, so the two
  // share 22 bits. A read serves 1 to 64 beats, held as beats - 1.
  function automatic logic [BODY_W-1:0] pack_body(input breq_t request);
    logic [21:0] shared;
    if (request.write) begin
      shared = {14'd0, request.scrub, request.partial, request.wb_slot};
    end else begin
      shared = {request.offset, request.size, 6'(request.beats - 7'd1), request.hold_half, request.wb_slot};
    end
    return {request.write, request.id, request.addr, request.last, shared};
  endfunction

  function automatic breq_t unpack_body(input logic [BODY_W-1:0] body);
    breq_t request;
    request         = '0;
    request.write   = body[58];
    request.id      = body[57:50];
    request.addr    = body[49:23];
    request.last    = body[22];
    request.wb_slot = body[5:0];
    if (body[58]) begin
      request.scrub   = body[7];
      request.partial = body[6];
    end else begin
      request.offset    = body[21:16];
      request.size      = body[15:13];
      request.beats     = {1'b0, body[12:7]} + 7'd1;
      request.hold_half = body[6];
    end
    return request;
  endfunction

  // CODE OVER THE WRITE FLAG AND WB SLOT
  // A Hamming code of its own: bit k of {write, slot} has the k-th
  // four-bit column with two or more ones, check bit j the unit column j.
  localparam logic [7*4-1:0] SLOT_COLUMNS = {4'hB, 4'hA, 4'h9, 4'h7, 4'h6, 4'h5, 4'h3};

  function automatic logic [3:0] slot_check(input logic [WB_SLOT_W:0] slot);
    logic [3:0] check;
    check = '0;
    for (int k = 0; k <= WB_SLOT_W; k++) begin
      if (slot[k]) begin
        check = check ^ SLOT_COLUMNS[4*k +: 4];
      end
    end
    return check;
  endfunction

  function automatic logic vote(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // ERROR INJECTION
  // Points 13 to 15 flip one bit as its register is loaded: the read index
  // and the corrected entry at their next read, in the first or second of
  // their three copies as the copy bit says, and the stored slot and write
  // bits of an entry when it is allocated. Point, copy and the bit number
  // for each register are registered here first, so that neither the
  // injection register nor the modulo reaches these paths.
  //
  // The index flip is applied where the index is read, for as long as the
  // loaded value is held, which is what an upset in the flop does. That
  // keeps the XOR off the index load, one of the longest paths into the log.
  localparam logic [3:0] POINT_INDEX  = 4'd13;
  localparam logic [3:0] POINT_PIPE   = 4'd14;
  localparam logic [3:0] POINT_SLOT   = 4'd15;
  localparam int         INDEX_FLIP_W = TAG_W;
  localparam int         PIPE_FLIP_W  = $bits(breq_t) + TAG_W;   // corrected body, then its tag
  localparam int         SLOT_FLIP_W  = WB_SLOT_W + 1;           // slot, then the write flag

  logic [3:0]                      inject_point_q;
  logic                            inject_copy_q;
  logic [$clog2(INDEX_FLIP_W)-1:0] index_bit_q;
  logic [$clog2(PIPE_FLIP_W)-1:0]  pipe_bit_q;
  logic [$clog2(SLOT_FLIP_W)-1:0]  slot_bit_q;
  logic                            inject_taken_q;
  logic                            inject_done_q;
  logic                            index_flip_q;      // the index now held was flipped
  logic                            index_load;
  logic                            pipe_load;
  logic                            slot_load;
  logic                            fire_index;
  logic                            fire_pipe;
  logic                            fire_slot;
  logic [INDEX_FLIP_W-1:0]         index_mask;
  logic [PIPE_FLIP_W-1:0]          pipe_mask;
  logic [SLOT_FLIP_W-1:0]          slot_mask;
  logic [2:0][INDEX_FLIP_W-1:0]    index_flip;
  logic [2:0][PIPE_FLIP_W-1:0]     pipe_flip;
  logic [SLOT_FLIP_W-1:0]          slot_flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_point_q <= '0;
    end else begin
      inject_point_q <= inject[31] ? inject[3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    inject_copy_q <= inject[4];
    index_bit_q   <= $clog2(INDEX_FLIP_W)'(int'(inject[12:5]) % INDEX_FLIP_W);
    pipe_bit_q    <= $clog2(PIPE_FLIP_W)'(int'(inject[12:5]) % PIPE_FLIP_W);
    slot_bit_q    <= $clog2(SLOT_FLIP_W)'(int'(inject[12:5]) % SLOT_FLIP_W);
  end

  assign fire_index = index_load & !inject_taken_q & (inject_point_q == POINT_INDEX);
  assign fire_pipe  = pipe_load & !inject_taken_q & (inject_point_q == POINT_PIPE);
  assign fire_slot  = slot_load & !inject_taken_q & (inject_point_q == POINT_SLOT);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken_q <= 1'b0;
      inject_done_q  <= 1'b0;
    end else begin
      inject_taken_q <= inject[31] && (inject_taken_q || fire_index || fire_pipe || fire_slot);
      inject_done_q  <= fire_index | fire_pipe | fire_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_flip_q <= 1'b0;
    end else if (index_load) begin
      index_flip_q <= fire_index;
    end
  end

  assign inject_done = inject_done_q;
  assign index_mask  = INDEX_FLIP_W'(1) << index_bit_q;
  assign pipe_mask   = PIPE_FLIP_W'(1) << pipe_bit_q;
  assign slot_mask   = SLOT_FLIP_W'(1) << slot_bit_q;

  assign slot_flip = {SLOT_FLIP_W{fire_slot}} & slot_mask;

  for (genvar copy = 0; copy < 3; copy++) begin : g_flip
    logic chosen;
    assign chosen           = (copy == int'(inject_copy_q));
    assign index_flip[copy] = {INDEX_FLIP_W{index_flip_q & chosen}} & index_mask;
    assign pipe_flip[copy]  = {PIPE_FLIP_W{fire_pipe & chosen}} & pipe_mask;
  end

  // ENTRIES
  // The body and its check bits are written at allocation and again only by
  // the scrubber. The state bits change on events, so they are held three
  // times and voted every cycle instead. The slot match reads the write flag
  // and WB slot of every entry in every cycle, so they have four check bits
  // of their own and each entry corrects them for the match.
  logic [ENTRIES-1:0][BODY_W-1:0]       body_q;
  logic [ENTRIES-1:0][CHECK_W-1:0]      check_q;
  logic [ENTRIES-1:0][3:0]              slot_check_q;
  logic [2:0][ENTRIES-1:0]              live_q;
  logic [2:0][ENTRIES-1:0]              ready_q;       // write data complete in the WB
  logic [2:0][ENTRIES-1:0]              landed_q;      // RD data in the RX
  logic [ENTRIES-1:0]                   live;
  logic [ENTRIES-1:0]                   ready;
  logic [ENTRIES-1:0]                   landed;

  assign live   = (live_q[0] & live_q[1]) | (live_q[0] & live_q[2]) | (live_q[1] & live_q[2]);
  assign ready  = (ready_q[0] & ready_q[1]) | (ready_q[0] & ready_q[2]) | (ready_q[1] & ready_q[2]);
  assign landed = (landed_q[0] & landed_q[1]) | (landed_q[0] & landed_q[2]) | (landed_q[1] & landed_q[2]);

  // ALLOCATION
  // A request accepted in cycle t is written at the end of t+1 from the stage
  // register, which keeps the late accept away from the entries. The tag on
  // offer is registered and left out of the next choice, so it is never
  // offered twice whether or not it is taken.
  logic                 stage_valid_q;
  logic [TAG_W-1:0]     stage_tag_q;
  breq_t                stage_req_q;
  logic [ENTRIES-1:0]   alloc_write;
  logic [ENTRIES-1:0]   candidates;
  logic [TAG_W-1:0]     lowest_tag;
  logic                 any_free;
  logic                 two_or_more;
  logic [TAG_W-1:0]     alloc_tag_q;
  logic                 alloc_ok_q;
  logic                 two_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_tag_q <= alloc_tag_q;
      stage_req_q <= accept_req;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_write[i] = stage_valid_q & (stage_tag_q == TAG_W'(i));
      candidates[i]  = !live[i] & !alloc_write[i] & !(alloc_ok_q & (alloc_tag_q == TAG_W'(i)));
    end
  end

  // Lowest candidate and whether there are two, as a tree of nodes that
  // each hold (any, two or more, lowest index)
  localparam int LEAVES = 64;
  localparam int LEVELS = 6;

  logic [LEVELS:0][LEAVES-1:0]            node_any;
  logic [LEVELS:0][LEAVES-1:0]            node_two;
  logic [LEVELS:0][LEAVES-1:0][TAG_W-1:0] node_tag;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < ENTRIES) begin : g_entry
      assign node_any[0][i] = candidates[i];
    end else begin : g_pad
      assign node_any[0][i] = 1'b0;
    end
    assign node_two[0][i] = 1'b0;
    assign node_tag[0][i] = TAG_W'(i);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar n = 0; n < LEAVES; n++) begin : g_node
      if (n < (LEAVES >> level)) begin : g_used
        assign node_any[level][n] = node_any[level-1][2*n] | node_any[level-1][2*n+1];
        assign node_two[level][n] = node_two[level-1][2*n] | node_two[level-1][2*n+1]
                                  | (node_any[level-1][2*n] & node_any[level-1][2*n+1]);
        assign node_tag[level][n] = node_any[level-1][2*n] ? node_tag[level-1][2*n] : node_tag[level-1][2*n+1];
      end else begin : g_unused
        assign node_any[level][n] = 1'b0;
        assign node_two[level][n] = 1'b0;
        assign node_tag[level][n] = '0;
      end
    end
  end

  assign any_free    = node_any[LEVELS][0];
  assign two_or_more = node_two[LEVELS][0];
  assign lowest_tag  = node_tag[LEVELS][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ok_q  <= 1'b0;
      alloc_tag_q <= '0;
      two_free_q  <= 1'b0;
    end else begin
      alloc_ok_q  <= any_free;
      alloc_tag_q <= lowest_tag;
      two_free_q  <= two_or_more;
    end
  end

  assign alloc_tag = alloc_tag_q;
  assign alloc_ok  = alloc_ok_q;
  assign two_free  = two_free_q;

  // RD TABLE
  // Kept in RD order, which is the landing order. An entry is pending from
  // its RD until its burst lands. After a lane reset the pending entries
  // are exactly the reads whose data was lost. The table has one read port.
  // A landing takes it, and the walk over the lost reads waits for a cycle
  // without one.
  logic [RX_SLOTS-1:0][TAG_W-1:0] table_tag_q;
  logic [RX_SLOTS-1:0]            table_rmw_q;
  logic [RX_SLOTS-1:0]            table_pending_q;
  logic [RX_SLOT_W-1:0]           table_index;
  logic                           rd_issued;

  assign rd_issued = cas_issued & !cas_issued_write;

  always_ff @(posedge clk) begin
    if (rd_issued) begin
      table_tag_q[rd_index] <= cas_issued_tag;
      table_rmw_q[rd_index] <= cas_issued_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending_q <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (rd_issued && rd_index == RX_SLOT_W'(s)) begin
          table_pending_q[s] <= 1'b1;
        end else if ((rx_landed && landed_index == RX_SLOT_W'(s)) || (slot_clear && slot_index == RX_SLOT_W'(s))) begin
          table_pending_q[s] <= 1'b0;
        end
      end
    end
  end

  assign table_index  = rx_landed ? landed_index : slot_index;
  assign slot_ready   = !rx_landed;
  assign slot_pending = table_pending_q[table_index];
  assign slot_rmw     = table_rmw_q[table_index];
  assign slot_tag     = table_tag_q[table_index];

  // ENTRY EVENTS
  // Write data is complete once the second half is in the WB. The halves of
  // one burst are written in order, because the fault unit stops every WB
  // write from a mismatch until the flush. A reported skip retires the
  // write entry that owns its WB slot.
  logic [ENTRIES-1:0]              ev_slot;
  logic [ENTRIES-1:0]              ev_ready;
  logic [ENTRIES-1:0]              ev_skip;
  logic [ENTRIES-1:0]              ev_land;
  logic [ENTRIES-1:0]              ev_free;
  logic [ENTRIES-1:0]              live_next;
  logic [ENTRIES-1:0]              ready_next;
  logic [ENTRIES-1:0]              landed_next;
  logic [ENTRIES-1:0][WB_SLOT_W:0] slot_fixed;
  logic [TAG_W-1:0]                landed_tag;

  assign landed_tag = slot_tag;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_event
    logic [WB_SLOT_W:0] stored;
    logic [3:0]         slot_syndrome;

    assign stored        = {body_q[i][BODY_W-1], body_q[i][WB_SLOT_W-1:0]};
    assign slot_syndrome = slot_check(stored) ^ slot_check_q[i];

    for (genvar k = 0; k <= WB_SLOT_W; k++) begin : g_bit
      assign slot_fixed[i][k] = stored[k] ^ (slot_syndrome == SLOT_COLUMNS[4*k +: 4]);
    end

    assign ev_slot[i]     = wb_written & (slot_fixed[i][WB_SLOT_W-1:0] == wb_written_slot)
                          & slot_fixed[i][WB_SLOT_W] & live[i];
    assign ev_ready[i]    = ev_slot[i] & wb_written_half;
    assign ev_skip[i]     = ev_slot[i] & wb_written_skip;
    assign ev_land[i]     = rx_landed & (landed_tag == TAG_W'(i));
    assign ev_free[i]     = (read_end & (read_end_tag == TAG_W'(i)))
                          | (wb_sent & (wb_sent_tag == TAG_W'(i)))
                          | ev_skip[i];
    assign live_next[i]   = alloc_write[i] | (live[i] & !ev_free[i]);
    assign ready_next[i]  = !alloc_write[i] & (ready[i] | ev_ready[i]);
    assign landed_next[i] = !alloc_write[i] & (landed[i] | ev_land[i]);
  end

  // Retire for the arrival order and the replay credits
  logic [TAG_W-1:0] skip_tag;

  always_comb begin
    skip_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      skip_tag = skip_tag | (TAG_W'(i) & {TAG_W{ev_skip[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
    end else begin
      retire <= |ev_skip;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag <= skip_tag;
  end

  // Keep stops synthesis from merging the three copies. Yosys honours it
  // only with one process for each copy, so every voted register below is
  // written from a generate loop like this one.
  for (genvar copy = 0; copy < 3; copy++) begin : g_state
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        live_q[copy]   <= '0;
        ready_q[copy]  <= '0;
        landed_q[copy] <= '0;
      end else begin
        live_q[copy]   <= live_next;
        ready_q[copy]  <= ready_next;
        landed_q[copy] <= landed_next;
      end
    end
  end

  // READ AND SCRUB PIPELINE
  // One entry every two cycles, which is the rate at which the command
  // queues can take replayed requests. The index is taken when read_ready is
  // high, the word is read in the next cycle and the state bits in the one
  // after, when the data-ready bit is sampled with that cycle's events. The
  // word is then decoded and corrected, and a corrected scrub word is written
  // back one cycle later. The write-back is dropped when the entry was
  // allocated again meanwhile.
  //
  // The word keeps its check bits up to the corrector. Every other register
  // of the pipeline is held three times and voted where it is read, so that
  // one upset can neither pick another entry nor change a replayed request.
  logic [2:0]              step_q;
  logic [TAG_W-1:0]        scrub_next_q;
  logic [2:0]              index_valid_q;
  logic [2:0]              index_replay_q;
  logic [2:0]              index_stale_q;
  logic [2:0][TAG_W-1:0]   index_q;
  logic [2:0][TAG_W-1:0]   index_held;
  logic                    step;           // high in the cycle that reads the word
  logic                    index_valid;
  logic                    index_replay;
  logic                    index_stale;
  logic [TAG_W-1:0]        index;
  logic [TAG_W-1:0]        index_next;

  assign step         = vote(step_q);
  assign index_valid  = vote(index_valid_q);
  assign index_replay = vote(index_replay_q);
  assign index_stale  = vote(index_stale_q);
  assign index        = (index_held[0] & index_held[1]) | (index_held[0] & index_held[2])
                      | (index_held[1] & index_held[2]);
  assign read_ready   = !step;
  assign index_load   = !step;

  for (genvar copy = 0; copy < 3; copy++) begin : g_step
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        step_q[copy]         <= 1'b0;
        index_valid_q[copy]  <= 1'b0;
        index_replay_q[copy] <= 1'b0;
      end else begin
        step_q[copy] <= !step;
        if (!step) begin
          index_valid_q[copy]  <= 1'b1;
          index_replay_q[copy] <= read_req;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_next_q <= '0;
    end else if (!step && !read_req) begin
      scrub_next_q <= (scrub_next_q == TAG_W'(ENTRIES - 1)) ? '0 : scrub_next_q + 1'b1;
    end
  end

  assign index_next = read_req ? read_tag : scrub_next_q;

  for (genvar copy = 0; copy < 3; copy++) begin : g_index
    assign index_held[copy] = index_q[copy] ^ index_flip[copy];

    (* keep *)
    always_ff @(posedge clk) begin
      if (!step) begin
        index_q[copy] <= index_next;
      end
      if (step) begin
        index_stale_q[copy] <= stage_valid_q & (stage_tag_q == index);
      end
    end
  end

  // Read port
  // An AND-OR over the entries with a one-hot index is about half the size
  // of a multiplexer tree on the binary index. The one-hot index is decoded
  // from the voted binary one in the read cycle, which has time to spare,
  // rather than registered three times, which would load the index path.
  logic [ENTRIES-1:0] index_hot;   // drives the read port

  for (genvar i = 0; i < ENTRIES; i++) begin : g_index_hot
    assign index_hot[i] = (index == TAG_W'(i));
  end

  logic [WORD_W-1:0] word_read;
  logic [WORD_W-1:0] word_q;
  logic              live_read;
  logic              ready_read;
  logic              landed_read;

  always_comb begin
    word_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word_read = word_read | ({check_q[i], body_q[i]} & {WORD_W{index_hot[i]}});
    end
  end

  assign live_read   = |(live & index_hot);
  assign ready_read  = |(ready_next & index_hot);
  assign landed_read = |(landed & index_hot);

  always_ff @(posedge clk) begin
    if (step) begin
      word_q <= word_read;
    end
  end

  // State of the entry read
  typedef struct packed {
    logic             stale;
    logic [TAG_W-1:0] tag;
    logic             live;
    logic             ready;
    logic             landed;
  } sel_t;

  logic [2:0] sel_valid_q;
  logic [2:0] sel_replay_q;
  sel_t [2:0] sel_q;
  logic       sel_valid;
  logic       sel_replay;
  sel_t       sel;
  sel_t       sel_next;

  assign sel_next.stale  = index_stale | (stage_valid_q & (stage_tag_q == index));
  assign sel_next.tag    = index;
  assign sel_next.live   = live_read;
  assign sel_next.ready  = ready_read;
  assign sel_next.landed = landed_read;

  for (genvar copy = 0; copy < 3; copy++) begin : g_sel
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        sel_valid_q[copy]  <= 1'b0;
        sel_replay_q[copy] <= 1'b0;
      end else begin
        sel_valid_q[copy]  <= !step & index_valid;
        sel_replay_q[copy] <= !step & index_valid & index_replay;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!step) begin
        sel_q[copy] <= sel_next;
      end
    end
  end

  assign sel_valid  = vote(sel_valid_q);
  assign sel_replay = vote(sel_replay_q);
  assign sel        = (sel_q[0] & sel_q[1]) | (sel_q[0] & sel_q[2]) | (sel_q[1] & sel_q[2]);

  // Decode and correct
  logic [BODY_W-1:0]  sel_body;
  logic [CHECK_W-1:0] sel_check;
  logic [CHECK_W-1:0] syndrome;
  logic [BODY_W-1:0]  flip_body;
  logic [CHECK_W-1:0] flip_check;
  logic               single;

  assign {sel_check, sel_body} = word_q;
  assign syndrome = body_check(sel_body) ^ sel_check;

  always_comb begin
    for (int i = 0; i < BODY_W; i++) begin
      flip_body[i] = (syndrome == COLUMNS[CHECK_W*i +: CHECK_W]);
    end
    for (int j = 0; j < CHECK_W; j++) begin
      flip_check[j] = (syndrome == CHECK_W'(1 << j));
    end
  end

  assign single = (|flip_body) | (|flip_check);

  // Corrected entry
  typedef struct packed {
    logic             stale;
    logic [TAG_W-1:0] tag;
    breq_t            body;
    logic             live;
    logic             ready;
    logic             landed;
    logic             ce;
    logic             due;
  } fix_t;

  logic [2:0] fix_valid_q;
  logic [2:0] fix_replay_q;
  fix_t [2:0] fix_q;
  logic       fix_valid;
  logic       fix_replay;
  fix_t       fix;
  fix_t       fix_next;

  assign fix_next.stale  = sel.stale | (stage_valid_q & (stage_tag_q == sel.tag));
  assign fix_next.tag    = sel.tag;
  assign fix_next.body   = unpack_body(sel_body ^ flip_body);
  assign fix_next.live   = sel.live;
  assign fix_next.ready  = sel.ready;
  assign fix_next.landed = sel.landed;
  assign fix_next.ce     = single;
  assign fix_next.due    = (syndrome != '0) & !single;
  assign pipe_load       = sel_valid;

  for (genvar copy = 0; copy < 3; copy++) begin : g_fix
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        fix_valid_q[copy]  <= 1'b0;
        fix_replay_q[copy] <= 1'b0;
      end else begin
        fix_valid_q[copy]  <= sel_valid;
        fix_replay_q[copy] <= sel_replay;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (sel_valid) begin
        fix_q[copy] <= fix_next ^ fix_t'({1'b0, pipe_flip[copy], 5'd0});
      end
    end
  end

  assign fix_valid  = vote(fix_valid_q);
  assign fix_replay = vote(fix_replay_q);
  assign fix        = (fix_q[0] & fix_q[1]) | (fix_q[0] & fix_q[2]) | (fix_q[1] & fix_q[2]);

  assign read_done       = fix_valid & fix_replay;
  assign read_done_tag   = fix.tag;
  assign read_body       = fix.body;
  assign read_live       = fix.live;
  assign read_data_ready = fix.ready;
  assign read_landed     = fix.landed;
  assign read_due        = fix.due;

  // Scrub write-back, which gives way to an allocation on the shared write
  // port. Free entries hold no body, so they are not judged.
  logic scrub_live;
  logic scrub_write;

  assign scrub_live  = fix_valid & !fix_replay & !fix.stale & fix.live;
  assign scrub_write = scrub_live & fix.ce & !stage_valid_q;
  assign scrub_ce    = scrub_write;

  // An uncorrectable entry stays until it is allocated again, so it is
  // reported once and not on every pass.
  logic             due_known_q;
  logic [TAG_W-1:0] due_tag_q;
  logic             due_new;

  assign due_new   = scrub_live & fix.due & !(due_known_q & (due_tag_q == fix.tag));
  assign scrub_due = due_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_known_q <= 1'b0;
    end else if (due_new) begin
      due_known_q <= 1'b1;
    end else if (stage_valid_q && stage_tag_q == due_tag_q) begin
      due_known_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (due_new) begin
      due_tag_q <= fix.tag;
    end
  end

  // WORD WRITE PORT
  // A scrub write-back packs the corrected body again, which also gives
  // its corrected check bits.
  logic [BODY_W-1:0]      write_body;
  logic [CHECK_W-1:0]     write_check;
  logic [ENTRIES-1:0]     entry_write;

  assign slot_load   = stage_valid_q;
  assign write_body  = pack_body(stage_valid_q ? stage_req_q : fix.body);
  assign write_check = body_check(write_body);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_write
    assign entry_write[i] = alloc_write[i] | (scrub_write & (fix.tag == TAG_W'(i)));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_write[i]) begin
        body_q[i]       <= write_body ^ {slot_flip[WB_SLOT_W], (BODY_W - WB_SLOT_W - 1)'(0), slot_flip[WB_SLOT_W-1:0]};
        check_q[i]      <= write_check;
        slot_check_q[i] <= slot_check({write_body[BODY_W-1], write_body[WB_SLOT_W-1:0]});
      end
    end
  end


  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_valid_q && live[stage_tag_q]));
      assert (!(accept && !alloc_ok_q));
      assert (!(read_req && !read_ready));
      assert (!(accept && unpack_body(pack_body(accept_req)) != accept_req));
    end
  end

endmodule
