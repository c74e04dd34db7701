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
  input  logic [RX_SLOT_W-1:0] cas_issued_slot,
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] rx_landed_slot,
  input  logic                 wb_written,
  input  logic [WB_SLOT_W-1:0] wb_written_slot,
  input  logic                 wb_written_half,
  input  logic                 wb_sent,
  input  logic [TAG_W-1:0]     wb_sent_tag,
  input  logic                 read_end,
  input  logic [TAG_W-1:0]     read_end_tag,
  input  logic                 retire,
  input  logic [TAG_W-1:0]     retire_tag,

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

  function automatic logic vote(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // ERROR INJECTION
  // Points 13 to 15 flip one bit as its register is loaded: the read index
  // and the corrected entry at their next read, the slot and write bits of
  // an entry when it is allocated. Point and bit are registered here first,
  // so the injection register reaches these paths only through a flop.
  localparam logic [3:0] POINT_INDEX  = 4'd13;
  localparam logic [3:0] POINT_PIPE   = 4'd14;
  localparam logic [3:0] POINT_SLOT   = 4'd15;
  localparam int         INDEX_FLIP_W = TAG_W + ENTRIES;         // binary index, then the one-hot copy
  localparam int         PIPE_FLIP_W  = $bits(breq_t) + TAG_W;   // corrected body, then its tag
  localparam int         SLOT_FLIP_W  = WB_SLOT_W + 1;           // slot, then the write flag

  logic [3:0]              inject_point_q;
  logic [7:0]              inject_bit_q;
  logic                    inject_taken_q;
  logic                    inject_done_q;
  logic                    index_load;
  logic                    pipe_load;
  logic                    slot_load;
  logic                    fire_index;
  logic                    fire_pipe;
  logic                    fire_slot;
  logic [INDEX_FLIP_W-1:0] index_flip;
  logic [PIPE_FLIP_W-1:0]  pipe_flip;
  logic [SLOT_FLIP_W-1:0]  slot_flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_point_q <= '0;
    end else begin
      inject_point_q <= inject[31] ? inject[3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    inject_bit_q <= inject[12:5];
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

  assign inject_done = inject_done_q;
  assign index_flip  = {INDEX_FLIP_W{fire_index}} & (INDEX_FLIP_W'(1) << (int'(inject_bit_q) % INDEX_FLIP_W));
  assign pipe_flip   = {PIPE_FLIP_W{fire_pipe}} & (PIPE_FLIP_W'(1) << (int'(inject_bit_q) % PIPE_FLIP_W));
  assign slot_flip   = {SLOT_FLIP_W{fire_slot}} & (SLOT_FLIP_W'(1) << (int'(inject_bit_q) % SLOT_FLIP_W));

  // ENTRIES
  // The body and its check bits are written at allocation and again only by
  // the scrubber. The state bits change on events, so they are held three
  // times and voted every cycle instead.
  logic [ENTRIES-1:0][BODY_W-1:0] body_q;
  logic [ENTRIES-1:0][CHECK_W-1:0] check_q;
  logic [ENTRIES-1:0][2:0]        live_q;
  logic [ENTRIES-1:0][2:0]        ready_q;    // write data complete in the WB
  logic [ENTRIES-1:0][2:0]        landed_q;   // RD data in the RX
  logic [ENTRIES-1:0]             live;
  logic [ENTRIES-1:0]             ready;
  logic [ENTRIES-1:0]             landed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i]   = vote(live_q[i]);
      ready[i]  = vote(ready_q[i]);
      landed[i] = vote(landed_q[i]);
    end
  end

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

  // RX SLOT TABLE
  // A slot is pending from its RD until its burst lands. After a lane reset
  // the pending slots are exactly the reads whose data was lost. The table
  // has one read port. A landing takes it, and the walk over the lost reads
  // waits for a cycle without one.
  logic [RX_SLOTS-1:0][TAG_W-1:0] table_tag_q;
  logic [RX_SLOTS-1:0]            table_rmw_q;
  logic [RX_SLOTS-1:0]            table_pending_q;
  logic [RX_SLOT_W-1:0]           table_index;
  logic                           rd_issued;

  assign rd_issued = cas_issued & !cas_issued_write;

  always_ff @(posedge clk) begin
    if (rd_issued) begin
      table_tag_q[cas_issued_slot] <= cas_issued_tag;
      table_rmw_q[cas_issued_slot] <= cas_issued_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending_q <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (rd_issued && cas_issued_slot == RX_SLOT_W'(s)) begin
          table_pending_q[s] <= 1'b1;
        end else if ((rx_landed && rx_landed_slot == RX_SLOT_W'(s)) || (slot_clear && slot_index == RX_SLOT_W'(s))) begin
          table_pending_q[s] <= 1'b0;
        end
      end
    end
  end

  assign table_index  = rx_landed ? rx_landed_slot : slot_index;
  assign slot_ready   = !rx_landed;
  assign slot_pending = table_pending_q[table_index];
  assign slot_rmw     = table_rmw_q[table_index];
  assign slot_tag     = table_tag_q[table_index];

  // ENTRY EVENTS
  // Write data is complete once the second half is in the WB. The halves of
  // one burst are written in order, because the fault unit stops every WB
  // write from a mismatch until the flush.
  logic [ENTRIES-1:0] ev_ready;
  logic [ENTRIES-1:0] ev_land;
  logic [ENTRIES-1:0] ev_free;
  logic [ENTRIES-1:0] live_next;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] landed_next;
  logic [TAG_W-1:0]   landed_tag;

  assign landed_tag = slot_tag;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_event
    assign ev_ready[i]    = wb_written & wb_written_half & (body_q[i][5:0] == wb_written_slot)
                          & body_q[i][BODY_W-1] & live[i];
    assign ev_land[i]     = rx_landed & (landed_tag == TAG_W'(i));
    assign ev_free[i]     = (read_end & (read_end_tag == TAG_W'(i)))
                          | (wb_sent & (wb_sent_tag == TAG_W'(i)))
                          | (retire & (retire_tag == TAG_W'(i)));
    assign live_next[i]   = alloc_write[i] | (live[i] & !ev_free[i]);
    assign ready_next[i]  = !alloc_write[i] & (ready[i] | ev_ready[i]);
    assign landed_next[i] = !alloc_write[i] & (landed[i] | ev_land[i]);
  end

  // Keep stops synthesis from merging the three copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      live_q   <= '0;
      ready_q  <= '0;
      landed_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        live_q[i]   <= {3{live_next[i]}};
        ready_q[i]  <= {3{ready_next[i]}};
        landed_q[i] <= {3{landed_next[i]}};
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
  logic               step_q;       // high in the cycle that reads the word
  logic [TAG_W-1:0]   scrub_next_q;
  logic [TAG_W-1:0]   index_next;
  logic [TAG_W-1:0]   index_q;
  logic [ENTRIES-1:0] index_hot_q;  // one-hot copy that drives the read port
  logic               index_replay_q;
  logic               index_valid_q;
  logic               index_stale_q;

  assign read_ready = !step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q         <= 1'b0;
      scrub_next_q   <= '0;
      index_valid_q  <= 1'b0;
      index_replay_q <= 1'b0;
    end else begin
      step_q <= !step_q;
      if (!step_q) begin
        index_valid_q  <= 1'b1;
        index_replay_q <= read_req;
        if (!read_req) begin
          scrub_next_q <= (scrub_next_q == TAG_W'(ENTRIES - 1)) ? '0 : scrub_next_q + 1'b1;
        end
      end
    end
  end

  assign index_next = read_req ? read_tag : scrub_next_q;

  assign index_load = !step_q;

  always_ff @(posedge clk) begin
    if (!step_q) begin
      index_q <= index_next ^ index_flip[TAG_W-1:0];
      for (int i = 0; i < ENTRIES; i++) begin
        index_hot_q[i] <= (index_next == TAG_W'(i)) ^ index_flip[TAG_W+i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_q) begin
      index_stale_q <= stage_valid_q & (stage_tag_q == index_q);
    end
  end

  // Read port
  // An AND-OR over the entries with the one-hot index is about half the
  // size of a multiplexer tree on the binary index.
  logic [WORD_W-1:0] word_read;
  logic [WORD_W-1:0] word_q;
  logic              live_read;
  logic              ready_read;
  logic              landed_read;

  always_comb begin
    word_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word_read = word_read | ({check_q[i], body_q[i]} & {WORD_W{index_hot_q[i]}});
    end
  end

  assign live_read   = |(live & index_hot_q);
  assign ready_read  = |(ready_next & index_hot_q);
  assign landed_read = |(landed & index_hot_q);

  always_ff @(posedge clk) begin
    if (step_q) begin
      word_q <= word_read;
    end
  end

  logic               sel_valid_q;
  logic               sel_replay_q;
  logic               sel_stale_q;
  logic [TAG_W-1:0]   sel_tag_q;
  logic               sel_live_q;
  logic               sel_ready_q;
  logic               sel_landed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid_q  <= 1'b0;
      sel_replay_q <= 1'b0;
    end else begin
      sel_valid_q  <= !step_q & index_valid_q;
      sel_replay_q <= !step_q & index_valid_q & index_replay_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!step_q) begin
      sel_tag_q    <= index_q;
      sel_live_q   <= live_read;
      sel_ready_q  <= ready_read;
      sel_landed_q <= landed_read;
      sel_stale_q  <= index_stale_q | (stage_valid_q & (stage_tag_q == index_q));
    end
  end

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

  logic               fix_valid_q;
  logic               fix_replay_q;
  logic               fix_stale_q;
  logic [TAG_W-1:0]   fix_tag_q;
  breq_t              fix_body_q;
  logic               fix_live_q;
  logic               fix_ready_q;
  logic               fix_landed_q;
  logic               fix_ce_q;
  logic               fix_due_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fix_valid_q  <= 1'b0;
      fix_replay_q <= 1'b0;
    end else begin
      fix_valid_q  <= sel_valid_q;
      fix_replay_q <= sel_replay_q;
    end
  end

  assign pipe_load = sel_valid_q;

  always_ff @(posedge clk) begin
    if (sel_valid_q) begin
      fix_tag_q    <= sel_tag_q ^ pipe_flip[PIPE_FLIP_W-1 -: TAG_W];
      fix_body_q   <= unpack_body(sel_body ^ flip_body) ^ pipe_flip[$bits(breq_t)-1:0];
      fix_live_q   <= sel_live_q;
      fix_ready_q  <= sel_ready_q;
      fix_landed_q <= sel_landed_q;
      fix_stale_q  <= sel_stale_q | (stage_valid_q & (stage_tag_q == sel_tag_q));
      fix_ce_q     <= single;
      fix_due_q    <= (syndrome != '0) & !single;
    end
  end

  assign read_done       = fix_valid_q & fix_replay_q;
  assign read_done_tag   = fix_tag_q;
  assign read_body       = fix_body_q;
  assign read_live       = fix_live_q;
  assign read_data_ready = fix_ready_q;
  assign read_landed     = fix_landed_q;
  assign read_due        = fix_due_q;

  // Scrub write-back, which gives way to an allocation on the shared write
  // port. Free entries hold no body, so they are not judged.
  logic scrub_live;
  logic scrub_write;

  assign scrub_live  = fix_valid_q & !fix_replay_q & !fix_stale_q & fix_live_q;
  assign scrub_write = scrub_live & fix_ce_q & !stage_valid_q;
  assign scrub_ce    = scrub_write;

  // An uncorrectable entry stays until it is allocated again, so it is
  // reported once and not on every pass.
  logic             due_known_q;
  logic [TAG_W-1:0] due_tag_q;
  logic             due_new;

  assign due_new   = scrub_live & fix_due_q & !(due_known_q & (due_tag_q == fix_tag_q));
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
      due_tag_q <= fix_tag_q;
    end
  end

  // WORD WRITE PORT
  // A scrub write-back packs the corrected body again, which also gives
  // its corrected check bits.
  logic [BODY_W-1:0]  write_body;
  logic [CHECK_W-1:0] write_check;
  logic [BODY_W-1:0]  write_flip;

  assign slot_load   = stage_valid_q;
  assign write_body  = pack_body(stage_valid_q ? stage_req_q : fix_body_q);
  assign write_check = body_check(write_body);
  assign write_flip  = {slot_flip[WB_SLOT_W], (BODY_W - WB_SLOT_W - 1)'(0), slot_flip[WB_SLOT_W-1:0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_write[i] || (scrub_write && fix_tag_q == TAG_W'(i))) begin
        body_q[i]  <= write_body ^ write_flip;
        check_q[i] <= write_check;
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
