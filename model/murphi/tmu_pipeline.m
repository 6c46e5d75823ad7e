-- ===========================================================================
-- tmu_pipeline.m - tag, miss queue and FIFO, cycle by cycle
-- ===========================================================================

const
  ENTRIES      : 2;
  CREDITS_MAX  : 2;
  SETS         : 1;
  TAGS         : 3;
  WAYS         : 2;
  DEPTH        : 4;
  RECORDS      : 2;
  SLOTS        : 2;
  PASS_LINES   : 2;
  DRAIN_CYCLES : 200;

  -- Rules under test
  SAME_PASS_EXCLUSION : true;
  FORWARD_ALLOCATION  : true;
  FORWARD_READ        : true;
  HEAD_EXCEPTION      : true;
  OLDER_BEFORE_PASS   : true;
  WINDOW_COMPLETION   : true;
  RESPIN_THRESHOLD    : 0;
  DRAIN_CHECK         : true;

type
  entry_id    : 0 .. ENTRIES - 1;
  entry_opt   : 0 .. ENTRIES;
  set_id      : scalarset(SETS);
  tag_id      : scalarset(TAGS);
  way_id      : scalarset(WAYS);
  slot_id     : 0 .. SLOTS - 1;
  slot_cnt    : 0 .. SLOTS;
  credit_cnt  : 0 .. CREDITS_MAX;
  record_num  : 0 .. 2 * DEPTH - 1;
  fifo_index  : 0 .. DEPTH - 1;
  context_id  : 0 .. 1;

  entry_state : enum { FREE, ALLOCATED, ISSUED, FILLED };

  line_id : record
    set : set_id;
    tag : tag_id;
  end;

  entry_t : record
    state : entry_state;
    line  : line_id;
    way   : way_id;
    last       : record_num;
    older      : record_num;
    older_done : boolean;
  end;

  tag_t : record
    valid : boolean;
    tag   : tag_id;
  end;

  -- One pass at the tag stage
  pass_t : record
    valid     : boolean;
    count     : slot_cnt;
    next_read : slot_cnt;
    done      : slot_cnt;
    line      : array [slot_id] of line_id;
    way       : array [slot_id] of way_id;
    first     : record_num;
    used      : array [set_id] of array [way_id] of boolean;
    mask      : array [entry_id] of boolean;
  end;

  -- Lookup in the read stage or the compare stage
  compare_t : record
    valid   : boolean;
    context : context_id;
    slot    : slot_id;
    hit     : boolean;
    hit_way : way_id;
    cam     : boolean;
    entry   : entry_id;
  end;

  allocation_t : record
    valid : boolean;
    entry : entry_id;
    line  : line_id;
    way   : way_id;
  end;

  record_t : record
    valid : boolean;
    count : slot_cnt;
    line  : array [slot_id] of line_id;
    way   : array [slot_id] of way_id;
    mask  : array [entry_id] of boolean;
  end;

  transfer_t : record
    valid : boolean;
    entry : entry_id;
    line  : line_id;
  end;

var
  -- Tag bank and the tag of the line each way's data belongs to
  tag          : array [set_id] of array [way_id] of tag_t;
  way_data     : array [set_id] of array [way_id] of tag_id;
  set_last     : array [set_id] of record_num;
  tag_busy     : boolean;

  -- Tag pipeline
  pass         : array [context_id] of pass_t;
  oldest       : context_id;
  match        : compare_t;
  compare      : compare_t;
  last_alloc   : allocation_t;
  write_number : record_num;

  -- Miss queue and issue
  entry        : array [entry_id] of entry_t;
  credits      : credit_cnt;
  request      : transfer_t;

  -- FIFO
  fifo         : array [fifo_index] of record_t;
  read_number  : record_num;

  -- L2 and fill buffer
  l2_owed      : array [entry_id] of boolean;
  l2_line      : array [entry_id] of line_id;
  credits_owed : credit_cnt;
  beat0        : transfer_t;
  fill_write   : transfer_t;

-- ===========================================================================
-- Record numbers
-- ===========================================================================

-- With the window rule a number has completed unless it lies between the
-- read pointer and the allocation pointer (write_number). The older rule
-- takes the DEPTH numbers below the read pointer as completed.
function completed(n : record_num) : boolean;
begin
  if WINDOW_COMPLETION then
    return (n + 2 * DEPTH - read_number) % (2 * DEPTH)
           >= (write_number + 2 * DEPTH - read_number) % (2 * DEPTH);
  else
    return (read_number + 4 * DEPTH - n - 1) % (2 * DEPTH) < DEPTH;
  end;
end;

