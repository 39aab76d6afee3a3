-- =============================================================================
-- append_queue.m : append queue depth under a seven-port drain
-- =============================================================================

-- Ports 0 to 6 go down together, each with a queue of unicast copies, so every
-- drained copy is the last release of its frame. Port 7 stays up and writes
-- the cells of a long frame, and each of its link writes takes the link-RAM
-- write port from the append queue.

const
  WALKERS      : 7;
  SIDE0        : 4;
  COPIES       : 64;
  APPEND_DEPTH : 16;

  -- port 7 reads one word a cycle, so a new cell needs at least 16 cycles
  LINK_GAP     : 16;
  LINK_WRITES  : 46;

type
  walker_t : 0..WALKERS-1;

  -- IDLE pops, POP waits for the queue grant, Q1 to Q3 are the queue
  -- pipeline and the answer, SETUP, then RETIRE until the retire grant
  phase_t  : enum { IDLE, POP, Q1, Q2, Q3, SETUP, RETIRE };

var
  phase      : array[walker_t] of phase_t;
  left       : array[walker_t] of 0..COPIES;
  pop_last   : array[0..1] of walker_t;
  ret_last   : walker_t;
  ret_any    : boolean;

  -- retire_valid (S0), S1, S2, and S3 with the registered chain
  s0, s1, s2, s3 : boolean;

  link_wait  : 0..LINK_GAP - 1;
  links_left : 0..LINK_WRITES;
  queue_n    : 0..APPEND_DEPTH;

function side(w : walker_t) : 0..1;
begin
  if w < SIDE0 then return 0; else return 1; end;
end;

-- round robin, the first requester after the last grant
function pick(s : 0..2; last : walker_t; any : boolean) : 0..WALKERS;
var best : 0..WALKERS;
begin
  best := WALKERS;
  if any then
    for k := 1 to WALKERS do
      if best = WALKERS then
        alias w : (last + k) % WALKERS do
          if (s = 2 & phase[w] = RETIRE) | (s < 2 & phase[w] = POP & side(w) = s) then
            best := w;
          end;
        end;
      end;
    end;
  else
    for w : walker_t do
      if best = WALKERS & phase[w] = RETIRE then best := w; end;
    end;
  end;
  return best;
end;

startstate
begin
  for w : walker_t do
    phase[w] := IDLE;
    left[w] := COPIES;
  end;
  pop_last[0] := SIDE0 - 1;
  pop_last[1] := WALKERS - 1;
  ret_last := 0;
  ret_any := false;
  s0 := false; s1 := false; s2 := false; s3 := false;
  link_wait := 0;
  links_left := LINK_WRITES;
  queue_n := 0;
end;

ruleset write : boolean do
rule "cycle"
  write -> (link_wait = 0 & links_left > 0)
==>
var grant : array[0..1] of 0..WALKERS;
var ret : 0..WALKERS;
var pop : boolean;
begin
  -- queue pops, one grant a side
  for s := 0 to 1 do
    grant[s] := pick(s, pop_last[s], true);
  end;
  ret := pick(2, ret_last, ret_any);

  -- append queue: a link write takes the port, the registered chain enters
  pop := queue_n > 0 & !write;
  if s3 & !pop & queue_n = APPEND_DEPTH then
    error "append queue overflow";
  end;
  if s3 & !pop then queue_n := queue_n + 1; end;
  if !s3 & pop then queue_n := queue_n - 1; end;

  -- frame table: every drained release is the last of its frame
  s3 := s2;
  s2 := s1;
  s1 := s0;
  s0 := ret != WALKERS;

  -- port 7 link writes
  if write then
    links_left := links_left - 1;
    link_wait := LINK_GAP - 1;
  elsif link_wait > 0 then
    link_wait := link_wait - 1;
  end;

  -- walkers
  for w : walker_t do
    switch phase[w]
      case IDLE:
        if left[w] > 0 then phase[w] := POP; end;
      case POP:
        if grant[side(w)] = w then phase[w] := Q1; pop_last[side(w)] := w; end;
      case Q1:
        phase[w] := Q2;
      case Q2:
        phase[w] := Q3;
      case Q3:
        phase[w] := SETUP;
      case SETUP:
        phase[w] := RETIRE;
      case RETIRE:
        if ret = w then
          phase[w] := IDLE;
          left[w] := left[w] - 1;
          ret_last := w;
          ret_any := true;
        end;
    end;
  end;
end;
end;
