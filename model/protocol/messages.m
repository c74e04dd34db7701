-- SIZES
const
  TRANS_COUNT: 3;
  LOG_COUNT: 3;
  QUEUE_COUNT: 2;
  RX_COUNT: 2;
  WB_COUNT: 2;
  STAGING_COUNT: 2;
  FAULT_LIMIT: 2;
  SCRUB_LIMIT: 1;

-- RULES AS FIRST WRITTEN
-- Each of these restores a rule that this model refuted. All are false in the
-- checked model, and setting one to true reproduces its counterexample.
  REPLAY_QUEUED_ONLY: false;
  REPLAY_IN_TAG_ORDER: false;
  LANE_DRAIN_WAITS_FOR_LANDING: false;
  LANE_DROPS_LANDED: false;
  HOLD_UNTIL_REPLAY_DONE: false;
  ACCEPT_DURING_RECOVERY: false;
  PRE_COUNTS_BLOCKED: false;
  LANE_FAULT_WAITS_FOR_REPLAY: false;
  LOST_PHASE_RESTARTS_AT_ONCE: false;
  LOST_READS_IN_QUEUE_PASS: false;        -- the first form of the lost reads, which M8 needs

type
  id_t: scalarset(2);
  addr_t: scalarset(2);
  trans_t: 1..TRANS_COUNT;
  count_t: 0..TRANS_COUNT;
  value_t: 0..TRANS_COUNT;       -- 0 is the content after reset, t is written by transaction t
  tag_t: 0..LOG_COUNT-1;
  queue_t: 0..QUEUE_COUNT-1;
  rx_t: 0..RX_COUNT-1;
  wb_t: 0..WB_COUNT-1;
  half_t: 0..1;
  beats_t: 0..2;
  burst_t: array [half_t] of value_t;

  kind_t: enum { READ, WRITE, PARTIAL, SCRUB };
  stage_t: enum { UNUSED, INTAKE, LOGGED, FINISHED };
  phase_t: enum { QUEUED, ISSUED, LANDED, MERGED, LOST };   -- LOST: RD left, data dropped by a lane reset
  rx_state_t: enum { RX_FREE, RX_WAITING, RX_LANDED };
  recovery_t: enum { RUNNING, DRAIN, LANE_RESET, FLUSH, REPLAY_MERGE, REPLAY_LOST, REPLAY_QUEUE, STOPPED };

  trans_rec: record
    stage: stage_t;
    kind: kind_t;
    id: id_t;
    addr: addr_t;
    seq: count_t;        -- write order number, or for a read the oldest write it must see
    order: count_t;      -- place in the log's acceptance order
    tag: tag_t;
    slot: wb_t;
    beats: beats_t;
    seen: burst_t;
    sent: boolean;       -- write data has left, so B may go
    slverr: boolean;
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

  rx_rec: record
    state: rx_state_t;
    trans: trans_t;
    data: burst_t;
  end;

  return_rec: record
    slot: rx_t;
    data: burst_t;
    lost: boolean;
  end;

  wb_rec: record
    busy: boolean;
    owner: trans_t;
    valid: boolean;
    data: burst_t;
  end;

  delay_rec: record
    slot: wb_t;
    trans: trans_t;
  end;

var
  -- AXI MASTER AND SCRUB
  trans: array [trans_t] of trans_rec;
  issued: count_t;
  scrubs: 0..SCRUB_LIMIT;
  accepted: count_t;

  -- CONTROLLER
  log: array [tag_t] of log_rec;
  queue: array [queue_t] of queue_rec;
  rx: array [rx_t] of rx_rec;
  rx_alloc: rx_t;
  rx_release: rx_t;
  wb: array [wb_t] of wb_rec;
  delay: array [wb_t] of delay_rec;            -- WRs on the pins whose data has not been sent
  delay_count: 0..WB_COUNT;
  recovery: recovery_t;
  lane_cause: boolean;
  lane_broken: boolean;                        -- a lane reset waits for the pointer reset
  lane_pending: boolean;                       -- a lane fault arrived after the flush
  flushed: boolean;                            -- the copies were resynchronized in this recovery
  lost: array [rx_t] of tag_t;                 -- lost reads from the landed boundary on, in RD order
  lost_count: 0..RX_COUNT;
  faults: 0..FAULT_LIMIT;

  -- LANES AND DRAM
  returning: array [rx_t] of return_rec;       -- read data on its way to the RX, in RD order
  returning_count: 0..RX_COUNT;
  dram: array [addr_t] of burst_t;
  dram_applied: array [addr_t] of count_t;
  dram_open: boolean;
  dram_row: addr_t;
  dram_pending: array [wb_t] of addr_t;        -- WRs waiting for their data
  dram_pending_count: 0..WB_COUNT;

