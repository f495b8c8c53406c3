-- Router MA and RD stages, cycle by cycle, three inputs by three outputs

const
  INPUTS: 3;
  OUTPUTS: 3;
  TAGS: 2;
  DEPTH: 2;
  CREDITS: 2;
  DISCARD_TAG: 0;

  -- Look-ahead request rule. False gives plain eligibility.
  LOOKAHEAD: true;

  -- Extras go to one requester per unmatched output. False sends every
  -- requester's head to a free output it owes.
  SINGLE_OWNER: true;

  -- Discard pops only while disabled, and enable clears the discard flag.
  -- False lets a discard run on after the enable rises.
  DISCARD_STOPS: true;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  tag_t: 0..TAGS-1;
  choice_t: 0..OUTPUTS;          -- OUTPUTS means none
  count_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  row_t: 0..7;
  phase_t: enum { SETUP, CYCLE, MATCH };

-- Only input 0 has real tags (0 and 1). Inputs 1 and 2 may request any set
-- of outputs in every cycle and send wherever they are matched or given an
-- extra, which covers whatever their tags could do. Only input 0's share of
-- the registered match and extras is kept between cycles.
var
  route: array[tag_t] of array[output_t] of boolean;

  count: array[tag_t] of count_t;
  owed: array[tag_t] of array[output_t] of boolean;
  credit: array[output_t] of array[tag_t] of credit_t;

  match: array[input_t] of choice_t;
  extra: array[output_t] of array[input_t] of boolean;
  request: array[input_t] of array[output_t] of boolean;

  enable: boolean;
  discard: boolean;
  phase: phase_t;

  -- possible[r][m][x]: input 0 with request row r can be matched to m and
  -- given the extras x
  possible: array[row_t] of array[choice_t] of array[row_t] of boolean;

-- Tables

function eligible(u: tag_t; o: output_t): boolean;
begin
  if !enable | count[u] = 0 | !route[u][o] then return false; end;
  return owed[u][o] & credit[o][u] >= 1;
end;

function can_send(i: input_t; o: output_t): boolean;
begin
  if match[i] = o then return true; end;
  return extra[o][i];
end;

function pickable(u: tag_t): boolean;
begin
  if match[0] = OUTPUTS then return false; end;
  return eligible(u, match[0]);
end;

function will_send(): boolean;
begin
  if match[0] = OUTPUTS | !enable then return false; end;
  return eligible(0, match[0]) | eligible(1, match[0]);
end;

-- A round-robin pick can land on any eligible tag. When input 0 sends
-- nothing only tag 0 is offered, to keep one rule instance.
function pick_allowed(u: tag_t): boolean;
begin
  if will_send() then return eligible(u, match[0]); end;
  return u = 0;
end;

function used(u: tag_t): boolean;
begin
  for o: output_t do
    if route[u][o] then return true; end;
  end;
  return false;
end;

function credit_short(u: tag_t; o: output_t): boolean;
begin
  if !route[u][o] then return false; end;
  return credit[o][u] < CREDITS;
end;

-- MA request rule, from the state as it stands at the start of the cycle

function requests(u: tag_t; o: output_t): boolean;
begin
  if !eligible(u, o) then return false; end;
  if !LOOKAHEAD | !can_send(0, o) | !pickable(u) then return true; end;

  -- The pick now in RD could be u. Ask only if that pick pops the head and
  -- the next head still owes o with a credit left.
  if count[u] < 2 | credit[o][u] < 2 then return false; end;
  for x: output_t do
    if owed[u][x] then
      if !can_send(0, x) then return false; end;
      if credit[x][u] < 1 then return false; end;
    end;
  end;
  return true;
end;

-- Match helpers

function requesters(o: output_t): 0..INPUTS;
var n: 0..INPUTS;
begin
  n := 0;
  for i: input_t do
    if request[i][o] then n := n + 1; end;
  end;
  return n;
end;

function permuted(k: 0..5; i: input_t): output_t;
begin
  -- 012 021 102 120 201 210
  if i = 0 then return k / 2; end;
  if i = 1 then
    if k = 0 | k = 5 then return 1; end;
    if k = 1 | k = 3 then return 2; end;
    return 0;
  end;
  return 3 - (k / 2) - permuted(k, 1);
end;

function permutation_covers(k: 0..5): boolean;
var hit: boolean;
begin
  for o: output_t do
    if requesters(o) >= 2 then
      hit := false;
      for i: input_t do
        if permuted(k, i) = o & request[i][o] then hit := true; end;
      end;
      if !hit then return false; end;
    end;
  end;
  return true;
end;

function output_taken(o: output_t): boolean;
begin
  for i: input_t do
    if match[i] = o then return true; end;
  end;
  return false;
end;

-- Checks on a finished match, by brute force over every assignment

function is_matching(a0: choice_t; a1: choice_t; a2: choice_t): boolean;
begin
  if a0 != OUTPUTS & (a0 = a1 | a0 = a2) then return false; end;
  if a1 != OUTPUTS & a1 = a2 then return false; end;
  if a0 != OUTPUTS then if !request[0][a0] then return false; end; end;
  if a1 != OUTPUTS then if !request[1][a1] then return false; end; end;
  if a2 != OUTPUTS then if !request[2][a2] then return false; end; end;
  return true;
