-- Pipefish-Mesh crosspoint switch allocation for one class, cycle by cycle

const
  DEPTH: 1;
  OUT_CREDITS: 1;

  -- The watched head loses at most WAIT_LIMIT cycles in which it can
  -- request. Inputs are numbered W 0, V 1, A 2.
  WATCH: true;
  WATCH_INPUT: 0;
  WATCH_VC: 1;
  WAIT_LIMIT: 6;

  -- data class: grants in write slots only, output and input held for a line
  DATA: false;

type
  vc_t: 0..1;
  input_t: 0..2;
  output_t: 0..1;
  count_t: 0..DEPTH;
  credit_t: 0..OUT_CREDITS;
  wait_t: 0..WAIT_LIMIT;
  busy_t: 0..3;

  -- inputs W, V, A; outputs E, V. W and A traffic goes east into the other
  -- row (adaptive pair {E, V}), V traffic goes east in this row.
  dest_t: enum { TO_EV, TO_E };

  flit_t: record
    valid: boolean;
    vc: vc_t;
    dest: dest_t;
  end;

  fifo_t: record
    count: count_t;
    entry: array[0..DEPTH-1] of dest_t;
  end;

  request_t: record
    valid: boolean;
    output: output_t;
    vc: vc_t;
  end;

var
  input_reg: array[input_t] of flit_t;
  fifo: array[input_t] of array[vc_t] of fifo_t;
  vc_pointer: array[input_t] of vc_t;
  credit: array[output_t] of array[vc_t] of credit_t;
  -- ahead[o][i][v][j][w], for inputs i < j: head (i, v) ranks ahead of
  -- head (j, w) at output o
  ahead: array[output_t] of array[input_t] of array[vc_t] of array[input_t] of array[vc_t] of boolean;
  wait: wait_t;
  phase: 0..1;
  output_busy: array[output_t] of busy_t;
  input_busy: array[input_t] of busy_t;

const
  E: 0;
  V: 1;
  IN_W: 0;
  IN_V: 1;
  IN_A: 2;

function DimensionOrdered(d: dest_t): output_t;
begin
  return E;
end;

function Head(i: input_t; v: vc_t): flit_t;
var h: flit_t;
begin
  if DATA & (phase = 1 | input_busy[i] > 0) then
    h.valid := false;
    undefine h.vc;
    undefine h.dest;
  elsif fifo[i][v].count > 0 then
    h.valid := true;
    h.vc := v;
    h.dest := fifo[i][v].entry[0];
  elsif input_reg[i].valid & input_reg[i].vc = v then
    h := input_reg[i];
  else
    h.valid := false;
    undefine h.vc;
    undefine h.dest;
  endif;
  return h;
end;

function Free(o: output_t; v: vc_t): boolean;
begin
  return credit[o][v] > 0 & output_busy[o] = 0;
end;

function Route(h: flit_t): request_t;
var
  r: request_t;
  o: output_t;
begin
  r.valid := false;
  undefine r.output;
  undefine r.vc;
  if !h.valid then return r; endif;
  o := DimensionOrdered(h.dest);

  if h.vc = 1 then
    if Free(o, 1) then
      r.valid := true;
      r.output := o;
      r.vc := 1;
    endif;
    return r;
  endif;

  -- adaptive: more VC0 credits wins, E on a tie
  if h.dest = TO_EV then
    if Free(E, 0) & (!Free(V, 0) | credit[E][0] >= credit[V][0]) then
      r.valid := true;
      r.output := E;
      r.vc := 0;
    elsif Free(V, 0) then
      r.valid := true;
      r.output := V;
      r.vc := 0;
    endif;
  elsif Free(o, 0) then
    r.valid := true;
    r.output := o;
    r.vc := 0;
  endif;

  -- escape move
  if !r.valid & Free(o, 1) then
    r.valid := true;
    r.output := o;
    r.vc := 1;
  endif;
  return r;
end;

-- injection choice k: 0 none, else VC k-1
function Choice(i: input_t; k: 0..2): dest_t;
begin
  if i = IN_V then return TO_E; endif;
  return TO_EV;
end;

function CanInject(i: input_t; k: 0..2): boolean;
var v: vc_t;
begin
  if k = 0 then return true; endif;
  v := (k - 1) % 2;
  return fifo[i][v].count + ((input_reg[i].valid & input_reg[i].vc = v) ? 1 : 0) < DEPTH;
end;

function Empty(): boolean;
begin
  for i: input_t do
    if input_reg[i].valid | fifo[i][0].count > 0 | fifo[i][1].count > 0
       | input_busy[i] > 0 then
      return false;
    endif;
  end;
  for o: output_t do
    if credit[o][0] != OUT_CREDITS | credit[o][1] != OUT_CREDITS | output_busy[o] > 0 then
      return false;
    endif;
  end;
  return true;
end;

startstate "reset"
begin
  for i: input_t do
    input_reg[i].valid := false;
    undefine input_reg[i].vc;
    undefine input_reg[i].dest;
    for v: vc_t do
      fifo[i][v].count := 0;
      undefine fifo[i][v].entry;
    end;
    vc_pointer[i] := 0;
    input_busy[i] := 0;
  end;
  wait := 0;
  phase := 0;
  for o: output_t do
    for v: vc_t do
      credit[o][v] := OUT_CREDITS;
    end;
    for i: input_t do
      for v: vc_t do
        for j: input_t do
          for w: vc_t do
            ahead[o][i][v][j][w] := i < j;
          end;
        end;
      end;
    end;
    output_busy[o] := 0;
  end;
