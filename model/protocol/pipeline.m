-- SIZES AND LATENCIES
-- Latencies are in core cycles, shortened from the real ones but kept in the
-- same order, so every event still arrives after the register that caused it.
const
  TRANS_COUNT: 3;
  LOG_COUNT: 3;
  QUEUE_COUNT: 2;
  RX_COUNT: 2;
  WB_COUNT: 2;
  R_QUEUE_COUNT: 2;
  FAULT_LIMIT: 2;
  READ_LATENCY: 2;      -- RD on the pins to its burst in the RX
  WRITE_LATENCY: 2;     -- WR on the pins to its data sent
  WTR_CYCLES: 3;        -- WR to RD, longer than WRITE_LATENCY as t_wtr is
  WR_CYCLES: 6;         -- WR to PRE (t_wr)

-- RULES AS FIRST WRITTEN
-- Each of these restores a rule that this model refuted. All are false in the
-- checked model, and setting one to true reproduces its counterexample.
  RX_TABLE_FROM_WORD: false;
  FREE_AS_PULSE: false;
  RETIRE_AS_PULSE: false;
  DRAIN_ON_LOG_ONLY: false;
  REPLAY_READS_OLD_LOG: false;

type
  addr_t: scalarset(2);
  trans_t: 1..TRANS_COUNT;
  count_t: 0..TRANS_COUNT;
  value_t: 0..TRANS_COUNT;      -- 0 is the content after reset, t is written by transaction t
  tag_t: 0..LOG_COUNT-1;
  queue_t: 0..QUEUE_COUNT-1;
  pick_t: 0..QUEUE_COUNT;       -- QUEUE_COUNT is no column command
  rx_t: 0..RX_COUNT-1;
  wb_t: 0..WB_COUNT-1;
  slot_t: 0..1;                 -- RX or WB slot of a command word
  half_t: 0..1;
  halves_t: 0..2;
  ptr_t: 0..2*RX_COUNT-1;       -- RX slot pointer with wrap bit
  burst_t: array [half_t] of value_t;

  kind_t: enum { READ, WRITE, PARTIAL };
  stage_t: enum { UNUSED, LOGGED, FINISHED };
  phase_t: enum { QUEUED, ISSUED, LANDED, MERGED };
  cas_t: enum { NO_CAS, RD, WR };
  row_t: enum { NO_ROW, PREAB, REFAB };
  point_t: enum { NO_FAULT, AT_REQUEST, AT_COMMAND, AT_WRITE_DATA, AT_RESPONSE };
  recovery_t: enum { RUNNING, DRAIN, FLUSH, REPLAY };

  trans_rec: record
    stage: stage_t;
    kind: kind_t;
    addr: addr_t;
    seq: count_t;          -- write order number, or for a read the oldest write it must see
    tag: tag_t;
    slot: wb_t;
    encoded: halves_t;     -- halves that passed the write data compare
    beats: halves_t;       -- R beats taken
    seen: burst_t;
    done: boolean;         -- write data sent or retired, so B may go
    slverr: boolean;
    retired: boolean;      -- write that left without writing, old data uncorrectable
  end;

  log_rec: record
    valid: boolean;
    trans: trans_t;
    phase: phase_t;
  end;

  queue_rec: record
    valid: boolean;
    tag: tag_t;
    rd_done: boolean;
    data_ready: boolean;
  end;

  table_rec: record        -- the copies' RX slot table
    busy: boolean;
    trans: trans_t;
    landed: boolean;
  end;

  word_rec: record         -- command word, compared in the cycle it is held
    cas: cas_t;
    tag: tag_t;
    slot: slot_t;
    row: row_t;
    free: boolean;         -- rx_free pulse
    release: ptr_t;        -- RX slots freed so far, carried in every word
    retire: boolean;
    retire_tag: tag_t;
  end;

  event_rec: record
    valid: boolean;
    cas: cas_t;
    tag: tag_t;
    slot: slot_t;
    half: half_t;
    skip: boolean;
  end;

  pipe_rec: record
    valid: boolean;
    slot: rx_t;
    half: half_t;
    value: value_t;
    merge: boolean;
  end;

  resp_rec: record
    valid: boolean;
    b: boolean;
    trans: trans_t;
    value: value_t;
  end;

  wdata_rec: record
    valid: boolean;
    trans: trans_t;
    half: half_t;
    value: value_t;
    skip: boolean;         -- old data uncorrectable, so nothing is written
  end;

  wb_rec: record
    busy: boolean;
    owner: trans_t;
    data: burst_t;
    known: array [half_t] of boolean;   -- halves reported by wb_written
  end;

  read_stage_rec: record
    valid: boolean;
    data: burst_t;
    slot: rx_t;            -- the slot the copies gave the RD, for checking only
  end;

  write_stage_rec: record
    valid: boolean;
    slot: wb_t;
    tag: tag_t;
  end;

