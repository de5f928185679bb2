Model checking of the link protocol and the allocator
=====================================================

``make model`` ran the seven Murphi checks of ``model/murphi`` (rumur, the
generated C at -O2 -mcx16, 2 threads). The final run passed every check in
about six minutes. The model and what it leaves out are described in
doc/model_check.rst.

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Time
   * - link_narrow
     - 138,738
     - 16 s
   * - link_data
     - 134,706
     - 13 s
   * - link_relay
     - 623,826
     - 86 s
   * - link_edge_narrow
     - 190,402
     - 26 s
   * - link_edge_data
     - 70,578
     - 8 s
   * - alloc_narrow
     - 154,129
     - 87 s
   * - alloc_data
     - 491,223
     - 119 s

What it decided
---------------

With a partner reset of one cycle the link model found a credit counted twice:
the receiver returned a credit in the cycle its registered copy of the
partner's ready was still high, the partner counted it after leaving reset,
and the receiver then handed out its whole buffer again (3 credits for 2
entries). Through the edge stage the same needs 2 cycles for narrow traffic,
and a 3-cycle controller reset in mid-line let the next line's beats fill the
open frame, which corrupts a line without ``err``. Every check passes once a
partner holds its ``tx_ready`` low for 2 cycles on a direct link and 4 through
the edge stage. The specification now requires 16 cycles of every link
partner, like ``rst_n``.

The same run showed that the framing rule said nothing about a beat of the
other VC inside a line, or about a flit that arrives at a full buffer. Both
are now specified: the first marks the line like a missing beat, the second
raises ``err_credit``.

Each deliberate break of a rule in the model (a transmitter that keeps its
counters across a partner reset, a receiver that keeps its outstanding count,
a relay that keeps its crosspoint-side counters, an allocator without its
input stage) was caught, so the checks are not vacuous.

Allocation with a wait bound
----------------------------

The allocator had starved a VC1 head whose credit came and went (design
review row S1), which the old ``WAIT_LIMIT`` missed because its count
restarted whenever the head had no usable output. ``alloc.m`` now counts the
cycles in which the watched head could request, until its grant, and each
candidate rule was run against that count before it went into the RTL. The
runs are rumur's generated C at -O2 -mcx16 on one or two threads of a busy
host, with the liveness property left out (``make model`` runs the bound this
way).

.. list-table::
   :header-rows: 1

   * - Output rule
     - Class
     - Limit
     - Result
     - States
     - Time
   * - one round-robin pointer per output, moved by every grant (``af6e367``)
     - narrow
     - 40
     - fails
     - about 1.5 million
     - 188 s
   * - a pointer per output VC, the VC of the last grant second
     - narrow
     - 13 / 14
     - fails / passes
     - 2,037,838 / 2,088,547
     - 343 / 352 s
   * - same
     - data
     - 14, 16, 20
     - fails at each
     - about 8.2 million with 20
     - 425 s
   * - inputs ranked by their last grant
     - narrow and data
     - 6
     - fails
     - 902,361 and 2,765,017
     - 189 and 235 s
   * - same, and a losing head keeps its input's offer until it wins
     - narrow and data
     - 8
     - fails
     - 2,766,032 and 7,004,694
     - 269 and 305 s
   * - heads (input and VC) ranked by their last grant
     - narrow
     - 3, 4, 5
     - fails
     - 2,459,690, 10,605,575, 16,610,835
     - 159, 887, 3,340 s
   * - same
     - narrow
     - 6 and 9
     - passes
     - 19,085,405
     - 4,288 s (one thread) and 2,239 s (two)
   * - same
     - data
     - 3
     - fails
     - 8,766,848
     - 352 s
   * - same
     - data
     - 6 and 9
     - passes
     - 57,650,233
     - 4,867 s and 5,105 s (one thread)
   * - same, W's VC0 head watched
     - narrow
     - 6
     - passes
     - 15,649,832
     - 3,427 s (one thread)
   * - same, W's VC0 head watched
     - data
     - 6
     - passes
     - 49,185,646
     - 4,030 s (one thread)

The last rule is the one in the RTL. The per-VC pointer failed in the data
class because W's own VC0 lines to V kept W's input busy whenever E's pointer
reached W. The per-input orders failed because W's own VC0 head, granted at E
while the VC1 credit was away, sent W to the back each time. Keeping the
sticky offer did not help, because the VC0 head then held the offer and took
the turn.

With the drain property and no watched head, the narrow configuration
explored all 9,470,000 states in 2,233 s with every assertion holding, and its
liveness proof was stopped after some minutes with 9.45 million constraints
left at about 150 a second. The drain property of the new allocator is
therefore not proved.