function next_number(n : record_num; k : record_num) : record_num;
begin
  return (n + k) % (2 * DEPTH);
end;

function in_flight() : 0 .. 2 * DEPTH;
begin
  return (write_number + 2 * DEPTH - read_number) % (2 * DEPTH);
end;

-- ===========================================================================
-- Miss queue state
-- ===========================================================================

function unfilled(e : entry_id) : boolean;
begin
  return entry[e].state = ALLOCATED | entry[e].state = ISSUED;
end;

function way_held(s : set_id; w : way_id) : boolean;
begin
  return exists e : entry_id do
           unfilled(e) & entry[e].line.set = s & entry[e].way = w
         endexists;
end;

function free_entry() : entry_opt;
begin
  for e : entry_id do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function head_index() : fifo_index;
begin
  return read_number % DEPTH;
end;

function head_present() : boolean;
begin
  return fifo[head_index()].valid;
end;

-- The entry the head record waits on: the lowest one in its mask not filled
function head_entry() : entry_opt;
begin
  if head_present() then
    for e : entry_id do
      if fifo[head_index()].mask[e] & entry[e].state != FILLED then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- With the window rule an entry tests older once, at allocation, and then
-- waits for the read pointer to move past it, as the RTL does.
function older_completed(e : entry_id) : boolean;
begin
  if WINDOW_COMPLETION then
    return entry[e].older_done;
  else
    return completed(entry[e].older);
  end;
end;

function eligible(e : entry_id) : boolean;
begin
  return entry[e].state = ALLOCATED
       & (older_completed(e) | (HEAD_EXCEPTION & head_entry() = e))
       & (credits > RESPIN_THRESHOLD | head_entry() = e);
end;

function issue_choice() : entry_opt;
begin
  if credits > 0 then
    for e : entry_id do
      if eligible(e) then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- ===========================================================================
-- Tag compare
-- ===========================================================================

function compare_line() : line_id;
begin
  return pass[compare.context].line[compare.slot];
end;

function compare_set() : set_id;
begin
  return pass[compare.context].line[compare.slot].set;
end;

function forward_merge() : boolean;
begin
  return FORWARD_ALLOCATION & last_alloc.valid & last_alloc.line = compare_line();
end;

function cam_merge() : boolean;
begin
  return compare.cam;
end;

function tag_hit() : boolean;
begin
  return compare.hit
       & !(FORWARD_ALLOCATION & last_alloc.valid
           & last_alloc.line.set = compare_set()
           & last_alloc.way = compare.hit_way);
end;

function compare_miss() : boolean;
begin
  return compare.valid & !forward_merge() & !cam_merge() & !tag_hit();
end;

function victim_allowed(w : way_id) : boolean;
begin
  return !way_held(compare_set(), w)
       & !(SAME_PASS_EXCLUSION & pass[compare.context].used[compare_set()][w]);
end;

function can_allocate() : boolean;
begin
  return free_entry() < ENTRIES
       & exists w : way_id do victim_allowed(w) endexists;
end;

function compare_stall() : boolean;
begin
  return compare_miss() & !can_allocate();
end;

-- Any allowed way may be the victim, which covers every replacement policy.
function victim_ok(w : way_id) : boolean;
begin
  return !(compare_miss() & can_allocate()) | victim_allowed(w);
end;

-- ===========================================================================
-- Tag read
-- ===========================================================================

-- The pass whose next lookup is read in this cycle
function read_context() : 0 .. 2;
begin
  if tag_busy | (compare.valid & compare_stall()) then
    return 2;
  end;
  for k : 0 .. 1 do
    if pass[(oldest + k) % 2].valid
       & pass[(oldest + k) % 2].next_read < pass[(oldest + k) % 2].count then
      return (oldest + k) % 2;
    end;
  end;
  return 2;
end;

function can_accept() : boolean;
begin
  return (!pass[0].valid | !pass[1].valid)
       & !(exists c : context_id do
             pass[c].valid & pass[c].next_read < pass[c].count
           endexists)
       & in_flight() + RECORDS <= DEPTH;
end;

function some_victim() : way_id;
var v : way_id;
begin
  for w : way_id do
    if victim_ok(w) then
      v := w;
    end;
  end;
  return v;
end;

-- The L2 fill that a prompt L2 starts in this cycle
function first_owed() : entry_opt;
begin
  if !beat0.valid then
    for e : entry_id do
      if l2_owed[e] then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function quiescent() : boolean;
begin
  return !pass[0].valid & !pass[1].valid & !match.valid & !compare.valid
       & read_number = write_number
       & credits = CREDITS_MAX
       & !request.valid & !beat0.valid & !fill_write.valid
       & forall e : entry_id do entry[e].state = FREE & !l2_owed[e] endforall;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

