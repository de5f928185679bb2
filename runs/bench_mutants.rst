Bench and mutants
=================

``signoff run signoff/xp.toml --only design,bench,mutants`` and the same for
``signoff/mesh.toml``. The partition is tested where it stands, through
``mesh_tb.dut.u_xp0`` and its seven copies.

First run
---------

All 12 bench runs passed in 21 s, with ``stream_rate_pct`` 100, 2 cycles per
crosspoint for narrow flits and 6 for the first beat of a line (the limits are
4 and 6). The mutants check failed at both levels::

   xp    fail all: 83.333 % (at least 85), 25 of 30 caught
   mesh  25 of 30 caught (bar 26); control 12 of 20 (bar 14)

The survivors showed what the bench could not see: a dead transmit credit
counter (the flit simply escaped to VC1 or took the other adaptive output), a
VC round-robin pointer stuck at one VC, the exact cycle in which a dropped
flit's credit returns, the adaptive choice, and the agent output's priority of
responses over requests.

Second run
----------

The latency run now sends one flit or line at a time between every pair of the
12 ports and requires uncontended VC0 traffic to stay on VC0. A first-grant
check after reset and per-VC shares in a hotspot stream test the round-robin
pointers. Every run checks that a dropped flit's credit is on the pins exactly
2 cycles after the flit, a rule now stated in interface.rst. The APB run blocks
the dimension-ordered path of a VC0 flow and checks that it arrives with
adaptive routing on, and that requests to an agent wait while its responses
wait for credit.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Wall time
   * - xp
     - 15 of 15
     - 27
     - 18
     - 486 s
   * - mesh
     - 16 of 16
     - 26
     - 18
     - 894 s

The top level is exactly at its bar, so another draw could fail it. The 12 runs
now take 27 s together.

Survivors left
--------------

None of these was shown to change a pin of the mesh. They were reasoned about
and not proved:

* A clock gate's test enable stuck at 0 matters only with ``test_mode`` or
  ``scan_en`` high, which no bench run drives.
* A BIST collar's pattern invert stuck at 1 changes the pattern that is both
  written and compared, so a fault-free macro passes either way.
* The credit-return room check on a dropped flit is always true, because
  buffered flits plus outstanding credits never exceed the depth.
* The relay's VC pointer losing its reset changes only the first choice after
  reset, which the specification leaves free.
* The route of a line arriving on node 0's vertical side is recomputed from
  the stored header; the mutated pin-side copy feeds only the drop decision,
  which never changes for legal traffic.
* One outstanding-count mutant on node 0's west input (behind the memory
  relay) showed in no check, and we could not explain why. It stays listed as a
  weakness of the bench.

Third run
---------

The survivors of the second run were taken one by one. To confirm that a new
test catches a survivor, we copied the RTL to a scratch folder, planted that
survivor's change there behind a plusarg (``+hand_mutant=N``, limited to the
instance the survivor names), built the bench over the copy with Verilator and
ran the test with and without the change. The sign-off draw did not move,
because only bench files changed.

*Clock gate test enable* (xp 6, mesh 22). The ``route_errors`` run now ends
with a test-mode check. From a fresh reset, agent 0 takes one flit and one
line per VC and holds its credits while mem0 sends it 10 VC0 requests and 5
VC1 lines, which fills every entry of edge 0's request relay, node 0's west
request FIFO and header slots 1 to 4 of VC1 at node 0's west input. mem0's
idle pins then carry a different flit and header, and ``test_mode`` is raised
with ``scan_en`` low. The 8 held requests must leave as the pin flit, and the 4
held lines with their own data and the pin header. In test mode, a write to
the read-only ID with some value must also show in SCRATCH, because its gate
is open and it follows ``apb_pwdata``. With the slot 3 gate's test enable at 0
the line in that slot kept its own header; without ``test_mode`` in the top's
``scan_en | test_mode`` SCRATCH kept its value and the relay flits left as
sent::

   test mode: held line 2 beat 0 is d77406bb...96e4, expected data 6bb0...96e4 with header b5700
   APB SCRATCH in test mode after a write to ID at 0x018 reads 0x600d5eed, expected 0xea86ed0d
   test mode: held request 0 left as b72feae26d210, the idle pins carried 89c4e36383c60