end;

function covers_contended(a0: choice_t; a1: choice_t; a2: choice_t): boolean;
begin
  for o: output_t do
    if requesters(o) >= 2 & a0 != o & a1 != o & a2 != o then return false; end;
  end;
  return true;
end;

function cover_exists(): boolean;
begin
  for a0: choice_t do
    for a1: choice_t do
      for a2: choice_t do
        if is_matching(a0, a1, a2) & covers_contended(a0, a1, a2) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Routes: empty queues, full counters, no match. Outputs are alike here, so
-- tag 0 takes one, two or three outputs from output 0 up. Tag 1 may be
-- unused (mask 0).

-- Tag 1 masks that differ only by swapping outputs that tag 0 treats alike
-- give the same states, so one of each is kept.
function canonical(shape: 0..2; m: row_t): boolean;
begin
  switch shape
  case 0: return m != 4 & m != 5;
  case 1: return m != 2 & m != 6;
  else return m = 0 | m = 1 | m = 3 | m = 7;
  end;
end;

ruleset shape: 0..2; m1: row_t do
  rule "routes"
    phase = SETUP & canonical(shape, m1)
  ==>
  var mask: array[tag_t] of row_t;
  begin
    mask[0] := (2 << shape) - 1;
    mask[1] := m1;
    for u: tag_t do
      count[u] := 0;
      for o: output_t do
        route[u][o] := (mask[u] / (1 << o)) % 2 = 1;
        owed[u][o] := route[u][o];
        if route[u][o] then
          credit[o][u] := CREDITS;
        else
          undefine credit[o][u];
        end;
      end;
    end;
    match[0] := OUTPUTS;
    for o: output_t do
      extra[o][0] := false;
    end;
    phase := CYCLE;
  end;
end;

-- Environment between cycles

ruleset u: tag_t do
  rule "flit written (WR)"
    phase = CYCLE & count[u] < DEPTH & used(u)
  ==>
  begin
    count[u] := count[u] + 1;
  end;

  ruleset o: output_t do
    rule "credit returned"
      phase = CYCLE & credit_short(u, o)
    ==>
    begin
      credit[o][u] := credit[o][u] + 1;
    end;
  end;
end;

rule "discard written"
  phase = CYCLE & !enable & !discard
==>
begin
  discard := true;
end;

-- Cycle step 1: RD at input 0 executes the registered match while MA forms
-- its row of the request matrix from the same registered state.

ruleset p0: tag_t do
  rule "cycle: RD and MA requests"
    phase = CYCLE & pick_allowed(p0)
  ==>
  var
    fresh: array[input_t] of array[output_t] of boolean;  -- row 0 only
    taken: array[tag_t] of array[output_t] of boolean;
    popped: array[tag_t] of boolean;
    pops: 0..2;
    drop_discard: boolean;
  begin
    -- requests from the start-of-cycle state
    for o: output_t do
      fresh[0][o] := requests(0, o) | requests(1, o);
    end;

    -- RD re-check of the registered match
    if match[0] != OUTPUTS & enable & !will_send() then
      error "stale pick: registered match finds no eligible tag";
    end;

    -- sends, credits, owed and pops, all decided on the start-of-cycle state
    pops := 0;
    for v: tag_t do
      popped[v] := false;
      for o: output_t do
        taken[v][o] := false;
      end;
    end;
    if will_send() then
      for o: output_t do
        if match[0] = o | (extra[o][0] & eligible(p0, o)) then
          if !owed[p0][o] then error "flit sent twice to one output"; end;
          taken[p0][o] := true;
        end;
      end;
      popped[p0] := true;
      for o: output_t do
        if owed[p0][o] & !taken[p0][o] then popped[p0] := false; end;
      end;
      if popped[p0] then pops := pops + 1; end;
    end;

    drop_discard := discard & count[DISCARD_TAG] > 0 & (!DISCARD_STOPS | !enable);
    if drop_discard then pops := pops + 1; end;
    if pops > 1 then error "two pops at one input in one cycle"; end;

    -- register updates
    for v: tag_t do
      for o: output_t do
        if taken[v][o] then
          owed[v][o] := false;
          credit[o][v] := credit[o][v] - 1;
        end;
      end;
      if popped[v] then
        if count[v] = 0 then error "count underflow"; end;
        count[v] := count[v] - 1;
        for o: output_t do
          owed[v][o] := route[v][o];
        end;
      end;
    end;
    if drop_discard then
      if count[DISCARD_TAG] = 0 then error "count underflow by discard"; end;
      count[DISCARD_TAG] := count[DISCARD_TAG] - 1;
      for o: output_t do
        owed[DISCARD_TAG][o] := route[DISCARD_TAG][o];
      end;
    end;
    if discard & count[DISCARD_TAG] = 0 then discard := false; end;

    undefine request;
    for o: output_t do
      request[0][o] := fresh[0][o];
    end;
    undefine match;
    undefine extra;
    phase := MATCH;
  end;