procedure clear_entry(e : entry_id);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].last;
  undefine entry[e].older;
  undefine entry[e].older_done;
end;

procedure clear_pass(c : context_id);
begin
  undefine pass[c];
  pass[c].valid := false;
end;

procedure clear_compare();
begin
  undefine compare;
  compare.valid := false;
end;

procedure clear_match();
begin
  undefine match;
  match.valid := false;
end;

procedure clear_transfer(var f : transfer_t);
begin
  undefine f;
  f.valid := false;
end;

startstate "reset"
  for s : set_id do
    for w : way_id do
      tag[s][w].valid := false;
      undefine tag[s][w].tag;
      undefine way_data[s][w];
    end;
    set_last[s] := 2 * DEPTH - 1;
  end;
  tag_busy := false;

  for c : context_id do
    clear_pass(c);
  end;
  oldest := 0;
  clear_match();
  clear_compare();
  undefine last_alloc;
  last_alloc.valid := false;
  write_number := 0;

  for e : entry_id do
    clear_entry(e);
    l2_owed[e] := false;
    undefine l2_line[e];
  end;
  credits := CREDITS_MAX;
  clear_transfer(request);

  for i : fifo_index do
    undefine fifo[i];
    fifo[i].valid := false;
  end;
  read_number := 0;

  credits_owed := 0;
  clear_transfer(beat0);
  clear_transfer(fill_write);
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- One call is one clock cycle. The arguments are the inputs of the cycle:
-- an L2 credit pulse, the first beat of an L2 fill, a readout stall (bank
-- conflict or sample back-pressure) and the victim. Every decision is taken
-- from the state at the start of the cycle, and the registers are loaded
-- after all of them.
procedure clock(credit : boolean; fill : entry_opt; stall : boolean;
                victim : way_id);
