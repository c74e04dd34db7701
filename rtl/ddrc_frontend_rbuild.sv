// R builder: RX slot table, delivery of landed bursts and the R beat pipeline.
module ddrc_frontend_rbuild
  import ddrc_pkg::*;
#(
  parameter int SLOT_W = 3,
  parameter int TXN_W  = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 freeze,
  input  logic                 flush,
  input  logic                 stopped,

  // read transactions in AR order
  input  logic                 ar_push,
  input  logic [7:0]           ar_id,
  input  logic [7:0]           ar_len,
  input  logic                 ar_bad,        // size or burst type not supported
  output logic [TXN_W:0]       count_next,
  output logic [TXN_W-1:0]     oldest,

  // RDs in this copy's command word
  input  logic                 cas_read,
  input  logic                 cas_rmw,
  input  logic [RX_SLOT_W-1:0] cas_slot,
  input  logic [TAG_W-1:0]     cas_tag,
  input  breq_t                cas_req,
  output logic [RX_SLOTS-1:0]  rx_busy,

  // bursts released by deskew
  input  logic                 rx_landed,
  input  logic [RX_SLOT_W-1:0] rx_landed_slot,

  // command word fields
  output logic                 rx_read,
  output logic [RX_SLOT_W-1:0] rx_slot,
  output logic                 rx_half,
  output logic                 rx_free,
  output logic [RX_SLOT_W-1:0] rx_free_slot,

  // read-modify-write hand-off
  output logic [WB_SLOT_W-1:0] merge_key,
  input  logic                 merge_found,
  input  logic [SLOT_W-1:0]    merge_rec,
  output logic                 merge_start,
  output logic [SLOT_W-1:0]    merge_start_rec,
  output logic [RX_SLOT_W-1:0] merge_start_slot,
  input  logic                 merge_done,     // merged data written, or no write needed
  input  logic [RX_SLOT_W-1:0] merge_done_slot,
  output logic                 s3_merge,
  output logic [SLOT_W-1:0]    s3_rec,
  output logic                 s3_half,
  output logic                 s4_merge,
  output logic [SLOT_W-1:0]    s4_rec,
  output logic                 s4_half,

  // decode stage, aligned with rx_data
  output logic                 dec_valid,
  output logic                 dec_rx,
  output logic                 dec_count,
  output logic                 dec_half,
  output logic [BADDR_W-1:0]   dec_addr,

  // response register
  input  logic [3:0]           r_space,
  input  logic                 resp_taken,
  output logic                 r_valid,
  output logic [7:0]           r_id,
  output logic                 r_last,
  output logic [TAG_W-1:0]     r_tag,
  output logic                 r_burst_end
);

  localparam int TXNS = 1 << TXN_W;

  typedef struct packed {
    logic [RX_SLOT_W-1:0] slot;       // RX slot
    logic [TAG_W-1:0]     tag;
    logic [TXN_W-1:0]     txn;
    logic [5:0]           offset;
    logic [6:0]           beats;
    logic [2:0]           size;
    logic                 hold_half;
    logic                 last;
  } slot_entry_t;

  typedef struct packed {
    logic                 rx;         // reads the RX; low for an error beat
    logic                 merge;
    logic [SLOT_W-1:0]    rec;
    logic                 half;
    logic                 count;      // first read of this half in the burst
    logic                 from_slot;
    logic [RX_SLOT_W-1:0] slot;       // position, for a beat
    logic [RX_SLOT_W-1:0] rx_slot;
    logic [5:0]           next_beat;
    logic [5:0]           next_addr;
    logic                 burst_end;
    logic                 last;
    logic [TXN_W-1:0]     txn;
    logic [TAG_W-1:0]     tag;
    logic [7:0]           id;
  } token_t;

  // READ TRANSACTIONS
  // One entry per AR, in AR order, until its last beat is taken. Beats of
  // a transaction that needs no DRAM access, and every beat after a
  // persistent fault, are emitted from here.
  logic [TXNS-1:0]      txn_valid;
  logic [TXNS-1:0]      txn_err;
  logic [7:0]           txn_id [TXNS];
  logic [8:0]           txn_left [TXNS];  // beats not yet taken
  logic [TXN_W:0]       txn_head;
  logic [TXN_W:0]       txn_tail;
  logic [TXN_W-1:0]     head_index;
  logic                 head_live;
  logic                 head_err;      // head_live and the head needs no DRAM access
  logic                 head_advance;

  // PLAIN READS
  // Plain reads are kept in RD order in positions of their own, each naming
  // its RX slot. The burst address is only needed for the decode, so it is
  // kept apart by RX slot and read with the token one stage ahead of it.
  slot_entry_t          slot_table [RX_SLOTS];
  logic [BADDR_W-1:0]   slot_addr [RX_SLOTS];
  slot_entry_t          slot_read;
  logic [BADDR_W-1:0]   addr_read;
  logic [RX_SLOTS-1:0]  landed;
  logic [RX_SLOTS-1:0]  done;
  logic [RX_SLOT_W-1:0] plain_tail;
  logic                 plain_write;
  logic                 plain_land;

  // READ-MODIFY-WRITES
  // Kept by RX slot, merged in any order and freed as soon as merged, so
  // that they never wait for a plain read that waits for R. The kind of
  // each slot is written by its RD and survives a flush, because landings
  // of the drain still need it.
  logic [RX_SLOTS-1:0]  slot_rmw;
  logic [TAG_W-1:0]     rmw_tag [RX_SLOTS];
  logic [5:0]           rmw_key [RX_SLOTS];   // WB slot
  logic [RX_SLOTS-1:0]  slot_landed;
  logic [RX_SLOTS-1:0]  rmw_started;    // until the merge is done or rolled back
  logic [RX_SLOTS-1:0]  rmw_done;

  // POINTERS
  // Positions are used, landed, delivered and freed in order. A position
  // is done when its last beat has been taken, and it is freed once done
  // and behind delivery. The taken position is the first beat not yet
  // taken.
  logic [RX_SLOT_W-1:0] deliver_slot;
  logic [5:0]           deliver_beat;
  logic [5:0]           deliver_addr;
  logic [1:0]           counted;
  logic                 merge_second;
  logic [SLOT_W-1:0]    second_rec;
  logic [RX_SLOT_W-1:0] taken_slot;
  logic [5:0]           taken_beat;
  logic [5:0]           taken_addr;
  logic [RX_SLOT_W-1:0] free_slot;
  logic [RX_SLOT_W-1:0] land_slot;
  logic [3:0]           in_flight;

  // After a flush the partly sent burst resumes at its first untaken beat
  logic                 resume_valid;
  logic [RX_SLOT_W-1:0] resume_slot;
  logic [5:0]           resume_beat;
  logic [5:0]           resume_addr;

  // Error beats
  logic                 syn_busy;
  logic                 syn_started;
  logic [8:0]           syn_left;

  logic                 stopped_prev;
  logic                 stop_mid;     // finish the burst cut by a persistent fault

  logic [4:0] stage_valid;            // s0 to s4
  logic       rx_read_q;              // stage_valid[0] & s0.rx
  logic       r_valid_q;              // stage_valid[4] & !s4.merge
  token_t     s0;
  token_t     s1;
  token_t     s2;
  token_t     s3;
  token_t     s4;

  // RECOVERY
  // A flush keeps every landed slot. Delivery then starts again at the
  // oldest position not yet freed, passes over the done ones and resumes
  // the partly sent burst at its first untaken beat. The merges that were
  // not written are searched for again.
  logic stop_start;
  logic rollback;

  assign stop_start = stopped & !stopped_prev;
  assign rollback   = flush | stop_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_prev <= 1'b0;
    end else begin
      stopped_prev <= stopped;
    end
  end

  // CURRENT SLOT
  // cur holds the table entry of deliver_slot. It loads the next slot's
  // entry, read ahead through load_index, when delivery moves on, so the
  // table read is off the delivery path. After a rollback one cycle
  // reloads it.
  slot_entry_t          cur;
  logic                 cur_landed;
  logic                 cur_done;     // delivered before a flush
  logic                 cur_resume;   // the partly sent burst of a flush
  logic                 first_beat;   // deliver_beat is zero
  logic                 burst_end;    // the next beat ends the burst
  slot_entry_t          entry_new;
  slot_entry_t          loaded;
  logic [RX_SLOT_W-1:0] load_index;
  logic                 reload;
  logic                 settle;       // the cycle after a reload
  logic                 advance;
  logic                 landed_now;
  logic [5:0]           beat_addr;
  logic                 beat_half;
  logic [5:0]           next_addr;
  logic                 room;
  logic                 merge_busy;
  logic                 slot_live;
  logic                 at_start;
  logic                 do_resume;
  logic                 merge_two;
  logic                 beat_go;
  logic                 skip_go;
  logic                 syn_go;
  logic                 syn_start;
  logic                 syn_claim;

  // merges behind a read that waits for R space
  logic                 ahead_found;
  logic [RX_SLOT_W-1:0] ahead_slot;
  logic [5:0]           ahead_key;
  logic [TAG_W-1:0]     ahead_tag;
  logic                 ahead_go;

  // The data input does not depend on the delivery decision, only the load
  // enable does. A RD into deliver_slot can only come while delivery waits
  // there, and never when it moves on.
  logic cur_write;

  assign plain_write = cas_read & !cas_rmw;
  assign plain_land  = rx_landed & !slot_rmw[rx_landed_slot];
  assign cur_write   = plain_write & (plain_tail == deliver_slot);
  assign loaded      = (plain_write && (plain_tail == load_index || cur_write)) ? entry_new : slot_read;

  always_ff @(posedge clk) begin
    if (reload || advance || cur_write) begin
      cur <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_landed <= 1'b0;
      cur_done   <= 1'b0;
      cur_resume <= 1'b0;
    end else if (reload || advance) begin
      cur_landed <= landed[load_index] | (plain_land & (land_slot == load_index));
      cur_done   <= done[load_index];
      cur_resume <= resume_valid & (resume_slot == load_index);
    end else begin
      cur_landed <= landed_now;
      cur_resume <= cur_resume & !do_resume;
    end
  end

  // Plain reads land in order, so a plain landing is always at land_slot
  assign landed_now = cur_landed | (plain_land & (land_slot == deliver_slot));
  assign beat_addr  = first_beat ? cur.offset : deliver_addr;
  assign beat_half  = cur.hold_half ? cur.offset[5] : beat_addr[5];
  assign next_addr  = beat_addr + 6'(7'd1 << cur.size);
  assign room       = (in_flight < r_space);
  assign merge_busy = merge_second | (stage_valid[0] & s0.merge) | (stage_valid[1] & s1.merge)
                    | (stage_valid[2] & s2.merge) | (stage_valid[3] & s3.merge) | (stage_valid[4] & s4.merge);

  // DELIVERY DECISION
  // An error transaction at the head holds slot delivery at a burst
  // boundary until its beats have been issued.
  assign at_start  = first_beat & !merge_second;
  assign syn_claim = syn_busy | (head_err & !syn_started & at_start);
  assign slot_live = !freeze & !stopped & !reload & !settle & !syn_claim & landed_now & !cur_done;
  assign do_resume = slot_live & at_start & cur_resume;
  assign merge_two = !freeze & merge_second;
  assign advance   = (beat_go & burst_end) | skip_go;
  assign beat_go   = !freeze & !reload & !settle & room & !merge_second & !ahead_found
                   & ((slot_live & !do_resume) | (stopped & stop_mid));
  assign skip_go   = !freeze & !stopped & !reload & !settle & !syn_claim & at_start & cur_landed & cur_done;
  assign syn_go    = !freeze & syn_busy & room;

  // The burst end is kept in a register, off the delivery path
  always_ff @(posedge clk) begin
    if (settle) begin
      burst_end <= ({1'b0, deliver_beat} + 7'd1 == cur.beats);
    end else if (advance) begin
      burst_end <= (loaded.beats == 7'd1);
    end else if (do_resume) begin
      burst_end <= ({1'b0, resume_beat} + 7'd1 == cur.beats);
    end else if (beat_go) begin
      burst_end <= ({1'b0, deliver_beat} + 7'd2 == cur.beats);
    end else if (cur_write) begin
      burst_end <= ({1'b0, deliver_beat} + 7'd1 == entry_new.beats);
    end
  end

  assign merge_key        = ahead_key;
  assign merge_start      = ahead_go;
  assign merge_start_rec  = merge_rec;
  assign merge_start_slot = ahead_slot;

  // MERGE SEARCH
  // The landed read-modify-writes are searched from the slot after the last
  // one tried, so that a hit whose record cannot merge yet does not hold
  // the others back. A hit whose record has already started its merge is
  // dropped.
  logic [RX_SLOTS-1:0]  merge_want;
  logic [RX_SLOTS-1:0]  want_after;
  logic [RX_SLOT_W-1:0] next_want;
  logic                 ahead_hit;
  logic                 ahead_move;

  assign merge_want = slot_landed & slot_rmw & ~rmw_started & ~rmw_done;

  always_comb begin
    for (int k = 0; k < RX_SLOTS; k++) begin
      want_after[k] = merge_want[k] & (RX_SLOT_W'(k) > ahead_slot);
    end
    next_want = ahead_slot;
    for (int k = RX_SLOTS - 1; k >= 0; k--) begin
      if (merge_want[k]) begin
        next_want = RX_SLOT_W'(k);
      end
    end
    for (int k = RX_SLOTS - 1; k >= 0; k--) begin
      if (want_after[k]) begin
        next_want = RX_SLOT_W'(k);
      end
    end
  end

  assign ahead_hit  = merge_want[ahead_slot];
  assign ahead_go   = ahead_found & !freeze & !stopped & !reload & !settle & !syn_claim & !merge_busy
                    & merge_found;
  assign ahead_move = !ahead_found & !merge_second & !(ahead_hit & !stopped);

  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      ahead_found <= 1'b0;
    end else if (!freeze) begin
      if (ahead_go || (ahead_found && !merge_found)) begin
        ahead_found <= 1'b0;
      end else if (!merge_second && ahead_hit && !stopped) begin
        ahead_found <= 1'b1;
      end
    end
  end

  // The search pointer moves only without hold, so a copy held alone on its
  // rail leaves it at another slot. A rollback returns both copies to slot 0.
  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      ahead_slot <= '0;
    end else if (!freeze) begin
      if (merge_two || (ahead_found && !merge_found) || ahead_move) begin
        ahead_slot <= next_want;
      end
      if (!ahead_found) begin
        ahead_key <= rmw_key[ahead_slot];
        ahead_tag <= rmw_tag[ahead_slot];
      end
    end
  end

  // NEXT TOKEN
  // The token's fields are chosen by registered state alone. The late
  // decisions only set its valid bit.
  logic   tok_valid;
  token_t tok;

  assign tok_valid = ahead_go | merge_two | beat_go | syn_go;

  always_comb begin
    tok = '0;
    if (merge_second || (ahead_found && !syn_busy)) begin
      tok.rx      = 1'b1;
      tok.merge   = 1'b1;
      tok.rec     = merge_second ? second_rec : merge_rec;
      tok.half    = merge_second;
      tok.count   = 1'b1;
      tok.rx_slot = ahead_slot;
      tok.tag     = ahead_tag;
    end else if (syn_busy) begin
      tok.last  = (syn_left == 9'd1);
      tok.txn   = head_index;
    end else begin
      tok.rx        = !stopped;
      tok.half      = beat_half;
      tok.count     = !stopped & !counted[beat_half];
      tok.from_slot = 1'b1;
      tok.slot      = deliver_slot;
      tok.rx_slot   = cur.slot;
      tok.next_beat = deliver_beat + 6'd1;
      tok.next_addr = next_addr;
      tok.burst_end = burst_end;
      tok.last      = cur.last & burst_end;
      tok.txn       = cur.txn;
      tok.tag       = cur.tag;
    end
  end

  // TAKEN BEATS
  logic                 take;
  logic [RX_SLOT_W-1:0] taken_slot_next;
  logic [5:0]           taken_beat_next;
  logic [5:0]           taken_addr_next;

  assign take = r_valid & resp_taken;

  always_comb begin
    taken_slot_next = taken_slot;
    taken_beat_next = taken_beat;
    taken_addr_next = taken_addr;
    if (take && s4.from_slot) begin
      if (s4.burst_end) begin
        taken_slot_next = s4.slot + 1'b1;
        taken_beat_next = '0;
      end else begin
        taken_slot_next = s4.slot;
        taken_beat_next = s4.next_beat;
        taken_addr_next = s4.next_addr;
      end
    end
  end

  // DELIVERY STATE
  // A persistent fault finishes the cut burst from its taken position
  logic [RX_SLOT_W-1:0] rollback_slot;
  logic                 free_go;

  // A flush restarts delivery behind a slot freed in its own cycle
  assign rollback_slot = stop_start ? taken_slot_next : (free_slot + RX_SLOT_W'(plain_free));

  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      settle <= 1'b0;
    end else begin
      settle <= reload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_index <= '0;
      reload     <= 1'b1;
    end else if (rollback) begin
      load_index <= rollback_slot;
      reload     <= 1'b1;
    end else if (reload) begin
      load_index <= deliver_slot + 1'b1;
      reload     <= 1'b0;
    end else if (advance) begin
      load_index <= deliver_slot + RX_SLOT_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b1;
    end else if (rollback) begin
      first_beat <= !stop_start | (taken_beat_next == 6'd0);
    end else if (do_resume) begin
      first_beat <= 1'b0;
    end else if (beat_go) begin
      first_beat <= burst_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_slot <= '0;
      deliver_beat <= '0;
      counted      <= '0;
      merge_second <= 1'b0;
      taken_slot   <= '0;
      taken_beat   <= '0;
      stop_mid     <= 1'b0;
    end else if (rollback) begin
      deliver_slot <= rollback_slot;
      deliver_beat <= stop_start ? taken_beat_next : 6'd0;
      counted      <= '0;
      merge_second <= 1'b0;
      taken_slot   <= taken_slot_next;
      taken_beat   <= taken_beat_next;
      stop_mid     <= stop_start & (taken_beat_next != 6'd0);
    end else begin
      taken_slot <= taken_slot_next;
      taken_beat <= taken_beat_next;
      if (do_resume) begin
        deliver_beat <= resume_beat;
      end
      if (ahead_go) begin
        merge_second <= 1'b1;
      end
      if (merge_two) begin
        merge_second <= 1'b0;
      end
      if (beat_go) begin
        if (burst_end) begin
          deliver_slot <= deliver_slot + 1'b1;
          deliver_beat <= '0;
          counted      <= '0;
          stop_mid     <= 1'b0;
        end else begin
          deliver_beat       <= deliver_beat + 6'd1;
          counted[beat_half] <= 1'b1;
        end
      end
      if (skip_go) begin
        deliver_slot <= deliver_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rollback) begin
      deliver_addr <= taken_addr_next;
    end else if (do_resume) begin
      deliver_addr <= resume_addr;
    end else if (beat_go) begin
      deliver_addr <= next_addr;
    end
    taken_addr <= taken_addr_next;
    if (ahead_go) begin
      second_rec <= merge_rec;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop_start) begin
      resume_valid <= 1'b0;
    end else if (flush) begin
      resume_valid <= (taken_beat_next != 6'd0);
    end else if (do_resume) begin
      resume_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      resume_slot <= taken_slot_next;
      resume_beat <= taken_beat_next;
      resume_addr <= taken_addr_next;
    end
  end

  // SLOT TABLE

  always_comb begin
    entry_new.slot      = cas_slot;
    entry_new.tag       = cas_tag;
    entry_new.txn       = cas_req.wb_slot[TXN_W-1:0];
    entry_new.offset    = cas_req.offset;
    entry_new.beats     = cas_req.beats;
    entry_new.size      = cas_req.size;
    entry_new.hold_half = cas_req.hold_half;
    entry_new.last      = cas_req.last;
  end

  always_ff @(posedge clk) begin
    if (plain_write) begin
      slot_table[plain_tail] <= entry_new;
    end
    if (cas_read) begin
      slot_addr[cas_slot] <= cas_req.addr;
      slot_rmw[cas_slot]  <= cas_rmw;
      rmw_tag[cas_slot]   <= cas_tag;
      rmw_key[cas_slot]   <= cas_req.wb_slot;
    end
  end

  // TABLE READS
  // Decoded selects and one AND-OR level per bit
  logic [RX_SLOTS-1:0] load_select;
  logic [RX_SLOTS-1:0] addr_select;

  always_comb begin
    load_select = '0;
    addr_select = '0;
    load_select[load_index] = 1'b1;
    addr_select[s1.rx_slot] = 1'b1;
    slot_read = '0;
    addr_read = '0;
    for (int k = 0; k < RX_SLOTS; k++) begin
      slot_read = slot_read | (slot_table[k] & {$bits(slot_entry_t){load_select[k]}});
      addr_read = addr_read | (slot_addr[k] & {BADDR_W{addr_select[k]}});
    end
  end

  // FREES
  // A free follows only events that both copies see, so it ignores hold.
  // A copy held alone on its rail would otherwise free a slot a cycle late.
  // One slot is freed per cycle, a plain read first.
  logic                 plain_free;
  logic [RX_SLOTS-1:0]  rmw_free;
  logic [RX_SLOT_W-1:0] free_rx_slot;
  slot_entry_t          free_read;

  assign plain_free = done[free_slot] & (free_slot != deliver_slot);
  assign rmw_free   = slot_landed & slot_rmw & rmw_done;
  assign free_go    = plain_free | (|rmw_free);

  always_comb begin
    free_read = '0;
    for (int k = 0; k < RX_SLOTS; k++) begin
      free_read = free_read | (slot_table[k] & {$bits(slot_entry_t){free_slot == RX_SLOT_W'(k)}});
    end
    free_rx_slot = free_read.slot;
    if (!plain_free) begin
      for (int k = RX_SLOTS - 1; k >= 0; k--) begin
        if (rmw_free[k]) begin
          free_rx_slot = RX_SLOT_W'(k);
        end
      end
    end
  end

  // Positions of plain reads
  always_ff @(posedge clk) begin
    if (rst) begin
      landed     <= '0;
      done       <= '0;
      free_slot  <= '0;
      land_slot  <= '0;
      plain_tail <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (plain_free && free_slot == RX_SLOT_W'(s)) begin
          landed[s] <= 1'b0;
          done[s]   <= 1'b0;
        end else begin
          if (plain_land && land_slot == RX_SLOT_W'(s)) begin
            landed[s] <= 1'b1;
          end
          if (take && s4.from_slot && s4.burst_end && s4.slot == RX_SLOT_W'(s)) begin
            done[s] <= 1'b1;
          end
        end
      end
      if (plain_free) begin
        free_slot <= free_slot + 1'b1;
      end
      if (plain_land) begin
        land_slot <= land_slot + 1'b1;
      end

      // A flush drops the plain reads that have not landed, which are the
      // youngest: RDs cancelled by the mismatch, or cut off by a lane reset.
      if (flush) begin
        plain_tail <= land_slot + RX_SLOT_W'(plain_land);
      end else if (plain_write) begin
        plain_tail <= plain_tail + 1'b1;
      end
    end
  end

  // RX slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_landed <= '0;
      rmw_started <= '0;
      rmw_done    <= '0;
      rx_busy     <= '0;
      rx_free     <= 1'b0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (free_go && free_rx_slot == RX_SLOT_W'(s)) begin
          slot_landed[s] <= 1'b0;
          rmw_started[s] <= 1'b0;
          rmw_done[s]    <= 1'b0;
          rx_busy[s]     <= 1'b0;
        end else begin
          if (rx_landed && rx_landed_slot == RX_SLOT_W'(s)) begin
            slot_landed[s] <= 1'b1;
          end
          if (rollback) begin
            rmw_started[s] <= 1'b0;
          end else if (ahead_go && ahead_slot == RX_SLOT_W'(s)) begin
            rmw_started[s] <= 1'b1;
          end
          if (merge_done && merge_done_slot == RX_SLOT_W'(s)) begin
            rmw_done[s] <= 1'b1;
          end
          // A landing marks its slot busy again. A copy flushed alone has
          // cleared the slots of RDs that were still in flight.
          if ((cas_read && cas_slot == RX_SLOT_W'(s)) || (rx_landed && rx_landed_slot == RX_SLOT_W'(s))) begin
            rx_busy[s] <= 1'b1;
          end else if (flush && !slot_landed[s]) begin
            // RD cancelled by the mismatch, or cut off by a lane reset
            rx_busy[s] <= 1'b0;
          end
        end
      end
      rx_free <= free_go;
    end
  end

  always_ff @(posedge clk) begin
    rx_free_slot <= free_rx_slot;
  end

  // READ TRANSACTION TABLE
  logic [8:0] head_left_next;
  logic [8:0] taken_left;

  // Table reads through decoded selects
  logic [TXNS-1:0] taken_select;
  logic [TXNS-1:0] head_select;
  logic [TXNS-1:0] id_select;
  logic [8:0]      taken_read;
  logic [8:0]      head_read;
  logic [7:0]      id_read;

  always_comb begin
    taken_select = '0;
    head_select  = '0;
    id_select    = '0;
    taken_select[s4.txn]     = 1'b1;
    head_select[head_index]  = 1'b1;
    id_select[s3.txn]        = 1'b1;
    taken_read = '0;
    head_read  = '0;
    id_read    = '0;
    for (int t = 0; t < TXNS; t++) begin
      taken_read = taken_read | (txn_left[t] & {9{taken_select[t]}});
      head_read  = head_read | (txn_left[t] & {9{head_select[t]}});
      id_read    = id_read | (txn_id[t] & {8{id_select[t]}});
    end
  end

  assign taken_left = taken_read - 9'd1;

  assign head_index     = txn_head[TXN_W-1:0];
  assign oldest         = head_index;
  assign head_advance   = (txn_head != txn_tail) & !txn_valid[head_index];

  // The head's state is registered where it starts error beats
  logic head_stays;

  assign head_stays = (txn_head != txn_tail) & txn_valid[head_index]
                    & !(take && s4.txn == head_index && taken_left == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_live <= 1'b0;
      head_err  <= 1'b0;
    end else begin
      head_live <= head_stays;
      head_err  <= head_stays & txn_err[head_index];
    end
  end
  assign head_left_next = head_read - 9'(take && s4.txn == head_index);
  assign count_next     = (txn_tail + (TXN_W + 1)'(ar_push)) - (txn_head + (TXN_W + 1)'(head_advance));

  always_ff @(posedge clk) begin
    if (rst) begin
      txn_valid <= '0;
      txn_head  <= '0;
      txn_tail  <= '0;
    end else begin
      for (int t = 0; t < TXNS; t++) begin
        if (ar_push && txn_tail[TXN_W-1:0] == TXN_W'(t)) begin
          txn_valid[t] <= 1'b1;
        end else if (take && s4.txn == TXN_W'(t) && taken_left == 9'd0) begin
          txn_valid[t] <= 1'b0;
        end
      end
      if (ar_push) begin
        txn_tail <= txn_tail + 1'b1;
      end
      if (head_advance) begin
        txn_head <= txn_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TXNS; t++) begin
      if (ar_push && txn_tail[TXN_W-1:0] == TXN_W'(t)) begin
        txn_id[t]   <= ar_id;
        txn_left[t] <= {1'b0, ar_len} + 9'd1;
        txn_err[t]  <= ar_bad;
      end else if (take && s4.txn == TXN_W'(t)) begin
        txn_left[t] <= taken_left;
      end
    end
  end

  // ERROR BEATS
  // A transaction answered without a DRAM access waits until it is the
  // oldest read, so it cannot pass an older read of its ID. After a
  // persistent fault every open transaction is answered, oldest first.
  assign syn_start = !freeze & !syn_busy & !syn_started & head_live
                   & (stopped ? (stopped_prev & !stop_mid & (in_flight == 4'd0))
                              : (head_err & at_start));

  // A flush resumes the error beats only once one of them has been taken.
  // Their start follows hold, so it may have come in one copy alone, and it
  // is made again after the flush.
  logic syn_taken;

  always_ff @(posedge clk) begin
    if (rst || stop_start || head_advance) begin
      syn_taken <= 1'b0;
    end else if (take && !s4.from_slot && !s4.merge) begin
      syn_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop_start) begin
      syn_busy    <= 1'b0;
      syn_started <= 1'b0;
    end else if (flush) begin
      syn_busy    <= syn_taken & (head_left_next != 9'd0);
      syn_started <= syn_taken;
    end else begin
      if (syn_start) begin
        syn_busy    <= 1'b1;
        syn_started <= 1'b1;
      end else if (syn_go && syn_left == 9'd1) begin
        syn_busy <= 1'b0;
      end
      if (head_advance) begin
        syn_started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush || syn_start) begin
      syn_left <= flush ? head_left_next : head_read;
    end else if (syn_go) begin
      syn_left <= syn_left - 9'd1;
    end
  end

  // BEAT PIPELINE
  // s0 is the command word's RX read, s2 meets rx_data, s4 is the response
  // register.
  // The ID is looked up on the way into the response register. The
  // transaction stays open until this beat is taken.
  token_t             s4_next;
  logic [BADDR_W-1:0] s2_addr;

  always_comb begin
    s4_next    = s3;
    s4_next.id = id_read;
  end

  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], tok_valid};
    end
  end

  // RX read and R valid are copy outputs, so each has a flop of its own
  // loaded with the product that the stage would form a cycle later.
  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      rx_read_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rx_read_q <= tok_valid & tok.rx;
      r_valid_q <= stage_valid[3] & !s3.merge;
    end
  end

  // A stage loads only with a token, so the command word and response
  // fields keep defined values between beats. The inner stages are only
  // read with their valid bit and need no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      s0 <= '0;
      s4 <= '0;
    end else begin
      if (tok_valid) begin
        s0 <= tok;
      end
      if (stage_valid[3]) begin
        s4 <= s4_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      s1 <= s0;
    end
    if (stage_valid[1]) begin
      s2      <= s1;
      s2_addr <= addr_read;
    end
    if (stage_valid[2]) begin
      s3 <= s2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(beat_go | syn_go) - 4'(take);
    end
  end

  assign rx_read = rx_read_q;
  assign rx_slot = s0.rx_slot;
  assign rx_half = s0.half;

  assign s3_merge = stage_valid[3] & s3.merge;
  assign s3_rec   = s3.rec;
  assign s3_half  = s3.half;
  assign s4_merge = stage_valid[4] & s4.merge;
  assign s4_rec   = s4.rec;
  assign s4_half  = s4.half;

  assign dec_valid = stage_valid[2];
  assign dec_rx    = s2.rx;
  assign dec_count = s2.count;
  assign dec_half  = s2.half;
  assign dec_addr  = s2_addr;

  assign r_valid     = r_valid_q;
  assign r_id        = s4.id;
  assign r_last      = s4.last;
  assign r_tag       = s4.tag;
  assign r_burst_end = s4.burst_end;

  // CHECKS
  logic [1:0] read_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= '0;
    end else begin
      read_seen <= {read_seen[0], rx_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // A copy that acted alone on one rail can be sent a landing for a slot
      // that it never used or dropped, so the check is on its own RX reads,
      // each of which must find its slot landed and meet the decode on time.
      assert (!(rx_read && !slot_landed[rx_slot]));
      assert (!(dec_valid && dec_rx && !read_seen[1]));
      assert (!(cas_read && rx_busy[cas_slot]));
      assert (!(ar_push && txn_valid[txn_tail[TXN_W-1:0]]));
      assert (!(take && !txn_valid[s4.txn]));
      assert (!(advance && cur_write));
    end
  end

endmodule