-- TRANSACTION HELPERS
function is_write(k: kind_t): boolean;
begin
  return k = WRITE | k = PARTIAL;
end;

function needs_merge(k: kind_t): boolean;
begin
  return k = PARTIAL | k = SCRUB;
end;

function outstanding(t: trans_t): boolean;
begin
  return trans[t].stage = INTAKE | trans[t].stage = LOGGED;
end;

function same_channel(t: trans_t; u: trans_t): boolean;
begin
  if trans[t].kind = READ | trans[u].kind = READ then
    return trans[t].kind = trans[u].kind;
  elsif trans[t].kind = SCRUB | trans[u].kind = SCRUB then
    return trans[t].kind = trans[u].kind;
  else
    return true;
  endif;
end;

function oldest_of_id(t: trans_t): boolean;
begin
  for u: trans_t do
    if u < t & outstanding(u) & trans[u].kind != SCRUB & same_channel(t, u) then
      if trans[u].id = trans[t].id then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function oldest_in_intake(t: trans_t): boolean;
begin
  for u: trans_t do
    if u < t & trans[u].stage = INTAKE & same_channel(t, u) then
      return false;
    endif;
  endfor;
  return true;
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

-- Burst content after the first n writes to it
function history(a: addr_t; n: count_t): burst_t;
var b: burst_t;
begin
  b[0] := 0;
  b[1] := 0;
  for s: count_t do
    for t: trans_t do
      if trans[t].stage != UNUSED & is_write(trans[t].kind) then
        if trans[t].addr = a & trans[t].seq = s & s <= n then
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

function staging_used(): count_t;
var n: count_t;
begin
  n := 0;
  for t: trans_t do
    if trans[t].stage = INTAKE & trans[t].kind != READ then
      n := n + 1;
    elsif trans[t].stage = LOGGED & trans[t].kind != READ & recovery != STOPPED & !trans[t].sent then
      if !wb[trans[t].slot].valid then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- LOG AND QUEUE HELPERS
function free_tag_exists(): boolean;
begin
  return exists g: tag_t do !log[g].valid endexists;
end;

function queue_space(): boolean;
begin
  return exists q: queue_t do !queue[q].valid endexists;
end;

function in_queue(g: tag_t): boolean;
begin
  return exists q: queue_t do queue[q].valid & queue[q].tag = g endexists;
end;

function entry(q: queue_t): trans_t;
begin
  return log[queue[q].tag].trans;
end;

procedure enqueue(g: tag_t; rd_done: boolean; data_ready: boolean);
var placed: boolean;
begin
  placed := false;
  for q: queue_t do
    if !placed & !queue[q].valid then
      queue[q].valid := true;
      queue[q].tag := g;
      queue[q].rd_done := rd_done;
      queue[q].data_ready := data_ready;
      placed := true;
    endif;
  endfor;
  assert placed "enqueue into a full queue";
end;

-- The queue is kept in arrival order, oldest at index 0.
procedure dequeue(g: tag_t);
var found: boolean;
begin
  found := false;
  for q: queue_t do
    if queue[q].valid & queue[q].tag = g then
      found := true;
    endif;
    if found then
      if q < QUEUE_COUNT - 1 then
        queue[q] := queue[q + 1];
      else
        undefine queue[q];
        queue[q].valid := false;
      endif;
    endif;
  endfor;
end;

procedure set_data_ready(g: tag_t);
begin
  for q: queue_t do
    if queue[q].valid & queue[q].tag = g then
      queue[q].data_ready := true;
    endif;
  endfor;
end;

procedure free_log(t: trans_t);
var g: tag_t;
begin
  g := trans[t].tag;
  assert log[g].valid & log[g].trans = t "retry log entry freed by another burst";
  undefine log[g];
  log[g].valid := false;
  undefine trans[t].tag;
end;

procedure free_wb(s: wb_t);
begin
  for i := 0 to WB_COUNT - 1 do
    if i < delay_count then
      assert delay[i].slot != s "WB slot freed while a WR still needs its data";
    endif;
  endfor;
  undefine wb[s];
  wb[s].busy := false;
  wb[s].valid := false;