The specification says that ``test_mode`` opens the clock gates of ``xp``. For
the top it names only the reset synchroniser bypass, so the SCRATCH and relay
checks rest on the RTL's ``scan_en | test_mode`` and need that sentence in
interface.rst.

*Outstanding count on node 0's west input* (mesh 7). The stuck bit only
over-counts credits that node 0 believes outstanding after a flit arrives
while fewer than four are out. That state needs a full input, and as long as
flits are popped every pop returns its credit by itself, so nothing changed on
a link. It does change the dropped-flit path: with the inflated count, the
room check of a dropped flit fails and that credit is never returned. The
``partner_reset`` run now lets mem0 send VC0 flits to a slowly draining agent
0, half of them with code 15, and then measures a VC0-only stream from
mem0 to agent 7. The planted change gave::

   VC0 stream mem0 to agent7 rsp: 25.0%
   ERROR cycle 3923: VC0 rsp stream from mem0 at 25.0%, credits lost after dropped flits

The ``stream`` run also measures VC0 and VC1 alone from mem0 and agent 0 after
a slow-drain phase (``FIGURE stream_vc_rate_pct``, 100).

*Data head valid of the west input, VC0* (xp 90). Read as the register loading 1 in
write slots, the stuck head is seen only in read slots, where it blocks
requests to the agent output if the agent has no line credit. The ``latency``
run now ends with agent 0 out of line credits on both VCs and eight requests
from agent 1, each within the latency limit. The planted change failed it
with a 9-cycle hop.

*Response crossbar select in node 3* (mesh 11). Planted on every input and
output of node 3, the change failed ``midline`` and ``workload`` at once with
all-zero response flits. The survivor therefore sits on a select whose output
and input are the same side, which the allocator ties to 0 and the crossbar
never reads.

Survivors left
^^^^^^^^^^^^^^

* BIST pattern invert stuck at 1 on the even bits (mesh 13). It complements
  every even bit in every March C- and checkerboard step, both in the write
  data and in the expected data. Both sequences write and read each cell in
  both polarities, so the fault model of ``models/fakeram7_64x256.sv`` (a read
  that inverts one bit) fails the same way, and a fault-free macro passes. The
  last writes are ``up(w ~cb)``, where the invert is 1 anyway, so the
  background that BIST leaves is the specified ``~cb`` in both cases. The
  functional path reads only rows it has written since the last core reset,
  so no pin shows the macro contents. Only the macro's write data port shows
  this change, which the bench may not reach.
* Relay VC pointer without reset (mesh 96, control). It changes which VC edge
  1's request relay sends first when both are eligible for the first time
  after a core reset. That is visible at the pins as the order of two flits,
  so it is not equivalent, but order between flits is free and the relay's
  pointer reset is not specified. A test needs a rule in interface.rst first.
* Pin-side route of a line on the ``v`` input (xp 14). It decides only the
  drop of a line arriving on ``v``. Every crosspoint sends a line on ``v`` only
  towards its destination's row, from an exit computed from the header it
  forwards, so the line arrives with the destination in the receiver's row.
  Then no exit is ``v`` whatever ``target_x`` is, and no sequence in
  functional mode changes an output. In test mode the head register and the
  header bank load every cycle, and with idle pins that change in every cycle
  the exit and the forwarded header can disagree. A line may then reach the
  next row with a destination in the sender's row. No test of that was
  written.
* Room check of a dropped flit (xp 5, mesh 94, control). xp 5 makes the
  check more permissive, and the check is always true, because buffered
  flits plus outstanding credits never exceed the depth. Mesh 94 is on node
  4's east input, which takes lines only from node 5, and node 5 never sends
  one that node 4 drops. Neither was shown at a pin.
