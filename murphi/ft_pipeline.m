-- =============================================================================
-- ft_pipeline.m : cycle model of frame-table and free-list updates
-- =============================================================================

const
  CELLS        : 5;
  FRAMES       : 2;
  MAX_LEN      : 2;
  MAX_COPIES   : 2;
  PREFETCH     : 2;
  HOLD         : 2;
  APPEND_DEPTH : 2;
  APPEND_ROOM  : 2;
  -- one frame lost, by a link error or an uncorrectable frame-table word
  BAD_RELEASES : 1;

  -- reader lookups that can take the link-RAM read port from a pop
  LOOKUPS      : true;

  -- Raw count of an uncorrectable frame-table word. With 1 the double errors
  -- stay outside the count field, as ERR_INJECT plants them, and with
  -- MAX_COPIES + 2 the raw count can take any value.
  FT_RAW_CHOICES : 1;

  -- The first release that meets an uncorrectable word reports the frame's
  -- cells lost and writes the word back as bad with count 0. With both false
  -- the word is taken as bad with its raw count, as the RTL did before.
  FT_LOST_AT_ONCE : true;
  FT_COUNT_ZERO   : true;

  -- cycles from a commit to the first release of its frame; 0 leaves them free
  RELEASE_GAP  : 0;

  -- design switches, both true in the design
  BYPASS       : true;
  ANCHOR       : true;

type
  cell_t    : scalarset(CELLS);
  list_t    : 0..1;
  frame_t   : 0..FRAMES-1;
  count_t   : 0..7;
  cells_t   : 0..CELLS;
  len_t     : 1..MAX_LEN;
  copies_t  : 1..MAX_COPIES;

  ft_word_t : record
    count : count_t;
    tail  : cell_t;
    bad   : boolean;
  end;

  op_kind_t : enum { COMMIT, RELEASE };
  op_t : record
    kind   : op_kind_t;
    head   : cell_t;
    tail   : cell_t;
    count  : copies_t;
    ncells : len_t;
    bad    : boolean;
    expect : count_t;
  end;

  read_stage_t : record
    valid : boolean;
    op    : op_t;
    data  : ft_word_t;
  end;

  write_stage_t : record
    valid   : boolean;
    release : boolean;
    head    : cell_t;
    value   : ft_word_t;
  end;

  free_list_t : record
    head      : cell_t;
    tail      : cell_t;
    count     : cells_t;
    pop_busy  : boolean;
    pop_age   : 0..3;
    pop_value : cell_t;
  end;

  chain_t : record
    head   : cell_t;
    tail   : cell_t;
    ncells : len_t;
  end;

  emit_stage_t : record
    valid : boolean;
    chain : chain_t;
  end;

  link_stage_t : record
    valid : boolean;
    frame : frame_t;
    cell  : cell_t;
    next  : cell_t;
  end;

  owner_kind_t : enum { FREE, PREFETCHED, HELD, FRAME, RELEASED, LOST };
  owner_t : record
    kind : owner_kind_t;
    list : list_t;
    head : cell_t;
  end;

  frame_phase_t : enum { F_IDLE, F_BUILD, F_LIVE };
  frame_state_t : record
    phase  : frame_phase_t;
    head   : cell_t;
    tail   : cell_t;
    ncells : len_t;
    copies : 0..MAX_COPIES;
    age    : 0..3;
  end;

