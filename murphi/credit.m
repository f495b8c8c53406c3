-- Link credit protocol with software-written counters, three routers in a chain

const
  TAGS: 1;
  DEPTH: 2;

  -- Software waits until both ends of a link and the link itself are quiet
  -- before it rewrites the upstream counter. Set to false to get the
  -- counterexample where only the writing router's own empty flag is checked.
  QUIET_WRITE: true;

  -- DISCARD register present. Set to false to see recovery fail.
  HAS_DISCARD: true;

type
  tag_t: 0..TAGS-1;
  router_t: 0..2;
  link_t: 0..1;
  count_t: 0..DEPTH;
  flight_t: 0..DEPTH+1;

-- Router 0 sends to router 1 and router 1 to router 2, and router 1 can be
-- reset while its neighbours keep their state. Flits and credits in flight
-- are per-tag counts, since order between tags does not matter to credits.
var
  enable: array[router_t] of boolean;
  configured: array[router_t] of boolean;
  queued: array[router_t] of array[tag_t] of count_t;
  discard: array[router_t] of array[tag_t] of boolean;

  -- link l runs from router l to router l+1
  credit: array[link_t] of array[tag_t] of count_t;
  flits: array[link_t] of array[tag_t] of flight_t;
  credits: array[link_t] of array[tag_t] of flight_t;

  -- software believes counter and downstream queue of link l agree
  synced: array[link_t] of boolean;

-- Helpers

function router_empty(r: router_t): boolean;
begin
  for t: tag_t do
    if queued[r][t] != 0 then return false; end;
  end;
  return true;
end;

function link_quiet(l: link_t): boolean;
begin
  for t: tag_t do
    if flits[l][t] != 0 | credits[l][t] != 0 then return false; end;
  end;
  return true;
end;

-- Pop one entry and return its credit on the link that fed it. Router 0 is
-- fed by an ideal source that needs no credits.
procedure pop(r: router_t; t: tag_t);
begin
  queued[r][t] := queued[r][t] - 1;
  if r != 0 then
    if credits[r-1][t] = DEPTH + 1 then error "credit link overrun"; end;
    credits[r-1][t] := credits[r-1][t] + 1;
  end;
end;

-- Start state: programmed, counters full, enabled

startstate "programmed"
begin
  for r: router_t do
    enable[r] := true;
    configured[r] := true;
    for t: tag_t do
      queued[r][t] := 0;
      discard[r][t] := false;
    end;
  end;
  for l: link_t do
    synced[l] := true;
    for t: tag_t do
      credit[l][t] := DEPTH;
      flits[l][t] := 0;
      credits[l][t] := 0;
    end;
  end;
end;

-- Traffic

ruleset t: tag_t do

  rule "source writes router 0"
    queued[0][t] < DEPTH
  ==>
  begin
    queued[0][t] := queued[0][t] + 1;
  end;

  ruleset l: link_t do
    rule "send on link"
      enable[l] & queued[l][t] > 0 & credit[l][t] > 0
    ==>
    begin
      credit[l][t] := credit[l][t] - 1;
      if flits[l][t] = DEPTH + 1 then error "flit link overrun"; end;
      flits[l][t] := flits[l][t] + 1;
      pop(l, t);
    end;

    rule "flit arrives"
      flits[l][t] > 0
    ==>
    begin
      flits[l][t] := flits[l][t] - 1;
      if !configured[l+1] then
        -- tag drop while the route is cleared; only legal during recovery
        if synced[l] then error "flit dropped on a synced link"; end;
      elsif queued[l+1][t] = DEPTH then
        error "flit into a full queue";
      else
        queued[l+1][t] := queued[l+1][t] + 1;
      end;
    end;

    rule "credit arrives"
      credits[l][t] > 0
    ==>
    begin
      credits[l][t] := credits[l][t] - 1;
      if credit[l][t] = DEPTH then error "credit counter above depth"; end;
      credit[l][t] := credit[l][t] + 1;
    end;
  end;

  rule "router 2 sends to sink"
    enable[2] & queued[2][t] > 0
  ==>
  begin
    pop(2, t);
  end;

  ruleset r: router_t do
    rule "discard pops"
      discard[r][t] & queued[r][t] > 0
    ==>
    begin
      pop(r, t);
    end;

    rule "discard ends"
      discard[r][t] & queued[r][t] = 0
    ==>
    begin
      discard[r][t] := false;
    end;
  end;

end;

-- Software

ruleset r: router_t do

  rule "disable"
    enable[r]
  ==>
  begin
    enable[r] := false;
  end;

  rule "enable"
    !enable[r]
  ==>
  begin
    enable[r] := true;
  end;

  rule "write route"
    !enable[r] & router_empty(r) & !configured[r]
  ==>
  begin
    configured[r] := true;
  end;

  ruleset t: tag_t do
    rule "write discard"
      HAS_DISCARD & !enable[r] & !discard[r][t]
    ==>
    begin
      discard[r][t] := true;
    end;
  end;

end;

ruleset l: link_t do
  rule "write counters"
    !enable[l] & router_empty(l) & !synced[l]
    & (!QUIET_WRITE | (configured[l+1] & router_empty(l+1) & link_quiet(l)))
  ==>
  begin
    for t: tag_t do
      credit[l][t] := DEPTH;
    end;
    synced[l] := true;
  end;
end;

-- Reset of router 1. Its neighbours keep their counters and queues, and
-- whatever is on the wires still arrives.

rule "reset router 1"
  true
==>
begin
  enable[1] := false;
  configured[1] := false;
  for t: tag_t do
    queued[1][t] := 0;
    discard[1][t] := false;
    credit[1][t] := 0;
  end;
  synced[0] := false;
  synced[1] := false;
end;

-- A credit still in router 1's pop register, or a flit still in its output
-- register, is lost with the reset.
ruleset t: tag_t do
  rule "reset router 1 losing a registered credit"
    credits[0][t] > 0
  ==>
  begin
    credits[0][t] := credits[0][t] - 1;
    enable[1] := false;
    configured[1] := false;
    for u: tag_t do
      queued[1][u] := 0;
      discard[1][u] := false;
      credit[1][u] := 0;
    end;
    synced[0] := false;
    synced[1] := false;
  end;

  rule "reset router 1 losing a registered flit"
    flits[1][t] > 0
  ==>
  begin
    flits[1][t] := flits[1][t] - 1;
    enable[1] := false;
    configured[1] := false;
    for u: tag_t do
      queued[1][u] := 0;
      discard[1][u] := false;
      credit[1][u] := 0;
    end;
    synced[0] := false;
    synced[1] := false;
  end;
end;

-- Properties

invariant "credits conserved on synced links"
  forall l: link_t do
    synced[l] ->
      forall t: tag_t do
        credit[l][t] + flits[l][t] + queued[l+1][t] + credits[l][t] = DEPTH
      end
  end;

invariant "no stray credit or flit beyond depth"
  forall l: link_t do
    forall t: tag_t do
      flits[l][t] <= DEPTH & credits[l][t] <= DEPTH
    end
  end;

-- Every state, including every state after a reset, can get back to all
-- links synced and every router enabled.
liveness "recovers"
  synced[0] & synced[1] & configured[1] & enable[0] & enable[1] & enable[2];

-- A synced, enabled chain with queued flits can always drain them.
liveness "drains"
  !(synced[0] & synced[1]) |
  forall r: router_t do forall t: tag_t do queued[r][t] = 0 end end;