* Narrow FIFO entry gate with ``push_if_pop`` stuck at 1 (xp 94, control). The
  extra load writes the free entry at the write pointer, or the entry popped
  in that cycle. It reaches live data only after a flit into a full buffer
  (rule 10), after which the buffer is undefined until the core reset.

Figures
^^^^^^^

Both levels were run with ``--only lock,design,bench,mutants,coverage -j 2``.
Bench and coverage pass at both. The 12 runs take 31.7 s together in the
top's mutant bench (25.3 s in the partition's), so the 40 s limit holds.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Wall time
   * - xp, second run
     - 27
     - 18
     - 486 s
   * - xp, third run
     - 28
     - 19
     - 515 s
   * - mesh, second run
     - 26
     - 18
     - 894 s
   * - mesh, third run
     - 28
     - 18
     - 1,438 s

The top's wall time grew mostly from machine load during the run. The xp
survivors are 5, 14 and 94 (control); the mesh survivors are 11 and 13, and 94
and 96 (control), all explained above.

Power window and busiest partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The workload run prints ``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns`` (320.866 and 6716.866) around its 6,000-cycle
saturated window, and ``[power]`` in both configurations averages over it.

The run also counts, per crosspoint, the flits and line beats delivered in the
window whose path passes it, from the source, the exit and the routing rules.
VC0 flits that go east with a change of row may turn at any column, so the
bench prints the dimension-ordered count together with the range between the
crosspoints every such path passes and those some path passes.

.. list-table::
   :header-rows: 1

   * - Crosspoint
     - Narrow flits (range)
     - Line beats (range)
   * - 0
     - 20,659 (20,659 to 22,766)
     - 12,984 (12,984 to 14,464)
   * - 1
     - 21,964 (19,787 to 24,145)
     - 14,688 (13,372 to 16,536)
   * - 2
     - 22,298 (20,088 to 24,088)
     - 14,872 (13,260 to 16,544)
   * - 3
     - 21,371 (19,502 to 21,371)
     - 13,664 (12,100 to 13,664)
   * - 4
     - 20,633 (20,633 to 22,810)
     - 13,032 (13,032 to 14,348)
   * - 5
     - 21,936 (19,829 to 24,146)
     - 15,172 (13,692 to 16,784)
   * - 6
     - 22,133 (19,952 to 24,002)
     - 15,056 (13,208 to 16,620)
   * - 7
     - 21,221 (19,431 to 21,221)
     - 13,480 (11,808 to 13,480)

The four middle crosspoints carry about 10% more than the corners, because
through traffic between the columns crosses them. Among themselves they are
within 1.5%, which is inside the run-to-run spread (with seeds 2 to 5 the
lead moved between nodes 1, 2, 5 and 6). Node 6 has the largest
dimension-ordered total in the run that gives power, so ``designs/xp.json``
now names ``dut.u_xp6``.

After the port defect mends
---------------------------

The mends of runs/port_defects.rst changed the RTL that the mutants are drawn
from, so the sample changed too. ``make function`` at ``e138e53`` (bench,
mutants and coverage at both levels, 4 jobs) caught 27 of 30 at ``xp`` (4 more
proved equivalent) and 19 of 20 in control, and 25 of 30 at ``mesh``, below
its bar of 85%, with 17 of 20 in control. Two of the mesh survivors sat in the
new read of the next line's header (survivor 2, bit 2 of one term inverted at
``u_xp4``'s ``e`` input, which sets that bit of every next header, and
survivor 24, bit 2 of one term stuck at 0 at ``u_xp5``'s ``e`` input). Two
bench steps were added to ``test=latency`` (``d85c943`` and ``6eb7579``): requests
to agent 5 held while a line for it waits without a credit, and requests to
agent 4 never held up by lines that pass node 4. A copy with bit 2 of every
next header forced to 1 fails the second with ``agent4 got no request in 3 of
45 cycles``, and a copy with it forced to 0 fails the first. The mesh run at
``d85c943`` (``signoff run signoff/mesh.toml --only
lock,design,bench,mutants,coverage -j 5``) then caught 26 of 30.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught (of 30)
     - Control caught (of 20)
     - Coverage
   * - xp, at ``e138e53``
     - 27 (4 more proved equivalent)
     - 19
     - 100% lines, 100% branches
   * - mesh, at ``d85c943``
     - 26
     - 17
     - 100% lines, 99.7% branches (``mesh_mbist_ctrl.sv:113``, else)