var head_read  : boolean;
var issue      : entry_opt;
var reading    : 0 .. 2;
var free       : array [entry_id] of boolean;
var do_compare : boolean;
var do_stall   : boolean;
var merge      : boolean;
var target     : entry_id;
var way        : way_id;
var bank_way   : way_id;
var bank_line  : line_id;
var read_line  : line_id;
var c          : context_id;
var line       : line_id;
var n          : record_num;
var read       : compare_t;
var shifted    : compare_t;
var match_line : line_id;
var finished   : boolean;
var alloc      : boolean;
var newest     : record_num;
var alloc_done : boolean;
begin
  -- Readout and miss queue decisions
  head_read := head_present()
             & !fill_write.valid
             & !stall
             & forall e : entry_id do
                 !fifo[head_index()].mask[e] | entry[e].state = FILLED
               endforall;
  issue := issue_choice();

  -- An older number completes when the read pointer moves past it. The flag
  -- is loaded like a register, after the issue decision.
  newest := next_number(read_number, 2 * DEPTH - 1);
  if WINDOW_COMPLETION then
    for e : entry_id do
      if entry[e].state = ALLOCATED & !entry[e].older_done
         & entry[e].older = newest then
        entry[e].older_done := true;
      end;
    end;
  end;
  for e : entry_id do
    free[e] := entry[e].state = FILLED & completed(entry[e].last);
  end;

  -- Tag compare decision
  do_stall := compare.valid & compare_stall();
  do_compare := compare.valid & !do_stall;
  merge := false;
  alloc := false;
  if do_compare then
    c := compare.context;
    line := compare_line();
    n := next_number(pass[c].first, RECORDS - 1);
    if forward_merge() then
      merge := true;
      target := last_alloc.entry;
      way := last_alloc.way;
    elsif cam_merge() then
      merge := true;
      target := compare.entry;
      way := entry[target].way;
    elsif tag_hit() then
      way := compare.hit_way;
    else
      alloc := true;
      target := free_entry();
      way := victim;
      if OLDER_BEFORE_PASS & set_last[line.set] = n then
        alloc_done := completed(next_number(pass[c].first, 2 * DEPTH - 1));
      else
        alloc_done := completed(set_last[line.set]);
      end;
    end;
  end;

  -- Tag read of the next lookup, on the state before this cycle
  reading := read_context();
  undefine read;
  read.valid := false;
  if reading < 2 then
    read.valid := true;
    read.context := reading;
    read.slot := pass[reading].next_read;
    read.hit := false;
    read.cam := false;
    read_line := pass[reading].line[read.slot];
    for w : way_id do
      if tag[read_line.set][w].valid & tag[read_line.set][w].tag = read_line.tag then
        read.hit := true;
        read.hit_way := w;
      end;
    end;
  end;

  -- Read stage: the tag write of this cycle, which the read missed, is
  -- merged into the match, and the CAM runs on the state before this cycle
  shifted := match;
  if match.valid then
    match_line := pass[match.context].line[match.slot];
    if FORWARD_READ & last_alloc.valid & last_alloc.line.set = match_line.set then
      if last_alloc.line.tag = match_line.tag then
        shifted.hit := true;
        shifted.hit_way := last_alloc.way;
      elsif match.hit & match.hit_way = last_alloc.way then
        shifted.hit := false;
        undefine shifted.hit_way;
      end;
    end;
    for e : entry_id do
      if unfilled(e) & entry[e].line = match_line then
        shifted.cam := true;
        shifted.entry := e;
      end;
    end;
  end;

  -- Bank read of the head record
  if head_read then
    for s : slot_id do
      if s < fifo[head_index()].count then
        bank_way := fifo[head_index()].way[s];
        bank_line := fifo[head_index()].line[s];
        assert !isundefined(way_data[bank_line.set][bank_way])
               & way_data[bank_line.set][bank_way] = bank_line.tag
          "bank read returns another line";
      end;
    end;
    undefine fifo[head_index()];
    fifo[head_index()].valid := false;
    read_number := next_number(read_number, 1);
  end;

  -- Fill write, ahead of reads
  if fill_write.valid then
    assert entry[fill_write.entry].state = ISSUED "fill for an entry that is not issued";
    assert entry[fill_write.entry].line = fill_write.line "fill of another line";
    way_data[fill_write.line.set][entry[fill_write.entry].way] := fill_write.line.tag;
    entry[fill_write.entry].state := FILLED;
  end;
  clear_transfer(fill_write);
  if beat0.valid then
    fill_write := beat0;
    clear_transfer(beat0);
  end;
  if fill < ENTRIES then
    assert entry[fill].state = ISSUED "fill beat for an entry that is not issued";
    beat0.valid := true;
    beat0.entry := fill;
    beat0.line := l2_line[fill];
    l2_owed[fill] := false;
    undefine l2_line[fill];
  end;

  -- Request on the port reaches the L2
  if request.valid then
    assert !l2_owed[request.entry] "request ID reused before its fill";
    for e : entry_id do
      if l2_owed[e] then
        assert l2_line[e] != request.line "two requests for one line in flight";
      end;
    end;
    l2_owed[request.entry] := true;
    l2_line[request.entry] := request.line;
    credits_owed := credits_owed + 1;
  end;
  clear_transfer(request);

  -- Credits and issue
  if credit then
    assert credits < CREDITS_MAX | issue < ENTRIES "credit returned above the maximum";
    credits_owed := credits_owed - 1;
  end;
  if issue < ENTRIES then
    entry[issue].state := ISSUED;
    undefine entry[issue].older_done;
    request.valid := true;
    request.entry := issue;
    request.line := entry[issue].line;
  end;
  credits := credits + (credit ? 1 : 0) - (issue < ENTRIES ? 1 : 0);

  -- Entry free
  for e : entry_id do
    if free[e] then
      clear_entry(e);
    end;
  end;

  -- Tag compare result
  finished := false;
  if do_compare then
    if merge then
      assert unfilled(target) | (entry[target].state = FILLED & !free[target])
        "merge into an entry that is being freed";
      pass[c].mask[target] := true;
      entry[target].last := n;
    end;
    if alloc then
      entry[target].state := ALLOCATED;
      entry[target].line := line;
      entry[target].way := way;
      entry[target].older := set_last[line.set];
      if OLDER_BEFORE_PASS & set_last[line.set] = n then
        entry[target].older := next_number(pass[c].first, 2 * DEPTH - 1);
      end;
      if WINDOW_COMPLETION then
        entry[target].older_done := alloc_done;
      end;
      entry[target].last := n;
      pass[c].mask[target] := true;
      tag[line.set][way].valid := true;
      tag[line.set][way].tag := line.tag;
    end;
    pass[c].way[compare.slot] := way;
    pass[c].used[line.set][way] := true;
    pass[c].done := pass[c].done + 1;
    set_last[line.set] := n;
    finished := pass[c].done = pass[c].count;
  end;
  -- A waiting lookup is replayed from its tag read, and so is the lookup
  -- in the read stage behind it.
  if do_stall then
    pass[compare.context].next_read := compare.slot;
    if match.valid & match.context != compare.context then
      pass[match.context].next_read := match.slot;
    end;
  end;
  tag_busy := alloc;
  undefine last_alloc;
  last_alloc.valid := alloc;
  if alloc then
    last_alloc.entry := target;
    last_alloc.line := line;
    last_alloc.way := way;
  end;

  -- Records of a finished pass enter the FIFO
  if finished then
    for k : 0 .. RECORDS - 1 do
      n := next_number(pass[c].first, k);
      assert !fifo[n % DEPTH].valid "FIFO slot overwritten";
      fifo[n % DEPTH].valid := true;
      fifo[n % DEPTH].count := pass[c].count;
      for s : slot_id do
        if s < pass[c].count then
          fifo[n % DEPTH].line[s] := pass[c].line[s];
          fifo[n % DEPTH].way[s] := pass[c].way[s];
        end;
      end;
      for e : entry_id do
        fifo[n % DEPTH].mask[e] := pass[c].mask[e];
      end;
    end;
    clear_pass(c);
    oldest := (c + 1) % 2;
  end;

  -- Read and compare stage registers
  if do_stall then
    clear_match();
    clear_compare();
  else
    if read.valid then
      pass[read.context].next_read := pass[read.context].next_read + 1;
    end;
    compare := shifted;
    match := read;
  end;