end;

procedure free_rx(s: rx_t);
begin
  for i := 0 to RX_COUNT - 1 do
    if i < returning_count then
      assert returning[i].slot != s | returning[i].lost "RX slot freed while its data is on the way";
    endif;
  endfor;
  undefine rx[s];
  rx[s].state := RX_FREE;
end;

-- SCHEDULER RULES
function ordering_blocked(q: queue_t): boolean;
var t: trans_t;
var u: trans_t;
begin
  t := entry(q);
  for p: queue_t do
    if p < q then
      u := entry(p);
      if trans[u].addr = trans[t].addr then
        return true;
      endif;
      if trans[t].kind = READ & trans[u].kind = READ then
        if trans[u].id = trans[t].id then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function wants_read(q: queue_t): boolean;
var t: trans_t;
begin
  t := entry(q);
  return trans[t].kind = READ | (needs_merge(trans[t].kind) & !queue[q].rd_done);
end;

function column_ready(q: queue_t): boolean;
var t: trans_t;
begin
  if !queue[q].valid | !dram_open then
    return false;
  endif;
  t := entry(q);
  if dram_row != trans[t].addr | ordering_blocked(q) then
    return false;
  endif;
  if wants_read(q) then
    return rx[rx_alloc].state = RX_FREE & delay_count = 0;
  endif;
  return queue[q].data_ready;
end;

function row_wanted(a: addr_t): boolean;
begin
  return exists q: queue_t do
    queue[q].valid & trans[entry(q)].addr = a & (PRE_COUNTS_BLOCKED | !ordering_blocked(q))
  endexists;
end;

function other_row_wanted(a: addr_t): boolean;
begin
  return exists q: queue_t do queue[q].valid & trans[entry(q)].addr != a endexists;
end;

function not_held(): boolean;
begin
  return recovery = RUNNING |
    ((recovery = REPLAY_LOST | recovery = REPLAY_QUEUE) & !HOLD_UNTIL_REPLAY_DONE);
end;

function accept_allowed(): boolean;
begin
  return recovery = RUNNING | (ACCEPT_DURING_RECOVERY & recovery != STOPPED);
end;

-- DRAM
procedure dram_activate(a: addr_t);
begin
  assert !dram_open "ACT to an open bank";
  dram_open := true;
  dram_row := a;
end;

procedure dram_precharge();
begin
  assert dram_pending_count = 0 "PRE while a WR waits for its data";
  dram_open := false;
  undefine dram_row;
end;

procedure dram_refresh();
begin
  assert !dram_open "REF to an open bank";
end;

procedure dram_read(a: addr_t; s: rx_t);
begin
  assert dram_open & dram_row = a "RD to a closed row";
  assert dram_pending_count = 0 "RD while a WR waits for its data";
  assert returning_count < RX_COUNT "more RDs in flight than RX slots";
  returning[returning_count].slot := s;
  returning[returning_count].data := dram[a];
  returning[returning_count].lost := lane_broken;
  returning_count := returning_count + 1;
end;

procedure dram_write(a: addr_t);
begin
  assert dram_open & dram_row = a "WR to a closed row";
  dram_pending[dram_pending_count] := a;
  dram_pending_count := dram_pending_count + 1;
end;

procedure dram_write_data(data: burst_t; t: trans_t);
var a: addr_t;
begin
  assert dram_pending_count > 0 "write data with no WR";
  a := dram_pending[0];
  for i := 0 to WB_COUNT - 1 do
    if i + 1 < dram_pending_count then
      dram_pending[i] := dram_pending[i + 1];
    endif;
  endfor;
  dram_pending_count := dram_pending_count - 1;
  undefine dram_pending[dram_pending_count];

  assert trans[t].addr = a "write data of another burst";
  if trans[t].kind = SCRUB then
    assert data = dram[a] "scrub write-back overwrites newer data";
  else
    assert trans[t].seq != dram_applied[a] "write executed twice";
    assert trans[t].seq = dram_applied[a] + 1 "writes to one burst applied out of order";
    assert data = history(a, trans[t].seq) "written burst is not its bytes over the latest data";
    dram_applied[a] := trans[t].seq;
  endif;
  dram[a] := data;
end;