Survivors, with what we know of each. None has a new test yet, so each stays
open here:

* xp 5 and mesh control 93, ``xp_credit_return`` ``room_spare``: the spare
  credit term, the same logic as the xp survivor 5 of the earlier runs.
* xp 9, ``xp_credit_counter`` overflow stuck at 0 on the ``e`` side's snoop
  VC1 counter: only a partner that breaks rule 4 over-credits a counter. On
  ``u_xp3`` and ``u_xp7`` that side faces a memory controller, whose model
  could break the rule for this class; no step does so yet.
* xp 14, the pin-side route copy of the ``v`` input (``u_pin_route``), as the
  survivor argued above.
* xp control 94, ``xp_narrow_fifo`` ``push_if_pop``, as before.
* mesh 3, ``mesh_relay`` accepting into a full FIFO: only a controller that
  breaks the credit rule reaches it. The bench's controllers do not.
* mesh 13, the response crossbar select of ``u_xp3`` with the VC inverted:
  the same select as mesh 11 of the second run, where only the positions
  whose output and input are the same side survive. Which position this
  mutant hit was not read from the mutant list.
* mesh 15, the collar's pattern invert stuck at 1, as the BIST pattern
  survivor above.
* mesh 24, bit 2 of one term of the next-header read at ``u_xp5``'s ``e``
  input stuck at 0: it matters only when the waiting line sits in that one
  of the 16 slots, and the new step at node 5 puts it in one slot only.
* mesh control 95, the relay's VC pointer reset, as before.
* mesh control 104, bit 3 of ``level_down`` of the response VC0 counter at
  ``u_xp2``'s ``e`` side, which loses credits on an internal link: not yet
  shown at a pin.

Survivors taken up after the layout mends
-----------------------------------------

We took up three survivors of the draw above: xp 9, mesh 3 and mesh 24. As
in the third run, each change was planted in a scratch copy of the RTL behind
a plusarg and limited to the instance it names. The bench was built over the
copy and the one test was run with and without the change. Only bench files
changed, so the draw stays where it was.

*Snoop VC1 overflow on the e output* (xp 9). Only a partner that breaks rule 4
reaches this counter, and on nodes 3 and 7 the ``e`` side faces a memory
controller. The ``credit_max`` run now has a step
``snoop_credit_beyond_maximum``. There mem2 and mem3 hold all 8 snoop VC1
credits they granted and each puts one more on its pins, with no other
credit in that cycle. ERROR must read exactly bits 19 and 23 (``credit`` of
nodes 3 and 7) when read 3 ``pclk`` cycles after the flag is due. The flag is
due 5 cycles after the credit is on the ``memN`` pin, which is one edge
register, two cycles to ``err_credit`` and two more to the flag. While the
controllers then hold their credits, exactly 8 of 9 VC1 snoops from agents 3
and 7 must reach them, so the counters stayed at 8. The ERROR read after the
traffic must still show the same two bits and no others. With the overflow
term stuck at 0 in every crosspoint's ``e`` output, snoop class, VC1, the run
failed::

   ERROR cycle 4079: APB ERROR 3 pclk cycles after one snoop VC1 credit too many from mem2 and mem3 at 0x014 reads 0x00000000, expected 0x00880000 (mask 0x00ffffff)