var
  -- FRONT END AND AXI MASTER
  trans: array [trans_t] of trans_rec;
  issued: count_t;
  offer_valid: boolean;
  offer_kind: kind_t;
  offer_addr: addr_t;
  r_queue: 0..R_QUEUE_COUNT;

  -- RETRY LOG AND FAULT UNIT
  log: array [tag_t] of log_rec;
  log_space: boolean;
  slot_tag: array [rx_t] of tag_t;
  rx_next: rx_t;
  recovery: recovery_t;
  replay_last: count_t;
  wr_wait: 0..WR_CYCLES;
  faults: 0..FAULT_LIMIT;

  -- COMMAND UNIT
  queue: array [queue_t] of queue_rec;
  word: word_rec;
  rx_alloc: rx_t;
  wtr: 0..WTR_CYCLES;
  restart: 0..2;

  -- COPIES' SLOT TABLES, R BUILDER AND DATAPATH
  table: array [rx_t] of table_rec;
  release: rx_t;
  freed: ptr_t;
  next_half: halves_t;
  r_pipe: pipe_rec;
  resp: resp_rec;
  wdata: wdata_rec;

  -- OUTSIDE THE COPIES
  ev_cas: event_rec;
  ev_landed: event_rec;
  ev_written: event_rec;
  ev_sent: event_rec;
  ev_retire: event_rec;
  wb: array [wb_t] of wb_rec;
  read_pipe: array [0..READ_LATENCY-1] of read_stage_rec;
  write_pipe: array [0..WRITE_LATENCY-1] of write_stage_rec;
  rx_mem: array [rx_t] of burst_t;
  lane_wptr: rx_t;
  lane_landed: ptr_t;
  lane_release: ptr_t;

  -- DRAM
  dram: array [addr_t] of burst_t;
  dram_applied: array [addr_t] of count_t;
  dram_pending: array [0..WRITE_LATENCY-1] of addr_t;
  dram_pending_count: 0..WRITE_LATENCY;
  dram_wr_timer: 0..WR_CYCLES;
  dram_precharged: boolean;

-- HELPERS
function is_write(k: kind_t): boolean;
begin
  return k = WRITE | k = PARTIAL;
end;

