-- Pipefish-Mesh link protocol: one narrow class and the data class, or the edge relay

const
  NVC: 2;

  -- channel under check: 0 narrow, 1 data, 2 narrow inbound through the edge
  -- relay, 3 narrow and 4 data outbound through the edge stage registers
  CHANNEL: 0;
  NARROW: CHANNEL = 0 | CHANNEL = 2 | CHANNEL = 3;
  DATA: CHANNEL = 1 | CHANNEL = 4;
  RELAY: CHANNEL = 2;
  EDGE: CHANNEL >= 3;

  -- Shortest reset (tx_ready low) of either side. Each channel runs at the
  -- least value that holds, so every longer reset is covered too.
  MIN_RESET: EDGE ? 4 : 2;

  -- receive entries per VC; behind the relay the xp gets one to keep the run short
  DEPTH: RELAY ? 1 : 2;
  RELAY_DEPTH: 2;

type
  vc_t: 0..NVC-1;
  tag_t: 0..1;
  beat_t: 0..3;
  credit_t: 0..2;
  line_credit_t: 0..1;
  reset_count_t: 0..MIN_RESET;

  flit_t: record
    valid: boolean;
    vc: vc_t;
    tag: tag_t;
  end;

  beat_wire_t: record
    valid: boolean;
    vc: vc_t;
    beat: beat_t;
    tag: tag_t;
  end;

  fifo_t: record
    count: 0..2;
    entry: array[0..1] of tag_t;
  end;

  -- ready is the side's tx_ready register, seen its registered rx_ready
  side_t: record
    reset: boolean;
    reset_count: reset_count_t;
    held: boolean;
    ready: boolean;
    seen: boolean;
  end;

  line_state_t: enum { EMPTY, FILLING, FULL };

  line_t: record
    state: line_state_t;
    tag: tag_t;
    whole: boolean;
    err: boolean;
  end;

  frame_t: record
    active: boolean;
    vc: vc_t;
    beat: beat_t;
  end;

  sender_line_t: record
    active: boolean;
    vc: vc_t;
    beat: beat_t;
    tag: tag_t;
  end;

  order_t: record
    gap: boolean;
    stale: boolean;
    last: tag_t;
  end;

var
  -- no new reset or hold from here on
  quiet: boolean;

  -- transmitter (xp output port or partner)
  tx: side_t;
  tx_credit: array[vc_t] of credit_t;
  tx_flit: flit_t;
  tx_tag: array[vc_t] of tag_t;
  tx_line_credit: array[vc_t] of line_credit_t;
  tx_line: sender_line_t;
  tx_beat: beat_wire_t;
  tx_line_tag: array[vc_t] of tag_t;

  -- receiver (xp input port or partner)
  rx: side_t;
  rx_fifo: array[vc_t] of fifo_t;
  rx_outstanding: array[vc_t] of credit_t;
  rx_credit: array[vc_t] of boolean;
  rx_frame: frame_t;
  rx_line: array[vc_t] of line_t;
  rx_line_outstanding: array[vc_t] of line_credit_t;
  rx_line_credit: array[vc_t] of boolean;

  -- inbound edge relay, controller to xp
  relay_pin: flit_t;
  relay_fifo: array[vc_t] of fifo_t;
  relay_outstanding: array[vc_t] of credit_t;
  relay_credit: array[vc_t] of boolean;
  relay_counter: array[vc_t] of credit_t;
  relay_flit: flit_t;
  relay_controller_ready: boolean;
  relay_xp_ready: boolean;

  -- outbound edge stage registers, xp to controller
  edge_flit: flit_t;
  edge_beat: beat_wire_t;
  edge_credit: array[vc_t] of boolean;
  edge_line_credit: array[vc_t] of boolean;
  edge_tx_ready: boolean;
  edge_rx_ready: boolean;

  -- scoreboard
  narrow_order: array[vc_t] of order_t;
  line_order: array[vc_t] of order_t;

function Next(t: tag_t): tag_t;
begin
  return (t + 1) % 2;
end;

function TxCreditMax(): credit_t;
begin
  if RELAY then return RELAY_DEPTH; else return DEPTH; endif;