The link checker now holds the bench's own partners to rule 4 as well. A
credit that would take the mesh's counter above its maximum fails the run,
unless the step has announced it with ``announce_credits_beyond``. The checker
prints each announced one with the step's name, and an announced credit that
never arrives also fails. The older step of ``credit_max`` that returns one
credit too many per class and VC from agent 6 and mem3 announces its 16
credits in the same way. With the announcement for mem2 left out and the one
for mem3 doubled, the run failed with::

   ERROR cycle 4038: mem2: bench partner returned a snp credit on VC1 beyond the maximum of 8 (rule 4)
   ERROR cycle 4079: mem3: 1 credits beyond the maximum announced by snoop_credit_beyond_maximum (one snoop VC1 credit too many from mem2 and mem3) never reached the mesh

*Relay accepting into a full FIFO* (mesh 3). No step was written, because
nothing that the documents specify changes. The change lets edge 3's snoop
relay accept a flit into a full VC, which only a controller that sends
without a credit can cause. For that case interface.rst says, in rule 10, "A
narrow flit or a beat 0 that arrives when its VC has no free entry (its sender
broke rule 1 or 2) pulses ``err_credit``. The contents of that VC's buffer are
undefined from then until the next core reset." The rules "hold in both
directions on every side, for the crosspoint, the edge stages and every link
partner", and "A partner never sends without a credit". The edge stage has no
``err_credit``, and ERROR has flags per node only, so neither the real relay
nor the mutant flags anything. spec.rst (Edge stages) describes the relay's
FIFOs and credits and says nothing of a full one. We ran the case on the
scratch copy: mem3 filled the relay's snoop VC1 FIFO toward a held agent 7
and sent one more snoop. The real relay dropped it. With the change it
overwrote the head entry, which was then lost, and the extra flit left twice
(13 snoops instead of 12). The relay's credits to mem3 came one cycle later,
and after the next core reset both copies passed the same traffic. All of
this is the overflowed buffer's content, which rule 10 leaves undefined, so a
test would pin down behaviour that the specification does not give.

*Next header read at node 5* (mesh 24). The waiting line's exit is read from
the header slot after the head, and the stuck bit belongs to one of the 16
slots of VC0 at node 5's ``e`` input. ``requests_behind_waiting_line`` in the
``latency`` run now repeats its case for 16 rounds. Each round resets agent 5
for 20 cycles instead of 30, and queues agent 6's three lines after 40 cycles
instead of 60. Every round moves that VC0 queue on by three lines and no other
line passes the input, so the waiting line visits each slot once. We planted
the change for each slot k in turn, and for all 16 together. Each k failed in
exactly one round, the one with k = 3 + 3r mod 16 (slot 3 in round 0), and
all 16 together failed in every round. For k = 0::

   ERROR cycle 2884: round 15: agent5 got 1 requests in the 42 cycles from the cycle before the second line's beat 0 (cycle 2844) until its line credit was usable, first in cycle 2843, while a line for it waited without a credit

Results
^^^^^^^

``signoff run`` with ``--only lock,design,bench -j 2`` passed all 12 runs at
both levels. The runs' simulation time (``rtl_simulation_s``) is the sum over
the 12 runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Simulation, before
     - Simulation, after
     - ``latency`` run
     - ``credit_max`` run
   * - mesh
     - 16 of 16
     - 24.4 s
     - 25.2 s and 26.1 s (two runs)
     - 2.19 s to 2.74 s
     - 1.17 s to 1.26 s
   * - xp
     - 15 of 15
     - not measured
     - 25.5 s
     - 2.68 s after
     - 1.28 s after

``signoff run signoff/mesh.toml --only lock,design,bench,mutants -j 2`` then
caught 27 of 30 (bar 26) and 17 of 20 in control (bar 14) in 1,528 s. Mesh 24
is now caught by ``test=latency``. The mesh survivors are 3, 13 and 15, and
93, 95 and 104 in control. Mesh 3 stays a survivor for the reason above. The
``xp`` mutants were not run again, so xp 9 is shown caught only on the
scratch copy.