-- AXI MASTER CHECKS
procedure finish(t: trans_t);
var k: kind_t;
var a: addr_t;
var s: count_t;
begin
  k := trans[t].kind;
  if trans[t].stage = LOGGED & !isundefined(trans[t].tag) then
    free_log(t);
  endif;
  if is_write(k) then
    a := trans[t].addr;
    s := trans[t].seq;
    undefine trans[t];
    trans[t].kind := k;
    trans[t].addr := a;
    trans[t].seq := s;
  else
    undefine trans[t];
    trans[t].kind := k;
  endif;
  trans[t].stage := FINISHED;
end;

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

procedure master_r(t: trans_t; v: value_t; slverr: boolean);
begin
  assert outstanding(t) & trans[t].kind = READ "R beat for no outstanding read";
  assert oldest_of_id(t) "R beats out of AR order within one ID";
  if slverr then
    trans[t].slverr := true;
  else
    trans[t].seen[trans[t].beats] := v;
  endif;
  trans[t].beats := trans[t].beats + 1;
  if trans[t].beats = 2 then
    if !trans[t].slverr then
      check_read(t);
    endif;
    finish(t);
  endif;
end;

procedure master_b(t: trans_t; slverr: boolean);
begin
  assert outstanding(t) & is_write(trans[t].kind) "B for no outstanding write";
  assert oldest_of_id(t) "B out of AW order within one ID";
  assert slverr | trans[t].sent "B before the write data left";
  finish(t);
end;

-- RECOVERY
-- After a persistent fault only the answers, the WRs already on the pins and
-- their WB slots matter, so the rest is cleared.
procedure stop();
var needed: boolean;
begin
  recovery := STOPPED;
  lane_cause := false;
  lane_broken := false;
  lane_pending := false;
  flushed := false;
  undefine log;
  undefine queue;
  undefine rx;
  undefine returning;
  undefine lost;
  lost_count := 0;
  for g: tag_t do
    log[g].valid := false;
  endfor;
  for q: queue_t do
    queue[q].valid := false;
  endfor;
  for r: rx_t do
    rx[r].state := RX_FREE;
  endfor;
  rx_alloc := 0;
  rx_release := 0;
  returning_count := 0;
  for w: wb_t do
    needed := false;
    for i := 0 to WB_COUNT - 1 do
      if i < delay_count then
        if delay[i].slot = w then
          needed := true;
        endif;
      endif;
    endfor;
    if !needed then
      undefine wb[w];
      wb[w].busy := false;
      wb[w].valid := false;
    endif;
  endfor;
  for t: trans_t do
    if outstanding(t) then
      undefine trans[t].tag;
      undefine trans[t].order;
      if trans[t].kind = SCRUB then
        if !exists i: 0..WB_COUNT-1 do i < delay_count & delay[i].trans = t endexists then
          finish(t);
        endif;
      elsif trans[t].kind != READ then
        if !exists i: 0..WB_COUNT-1 do i < delay_count & delay[i].trans = t endexists then
          undefine trans[t].slot;
        endif;
      endif;
    endif;
  endfor;
end;

-- A mismatch before the flush joins the running recovery, and one after it
-- is persistent. A lane fault restarts the running recovery at the drain,
-- because RDs issued during the replay lose their data. In the lost reads
-- phase it waits until every lost read sent again has left as a RD, because
-- a lost read still in the queue is in neither the log's arrival order nor
-- the RX slot table, so the next flush would drop it.
procedure restart();
begin
  recovery := DRAIN;
  lane_cause := true;
  lane_pending := false;
end;

procedure fault(lane: boolean);
begin
  faults := faults + 1;
  if lane then
    lane_broken := true;
    for i := 0 to RX_COUNT - 1 do
      if i < returning_count then
        returning[i].lost := true;
      endif;
    endfor;
  endif;
  if recovery = RUNNING then
    recovery := DRAIN;
    lane_cause := lane;
  elsif !lane then
    if flushed then
      stop();
    else
      cover "mismatch joins a recovery before the flush" true;
    endif;
  elsif recovery = DRAIN then
    cover "lane fault joins a drain" true;
    lane_cause := true;
  elsif recovery = LANE_RESET then
    cover "lane fault joins a running pointer reset" true;
  elsif recovery = FLUSH | LANE_FAULT_WAITS_FOR_REPLAY then
    lane_pending := true;
  elsif recovery = REPLAY_LOST & !LOST_PHASE_RESTARTS_AT_ONCE then
    cover "lane fault waits for lost reads sent again"
      exists q: queue_t do queue[q].valid & log[queue[q].tag].phase = LOST endexists;
    lane_pending := true;
  else
    cover "lane fault in the merge pass restarts the recovery" recovery = REPLAY_MERGE;
    cover "lane fault in the queue pass restarts the recovery" recovery = REPLAY_QUEUE;
    restart();
  endif;