end;

-- Data lines and line credits only count in write slots, so for data they
-- arrive in read slots and the write slot step is deterministic.
ruleset inject_w: 0..2; inject_v: 0..2; inject_a: 0..2; returned: 0..4 do
rule "clock"
  CanInject(IN_W, inject_w) & CanInject(IN_V, inject_v) & CanInject(IN_A, inject_a)
  & (returned = 0 | credit[(returned - 1) / 2][(returned - 1) % 2] < OUT_CREDITS)
  & (!DATA | phase = 1 | inject_w + inject_v + inject_a + returned = 0)
==>
var
  request: array[input_t] of request_t;
  r: request_t;
  chosen: array[input_t] of vc_t;
  usable: array[vc_t] of boolean;
  watch_usable: boolean;
  beaten: boolean;
  granted: array[input_t] of boolean;
  winner: input_t;
  found: boolean;
  k: 0..2;
  v: vc_t;
begin
  -- input stage: one request per input
  for i: input_t do
    for w: vc_t do
      r := Route(Head(i, w));
      usable[w] := r.valid;
    end;
    if i = WATCH_INPUT then watch_usable := usable[WATCH_VC]; endif;
    if usable[vc_pointer[i]] then
      chosen[i] := vc_pointer[i];
    elsif usable[1 - vc_pointer[i]] then
      chosen[i] := 1 - vc_pointer[i];
    else
      undefine chosen[i];
    endif;
    if isundefined(chosen[i]) then
      request[i].valid := false;
      undefine request[i].output;
      undefine request[i].vc;
    else
      request[i] := Route(Head(i, chosen[i]));
    endif;
    granted[i] := false;
  end;

  -- output stage: one grant per output, pointers move past the winner
  for o: output_t do
    if output_busy[o] > 0 then output_busy[o] := output_busy[o] - 1; endif;
  end;
  for i: input_t do
    if input_busy[i] > 0 then input_busy[i] := input_busy[i] - 1; endif;
  end;
  -- output stage: of the requesting heads, the one granted least recently
  -- wins and moves behind every head of the other inputs
  for o: output_t do
    found := false;
    for i: input_t do
      if !found & request[i].valid & request[i].output = o then
        beaten := false;
        for j: input_t do
          if j != i & request[j].valid & request[j].output = o then
            if j < i then
              if ahead[o][j][chosen[j]][i][chosen[i]] then beaten := true; endif;
            else
              if !ahead[o][i][chosen[i]][j][chosen[j]] then beaten := true; endif;
            endif;
          endif;
        end;
        if !beaten then
          found := true;
          winner := i;
        endif;
      endif;
    end;
    if found then
      assert !granted[winner] "input granted by two outputs";
      assert credit[o][request[winner].vc] > 0 "grant without credit";
      credit[o][request[winner].vc] := credit[o][request[winner].vc] - 1;
      for j: input_t do
        for w: vc_t do
          if j < winner then
            ahead[o][j][w][winner][chosen[winner]] := true;
          elsif j > winner then
            ahead[o][winner][chosen[winner]][j][w] := false;
          endif;
        end;
      end;
      vc_pointer[winner] := 1 - chosen[winner];
      granted[winner] := true;
      if DATA then
        -- rows are read at g+1 and g+3, beats leave at g+3 .. g+6
        assert phase = 0 "data grant outside a write slot";
        output_busy[o] := 3;
        input_busy[winner] := 3;
      endif;
    endif;
    for i: input_t do
      assert found | !request[i].valid | request[i].output != o "output idle while requested";
    end;
  end;

  -- input ports: pop the winner, bypass or store the input register
  for i: input_t do
    if granted[i] then
      v := chosen[i];
      if fifo[i][v].count > 0 then
        for n: 0..DEPTH-1 do
          if n + 1 < fifo[i][v].count then
            fifo[i][v].entry[n] := fifo[i][v].entry[n+1];
          endif;
        end;
        fifo[i][v].count := fifo[i][v].count - 1;
        undefine fifo[i][v].entry[fifo[i][v].count];
      else
        input_reg[i].valid := false;
      endif;
    endif;

    if input_reg[i].valid then
      v := input_reg[i].vc;
      assert fifo[i][v].count < DEPTH "flit arrives at a full buffer";
      fifo[i][v].entry[fifo[i][v].count] := input_reg[i].dest;
      fifo[i][v].count := fifo[i][v].count + 1;
    endif;

    -- the watched head: cycles in which it could request and lost
    if WATCH & i = WATCH_INPUT then
      if granted[i] & chosen[i] = WATCH_VC then
        wait := 0;
      elsif watch_usable then
        assert wait < WAIT_LIMIT "head passed over too long";
        wait := wait + 1;
      endif;
    endif;

    k := (i = IN_W) ? inject_w : ((i = IN_V) ? inject_v : inject_a);
    if k = 0 then
      input_reg[i].valid := false;
      undefine input_reg[i].vc;
      undefine input_reg[i].dest;
    else
      input_reg[i].valid := true;
      input_reg[i].vc := (k - 1) % 2;
      input_reg[i].dest := Choice(i, k);
    endif;
  end;

  -- downstream frees one entry
  if returned > 0 then
    credit[(returned - 1) / 2][(returned - 1) % 2] := credit[(returned - 1) / 2][(returned - 1) % 2] + 1;
  endif;

  if DATA then phase := 1 - phase; endif;
end;
end;

liveness "crosspoint drains"
  Empty();