end;

-- Cycle step 2: rows 1 and 2 join, MA matches and assigns the extras. The
-- match covers every contended output when a permutation allows it, else it
-- comes from a wavefront pass.

procedure allocate(first: 0..5; pointer: output_t);
var
  k: 0..5;
  found: boolean;
  chosen: 0..5;
  o: output_t;
  single: input_t;
begin
  for i: input_t do
    match[i] := OUTPUTS;
  end;

  found := false;
  chosen := 0;
  for step := 0 to 5 do
    k := (first + step) % 6;
    if !found & permutation_covers(k) then
      found := true;
      chosen := k;
    end;
  end;

  if found then
    for i: input_t do
      if request[i][permuted(chosen, i)] then
        match[i] := permuted(chosen, i);
      end;
    end;

    -- complete with free single-requester outputs
    for step := 0 to OUTPUTS-1 do
      o := (pointer + step) % OUTPUTS;
      if requesters(o) = 1 & !output_taken(o) then
        for i: input_t do
          if request[i][o] then single := i; end;
        end;
        if match[single] = OUTPUTS then match[single] := o; end;
      end;
    end;
  else
    -- wavefront, one diagonal at a time from the pointer
    for d := 0 to OUTPUTS-1 do
      for i: input_t do
        o := (i + d + pointer) % OUTPUTS;
        if request[i][o] & match[i] = OUTPUTS & !output_taken(o) then
          match[i] := o;
        end;
      end;
    end;
  end;
end;

procedure assign_extras(pointer: input_t);
var
  i: input_t;
  given: boolean;
begin
  for o: output_t do
    for j: input_t do
      extra[o][j] := false;
    end;
    if !output_taken(o) then
      given := false;
      for step := 0 to INPUTS-1 do
        i := (pointer + o + step) % INPUTS;
        if request[i][o] & (!SINGLE_OWNER | !given) then
          extra[o][i] := true;
          given := true;
        end;
      end;
    end;
  end;
end;

-- The match depends on this cycle's request matrix and the rotating
-- pointers only. So it is checked once for every matrix and pointer setting,
-- and what input 0 can get for each of its rows is kept in a table.

function row0(): row_t;
var r: row_t;
begin
  r := 0;
  for o: output_t do
    if request[0][o] then r := r + (1 << o); end;
  end;
  return r;
end;

function extras_row(): row_t;
var x: row_t;
begin
  x := 0;
  for o: output_t do
    if extra[o][0] then x := x + (1 << o); end;
  end;
  return x;
end;

procedure check_match();
var senders: 0..INPUTS;
begin
  assert is_matching(match[0], match[1], match[2]) "match outside the request matrix";
  for i: input_t do
    for x: output_t do
      if request[i][x] & match[i] = OUTPUTS & !output_taken(x) then
        error "match not maximal";
      end;
    end;
  end;
  if cover_exists() then
    assert covers_contended(match[0], match[1], match[2])
      "contended output left idle although a covering match exists";
  end;

  -- inputs 1 and 2 are open, so every planned sender counts as a flit
  for o: output_t do
    senders := 0;
    for j: input_t do
      if match[j] = o | extra[o][j] then senders := senders + 1; end;
    end;
    if senders > 1 then error "two flits on one output in one cycle"; end;
  end;
end;

startstate "match table"
begin
  undefine route;
  undefine count;
  undefine owed;
  undefine credit;
  for r0: row_t do
    for m: choice_t do
      for x: row_t do
        possible[r0][m][x] := false;
      end;
    end;
  end;
  for r0: row_t do
    for r1: row_t do
      for r2: row_t do
        for o: output_t do
          request[0][o] := (r0 / (1 << o)) % 2 = 1;
          request[1][o] := (r1 / (1 << o)) % 2 = 1;
          request[2][o] := (r2 / (1 << o)) % 2 = 1;
        end;
        for first: 0..5 do
          for pointer: output_t do
            for owner: input_t do
              allocate(first, pointer);
              assign_extras(owner);
              check_match();
              possible[r0][match[0]][extras_row()] := true;
            end;
          end;
        end;
      end;
    end;
  end;
  undefine request;
  undefine match;
  undefine extra;
  enable := true;
  discard := false;
  phase := SETUP;
end;

-- Cycle step 2: input 0 takes any match and extras that its row allows.
-- Software may change the enable level for the next cycle.

ruleset m: choice_t; x: row_t; next_enable: boolean do
  rule "cycle: match and extras"
    phase = MATCH & possible[row0()][m][x]
  ==>
  begin
    match[0] := m;
    for o: output_t do
      extra[o][0] := (x / (1 << o)) % 2 = 1;
    end;
    undefine request;
    if next_enable & !enable & DISCARD_STOPS then discard := false; end;
    enable := next_enable;
    phase := CYCLE;
  end;
end;

-- Properties

invariant "counts within depth"
  phase = SETUP | forall u: tag_t do count[u] <= DEPTH end;

-- Every state can drain every queue once arrivals stop.
liveness "drains"
  phase = CYCLE & forall u: tag_t do count[u] = 0 end;