end;

-- Landed read-modify-writes go in the merge pass, everything else that has
-- not left in the queue pass.
function merge_class(g: tag_t): boolean;
begin
  return needs_merge(trans[log[g].trans].kind) & (log[g].phase = LANDED | log[g].phase = MERGED);
end;

function replayable(g: tag_t): boolean;
begin
  if !log[g].valid | in_queue(g) then
    return false;
  endif;
  if recovery = REPLAY_MERGE then
    return !REPLAY_QUEUED_ONLY & merge_class(g);
  endif;
  return log[g].phase = QUEUED;
end;

function replay_before(g: tag_t; h: tag_t): boolean;
begin
  if REPLAY_IN_TAG_ORDER then
    return g < h;
  endif;
  return trans[log[g].trans].order < trans[log[h].trans].order;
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
      elsif replay_before(g, best) then
        best := g;
      endif;
    endif;
  endfor;
  return best;
end;

function quiescent(): boolean;
begin
  return delay_count = 0 & dram_pending_count = 0 &
    forall t: trans_t do
      trans[t].stage = UNUSED | trans[t].stage = FINISHED | (trans[t].kind = SCRUB & recovery = STOPPED)
    endforall;
end;

startstate
begin
  undefine trans;
  for t: trans_t do
    trans[t].stage := UNUSED;
  endfor;
  issued := 0;
  scrubs := 0;
  accepted := 0;
  undefine log;
  for g: tag_t do
    log[g].valid := false;
  endfor;
  undefine queue;
  for q: queue_t do
    queue[q].valid := false;
  endfor;
  undefine rx;
  for s: rx_t do
    rx[s].state := RX_FREE;
  endfor;
  rx_alloc := 0;
  rx_release := 0;
  undefine wb;
  for s: wb_t do
    wb[s].busy := false;
    wb[s].valid := false;
  endfor;
  undefine delay;
  delay_count := 0;
  recovery := RUNNING;
  lane_cause := false;
  lane_broken := false;
  lane_pending := false;
  flushed := false;
  undefine lost;
  lost_count := 0;
  faults := 0;
  undefine returning;
  returning_count := 0;
  for a: addr_t do
    dram[a][0] := 0;
    dram[a][1] := 0;
    dram_applied[a] := 0;
  endfor;
  dram_open := false;
  undefine dram_row;
  undefine dram_pending;
  dram_pending_count := 0;
end;

-- AXI MASTER
ruleset k: kind_t; i: id_t; a: addr_t do
  rule "AXI request"
    k != SCRUB & issued < TRANS_COUNT & (k = READ | staging_used() < STAGING_COUNT)
  ==>
  var t: trans_t;
  begin
    issued := issued + 1;
    t := issued;
    if k = READ then
      trans[t].seq := answered_count(a);
      trans[t].beats := 0;
    else
      trans[t].seq := write_count(a) + 1;
      trans[t].sent := false;
    endif;
    trans[t].stage := INTAKE;
    trans[t].kind := k;
    trans[t].id := i;
    trans[t].addr := a;
    trans[t].slverr := false;
  end;
endruleset;

ruleset a: addr_t do
  rule "scrub request"
    scrubs < SCRUB_LIMIT & issued < TRANS_COUNT & recovery = RUNNING & staging_used() < STAGING_COUNT
  ==>
  var t: trans_t;
  begin
    issued := issued + 1;
    scrubs := scrubs + 1;
    t := issued;
    trans[t].stage := INTAKE;
    trans[t].kind := SCRUB;
    trans[t].addr := a;
    trans[t].slverr := false;
    trans[t].sent := false;
  end;
endruleset;