end;

procedure ClearFlit(var f: flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.tag;
end;

procedure ClearFifo(var q: fifo_t);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure Pop(var q: fifo_t);
begin
  if q.count > 1 then
    q.entry[0] := q.entry[1];
  else
    undefine q.entry[0];
  endif;
  undefine q.entry[1];
  q.count := q.count - 1;
end;

procedure Push(var q: fifo_t; t: tag_t; size: credit_t);
begin
  assert q.count < size "flit arrives at a full buffer";
  q.entry[q.count] := t;
  q.count := q.count + 1;
end;

procedure ClearLine(var l: line_t);
begin
  l.state := EMPTY;
  undefine l.tag;
  undefine l.whole;
  undefine l.err;
end;

procedure Gap();
begin
  for v: vc_t do
    narrow_order[v].gap := true;
    narrow_order[v].stale := true;
    undefine narrow_order[v].last;
    line_order[v].gap := true;
    line_order[v].stale := true;
    undefine line_order[v].last;
  end;
end;

-- Order is checked from the first flit that was sent after the last reset.
-- Tags are one bit, so a flit lost in a reset would alias with the next one.
procedure Deliver(var o: order_t; t: tag_t);
begin
  if !o.gap then
    assert t = Next(o.last) "flit delivered out of order or twice";
    o.last := t;
  elsif !o.stale then
    o.gap := false;
    o.last := t;
  endif;
end;

function NarrowPathEmpty(v: vc_t): boolean;
begin
  return !(tx_flit.valid & tx_flit.vc = v) & !(edge_flit.valid & edge_flit.vc = v)
         & !(relay_pin.valid & relay_pin.vc = v) & relay_fifo[v].count = 0
         & !(relay_flit.valid & relay_flit.vc = v) & rx_fifo[v].count = 0;
end;

function LinePathEmpty(v: vc_t): boolean;
begin
  return !(tx_line.active & tx_line.vc = v) & !(tx_beat.valid & tx_beat.vc = v)
         & !(edge_beat.valid & edge_beat.vc = v) & rx_line[v].state = EMPTY;
end;

procedure ResetSide(var s: side_t);
begin
  s.held := false;
  s.ready := false;
  s.seen := false;
end;

procedure ResetTx();
begin
  ResetSide(tx);
  for v: vc_t do
    tx_credit[v] := 0;
    tx_line_credit[v] := 0;
  end;
  ClearFlit(tx_flit);
  tx_line.active := false;
  undefine tx_line.vc;
  undefine tx_line.beat;
  undefine tx_line.tag;
  tx_beat.valid := false;
  undefine tx_beat.vc;
  undefine tx_beat.beat;
  undefine tx_beat.tag;
end;

procedure ResetRx();
begin
  ResetSide(rx);
  for v: vc_t do
    ClearFifo(rx_fifo[v]);
    rx_outstanding[v] := 0;
    rx_credit[v] := false;
    ClearLine(rx_line[v]);
    rx_line_outstanding[v] := 0;
    rx_line_credit[v] := false;
  end;
  rx_frame.active := false;
  undefine rx_frame.vc;
  undefine rx_frame.beat;
end;

procedure ClearBeat(var b: beat_wire_t);
begin
  b.valid := false;
  undefine b.vc;
  undefine b.beat;
  undefine b.tag;
end;

procedure ResetEdge();
begin
  ClearFlit(edge_flit);
  ClearBeat(edge_beat);
  for v: vc_t do
    edge_credit[v] := false;
    edge_line_credit[v] := false;
  end;
  edge_tx_ready := false;
  edge_rx_ready := false;
end;

procedure ResetRelay();
begin
  ClearFlit(relay_pin);
  ClearFlit(relay_flit);
  for v: vc_t do
    ClearFifo(relay_fifo[v]);
    relay_outstanding[v] := 0;
    relay_credit[v] := false;
    relay_counter[v] := 0;
  end;
  relay_controller_ready := false;
  relay_xp_ready := false;
end;

-- Receive buffer credit return. Free entries and outstanding are both taken
-- after this cycle's arrival, so a flit that no credit covers (sent before
-- this side's reset) only takes space and never cancels a fresh credit.
function Give(free: credit_t; outstanding: credit_t; arrival: boolean;
              seen: boolean; ready: boolean): boolean;
var left: credit_t;
begin
  left := outstanding;
  if arrival & left > 0 then left := left - 1; endif;
  return seen & ready & free > left;
end;

function Outstanding(outstanding: credit_t; arrival: boolean; give: boolean;
                     seen: boolean; ready: boolean): credit_t;
var left: credit_t;
begin
  if !seen | !ready then return 0; endif;
  left := outstanding;
  if arrival & left > 0 then left := left - 1; endif;
  if give then left := left + 1; endif;
  return left;
end;

function Drained(): boolean;
begin
  if tx.reset | rx.reset | tx_flit.valid | tx_beat.valid | tx_line.active
     | rx_frame.active | relay_pin.valid | relay_flit.valid | edge_flit.valid
     | edge_beat.valid then
    return false;
  endif;
  if tx.held | rx.held then return true; endif;
  for v: vc_t do
    if NARROW & (rx_fifo[v].count != 0 | rx_credit[v] | edge_credit[v]
                 | rx_outstanding[v] != DEPTH) then
      return false;
    endif;
    if DATA then
      if tx_line_credit[v] != 1 | rx_line[v].state != EMPTY | rx_line_credit[v]
         | edge_line_credit[v] | rx_line_outstanding[v] != 1 then
        return false;
      endif;
    elsif RELAY then
      if relay_fifo[v].count != 0 | relay_credit[v] | relay_counter[v] != DEPTH
         | relay_outstanding[v] != RELAY_DEPTH | tx_credit[v] != RELAY_DEPTH then
        return false;
      endif;
    else
      if tx_credit[v] != DEPTH then return false; endif;
    endif;
  end;
  return true;
end;

startstate "reset"
begin
  quiet := false;
  tx.reset := true;
  tx.reset_count := 0;
  rx.reset := true;
  rx.reset_count := 0;
  ResetTx();
  ResetRx();
  ResetRelay();
  ResetEdge();
  for v: vc_t do
    tx_tag[v] := 0;
    tx_line_tag[v] := 0;
  end;
  Gap();
end;

-- Reset inputs and BIST hold

rule "transmitter reset"
  !quiet & !tx.reset
==>
begin
  tx.reset := true;
  tx.reset_count := 0;
end;

rule "receiver reset"
  !quiet & !rx.reset
==>
begin
  rx.reset := true;
  rx.reset_count := 0;
end;

rule "transmitter release"
  tx.reset & tx.reset_count = MIN_RESET
==>
begin
  tx.reset := false;
  undefine tx.reset_count;
end;

rule "receiver release"
  rx.reset & rx.reset_count = MIN_RESET
==>
begin
  rx.reset := false;
  undefine rx.reset_count;
end;

-- A memory controller has no BIST hold.
rule "transmitter hold"
  !quiet & !RELAY & !tx.reset & !tx.held
==>
begin
  tx.held := true;
end;

rule "receiver hold"
  !quiet & !EDGE & !rx.reset & !rx.held
==>
begin
  rx.held := true;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Clock

ruleset send: 0..NVC; start: 0..NVC; drain: 0..3; deliver: 0..3; relay_send: 0..NVC do
rule "clock"
  (send = 0 | (NARROW & !tx.reset & tx.seen & !tx.held & tx_credit[send-1] > 0))
  & (start = 0 | (DATA & !tx.reset & tx.seen & !tx.held & !tx_line.active
                  & tx_line_credit[start-1] > 0))
  & (drain = 0 | (!rx.reset & !rx.held
                  & ((drain & 1) = 0 | rx_fifo[0].count > 0)
                  & ((drain & 2) = 0 | rx_fifo[1].count > 0)))
  & (deliver = 0 | (DATA & !rx.reset & !rx.held
                    & ((deliver & 1) = 0 | rx_line[0].state = FULL)
                    & ((deliver & 2) = 0 | rx_line[1].state = FULL)))
  & (relay_send = 0 | (RELAY & !rx.reset & relay_controller_ready
                       & (relay_fifo[relay_send-1].count > 0
                          | (relay_pin.valid & relay_pin.vc = relay_send-1))
                       & relay_counter[relay_send-1] > 0))
==>
var
  flit_to_rx: flit_t;
  flit_to_relay: flit_t;
  beat_wire: beat_wire_t;
  credit_to_tx: array[vc_t] of boolean;
  line_credit_to_tx: array[vc_t] of boolean;
  ready_to_tx: boolean;
  ready_to_rx: boolean;
  tx_ready_wire: boolean;
  rx_ready_wire: boolean;
  rx_credit_wire: array[vc_t] of boolean;
  seen: boolean;
  ready: boolean;
  count: credit_t;
  arrival: boolean;
  drained: boolean;
  give: boolean;
  free: credit_t;
  v: vc_t;
  line_start: array[vc_t] of boolean;
  relay_forward: boolean;
  relay_xp: boolean;
  bypass: boolean;
begin
  -- wires
  tx_ready_wire := tx.ready;
  rx_ready_wire := rx.ready;
  beat_wire := tx_beat;
  for w: vc_t do
    rx_credit_wire[w] := rx_credit[w];
    line_start[w] := false;
  end;
  if RELAY then
    flit_to_rx := relay_flit;
    flit_to_relay := tx_flit;
    ready_to_tx := relay_xp_ready;
    ready_to_rx := relay_controller_ready;
    for w: vc_t do
      credit_to_tx[w] := relay_credit[w];
    end;
  elsif EDGE then
    flit_to_rx := edge_flit;
    beat_wire := edge_beat;
    ClearFlit(flit_to_relay);
    ready_to_tx := edge_rx_ready;
    ready_to_rx := edge_tx_ready;
    for w: vc_t do
      credit_to_tx[w] := edge_credit[w];
      line_credit_to_tx[w] := edge_line_credit[w];
    end;
  else
    flit_to_rx := tx_flit;
    ClearFlit(flit_to_relay);
    ready_to_tx := rx_ready_wire;
    ready_to_rx := tx_ready_wire;
    for w: vc_t do
      credit_to_tx[w] := rx_credit_wire[w];
      line_credit_to_tx[w] := rx_line_credit[w];
    end;
  endif;

  -- edge stage registers, reset with the xp
  if EDGE then
    if tx.reset then
      ResetEdge();
    else
      edge_flit := tx_flit;
      edge_beat := tx_beat;
      for w: vc_t do
        edge_credit[w] := rx_credit[w];
        edge_line_credit[w] := rx_line_credit[w];
      end;
      edge_tx_ready := tx.ready;
      edge_rx_ready := rx.ready;
    endif;
  endif;

  -- transmitter
  if tx.reset then
    ResetTx();
    if tx.reset_count < MIN_RESET then tx.reset_count := tx.reset_count + 1; endif;
  else
    seen := tx.seen;
    tx.seen := ready_to_tx;
    tx.ready := !tx.held;

    for w: vc_t do
      if NARROW then
        count := tx_credit[w];
        if send = w + 1 then count := count - 1; endif;
        if !seen then
          count := 0;
        elsif credit_to_tx[w] then
          assert count < TxCreditMax() "credit above the counter maximum";
          count := count + 1;
        endif;
        tx_credit[w] := count;
      else
        count := tx_line_credit[w];
        if start = w + 1 then count := count - 1; endif;
        if !seen then
          count := 0;
        elsif line_credit_to_tx[w] then
          assert count < 1 "line credit above the counter maximum";
          count := count + 1;
        endif;
        tx_line_credit[w] := count;
      endif;
    end;

    if send > 0 then
      v := send - 1;
      tx_flit.valid := true;
      tx_flit.vc := v;
      tx_flit.tag := tx_tag[v];
      tx_tag[v] := Next(tx_tag[v]);
    else
      ClearFlit(tx_flit);
    endif;

    if tx_line.active then
      tx_beat.valid := true;
      tx_beat.vc := tx_line.vc;
      tx_beat.beat := tx_line.beat;
      tx_beat.tag := tx_line.tag;
      if tx_line.beat = 3 then
        tx_line.active := false;
        undefine tx_line.vc;
        undefine tx_line.beat;
        undefine tx_line.tag;
      else
        tx_line.beat := tx_line.beat + 1;
      endif;
    elsif start > 0 then
      v := start - 1;
      tx_beat.valid := true;
      tx_beat.vc := v;
      tx_beat.beat := 0;
      tx_beat.tag := tx_line_tag[v];
      tx_line.active := true;
      tx_line.vc := v;
      tx_line.beat := 1;
      tx_line.tag := tx_line_tag[v];
      tx_line_tag[v] := Next(tx_line_tag[v]);
    else
      tx_beat.valid := false;
      undefine tx_beat.vc;
      undefine tx_beat.beat;
      undefine tx_beat.tag;
    endif;
  endif;

  -- edge relay, reset with the xp
  if RELAY then
    if rx.reset then
      ResetRelay();
    else
      relay_forward := relay_controller_ready;
      relay_xp := relay_xp_ready;
      relay_controller_ready := tx_ready_wire;
      relay_xp_ready := rx_ready_wire;

      -- a flit in the pin register passes an empty FIFO
      if relay_send > 0 then
        v := relay_send - 1;
        relay_flit.valid := true;
        relay_flit.vc := v;
        if relay_fifo[v].count > 0 then
          relay_flit.tag := relay_fifo[v].entry[0];
        else
          relay_flit.tag := relay_pin.tag;
        endif;
      else
        ClearFlit(relay_flit);
      endif;

      for w: vc_t do
        drained := relay_send = w + 1;
        arrival := relay_pin.valid & relay_pin.vc = w;
        bypass := drained & relay_fifo[w].count = 0;
        if drained & !bypass then Pop(relay_fifo[w]); endif;
        if arrival & !bypass then Push(relay_fifo[w], relay_pin.tag, RELAY_DEPTH); endif;
        free := RELAY_DEPTH - relay_fifo[w].count;
        give := Give(free, relay_outstanding[w], arrival, relay_forward, relay_xp);
        relay_outstanding[w] := Outstanding(relay_outstanding[w], arrival, give,
                                            relay_forward, relay_xp);
        relay_credit[w] := give;

        count := relay_counter[w];
        if drained then count := count - 1; endif;
        if !relay_forward then
          count := 0;
        elsif rx_credit_wire[w] then
          assert count < DEPTH "relay credit above the counter maximum";
          count := count + 1;
        endif;
        relay_counter[w] := count;
      end;

      relay_pin := flit_to_relay;
    endif;
  endif;

  -- receiver
  if rx.reset then
    ResetRx();
    if rx.reset_count < MIN_RESET then rx.reset_count := rx.reset_count + 1; endif;
  else
    seen := rx.seen;
    ready := rx.ready;
    rx.seen := ready_to_rx;
    rx.ready := !rx.held;

    -- narrow buffers
    if NARROW then
    for w: vc_t do
      drained := (drain & (w + 1)) != 0;
      if drained then
        Deliver(narrow_order[w], rx_fifo[w].entry[0]);
        Pop(rx_fifo[w]);
      endif;
      arrival := flit_to_rx.valid & flit_to_rx.vc = w;
      if arrival then
        assert rx_fifo[w].count + (drained ? 1 : 0) < DEPTH "flit arrives at a full buffer";
        Push(rx_fifo[w], flit_to_rx.tag, DEPTH);
      endif;
      free := DEPTH - rx_fifo[w].count;
      give := Give(free, rx_outstanding[w], arrival, seen, ready);
      rx_outstanding[w] := Outstanding(rx_outstanding[w], arrival, give, seen, ready);
      rx_credit[w] := give;
    end;
    endif;

    -- line delivery
    for w: vc_t do
      if (deliver & (w + 1)) != 0 then
        assert rx_line[w].whole | rx_line[w].err "line delivered broken without err";
        if !rx_line[w].err then
          Deliver(line_order[w], rx_line[w].tag);
        endif;
        ClearLine(rx_line[w]);
      endif;
    end;

    -- line framing
    if !DATA then
    elsif beat_wire.valid then
      if rx_frame.active then
        v := rx_frame.vc;
        assert beat_wire.vc = v "beat of the other VC inside a line";
        rx_line[v].whole := rx_line[v].whole & beat_wire.beat = rx_frame.beat
                            & beat_wire.tag = rx_line[v].tag;
        if rx_frame.beat = 3 then
          rx_line[v].state := FULL;
          rx_frame.active := false;
          undefine rx_frame.vc;
          undefine rx_frame.beat;
        else
          rx_frame.beat := rx_frame.beat + 1;
        endif;
      else
        v := beat_wire.vc;
        assert rx_line[v].state = EMPTY & (deliver & (v + 1)) = 0 "line arrives at a full buffer";
        rx_line[v].state := FILLING;
        rx_line[v].tag := beat_wire.tag;
        rx_line[v].whole := beat_wire.beat = 0;
        rx_line[v].err := false;
        rx_frame.active := true;
        rx_frame.vc := v;
        rx_frame.beat := 1;
        line_start[v] := true;
      endif;
    elsif rx_frame.active then
      -- valid low where a beat is due: complete the line with err
      v := rx_frame.vc;
      rx_line[v].state := FULL;
      rx_line[v].err := true;
      rx_frame.active := false;
      undefine rx_frame.vc;
      undefine rx_frame.beat;
    endif;

    for w: vc_t do
      if DATA then
      free := (rx_line[w].state = EMPTY) ? 1 : 0;
      give := Give(free, rx_line_outstanding[w], line_start[w], seen, ready);
      rx_line_outstanding[w] := Outstanding(rx_line_outstanding[w], line_start[w], give,
                                            seen, ready);
      rx_line_credit[w] := give;
      endif;
    end;
  endif;

  if tx.reset | rx.reset then Gap(); endif;
  for w: vc_t do
    if narrow_order[w].stale & NarrowPathEmpty(w) then narrow_order[w].stale := false; endif;
    if line_order[w].stale & LinePathEmpty(w) then line_order[w].stale := false; endif;
  end;
end;
end;

-- Ownership: credits held, flits in flight, buffered flits and credits in
-- flight never add up to more than the receive buffer

invariant "narrow buffer ownership"
  forall v: vc_t do
    !NARROW | RELAY |
    tx_credit[v] + ((tx_flit.valid & tx_flit.vc = v) ? 1 : 0)
      + ((edge_flit.valid & edge_flit.vc = v) ? 1 : 0)
      + rx_fifo[v].count + (rx_credit[v] ? 1 : 0) + (edge_credit[v] ? 1 : 0) <= DEPTH
  end;

invariant "line buffer ownership"
  forall v: vc_t do
    !DATA |
    tx_line_credit[v] + ((tx_beat.valid & tx_beat.vc = v & tx_beat.beat = 0) ? 1 : 0)
      + ((edge_beat.valid & edge_beat.vc = v & edge_beat.beat = 0) ? 1 : 0)
      + ((rx_line[v].state != EMPTY) ? 1 : 0) + (rx_line_credit[v] ? 1 : 0)
      + (edge_line_credit[v] ? 1 : 0) <= 1
  end;

invariant "relay buffer ownership"
  forall v: vc_t do
    !RELAY |
    (tx_credit[v] + ((tx_flit.valid & tx_flit.vc = v) ? 1 : 0)
       + ((relay_pin.valid & relay_pin.vc = v) ? 1 : 0)
       + relay_fifo[v].count + (relay_credit[v] ? 1 : 0) <= RELAY_DEPTH
     & relay_counter[v] + ((relay_flit.valid & relay_flit.vc = v) ? 1 : 0)
       + rx_fifo[v].count + (rx_credit[v] ? 1 : 0) <= DEPTH)
  end;

-- Progress: with no new reset or hold, every credit comes home
liveness "link drains"
  quiet & Drained();
