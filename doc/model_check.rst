Model checking
==============

The link protocol and the crosspoint's switch allocation are checked in
Murphi with rumur before and beside the RTL. There are two models in
``model/murphi``: ``link.m`` for the messages on one link and ``alloc.m``
for the allocation pipeline of one crosspoint, cycle by cycle. Each is small
on purpose (two VCs, one or two buffer entries) because that is already
enough for requests to collide. ``make model`` generates, compiles
(``-O2 -mcx16``) and runs every configuration on two threads, one after the
other, and fails on an error, an unproved liveness property or a run longer
than five minutes.

Link model
----------

``link.m`` has a transmitter and a receiver joined by one link direction,
with every register that the specification puts on the path: the
transmitter's output register, the receiver's credit register, and the
``tx_ready`` register of each side with its registered copy at the partner
(``seen`` in the model). One rule is one clock cycle. In each cycle the
transmitter may send on either VC if it holds a credit, and the receiver may
drain either VC. Between cycles either side may be put into reset at any
time, alone or together with the other, and an xp side may take the BIST
hold, which drops its ``tx_ready`` until its next reset.

Flits carry a one-bit tag per VC and beats carry their beat number and their
line's tag, so the receiver can tell a whole line from a broken one. The
receiver implements rules 7 and 8 as written: it returns a credit while free
entries exceed outstanding, holds outstanding at zero while either ready is
low, and completes a line with ``err`` when valid is low where a beat is
due. The transmitter implements rule 6 and finishes a line it has started.

The same file is checked in five configurations, selected by ``CHANNEL``.

.. list-table::
   :header-rows: 1

   * - Check
     - Channel
     - Path
     - Size
   * - ``link_narrow``
     - 0
     - direct link, one narrow class
     - 2 VCs, 2 entries per VC
   * - ``link_data``
     - 1
     - direct link, data class
     - 2 VCs, 1 line per VC, 4 beats
   * - ``link_relay``
     - 2
     - memory controller to xp through the inbound edge relay
     - relay FIFO 2, xp 1 entry per VC
   * - ``link_edge_narrow``
     - 3
     - xp to memory controller through the outbound edge registers
     - 2 VCs, 2 entries per VC
   * - ``link_edge_data``
     - 4
     - as channel 3, data class
     - 2 VCs, 1 line per VC

In the relay configuration the relay follows the top-level description: it
registers the controller's ready once and forwards it to the xp, holds its
xp-side counters at zero while that copy is low, and grants its own FIFO
entries to the controller only while both the controller's ready and the
xp's ready (its ``mem_tx_ready`` copy) are high. A flit in the relay's pin
register whose FIFO is empty may go straight to the xp if the relay holds a
credit. The relay and the outbound
edge registers are reset with the xp.

Each side holds reset for at least ``MIN_RESET`` cycles, which is 2 on a
direct link or behind the relay and 4 through the outbound edge registers.
A run with that value covers every longer reset as well.

The checked properties are:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Credits held, flits and beat 0 in flight, buffered entries and
       credits in flight never add up to more than the buffer (for the
       relay, on both hops)
     - invariant
   * - No credit arrives at a counter already at its maximum, no flit or
       beat 0 arrives at a full buffer, no beat of the other VC arrives
       inside a line
     - assertion
   * - A delivered line is whole or has ``err`` set, and flits and lines
       of one VC are delivered in order and once
     - assertion
   * - Once no new reset or hold comes, every flit drains and every credit
       comes home (``link drains``)
     - liveness

Because tags are one bit, a flit lost in a reset would alias with the next
one, so we check order again only after every flit sent before the last
reset has been delivered or dropped. The liveness property is checked from
every reachable state together with a ``quiet`` flag that forbids any
further reset or hold, so a reset cannot repair a lost credit along the way.

Allocation model
----------------

``alloc.m`` is one crosspoint with inputs W, V and A and outputs E and V,
for one class. W and A traffic goes east into the other row, so on VC0 it
has the adaptive pair {E, V} and escapes to VC1 of E. V traffic goes east in
its own row. Output E therefore sees three requesters and V two. Each input
has an input register and a FIFO of one entry per VC with the bypass when
the FIFO is empty. Each output has a credit counter of one per VC.

Allocation is exactly the one-cycle, input-first scheme: each input picks
one VC by its pointer among the VCs whose head has a usable output (VC0
takes the output with more VC0 credits, E on a tie, or escapes), each
output grants the requesting head (input and VC) that it granted least
recently, and the input's pointer and the output's order move in the same
cycle. Upstream senders and downstream credit returns are free to
act in any cycle that their buffers allow.

With ``DATA`` set, the model becomes the data class: a free-running phase
bit, grants in write slots only, and a grant that holds the output and marks
the input busy for four cycles. Lines and line credits arrive in read slots,
which is all the allocator can observe.

The checked properties are:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - An input is never granted by two outputs in one cycle
     - assertion
   * - No grant without a credit of the chosen VC, and no data grant
       outside a write slot
     - assertion
   * - An output with a request always grants, so a winner can win again
       the next cycle
     - assertion
   * - The watched head at W (VC1, or VC0 with its adaptive pair and
       escape) loses at most 6 of the cycles in which it can request,
       counted until its grant, whether its credit stays or comes and goes
       (``WAIT_LIMIT``)
     - assertion
   * - No flit arrives at a full FIFO
     - assertion
   * - With outputs that drain, the crosspoint empties and all credits
       come home (``crosspoint drains``)
     - liveness

Results
-------