-- REQUEST COMPARE AND RETRY LOG
ruleset t: trans_t do
  rule "request accepted"
    trans[t].stage = INTAKE & accept_allowed() & oldest_in_intake(t) & free_tag_exists() & queue_space() &
    (trans[t].kind = READ | exists s: wb_t do !wb[s].busy endexists)
  ==>
  var g: tag_t;
  var s: wb_t;
  var found: boolean;
  begin
    found := false;
    for h: tag_t do
      if !found & !log[h].valid then
        g := h;
        found := true;
      endif;
    endfor;
    log[g].valid := true;
    log[g].trans := t;
    log[g].phase := QUEUED;
    trans[t].tag := g;
    trans[t].stage := LOGGED;
    accepted := accepted + 1;
    trans[t].order := accepted;
    if trans[t].kind != READ then
      found := false;
      for w: wb_t do
        if !found & !wb[w].busy then
          s := w;
          found := true;
        endif;
      endfor;
      wb[s].busy := true;
      wb[s].owner := t;
      trans[t].slot := s;
    endif;
    enqueue(g, false, false);
  end;
endruleset;

-- WRITE DATA COMPARE
ruleset t: trans_t do
  rule "write data into WB"
    recovery != STOPPED & trans[t].stage = LOGGED & trans[t].kind = WRITE & !trans[t].sent &
    !wb[trans[t].slot].valid
  ==>
  var s: wb_t;
  begin
    s := trans[t].slot;
    assert wb[s].busy & wb[s].owner = t "write data into a WB slot of another burst";
    wb[s].valid := true;
    wb[s].data[0] := t;
    wb[s].data[1] := t;
    set_data_ready(trans[t].tag);
  end;
endruleset;

-- COMMAND UNIT
rule "activate"
  not_held() & !dram_open & queue[0].valid
==>
begin
  dram_activate(trans[entry(0)].addr);
end;

rule "precharge"
  not_held() & dram_open & delay_count = 0 & !row_wanted(dram_row) & other_row_wanted(dram_row)
==>
begin
  dram_precharge();
end;

ruleset q: queue_t do
  rule "column command"
    not_held() & column_ready(q)
  ==>
  var g: tag_t;
  var t: trans_t;
  var s: rx_t;
  begin
    g := queue[q].tag;
    t := log[g].trans;
    log[g].phase := ISSUED;
    if wants_read(q) then
      s := rx_alloc;
      assert rx[s].state = RX_FREE "RD into a busy RX slot";
      dram_read(trans[t].addr, s);
      rx[s].state := RX_WAITING;
      rx[s].trans := t;
      rx_alloc := (rx_alloc + 1) % RX_COUNT;
      if trans[t].kind = READ then
        dequeue(g);
      else
        queue[q].rd_done := true;
      endif;
    else
      assert wb[trans[t].slot].valid & wb[trans[t].slot].owner = t "WR of a WB slot without its data";
      dram_write(trans[t].addr);
      delay[delay_count].slot := trans[t].slot;
      delay[delay_count].trans := t;
      delay_count := delay_count + 1;
      dequeue(g);
    endif;
  end;
endruleset;

-- READ PATH
rule "read data lands"
  returning_count > 0 & !returning[0].lost
==>
var s: rx_t;
var t: trans_t;
begin
  s := returning[0].slot;
  assert rx[s].state = RX_WAITING "read data for an RX slot that expects none";
  rx[s].state := RX_LANDED;
  rx[s].data := returning[0].data;
  t := rx[s].trans;
  if trans[t].stage = LOGGED then
    log[trans[t].tag].phase := LANDED;
  endif;
  for i := 0 to RX_COUNT - 1 do
    if i + 1 < returning_count then
      returning[i] := returning[i + 1];
    endif;
  endfor;
  returning_count := returning_count - 1;
  undefine returning[returning_count];
end;

-- A lane in reset loses its words, so the burst never completes in deskew.
rule "lost read data drained"
  returning_count > 0 & returning[0].lost & !LANE_DRAIN_WAITS_FOR_LANDING
==>
begin
  for i := 0 to RX_COUNT - 1 do
    if i + 1 < returning_count then
      returning[i] := returning[i + 1];
    endif;
  endfor;
  returning_count := returning_count - 1;
  undefine returning[returning_count];
end;

rule "R beat"
  not_held() & rx[rx_release].state = RX_LANDED & trans[rx[rx_release].trans].kind = READ
==>
var s: rx_t;
var t: trans_t;
begin
  s := rx_release;
  t := rx[s].trans;
  master_r(t, rx[s].data[trans[t].beats], false);
  if trans[t].stage = FINISHED then
    free_rx(s);
    rx_release := (rx_release + 1) % RX_COUNT;
  endif;
end;