function write_count(a: addr_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: trans_t do
    if trans[t].stage != UNUSED & is_write(trans[t].kind) then
      if trans[t].addr = a & trans[t].seq > n then
        n := trans[t].seq;
      endif;
    endif;
  endfor;
  return n;
end;

function answered_count(a: addr_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: trans_t do
    if trans[t].stage = FINISHED & is_write(trans[t].kind) then
      if trans[t].addr = a & trans[t].seq > n then
        n := trans[t].seq;
      endif;
    endif;
  endfor;
  return n;
end;

function history(a: addr_t; n: count_t): burst_t;
var b: burst_t;
begin
  b[0] := 0;
  b[1] := 0;
  for s: count_t do
    for t: trans_t do
      if trans[t].stage != UNUSED & is_write(trans[t].kind) then
        if trans[t].addr = a & trans[t].seq = s & s >= 1 & s <= n & !trans[t].retired then
          b[0] := t;
          if trans[t].kind = WRITE then
            b[1] := t;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return b;
end;

function log_free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for g: tag_t do
    if !log[g].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function queue_count(): 0..QUEUE_COUNT;
var n: 0..QUEUE_COUNT;
begin
  n := 0;
  for q: queue_t do
    if queue[q].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_queue(g: tag_t): boolean;
begin
  return exists q: queue_t do queue[q].valid & queue[q].tag = g endexists;
end;

function entry(q: queue_t): trans_t;
begin
  return log[queue[q].tag].trans;
end;

function issuing(): boolean;
begin
  return recovery = RUNNING | (recovery = REPLAY & restart = 0);
end;

function word_empty(): boolean;
begin
  return word.cas = NO_CAS & word.row = NO_ROW & !word.free & !word.retire;
end;

-- COMMAND UNIT ELIGIBILITY
function wants_read(q: queue_t): boolean;
begin
  return trans[entry(q)].kind = READ | (trans[entry(q)].kind = PARTIAL & !queue[q].rd_done);
end;

function column_ready(q: queue_t): boolean;
var t: trans_t;
begin
  if !queue[q].valid | word.cas != NO_CAS then
    return false;
  endif;
  t := entry(q);
  for p: queue_t do
    if p < q then
      if trans[entry(p)].addr = trans[t].addr then
        return false;
      endif;
      if trans[t].kind = READ & trans[entry(p)].kind = READ then
        return false;
      endif;
    endif;
  endfor;
  if wants_read(q) then
    return !table[rx_alloc].busy & wtr = 0;
  endif;
  return queue[q].data_ready;
end;

function any_column_ready(): boolean;
begin
  return exists q: queue_t do column_ready(q) endexists;
end;

-- REPLAY
-- The replay is one pass over the log in arrival order, so an entry that
-- issues during the pass is never sent twice.
function replayable(g: tag_t): boolean;
var t: trans_t;
begin
  if !log[g].valid then
    return false;
  endif;
  if log[g].trans <= replay_last then
    return false;
  endif;
  if log[g].phase = QUEUED then
    return true;
  endif;
  t := log[g].trans;
  return trans[t].kind = PARTIAL & (log[g].phase = LANDED | log[g].phase = MERGED);
end;

function next_replay(): tag_t;
var found: boolean;
var best: tag_t;
begin
  found := false;
  for g: tag_t do
    if replayable(g) then
      if !found then
        best := g;
        found := true;
      elsif log[g].trans < log[best].trans then
        best := g;
      endif;
    endif;
  endfor;
  return best;
end;

-- DATA CHECKS
procedure check_read(t: trans_t);
var ok: boolean;
begin
  ok := false;
  for n: count_t do
    if n >= trans[t].seq & n <= write_count(trans[t].addr) & history(trans[t].addr, n) = trans[t].seen then
      ok := true;
    endif;
  endfor;
  assert ok "read returns data outside its ordering window, or a mix of two writes";
end;

procedure dram_write_data(data: burst_t; t: trans_t);
var a: addr_t;
begin
  assert dram_pending_count > 0 "write data with no WR";
  a := dram_pending[0];
  for i := 0 to WRITE_LATENCY - 1 do
    if i + 1 < dram_pending_count then
      dram_pending[i] := dram_pending[i + 1];
    endif;
  endfor;
  dram_pending_count := dram_pending_count - 1;
  undefine dram_pending[dram_pending_count];
  assert trans[t].addr = a "write data of another burst";
  assert trans[t].seq != dram_applied[a] "write executed twice";
  assert trans[t].seq = dram_applied[a] + 1 "writes to one burst applied out of order";
  assert data = history(a, trans[t].seq) "written burst is not its bytes over the latest data";
  dram_applied[a] := trans[t].seq;
  dram[a] := data;
end;

function oldest_open(t: trans_t): boolean;
begin
  for u: trans_t do
    if u < t & trans[u].stage = LOGGED & (trans[u].kind = READ) = (trans[t].kind = READ) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure finish(t: trans_t);
var k: kind_t;
var a: addr_t;
var s: count_t;
var r: boolean;
begin
  k := trans[t].kind;
  if is_write(k) then
    a := trans[t].addr;
    s := trans[t].seq;
    r := trans[t].retired;
  endif;
  undefine trans[t];
  trans[t].stage := FINISHED;
  trans[t].kind := k;
  if is_write(k) then
    trans[t].addr := a;
    trans[t].seq := s;
    trans[t].retired := r;
  endif;
end;

-- A retired write takes its place in the burst's write order without data.
procedure retire_write(t: trans_t);
var a: addr_t;
begin
  a := trans[t].addr;
  assert trans[t].seq = dram_applied[a] + 1 "write retired out of order";
  dram_applied[a] := trans[t].seq;
  trans[t].retired := true;
  trans[t].done := true;
  trans[t].slverr := true;
end;

procedure free_log(g: tag_t);
begin
  undefine log[g];
  log[g].valid := false;
end;

procedure free_wb(s: wb_t);
begin
  for i := 0 to WRITE_LATENCY - 1 do
    assert !write_pipe[i].valid | write_pipe[i].slot != s "WB slot freed while a WR still needs its data";
  endfor;
  undefine wb[s];
  wb[s].busy := false;
end;

procedure free_table(s: rx_t);
begin
  undefine table[s];
  table[s].busy := false;
end;

-- ONE CORE CLOCK CYCLE
-- Every decision reads the registers as they were at the start of the cycle
-- (the old_ copies below), and every register is written once at the edge.
procedure clock(ready: boolean; point: point_t; bad: boolean; pick: pick_t);
var accept: boolean;
var cmd_load: boolean;
var wb_load: boolean;
var resp_taken: boolean;
var old_word: word_rec;
var old_ev_cas: event_rec;
var old_ev_landed: event_rec;
var old_ev_written: event_rec;
var old_ev_sent: event_rec;
var old_ev_retire: event_rec;
var old_r_pipe: pipe_rec;
var old_resp: resp_rec;
var old_wdata: wdata_rec;
var old_issuing: boolean;
var old_log_free: count_t;
var old_freed: ptr_t;
var new_word: word_rec;
var t: trans_t;
var g: tag_t;
var s: rx_t;
var w: wb_t;
var out: read_stage_rec;
var sent: write_stage_rec;
var found: boolean;
var free_now: boolean;
var skip_now: boolean;
var skip_tag: tag_t;
var resp_free: boolean;
var wdata_free: boolean;
var pipe_free: boolean;
var occupied: 0..2*RX_COUNT;
var drain_done: boolean;
var replay_go: boolean;
var replay_g: tag_t;
var replay_rd_done: boolean;
var replay_ready: boolean;
var accept_tag: tag_t;
var accept_slot: wb_t;
begin
  old_word := word;
  old_ev_cas := ev_cas;
  old_ev_landed := ev_landed;
  old_ev_written := ev_written;
  old_ev_sent := ev_sent;
  old_ev_retire := ev_retire;
  old_r_pipe := r_pipe;
  old_resp := resp;
  old_wdata := wdata;
  old_issuing := issuing();
  old_log_free := log_free_count();
  old_freed := freed;
  free_now := false;
  skip_now := false;

  -- DECISIONS ON THE OLD STATE
  drain_done := recovery = DRAIN & wr_wait = 0 &
                (forall h: tag_t do !log[h].valid | log[h].phase != ISSUED endforall) &
                (DRAIN_ON_LOG_ONLY | (!ev_cas.valid & word.cas = NO_CAS & !(r_pipe.valid & r_pipe.merge) & !wdata.valid & !ev_written.valid));
  replay_go := recovery = REPLAY & queue_count() < QUEUE_COUNT & exists h: tag_t do replayable(h) endexists;
  if REPLAY_READS_OLD_LOG & replay_go then
    replay_g := next_replay();
    t := log[replay_g].trans;
    replay_rd_done := log[replay_g].phase != QUEUED;
    replay_ready := is_write(trans[t].kind) & wb[trans[t].slot].known[0] & wb[trans[t].slot].known[1];
  endif;
  found := false;
  for h: tag_t do
    if !found & !log[h].valid then
      accept_tag := h;
      found := true;
    endif;
  endfor;
  found := false;
  for x: wb_t do
    if !found & !wb[x].busy then
      accept_slot := x;
      found := true;
    endif;
  endfor;

  -- COMPARE POINTS
  accept := offer_valid & recovery = RUNNING & log_space & queue_count() < QUEUE_COUNT &
            (offer_kind = READ | exists x: wb_t do !wb[x].busy endexists) & point != AT_REQUEST;
  cmd_load := !word_empty() & point != AT_COMMAND;
  wb_load := wdata.valid & point != AT_WRITE_DATA;
  resp_taken := resp.valid & point != AT_RESPONSE & old_issuing & r_queue < R_QUEUE_COUNT;
  if point != NO_FAULT then
    faults := faults + 1;
  endif;

  -- PORT R AND B QUEUE
  if ready & r_queue > 0 then
    r_queue := r_queue - 1;
  endif;

  -- DFI COMMAND REGISTER AND DRAM
  undefine ev_cas;
  ev_cas.valid := false;
  if dram_wr_timer > 0 then
    dram_wr_timer := dram_wr_timer - 1;
  endif;

  out := read_pipe[READ_LATENCY - 1];
  for i := READ_LATENCY - 1 to 1 by -1 do
    read_pipe[i] := read_pipe[i - 1];
  endfor;
  undefine read_pipe[0];
  read_pipe[0].valid := false;

  sent := write_pipe[WRITE_LATENCY - 1];
  for i := WRITE_LATENCY - 1 to 1 by -1 do
    write_pipe[i] := write_pipe[i - 1];
  endfor;
  undefine write_pipe[0];
  write_pipe[0].valid := false;

  if cmd_load then
    if old_word.row = PREAB then
      assert dram_pending_count = 0 & dram_wr_timer = 0 "PREab before write recovery";
      dram_precharged := true;
    elsif old_word.row = REFAB then
      assert dram_precharged "REFab to a bank that is not precharged";
    endif;
    if old_word.cas != NO_CAS then
      t := log[old_word.tag].trans;
      dram_precharged := false;
      ev_cas.valid := true;
      ev_cas.cas := old_word.cas;
      ev_cas.tag := old_word.tag;
      ev_cas.slot := old_word.slot;
      if old_word.cas = RD then
        assert dram_pending_count = 0 "RD while a WR waits for its data";
        read_pipe[0].valid := true;
        read_pipe[0].data := dram[trans[t].addr];
        read_pipe[0].slot := old_word.slot;
      else
        dram_pending[dram_pending_count] := trans[t].addr;
        dram_pending_count := dram_pending_count + 1;
        dram_wr_timer := WR_CYCLES;
        write_pipe[0].valid := true;
        write_pipe[0].slot := old_word.slot;
        write_pipe[0].tag := old_word.tag;
      endif;
    endif;
    if FREE_AS_PULSE then
      if old_word.free then
        lane_release := (lane_release + 1) % (2 * RX_COUNT);
      endif;
    else
      lane_release := old_word.release;
    endif;
  endif;

  -- LANES AND DESKEW
  undefine ev_landed;
  ev_landed.valid := false;
  if out.valid then
    assert out.slot = lane_wptr "read data lands in another RX slot than its RD was given";
    occupied := (lane_landed + 2 * RX_COUNT - lane_release) % (2 * RX_COUNT);
    assert occupied < RX_COUNT "lane overflow: a word arrives for a full RX";
    rx_mem[lane_wptr] := out.data;
    ev_landed.valid := true;
    ev_landed.slot := lane_wptr;
    lane_wptr := (lane_wptr + 1) % RX_COUNT;
    lane_landed := (lane_landed + 1) % (2 * RX_COUNT);
  endif;

  -- WRITE DATA DELAY LINE
  undefine ev_sent;
  ev_sent.valid := false;
  if sent.valid then
    t := log[sent.tag].trans;
    assert wb[sent.slot].busy & wb[sent.slot].owner = t "WR data read from a WB slot of another burst";
    assert wb[sent.slot].known[0] & wb[sent.slot].known[1] "WR data read before the WB holds it";
    dram_write_data(wb[sent.slot].data, t);
    ev_sent.valid := true;
    ev_sent.slot := sent.slot;
    ev_sent.tag := sent.tag;
  endif;

  undefine ev_retire;
  ev_retire.valid := false;
  if cmd_load & old_word.retire then
    ev_retire.valid := true;
    ev_retire.tag := old_word.retire_tag;
  endif;

  -- EVENTS INTO THE LOG AND THE COPIES
  if old_ev_cas.valid then
    g := old_ev_cas.tag;
    assert log[g].valid "CAS for a free log entry";
    t := log[g].trans;
    log[g].phase := ISSUED;
    if old_ev_cas.cas = RD then
      assert old_ev_cas.slot = rx_next "RD left with another RX slot than the next one";
      slot_tag[rx_next] := g;
      rx_next := (rx_next + 1) % RX_COUNT;
      if !RX_TABLE_FROM_WORD then
        table[old_ev_cas.slot].busy := true;
        table[old_ev_cas.slot].trans := t;
        table[old_ev_cas.slot].landed := false;
      endif;
    else
      wr_wait := WR_CYCLES;
    endif;
  elsif wr_wait > 0 then
    wr_wait := wr_wait - 1;
  endif;

  if old_ev_landed.valid then
    s := old_ev_landed.slot;
    assert table[s].busy & !table[s].landed "read data for an RX slot that expects none";
    g := slot_tag[s];
    assert log[g].valid & log[g].trans = table[s].trans "RX slot landed for another log entry";
    log[g].phase := LANDED;
    table[s].landed := true;
  endif;

  if old_ev_written.valid & old_ev_written.skip then
    w := old_ev_written.slot;
    t := wb[w].owner;
    g := trans[t].tag;
    for q: queue_t do
      if queue[q].valid & queue[q].tag = g then
        queue[q].valid := false;
      endif;
    endfor;
    assert table[release].busy & table[release].trans = t "merge finished for another RX slot";
    free_table(release);
    release := (release + 1) % RX_COUNT;
    freed := (freed + 1) % (2 * RX_COUNT);
    free_now := true;
    next_half := 0;
    free_wb(w);
    free_log(g);
    undefine trans[t].tag;
    undefine trans[t].slot;
    retire_write(t);
  elsif old_ev_written.valid then
    w := old_ev_written.slot;
    wb[w].known[old_ev_written.half] := true;
    if wb[w].known[0] & wb[w].known[1] then
      t := wb[w].owner;
      g := trans[t].tag;
      for q: queue_t do
        if queue[q].valid & queue[q].tag = g then
          queue[q].data_ready := true;
        endif;
      endfor;
      if trans[t].kind = PARTIAL then
        log[g].phase := MERGED;
        assert table[release].busy & table[release].trans = t "merge finished for another RX slot";
        free_table(release);
        release := (release + 1) % RX_COUNT;
        freed := (freed + 1) % (2 * RX_COUNT);
        free_now := true;
        next_half := 0;
      endif;
    endif;
  endif;

  if old_ev_sent.valid then
    g := old_ev_sent.tag;
    t := log[g].trans;
    free_wb(old_ev_sent.slot);
    free_log(g);
    undefine trans[t].tag;
    undefine trans[t].slot;
    trans[t].done := true;
  endif;

  if old_ev_retire.valid then
    g := old_ev_retire.tag;
    assert log[g].valid "retire of a free log entry";
    t := log[g].trans;
    free_wb(trans[t].slot);
    free_log(g);
    undefine trans[t].tag;
    undefine trans[t].slot;
    retire_write(t);
  endif;

  -- The replay port reads the log after this cycle's events, so an entry
  -- whose data or retire is reported in the same cycle is not sent stale.
  if !REPLAY_READS_OLD_LOG & replay_go then
    replay_go := exists h: tag_t do replayable(h) endexists;
    if replay_go then
      replay_g := next_replay();
      t := log[replay_g].trans;
      replay_rd_done := log[replay_g].phase != QUEUED;
      replay_ready := is_write(trans[t].kind) & wb[trans[t].slot].known[0] & wb[trans[t].slot].known[1];
    endif;
  endif;

  -- RESPONSE COMPARE AND AXI MASTER
  if resp_taken then
    r_queue := r_queue + 1;
    t := old_resp.trans;
    assert trans[t].stage = LOGGED & oldest_open(t) "response out of order";
    if old_resp.b then
      assert trans[t].done "B before the write data left";
      finish(t);
    else
      assert trans[t].kind = READ & trans[t].beats < 2 "R beat for no outstanding read";
      trans[t].seen[trans[t].beats] := old_resp.value;
      trans[t].beats := trans[t].beats + 1;
      if trans[t].beats = 2 then
        check_read(t);
        free_log(trans[t].tag);
        assert table[release].busy & table[release].trans = t "R beats from another RX slot";
        free_table(release);
        release := (release + 1) % RX_COUNT;
        freed := (freed + 1) % (2 * RX_COUNT);
        free_now := true;
        next_half := 0;
        finish(t);
      endif;
    endif;
  endif;
  resp_free := !old_resp.valid | resp_taken;
  if resp_taken then
    undefine resp;
    resp.valid := false;
  endif;

  -- WRITE DATA COMPARE AND WRITE BUFFER
  undefine ev_written;
  ev_written.valid := false;
  if wb_load then
    t := old_wdata.trans;
    w := trans[t].slot;
    assert wb[w].busy & wb[w].owner = t "write data into a WB slot of another burst";
    ev_written.valid := true;
    ev_written.slot := w;
    ev_written.half := old_wdata.half;
    ev_written.skip := old_wdata.skip;
    if !old_wdata.skip then
      wb[w].data[old_wdata.half] := old_wdata.value;
      trans[t].encoded := trans[t].encoded + 1;
    endif;
  endif;
  wdata_free := !old_wdata.valid | wb_load;
  if wb_load then
    undefine wdata;
    wdata.valid := false;
  endif;

  -- R BUILDER OUTPUT
  pipe_free := true;
  if old_r_pipe.valid then
    t := table[old_r_pipe.slot].trans;
    if !old_r_pipe.merge then
      if resp_free then
        resp.valid := true;
        resp.b := false;
        resp.trans := t;
        resp.value := old_r_pipe.value;
        resp_free := false;
      else
        pipe_free := false;
      endif;
    elsif bad & RETIRE_AS_PULSE then
      skip_now := true;
      skip_tag := trans[t].tag;
      free_table(release);
      release := (release + 1) % RX_COUNT;
      freed := (freed + 1) % (2 * RX_COUNT);
      free_now := true;
      next_half := 0;
    elsif wdata_free then
      wdata.valid := true;
      wdata.trans := t;
      wdata.half := old_r_pipe.half;
      wdata.skip := bad;
      if bad then
        next_half := 2;
      elsif old_r_pipe.half = 0 then
        wdata.value := t;
      else
        wdata.value := old_r_pipe.value;
      endif;
      wdata_free := false;
    else
      pipe_free := false;
    endif;
  endif;
  if pipe_free then
    undefine r_pipe;
    r_pipe.valid := false;
  endif;

  -- R BUILDER READS THE RX
  if pipe_free & old_issuing & !free_now & table[release].busy & table[release].landed & next_half < 2 then
    t := table[release].trans;
    if trans[t].kind = PARTIAL | r_queue + (resp.valid ? 1 : 0) < R_QUEUE_COUNT then
      r_pipe.valid := true;
      r_pipe.slot := release;
      r_pipe.half := next_half;
      r_pipe.value := rx_mem[release][next_half];
      r_pipe.merge := trans[t].kind = PARTIAL;
      next_half := next_half + 1;
    endif;
  endif;

  -- B RESPONSES
  if resp_free & old_issuing then
    found := false;
    for v: trans_t do
      if !found & trans[v].stage = LOGGED & is_write(trans[v].kind) then
        found := true;
        if trans[v].done then
          resp.valid := true;
          resp.b := true;
          resp.trans := v;
        endif;
      endif;
    endfor;
  endif;

  -- ENCODERS
  if wdata_free & old_issuing then
    found := false;
    for v: trans_t do
      if !found & trans[v].stage = LOGGED & trans[v].kind = WRITE & !trans[v].done then
        if trans[v].encoded < 2 & !(old_wdata.valid & old_wdata.trans = v & !wb_load) then
          found := true;
          wdata.valid := true;
          wdata.trans := v;
          wdata.half := trans[v].encoded;
          wdata.value := v;
          wdata.skip := false;
        endif;
      endif;
    endfor;
  endif;

  -- COMMAND UNIT
  undefine new_word;
  new_word.cas := NO_CAS;
  new_word.row := NO_ROW;
  new_word.free := false;
  new_word.retire := false;
  new_word.release := freed;
  if wtr > 0 then
    wtr := wtr - 1;
  endif;
  if recovery = REPLAY & restart = 2 then
    new_word.row := PREAB;
    restart := 1;
  elsif recovery = REPLAY & restart = 1 then
    new_word.row := REFAB;
    restart := 0;
  elsif old_issuing & pick < QUEUE_COUNT then
    g := queue[pick].tag;
    t := log[g].trans;
    new_word.tag := g;
    if wants_read(pick) then
      new_word.cas := RD;
      new_word.slot := rx_alloc;
      if RX_TABLE_FROM_WORD then
        table[rx_alloc].busy := true;
        table[rx_alloc].trans := t;
        table[rx_alloc].landed := false;
      endif;
      rx_alloc := (rx_alloc + 1) % RX_COUNT;
      if trans[t].kind = READ then
        queue[pick].valid := false;
      else
        queue[pick].rd_done := true;
      endif;
    else
      new_word.cas := WR;
      new_word.slot := trans[t].slot;
      wtr := WTR_CYCLES;
      queue[pick].valid := false;
    endif;
  endif;

  if FREE_AS_PULSE then
    new_word.free := free_now;
  endif;
  if skip_now then
    for q: queue_t do
      if queue[q].valid & queue[q].tag = skip_tag then
        queue[q].valid := false;
      endif;
    endfor;
    new_word.retire := true;
    new_word.retire_tag := skip_tag;
  endif;
  word := new_word;

  -- QUEUE IN ARRIVAL ORDER
  for q: queue_t do
    if !queue[q].valid then
      for p: queue_t do
        if p > q & queue[p].valid & !queue[q].valid then
          queue[q] := queue[p];
          queue[p].valid := false;
        endif;
      endfor;
    endif;
  endfor;
  for q: queue_t do
    if !queue[q].valid then
      undefine queue[q];
      queue[q].valid := false;
    endif;
  endfor;

  -- REQUEST COMPARE AND RETRY LOG
  if accept then
    g := accept_tag;
    issued := issued + 1;
    t := issued;
    if offer_kind = READ then
      trans[t].seq := answered_count(offer_addr);
      trans[t].beats := 0;
    else
      trans[t].seq := write_count(offer_addr) + 1;
      trans[t].encoded := 0;
      trans[t].done := false;
      trans[t].retired := false;
      w := accept_slot;
      assert !wb[w].busy "WB slot given to two bursts";
      wb[w].busy := true;
      wb[w].owner := t;
      wb[w].known[0] := false;
      wb[w].known[1] := false;
      trans[t].slot := w;
    endif;
    trans[t].stage := LOGGED;
    trans[t].kind := offer_kind;
    trans[t].addr := offer_addr;
    trans[t].tag := g;
    trans[t].slverr := false;
    log[g].valid := true;
    log[g].trans := t;
    log[g].phase := QUEUED;
    queue[queue_count()].valid := true;
    queue[queue_count() - 1].tag := g;
    queue[queue_count() - 1].rd_done := false;
    queue[queue_count() - 1].data_ready := false;
    offer_valid := false;
    undefine offer_kind;
    undefine offer_addr;
  endif;
  log_space := old_log_free >= 2;

  -- RECOVERY SEQUENCE
  if recovery = DRAIN then
    if drain_done then
      recovery := FLUSH;
    endif;
  elsif recovery = FLUSH then
    for q: queue_t do
      undefine queue[q];
      queue[q].valid := false;
    endfor;
    undefine word;
    word.cas := NO_CAS;
    word.row := NO_ROW;
    word.free := false;
    word.retire := false;
    word.release := freed;
    rx_alloc := rx_next;
    wtr := 0;
    restart := 2;
    undefine r_pipe;
    r_pipe.valid := false;
    undefine resp;
    resp.valid := false;
    undefine wdata;
    wdata.valid := false;
    if table[release].busy then
      t := table[release].trans;
      if trans[t].kind = READ then
        next_half := trans[t].beats;
      else
        next_half := trans[t].encoded;
      endif;
    endif;
    recovery := REPLAY;
  elsif recovery = REPLAY then
    if replay_go then
      assert log[replay_g].valid "replay of a retired log entry";
      queue[queue_count()].valid := true;
      queue[queue_count() - 1].tag := replay_g;
      queue[queue_count() - 1].rd_done := replay_rd_done;
      queue[queue_count() - 1].data_ready := replay_ready;
      replay_last := log[replay_g].trans;
    elsif restart = 0 & !exists h: tag_t do replayable(h) endexists then
      recovery := RUNNING;
      replay_last := 0;
    endif;
  endif;
  if point != NO_FAULT then
    recovery := DRAIN;
  endif;
end;

function quiescent(): boolean;
begin
  return !offer_valid & recovery = RUNNING & dram_pending_count = 0 &
    forall t: trans_t do trans[t].stage != LOGGED endforall;
end;

startstate
begin
  undefine trans;
  for t: trans_t do
    trans[t].stage := UNUSED;
  endfor;
  issued := 0;
  offer_valid := false;
  undefine offer_kind;
  undefine offer_addr;
  r_queue := 0;
  undefine log;
  for g: tag_t do
    log[g].valid := false;
  endfor;
  log_space := true;
  undefine slot_tag;
  rx_next := 0;
  recovery := RUNNING;
  replay_last := 0;
  wr_wait := 0;
  faults := 0;
  undefine queue;
  for q: queue_t do
    queue[q].valid := false;
  endfor;
  undefine word;
  word.cas := NO_CAS;
  word.row := NO_ROW;
  word.free := false;
  word.retire := false;
  word.release := 0;
  rx_alloc := 0;
  wtr := 0;
  restart := 0;
  undefine table;
  for s: rx_t do
    table[s].busy := false;
  endfor;
  release := 0;
  freed := 0;
  next_half := 0;
  undefine r_pipe;
  r_pipe.valid := false;
  undefine resp;
  resp.valid := false;
  undefine wdata;
  wdata.valid := false;
  undefine ev_cas;
  ev_cas.valid := false;
  undefine ev_landed;
  ev_landed.valid := false;
  undefine ev_written;
  ev_written.valid := false;
  undefine ev_sent;
  ev_sent.valid := false;
  undefine ev_retire;
  ev_retire.valid := false;
  undefine wb;
  for w: wb_t do
    wb[w].busy := false;
  endfor;
  undefine read_pipe;
  for i := 0 to READ_LATENCY - 1 do
    read_pipe[i].valid := false;
  endfor;
  undefine write_pipe;
  for i := 0 to WRITE_LATENCY - 1 do
    write_pipe[i].valid := false;
  endfor;
  undefine rx_mem;
  lane_wptr := 0;
  lane_landed := 0;
  lane_release := 0;
  for a: addr_t do
    dram[a][0] := 0;
    dram[a][1] := 0;
    dram_applied[a] := 0;
  endfor;
  undefine dram_pending;
  dram_pending_count := 0;
  dram_wr_timer := 0;
  dram_precharged := false;
end;

-- AXI MASTER AND FRONT END
-- The front end holds one burst request at the request compare until it is
-- accepted.
ruleset k: kind_t; a: addr_t do
  rule "burst request"
    !offer_valid & issued < TRANS_COUNT
  ==>
  begin
    offer_valid := true;
    offer_kind := k;
    offer_addr := a;
  end;
endruleset;

-- CORE CLOCK
ruleset ready: boolean; point: point_t; bad: boolean; pick: pick_t do
  rule "clock"
    (point = NO_FAULT | (faults < FAULT_LIMIT & recovery = RUNNING)) &
    (point != AT_REQUEST | (offer_valid & recovery = RUNNING & log_space & queue_count() < QUEUE_COUNT &
                            (offer_kind = READ | exists x: wb_t do !wb[x].busy endexists))) &
    (point != AT_COMMAND | !word_empty()) &
    (point != AT_WRITE_DATA | wdata.valid) &
    (point != AT_RESPONSE | resp.valid) &
    (!bad | (r_pipe.valid & r_pipe.merge & r_pipe.half = 0)) &
    (pick = QUEUE_COUNT | (issuing() & restart = 0 & column_ready(pick))) &
    (pick < QUEUE_COUNT | !issuing() | !any_column_ready()) &
    (!ready | r_queue > 0) &
    !quiescent()
  ==>
  begin
    clock(ready, point, bad, pick);
  end;
endruleset;

rule "idle"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "WB slot owned by one burst"
  forall w: wb_t do
    wb[w].busy -> (trans[wb[w].owner].stage = LOGGED & trans[wb[w].owner].slot = w)
  endforall;

invariant "RX slot owned by one burst"
  forall s: rx_t do forall r: rx_t do
    (s != r & table[s].busy & table[r].busy) -> table[s].trans != table[r].trans
  endforall endforall;

liveness "every accepted transaction completes"
  quiescent();

-- SCENARIOS THAT MUST BE REACHED
cover "WR on the pins or in the delay line at a mismatch"
  recovery = DRAIN & (exists i: 0..WRITE_LATENCY-1 do write_pipe[i].valid endexists | (ev_cas.valid & ev_cas.cas = WR));

cover "CAS built but not issued at a mismatch"
  recovery = DRAIN & exists g: tag_t do
    log[g].valid & log[g].phase = QUEUED & !in_queue(g) & !(ev_cas.valid & ev_cas.tag = g) & !(word.cas != NO_CAS & word.tag = g)
  endexists;

cover "release count held back by a cancelled word"
  recovery = DRAIN & lane_release != freed;

cover "merge written to the WB before the mismatch"
  recovery = DRAIN & exists g: tag_t do log[g].valid & log[g].phase = MERGED endexists;

cover "half a merge written at a mismatch"
  recovery = DRAIN & exists t: trans_t do trans[t].stage = LOGGED & trans[t].kind = PARTIAL & trans[t].encoded = 1 endexists;

cover "replayed entry issues during the replay pass"
  recovery = REPLAY & restart = 0 & ev_cas.valid;

cover "uncorrectable read-modify-write retired"
  ev_written.valid & ev_written.skip;