Run times are wall-clock on a busy host, on two threads for the link checks
and on one for the allocation. The link checks take about six minutes, most
of it spent proving the liveness property. Each allocation bound explores
16 to 58 million states and takes one to one and a half hours.

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Time
   * - ``link_narrow``
     - 138,738
     - 347,459
     - 16 s
   * - ``link_data``
     - 134,706
     - 306,051
     - 13 s
   * - ``link_relay``
     - 623,826
     - 1,786,891
     - 107 s
   * - ``link_edge_narrow``
     - 190,402
     - 546,179
     - 26 s
   * - ``link_edge_data``
     - 70,578
     - 168,463
     - 8 s
   * - ``alloc_narrow``
     - 19,085,405
     - 272,338,026
     - 4,288 s
   * - ``alloc_narrow_vc0``
     - 15,649,832
     - 235,847,358
     - 3,427 s
   * - ``alloc_data``
     - 57,650,233
     - 202,872,525
     - 4,867 s
   * - ``alloc_data_vc0``
     - 49,185,646
     - 162,295,178
     - 4,030 s
   * - ``alloc_narrow_drain``
     - 9,470,000 explored, liveness not proved
     - 153,306,693
     - stopped
   * - ``alloc_data_drain``
     - not run
     -
     -

Findings
--------

The link protocol as written depends on how long a partner keeps
``tx_ready`` low when it resets, and the specification only bounds the
mesh's own ``rst_n``. With a one-cycle partner reset on a direct link the
receiver returns a credit while it still sees the old ready, the partner
counts it after reset, and the receiver then hands out its full buffer
again (3 credits for 2 entries). Behind the relay the same happens on both
hops. Through the outbound edge registers a 2-cycle controller reset
over-credits a narrow channel, and a 3-cycle reset during a line lets the
line's last beat open a new frame that the next line's beats fill. On the
same VC that is a corrupt line delivered without ``err``.

The model passes from 2 cycles on a direct link or behind the relay, from
3 for narrow and from 4 for data through the edge registers. We propose
that a partner must hold ``tx_ready`` low for at least 16 cycles whenever
it resets, the same minimum as ``rst_n``. The bench models follow that rule
and the partner-reset runs use the minimum length at the worst points of
the trace.

Two smaller gaps came out of the same traces. Rule 8 does not say what an
input port does with a valid beat of the other VC inside a line. We propose
to treat it like valid low (the open line is completed with ``err`` and
``err_frame`` pulses) and to start a new line with that beat. Nothing says
what an input port does with a flit that arrives with no free entry. We
propose to drop it and pulse ``err_credit``. Neither can happen once the
reset rule holds.

The allocator held every property. Removing the input stage reproduces
design review finding R1 at once: an A flit with candidates {E, V} is
granted by both outputs in one cycle. In this node a head can be passed
over in 6 of the cycles in which it can request, so ``WAIT_LIMIT`` is 6, and
the run with 5 fails. In the trace W's VC1 head loses once to each head of A and of V,
and twice while W's input pointer offers W's own VC0 head, which first loses
at V and then wins at E.

Two simpler rules failed the same check on the way. With one round-robin
pointer per output that every grant moved, W's VC1 head lost 40 cycles in
which it could request (design_review.rst, S1). With the order kept per
input rather than per head, W's own VC0 head, granted at E in the cycles in
which the VC1 credit was away, sent W to the back each time. That run failed
with a limit of 6, and with a losing head also keeping its input's offer
until it won, with a limit of 8.

We also checked that the link model is not vacuous. A transmitter that
keeps its counters while the partner's ready is low fails the ownership
invariant, a receiver that keeps outstanding across a partner reset fails
``link drains``, and a relay that keeps its xp-side counters fails the relay
invariant.

Decisions
---------

Where the specification left room we chose as follows.

* Rule 7 compares free entries with outstanding after this cycle's arrival,
  and saturates only the subtraction. The literal reading (compare first,
  saturate after) passes as well once resets are long enough.
* A flit that arrives with no credit behind it (sent before the receiver's
  reset) is stored if there is room and delivered. The receiver's buffer
  is empty after reset, so it always fits.
* The relay uses its own register of the controller's ready, one cycle
  ahead of the xp's copy. That order is what makes the relay's zeroing
  line up with the xp's.
* A side in BIST hold still counts credits that arrive and its receiver
  makes no grant, so it neither drains nor returns credits until reset.
* Downstream credits in ``alloc.m`` may come back any time after the grant,
  which includes every real credit loop.

What the models leave out
-------------------------

* Only one narrow class and the data class, one at a time. Classes share
  only ready and reset, so the agent output priority of ``req`` behind
  ``rsp`` and ``dat`` is not modelled.
* Buffers are 1 or 2 entries instead of ``NARROW_DEPTH`` and 16 lines, and
  counters stop at the buffer size, so rule 4's ``err_credit`` path for a
  counter above 8 or 16 is only covered as an error.
* Beat data, headers, destination codes and rule 9 drops are abstracted
  away. Illegal routes and U-turns are left to the bench.
* ``alloc.m`` checks a wait bound of 6 for its own node. There, W's heads
  meet four other heads at E but only two at V, and W's VC1 head has one
  output. In a full crosspoint both of an input's heads can meet four other
  heads at each of their outputs, and a VC0 head can have two, so the bound
  of 13 in spec.rst (Switch allocation) rests on the argument given there
  and not on this model.
* In ``alloc.m`` the node has two outputs and no west or agent output, VC0
  traffic only has the {E, V} pair, the static ``route_adaptive`` input is
  fixed at 1, and a data line arrives whole (its row writes and the
  5- or 6-cycle hop latency are not modelled). Lines may arrive faster than
  one every four cycles, which only adds behaviour.
* The allocator is not composed with the links or with other crosspoints,
  so mesh-level deadlock freedom rests on the routing argument in the
  specification.
* Mesh core reset timing (synchroniser and reset tree) is reduced to a
  reset of the xp side of at least ``MIN_RESET`` cycles.