-- A scrub writes back only when its read found a correctable error.
ruleset fix: boolean do
  rule "merge"
    not_held() & rx[rx_release].state = RX_LANDED & needs_merge(trans[rx[rx_release].trans].kind) &
    (fix | trans[rx[rx_release].trans].kind = SCRUB)
  ==>
  var s: rx_t;
  var t: trans_t;
  var w: wb_t;
  var merged: burst_t;
  begin
    s := rx_release;
    t := rx[s].trans;
    w := trans[t].slot;
    merged := rx[s].data;
    free_rx(s);
    rx_release := (rx_release + 1) % RX_COUNT;
    assert wb[w].busy & wb[w].owner = t & !wb[w].valid "merge into a WB slot of another burst";
    if fix then
      if trans[t].kind = PARTIAL then
        merged[0] := t;
      endif;
      wb[w].valid := true;
      wb[w].data := merged;
      log[trans[t].tag].phase := MERGED;
      set_data_ready(trans[t].tag);
    else
      dequeue(trans[t].tag);
      free_wb(w);
      finish(t);
    endif;
  end;
endruleset;

-- WRITE PATH
rule "write data sent"
  delay_count > 0
==>
var s: wb_t;
var t: trans_t;
begin
  s := delay[0].slot;
  t := delay[0].trans;
  for i := 0 to WB_COUNT - 1 do
    if i + 1 < delay_count then
      delay[i] := delay[i + 1];
    endif;
  endfor;
  delay_count := delay_count - 1;
  undefine delay[delay_count];
  assert wb[s].busy & wb[s].owner = t & wb[s].valid "WR data read from a WB slot of another burst";
  dram_write_data(wb[s].data, t);
  free_wb(s);
  if trans[t].stage = LOGGED then
    if recovery != STOPPED then
      free_log(t);
    endif;
    undefine trans[t].slot;
    if trans[t].kind = SCRUB then
      finish(t);
    else
      trans[t].sent := true;
    endif;
  endif;
end;

ruleset t: trans_t do
  rule "B"
    not_held() & trans[t].stage = LOGGED & is_write(trans[t].kind) & trans[t].sent & oldest_of_id(t)
  ==>
  begin
    master_b(t, false);
  end;
endruleset;

-- FAULTS
rule "compare mismatch"
  faults < FAULT_LIMIT & recovery != STOPPED & exists t: trans_t do outstanding(t) endexists
==>
begin
  fault(false);
end;

rule "lane fault"
  faults < FAULT_LIMIT & recovery != STOPPED & exists t: trans_t do outstanding(t) endexists
==>
begin
  fault(true);
end;

-- RECOVERY SEQUENCE
rule "drained"
  recovery = DRAIN & returning_count = 0 & delay_count = 0
==>
begin
  assert dram_pending_count = 0 "drain ended with a WR waiting for data";
  if lane_cause then
    recovery := LANE_RESET;
  else
    recovery := FLUSH;
  endif;
end;

-- Slots hold landed bursts from rx_release on, then RDs still waiting, so a
-- walk from rx_release meets the lost reads in RD order.
rule "lane pointers reset"
  recovery = LANE_RESET
==>
var s: rx_t;
var t: trans_t;
var g: tag_t;
var landed: 0..RX_COUNT;
begin
  landed := 0;
  for i: rx_t do
    s := (rx_release + i) % RX_COUNT;
    if rx[s].state = RX_WAITING | (LANE_DROPS_LANDED & rx[s].state = RX_LANDED) then
      t := rx[s].trans;
      g := trans[t].tag;
      if trans[t].kind = READ & !LOST_READS_IN_QUEUE_PASS then
        assert lost_count < RX_COUNT "more lost reads than RX slots";
        log[g].phase := LOST;
        lost[lost_count] := g;
        lost_count := lost_count + 1;
      else
        log[g].phase := QUEUED;
      endif;
      free_rx(s);
    elsif rx[s].state = RX_LANDED then
      landed := landed + 1;
    endif;
  endfor;
  rx_alloc := (rx_release + landed) % RX_COUNT;
  lane_broken := false;
  recovery := FLUSH;
end;

rule "flush"
  recovery = FLUSH
==>
begin
  for g: tag_t do
    assert !log[g].valid | log[g].phase != ISSUED "flush with a command still in flight";
  endfor;
  dram_precharge();
  dram_refresh();
  for q: queue_t do
    undefine queue[q];
    queue[q].valid := false;
  endfor;
  lane_cause := false;
  flushed := true;
  if lane_pending then
    restart();
  else
    recovery := REPLAY_MERGE;
  endif;