var
  -- frame-table pipeline
  ftram    : array[cell_t] of ft_word_t;
  s1       : read_stage_t;
  s2       : read_stage_t;
  s3       : write_stage_t;
  w1       : write_stage_t;
  w2       : write_stage_t;

  -- link RAM, free lists, prefetch FIFO and append queue
  link     : array[cell_t] of cell_t;
  lists    : array[list_t] of free_list_t;
  turn     : list_t;
  prefetch : array[0..PREFETCH-1] of cell_t;
  prefetch_n : 0..PREFETCH;
  emit_q   : emit_stage_t;
  appends  : array[0..APPEND_DEPTH-1] of chain_t;
  appends_n : 0..APPEND_DEPTH;
  lost     : cells_t;

  -- writer: cells taken ahead, link writes two cycles behind the grant
  hold     : array[0..HOLD-1] of cell_t;
  hold_n   : 0..HOLD;
  lw_a     : link_stage_t;
  lw_b     : link_stage_t;

  -- environment: writers, admission and walkers as frame slots
  frames   : array[frame_t] of frame_state_t;
  bad_left : 0..BAD_RELEASES;

  -- ghost ownership, and heads whose frame-table word failed
  owner    : array[cell_t] of owner_t;
  failed   : array[cell_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure set_owner(c : cell_t; k : owner_kind_t);
begin
  undefine owner[c];
  owner[c].kind := k;
end;

procedure set_frame(c : cell_t; head : cell_t; k : owner_kind_t);
begin
  undefine owner[c];
  owner[c].kind := k;
  owner[c].head := head;
end;

-- walk a closed chain, move it from one owner state to another
procedure move_chain(head : cell_t; tail : cell_t; n : len_t;
                     src : owner_kind_t; dst : owner_kind_t; j : list_t);
var c : cell_t;
var next : cell_t;
begin
  c := head;
  for i := 1 to n do
    if owner[c].kind != src then
      error "double free: chain cell not owned by its frame";
    elsif owner[c].head != head then
      error "double free: chain cell owned by another frame";
    end;
    if i < n then
      if isundefined(link[c]) then
        error "chain broken: unwritten link inside a frame";
      end;
      next := link[c];
    end;
    if dst = FREE then
      undefine owner[c];
      owner[c].kind := FREE;
      owner[c].list := j;
    elsif dst = FRAME | dst = RELEASED then
      set_frame(c, head, dst);
    else
      set_owner(c, dst);
    end;
    if i < n then
      c := next;
    else
      if c != tail then
        error "chain does not end at its tail";
      end;
    end;
  end;
end;

-- ev_cells_lost: the chain of head, n cells long, leaves the free cells for good
procedure lose_chain(head : cell_t; n : len_t);
var c : cell_t;
begin
  c := head;
  for i := 1 to n do
    if owner[c].kind = LOST then
      error "cells lost counted twice";
    elsif owner[c].kind != FRAME | owner[c].head != head then
      error "lost cell not owned by its frame";
    end;
    set_owner(c, LOST);
    if i < n then
      if isundefined(link[c]) then
        error "chain broken: unwritten link inside a frame";
      end;
      c := link[c];
    end;
  end;
  lost := lost + n;
end;

-- A pop in flight has taken the head cell. Before its read is registered the
-- rest of the list starts at link[head], afterwards at the word read.
function list_whole(j : list_t) : boolean;
var c : cell_t;
var n : cells_t;
begin
  alias l : lists[j] do
    n := 0;
    for x : cell_t do
      if owner[x].kind = FREE then
        if owner[x].list = j then n := n + 1; end;
      end;
    end;
    if n != l.count then return false; end;
    if l.count = 0 then return true; end;
    if l.pop_busy then
      if l.pop_age = 0 then
        if isundefined(link[l.head]) then return false; end;
        c := link[l.head];
      else
        if isundefined(l.pop_value) then return false; end;
        c := l.pop_value;
      end;
    else
      c := l.head;
    end;
    for k := 1 to l.count do
      if owner[c].kind != FREE then return false; end;
      if owner[c].list != j then return false; end;
      if k < l.count then
        if isundefined(link[c]) then return false; end;
        c := link[c];
      end;
    end;
    if c != l.tail then return false; end;
    return isundefined(link[c]);
  end;
end;

function cells_held() : cells_t;
var n : cells_t;
begin
  n := 0;
  for c : cell_t do
    if owner[c].kind = FRAME | owner[c].kind = RELEASED then n := n + 1; end;
  end;
  return n;
end;

function can_pop(j : list_t) : boolean;
begin
  if lists[j].pop_busy then return false; end;
  if ANCHOR then
    return lists[j].count >= 2;
  else
    return lists[j].count >= 1;
  end;
end;

function link_pending(f : frame_t) : boolean;
begin
  return (lw_a.valid & lw_a.frame = f) | (lw_b.valid & lw_b.frame = f);
end;

function quiescent() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !emit_q.valid & appends_n = 0
       & !lw_a.valid & !lw_b.valid
       & !lists[0].pop_busy & !lists[1].pop_busy
       & (forall f : frame_t do frames[f].phase = F_IDLE end);
end;

function s2_bypassed() : boolean;
begin
  if !BYPASS then return false; end;
  return (w2.valid & w2.head = s2.op.head) | (w1.valid & w1.head = s2.op.head)
       | (s3.valid & s3.head = s2.op.head);
end;

-- newest pending write of this head, else the RAM data
procedure s2_old(var v : ft_word_t);
begin
  v := s2.data;
  if BYPASS then
    if w2.valid then
      if w2.head = s2.op.head then v := w2.value; end;
    end;
    if w1.valid then
      if w1.head = s2.op.head then v := w1.value; end;
    end;
    if s3.valid then
      if s3.head = s2.op.head then v := s3.value; end;
    end;
  end;
end;

-- =============================================================================
-- Start: half the cells in each list, tables idle
-- =============================================================================

startstate
var j : list_t;
begin
  undefine ftram;
  for c : cell_t do
    ftram[c].count := 0;
  end;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  undefine w1; w1.valid := false;
  undefine w2; w2.valid := false;

  undefine link;
  undefine lists;
  undefine owner;
  for l : list_t do
    lists[l].count := 0;
    lists[l].pop_busy := false;
  end;
  for c : cell_t do
    if lists[0].count < CELLS / 2 then j := 0; else j := 1; end;
    owner[c].kind := FREE;
    owner[c].list := j;
    if lists[j].count = 0 then
      lists[j].head := c;
    else
      link[lists[j].tail] := c;
    end;
    lists[j].tail := c;
    lists[j].count := lists[j].count + 1;
  end;
  turn := 0;
  undefine prefetch;
  prefetch_n := 0;
  undefine emit_q; emit_q.valid := false;
  undefine appends;
  appends_n := 0;
  lost := 0;

  undefine hold;
  hold_n := 0;
  undefine lw_a; lw_a.valid := false;
  undefine lw_b; lw_b.valid := false;

  undefine frames;
  for f : frame_t do
    frames[f].phase := F_IDLE;
  end;
  bad_left := BAD_RELEASES;
  for c : cell_t do
    failed[c] := false;
  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- op: 0 idle, 1..MAX_COPIES a COMMIT of that count, then a RELEASE and a
-- RELEASE with a link error. take: 0 none, else frame take-1 gets a held
-- cell. free: 0 none, else frame free-1 is aborted and its chain freed.
-- lookup: a reader lookup wants the link-RAM read port. ferr: 0 clean, 1 the
-- S2 word is uncorrectable with its count intact, k >= 2 with raw count k-2.
ruleset op : 0..MAX_COPIES + 2; f : frame_t; take : 0..FRAMES; free : 0..FRAMES;
        lookup : boolean; ferr : 0..FT_RAW_CHOICES do
rule "cycle"
  -- op port
  (op = 0 -> f = 0)
  & ((op >= 1 & op <= MAX_COPIES) ->
       (frames[f].phase = F_BUILD & !link_pending(f) & take != f + 1 & free = 0))
  & (op > MAX_COPIES ->
       (frames[f].phase = F_LIVE & (op = MAX_COPIES + 1 | bad_left > 0)
        & (RELEASE_GAP = 0 | frames[f].age >= RELEASE_GAP)))
  -- allocation port, from the writer's held cells
  & (take != 0 ->
       (hold_n > 0
        & (frames[take - 1].phase = F_IDLE
           | (frames[take - 1].phase = F_BUILD & frames[take - 1].ncells < MAX_LEN))))
  -- chain free from admission; ready is low while a release is in S3
  & (free != 0 ->
       (frames[free - 1].phase = F_BUILD & take != free & !link_pending(free - 1)
        & appends_n < APPEND_ROOM & !(s3.valid & s3.release)))
  -- a lookup matters only where it takes the port from a pop
  & (lookup -> (LOOKUPS & prefetch_n >= PREFETCH / 2))
  -- an uncorrectable word is seen by a release that no pending write covers,
  -- once a word, because the word written back is encoded afresh
  & (ferr != 0 ->
       (bad_left > 0 & op != MAX_COPIES + 2 & s2.valid & s2.op.kind = RELEASE & !s2_bypassed()
        & !failed[s2.op.head]))
==>
var old : ft_word_t;
var new : ft_word_t;
var emit : boolean;
var emitted : chain_t;
var in_op : op_t;
var in_valid : boolean;
var read_data : ft_word_t;
var link_write : boolean;
var link_cell : cell_t;
var link_next : cell_t;
var new_link : link_stage_t;
var c : cell_t;
var j : list_t;
var pop_list : list_t;
var pop_issue : boolean;
var a : chain_t;
var start_count : array[list_t] of cells_t;
var start_prefetch : 0..PREFETCH;
var start_hold : 0..HOLD;
var start_appends : 0..APPEND_DEPTH;
var hold_in : boolean;
var hold_cell : cell_t;
var push : boolean;
var pushed : chain_t;
begin
  for l : list_t do
    start_count[l] := lists[l].count;
  end;
  start_prefetch := prefetch_n;
  start_hold := hold_n;
  start_appends := appends_n;

  -- age of live frames, for RELEASE_GAP only
  for g : frame_t do
    if RELEASE_GAP > 0 & frames[g].phase = F_LIVE then
      if frames[g].age < RELEASE_GAP then frames[g].age := frames[g].age + 1; end;
    end;
  end;

  -- S0: op from admission or the retire bus
  in_valid := op != 0;
  undefine in_op;
  if op >= 1 & op <= MAX_COPIES then
    alias fr : frames[f] do
      in_op.kind   := COMMIT;
      in_op.head   := fr.head;
      in_op.tail   := fr.tail;
      in_op.count  := op;
      in_op.expect := op;
      move_chain(fr.head, fr.tail, fr.ncells, FRAME, FRAME, 0);
      fr.phase  := F_LIVE;
      fr.copies := op;
      if RELEASE_GAP > 0 then fr.age := 0; end;
    end;
  elsif op > MAX_COPIES then
    alias fr : frames[f] do
      in_op.kind   := RELEASE;
      in_op.head   := fr.head;
      in_op.ncells := fr.ncells;
      in_op.bad    := op = MAX_COPIES + 2;
      in_op.expect := fr.copies - 1;
      if in_op.bad then bad_left := bad_left - 1; end;
      fr.copies := fr.copies - 1;
      if fr.copies = 0 then
        undefine fr;
        fr.phase := F_IDLE;
      end;
    end;
  end;

  -- S2: check and compute with bypass
  emit := false;
  undefine emitted;
  undefine new;
  if s2.valid then
    s2_old(old);
    if ferr != 0 then
      bad_left := bad_left - 1;
      failed[s2.op.head] := true;
      old.bad := true;
      if FT_COUNT_ZERO then
        old.count := 0;
      elsif ferr >= 2 then
        old.count := ferr - 2;
      end;
    end;
    if s2.op.kind = COMMIT then
      if old.count != 0 then
        error "commit on a head whose count is not 0";
      end;
      new.count := s2.op.count;
      new.tail  := s2.op.tail;
      new.bad   := false;
    elsif old.count = 0 then
      -- a release that finds count 0 is dropped
      if !failed[s2.op.head] then
        error "release on a head whose count is 0";
      end;
      new := old;
      undefine new.tail;
      undefine new.bad;
    else
      new.count := old.count - 1;
      new.tail  := old.tail;
      new.bad   := old.bad | s2.op.bad;
      if !failed[s2.op.head] & new.count != s2.op.expect then
        error "count lost: frame-table count differs from outstanding copies";
      end;
      if new.count = 0 then
        if new.bad then
          if !(ferr != 0 & FT_LOST_AT_ONCE) then
            lose_chain(s2.op.head, s2.op.ncells);
          end;
        else
          emit := true;
          emitted.head   := s2.op.head;
          emitted.tail   := new.tail;
          emitted.ncells := s2.op.ncells;
          move_chain(s2.op.head, new.tail, s2.op.ncells, FRAME, RELEASED, 0);
        end;
        undefine new.tail;
        undefine new.bad;
      end;
    end;
  end;

  -- ev_cells_lost of a release that met an uncorrectable word
  if ferr != 0 & FT_LOST_AT_ONCE then
    lose_chain(s2.op.head, s2.op.ncells);
  end;

  -- writer grant: a held cell, its link written two cycles later
  undefine new_link;
  new_link.valid := false;
  if take != 0 then
    c := hold[0];
    for i := 0 to HOLD - 1 do
      if i + 1 < hold_n then hold[i] := hold[i + 1]; else undefine hold[i]; end;
    end;
    hold_n := hold_n - 1;
    if owner[c].kind != HELD then
      error "writer used a cell that it does not hold";
    end;
    alias fr : frames[take - 1] do
      if fr.phase = F_IDLE then
        fr.phase := F_BUILD;
        fr.head := c;
        fr.tail := c;
        fr.ncells := 1;
      else
        new_link.valid := true;
        new_link.frame := take - 1;
        new_link.cell  := fr.tail;
        new_link.next  := c;
        fr.tail := c;
        fr.ncells := fr.ncells + 1;
      end;
      set_frame(c, fr.head, FRAME);
    end;
  end;

  -- allocation: the writer takes one cell a cycle while it holds fewer than two
  hold_in := start_prefetch > 0 & start_hold < HOLD;
  undefine hold_cell;
  if hold_in then
    hold_cell := prefetch[0];
    for i := 0 to PREFETCH - 1 do
      if i + 1 < prefetch_n then prefetch[i] := prefetch[i + 1]; else undefine prefetch[i]; end;
    end;
    prefetch_n := prefetch_n - 1;
    if owner[hold_cell].kind != PREFETCHED then
      error "writer took a cell that the prefetch FIFO does not own";
    end;
    set_owner(hold_cell, HELD);
    hold[hold_n] := hold_cell;
    hold_n := hold_n + 1;
  end;

  -- pop pipeline: address, EBR, EBR register, corrected word. The word
  -- returns in the fourth cycle after the issue, and a pop of the same list
  -- can issue in that cycle from the returned head.
  for l : list_t do
    alias fl : lists[l] do
      if fl.pop_busy then
        if fl.pop_age = 3 then
          if isundefined(fl.pop_value) then
            error "free-list head taken from a link word that was never written";
          end;
          fl.head := fl.pop_value;
          undefine fl.pop_value;
          undefine fl.pop_age;
          fl.pop_busy := false;
        elsif fl.pop_age = 0 then
          -- EBR read, before this cycle's link write
          if isundefined(link[fl.head]) then
            undefine fl.pop_value;
          else
            fl.pop_value := link[fl.head];
          end;
          undefine link[fl.head];
          fl.pop_age := 1;
        else
          fl.pop_age := fl.pop_age + 1;
        end;
      end;
    end;
  end;

  -- pop issue; a lookup takes the port once the prefetch FIFO is half full
  pop_issue := false;
  undefine pop_list;
  if start_prefetch < PREFETCH & !(lookup & start_prefetch >= PREFETCH / 2) then
    if can_pop(turn) then
      pop_issue := true;
      pop_list := turn;
    elsif can_pop(1 - turn) then
      pop_issue := true;
      pop_list := 1 - turn;
    end;
  end;

  if pop_issue then
    alias fl : lists[pop_list] do
      c := fl.head;
      if owner[c].kind != FREE | owner[c].list != pop_list then
        error "pop of a cell that its list does not own";
      end;
      fl.pop_busy := true;
      fl.pop_age := 0;
      fl.count := fl.count - 1;
      set_owner(c, PREFETCHED);
      prefetch[prefetch_n] := c;
      prefetch_n := prefetch_n + 1;
      turn := 1 - pop_list;
    end;
  end;

  -- link RAM write port: writer link first, then an append
  link_write := lw_b.valid;
  undefine link_cell;
  undefine link_next;
  if link_write then
    link_cell := lw_b.cell;
    link_next := lw_b.next;
    if owner[link_cell].kind != FRAME | owner[link_next].kind != FRAME
       | owner[link_cell].head != owner[link_next].head then
      error "link write on a cell the writer does not own";
    end;
    if !isundefined(link[link_cell]) then
      error "link write on a cell whose link is already set";
    end;
    link[link_cell] := link_next;
  elsif start_appends > 0 then
    -- appended cells count as free from the next cycle
    a := appends[0];
    for i := 0 to APPEND_DEPTH - 1 do
      if i + 1 < APPEND_DEPTH then appends[i] := appends[i + 1]; else undefine appends[i]; end;
    end;
    appends_n := appends_n - 1;
    if start_count[1] < start_count[0] then j := 1; else j := 0; end;
    move_chain(a.head, a.tail, a.ncells, RELEASED, FREE, j);
    if !ANCHOR & start_count[j] = 0 then
      lists[j].head := a.head;
    else
      if !isundefined(link[lists[j].tail]) then
        error "append to a list tail whose link is already set";
      end;
      link[lists[j].tail] := a.head;
    end;
    lists[j].tail := a.tail;
    lists[j].count := lists[j].count + a.ncells;
  end;
  lw_b := lw_a;
  lw_a := new_link;

  -- append queue input: the registered chain of a last release, else a free
  push := false;
  undefine pushed;
  if emit_q.valid then
    push := true;
    pushed := emit_q.chain;
  end;
  if free != 0 then
    alias fr : frames[free - 1] do
      if push then
        error "chain free accepted in the cycle of a release chain";
      end;
      move_chain(fr.head, fr.tail, fr.ncells, FRAME, RELEASED, 0);
      push := true;
      pushed.head   := fr.head;
      pushed.tail   := fr.tail;
      pushed.ncells := fr.ncells;
      undefine fr;
      fr.phase := F_IDLE;
    end;
  end;
  if push then
    if appends_n = APPEND_DEPTH then
      error "append queue overflow";
    end;
    appends[appends_n] := pushed;
    appends_n := appends_n + 1;
  end;
  undefine emit_q;
  emit_q.valid := emit;
  if emit then emit_q.chain := emitted; end;

  -- frame-table RAM: read sampled before this edge's write
  if in_valid then
    read_data := ftram[in_op.head];
  else
    undefine read_data;
  end;
  if s3.valid then
    ftram[s3.head] := s3.value;
  end;

  -- pipeline registers
  w2 := w1;
  w1 := s3;
  undefine w1.release;
  if s2.valid then
    s3.valid   := true;
    s3.release := s2.op.kind = RELEASE;
    s3.head    := s2.op.head;
    s3.value   := new;
  else
    undefine s3;
    s3.valid := false;
  end;
  s2 := s1;
  if in_valid then
    s1.valid := true;
    s1.op    := in_op;
    s1.data  := read_data;
  else
    undefine s1;
    s1.valid := false;
  end;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "free lists whole"
  list_whole(0) & list_whole(1);

invariant "every cell accounted"
  lists[0].count + lists[1].count + prefetch_n + hold_n + lost + cells_held() = CELLS;

-- FREE_COUNT holds the lists and the prefetch FIFO, not the writer's cells
invariant "no leak at quiescence"
  quiescent() ->
    (forall c : cell_t do
       owner[c].kind = FREE | owner[c].kind = PREFETCHED | owner[c].kind = HELD
       | owner[c].kind = LOST
     end)
    & (forall c : cell_t do ftram[c].count = 0 end)
    & lists[0].count + lists[1].count + prefetch_n = CELLS - hold_n - lost;

liveness "quiescence reachable"
  quiescent();