end;

-- A new pass of one line (a = b) or two lines, loaded with the registers
procedure accept_pass(a : line_id; b : line_id);
var c : context_id;
begin
  if pass[oldest].valid then
    c := (oldest + 1) % 2;
  else
    c := oldest;
  end;
  pass[c].valid := true;
  pass[c].line[0] := a;
  if a = b then
    pass[c].count := 1;
  else
    pass[c].count := 2;
    pass[c].line[1] := b;
  end;
  pass[c].next_read := 0;
  pass[c].done := 0;
  pass[c].first := write_number;
  for s : set_id do
    for w : way_id do
      pass[c].used[s][w] := false;
    end;
  end;
  for e : entry_id do
    pass[c].mask[e] := false;
  end;
  write_number := next_number(write_number, RECORDS);
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

function inputs_ok(credit : boolean; fill : entry_opt; victim : way_id) : boolean;
begin
  return (!credit | credits_owed > 0)
       & (fill = ENTRIES | (!beat0.valid & l2_owed[fill]))
       & victim_ok(victim);
end;

ruleset credit : boolean; fill : entry_opt; stall : boolean; victim : way_id do
  rule "cycle"
    inputs_ok(credit, fill, victim)
  ==>
  begin
    clock(credit, fill, stall, victim);
  end;

  ruleset a_set : set_id; a_tag : tag_id; b_set : set_id; b_tag : tag_id do
    rule "cycle with a new pass"
      inputs_ok(credit, fill, victim) & can_accept()
      & (PASS_LINES = 2 | (a_set = b_set & a_tag = b_tag))
    ==>
    var a : line_id;
    var b : line_id;
    begin
      a.set := a_set;
      a.tag := a_tag;
      b.set := b_set;
      b.tag := b_tag;
      clock(credit, fill, stall, victim);
      accept_pass(a, b);
    end;
  end;
end;

-- Deadlock freedom: from every reachable state, with no new passes, a
-- prompt L2 and no readout stall, all pending work finishes. The drain is
-- run inside the rule because the liveness prover is far too slow here.
rule "drain"
  DRAIN_CHECK & !quiescent()
==>
var cycles : 0 .. DRAIN_CYCLES;
begin
  cycles := 0;
  while !quiescent() & cycles < DRAIN_CYCLES do
    clock(credits_owed > 0, first_owed(), false, some_victim());
    cycles := cycles + 1;
  end;
  assert quiescent() "pending work did not finish";
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credit conservation"
  credits + (request.valid ? 1 : 0) + credits_owed = CREDITS_MAX;

invariant "one request per line in flight"
  forall a : entry_id do
    forall b : entry_id do
      a = b | !(unfilled(a) & unfilled(b)) | entry[a].line != entry[b].line
    endforall
  endforall;

invariant "one way per line"
  forall s : set_id do
    forall a : way_id do
      forall b : way_id do
        a = b | !(tag[s][a].valid & tag[s][b].valid) | tag[s][a].tag != tag[s][b].tag
      endforall
    endforall
  endforall;

invariant "unfilled entries own their ways"
  forall a : entry_id do
    forall b : entry_id do
      a = b | !(unfilled(a) & unfilled(b))
      | entry[a].line.set != entry[b].line.set | entry[a].way != entry[b].way
    endforall
  endforall;

invariant "records within the FIFO window"
  in_flight() <= DEPTH;

-- Deadlock freedom is proved from the drain copy of every reachable state,
-- because the prover is far too slow on the full graph.