end;

rule "replay"
  (recovery = REPLAY_MERGE | recovery = REPLAY_QUEUE) & queue_space() &
  exists g: tag_t do replayable(g) endexists
==>
var g: tag_t;
var t: trans_t;
var ready: boolean;
begin
  g := next_replay();
  t := log[g].trans;
  if trans[t].kind = WRITE then
    ready := wb[trans[t].slot].valid;
  else
    ready := log[g].phase = MERGED;
  endif;
  enqueue(g, log[g].phase != QUEUED, ready);
end;

rule "merge pass done"
  recovery = REPLAY_MERGE & !exists g: tag_t do replayable(g) endexists
==>
begin
  recovery := REPLAY_LOST;
end;

rule "lost read sent again"
  recovery = REPLAY_LOST & lost_count > 0 & queue_space()
==>
begin
  enqueue(lost[0], false, false);
  for i := 0 to RX_COUNT - 1 do
    if i + 1 < lost_count then
      lost[i] := lost[i + 1];
    endif;
  endfor;
  lost_count := lost_count - 1;
  undefine lost[lost_count];
end;

rule "lost reads left"
  recovery = REPLAY_LOST & lost_count = 0 &
  !exists q: queue_t do queue[q].valid & log[queue[q].tag].phase = LOST endexists
==>
begin
  if lane_pending & !LANE_FAULT_WAITS_FOR_REPLAY then
    restart();
  else
    recovery := REPLAY_QUEUE;
  endif;
end;

rule "replay done"
  recovery = REPLAY_QUEUE & !exists g: tag_t do replayable(g) endexists
==>
begin
  if lane_pending then
    restart();
  else
    recovery := RUNNING;
    flushed := false;
  endif;
end;

-- PERSISTENT FAULT
ruleset t: trans_t do
  rule "SLVERR R beat"
    recovery = STOPPED & outstanding(t) & trans[t].kind = READ & oldest_of_id(t)
  ==>
  begin
    master_r(t, 0, true);
  end;
endruleset;

ruleset t: trans_t do
  rule "SLVERR B"
    recovery = STOPPED & outstanding(t) & is_write(trans[t].kind) & oldest_of_id(t)
  ==>
  begin
    master_b(t, true);
  end;
endruleset;

rule "idle"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "WB slot owned by one burst"
  recovery != STOPPED ->
  forall s: wb_t do
    wb[s].busy ->
      (outstanding(wb[s].owner) & !trans[wb[s].owner].sent & trans[wb[s].owner].slot = s)
  endforall;

invariant "RX slot owned by one burst"
  forall s: rx_t do forall r: rx_t do
    (s != r & rx[s].state != RX_FREE & rx[r].state != RX_FREE) -> rx[s].trans != rx[r].trans
  endforall endforall;

invariant "logged request has its log entry"
  forall t: trans_t do
    (trans[t].stage = LOGGED & recovery != STOPPED & !isundefined(trans[t].tag)) ->
      (log[trans[t].tag].valid & log[trans[t].tag].trans = t)
  endforall;

invariant "lost read is walked or queued"
  forall g: tag_t do
    (log[g].valid & log[g].phase = LOST) ->
      (in_queue(g) | exists i: rx_t do i < lost_count & lost[i] = g endexists)
  endforall;

liveness "every accepted transaction completes"
  quiescent();

-- SCENARIOS THAT MUST BE REACHED
cover "WR data still to send at a mismatch"
  recovery = DRAIN & delay_count > 0;

cover "merged read-modify-write waiting for replay"
  recovery = REPLAY_MERGE & exists g: tag_t do log[g].valid & log[g].phase = MERGED & !in_queue(g) endexists;

cover "read half delivered when a recovery starts"
  recovery = DRAIN & exists t: trans_t do trans[t].stage = LOGGED & trans[t].kind = READ & trans[t].beats = 1 endexists;

cover "lane fault with read data in flight"
  recovery = DRAIN & lane_cause & returning_count > 0;

cover "scrub write-back on the pins"
  exists i: 0..WB_COUNT-1 do i < delay_count & trans[delay[i].trans].kind = SCRUB endexists;

cover "persistent fault with a WR on the pins"
  recovery = STOPPED & delay_count > 0;

cover "second recovery"
  faults = 2 & recovery = FLUSH;

cover "lost read sent again into a lane in reset"
  recovery = REPLAY_LOST & lane_pending & returning_count > 0;
