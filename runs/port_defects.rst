Defects found at the ports of the signed-off design
===================================================

Eight cases were run at the ports of the RTL of ``af6e367`` against
doc/spec.rst and doc/interface.rst, one more in a simulation of
``mesh_apb_regs`` with skewed wires, and one was read from the constraints.
Each was mended at its cause, and each has a check that fails on ``af6e367``
and passes after the mend. All the changes go into one layout of both levels,
in the sections "Layout" and "Second layout" below.

Cases and checks
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Cause and mend
     - Check, and what it printed on ``af6e367``
   * - Grants toward a partner whose registered ready is low
     - ``xp_credit_counter`` cleared its level only at the end of the first
       cycle with ``partner_ready`` low, and ``available`` did not look at
       it. ``available`` is now ``level[0] & partner_ready``. The relay's own
       counters were already gated by both readies.
     - Link checker, on every link and run: a new flit or line start needs
       the partner's ready high on the pin the cycles before that rules 5 and
       6 give. New steps in ``test=partner_reset`` reset agent 5 six times
       under VC1 traffic of every class and mem3 ten times while lines
       queue. ``ERROR cycle 346: agent0: req flit on VC1 granted while the
       partner's registered ready was low``, and ``test=midline`` failed the
       same way.
   * - VC1 head starved at an output
     - See doc/design_review.rst, S1. Each output now ranks the two heads of
       each other input by their last grant there.
     - New step in ``test=two_heads`` (the case's traffic, 2,500 cycles):
       ``1 of the 416 VC1 requests that agent1 took came from agent0,
       expected at least 25%`` and ``agent0's VC1 head at node 1 waited 415
       cycles in which it could request, limit 16``. After: 139 of 416, at
       most 2 cycles. alloc.m checks the bound (runs/model_check.rst).
   * - Inbound narrow flits one cycle late through the edge stage
     - ``mesh_relay`` always pushed the pin register into the FIFO and sent
       from the FIFO head in the next cycle. A flit whose FIFO is empty now
       goes from the pin register to the output register when the relay
       holds a credit, and its entry is counted free at once.
     - ``note_latency`` now judges every path with the edge stage's cycles:
       ``flit from mem0 to agent0 took 5 cycles, expected at most 4``. The
       stream's memory controllers now use a credit two cycles after it is
       on their pin: ``stream rate on one VC 80.0% is below 99%``.
   * - Requests to the agent held one cycle after a line took its last line
       credit
     - The input port reloaded the data head registers only in read slots.
       A grant now moves the head's valid flag and exit on to the next line
       of that VC (the second queued line, or one starting in that cycle;
       narrowed since to the second queued line, see below).
     - New step in ``test=latency``: ``agent0 got no request in 1 of 80
       cycles while mem0's lines took its last line credit``.
   * - A credit and a grant in one cycle at a full counter
     - ``xp_credit_counter`` tested ``full`` before the cycle's take. A
       credit now counts when the counter is not full or a grant takes one
       in the same cycle.
     - New step in ``test=credit_max``: ``7 of 9 VC1 requests reached
       agent6 on the credits left after a credit that came with a grant,
       expected 8``.
   * - APB accesses with ``apb_paddr[1:0]`` not 0 refused
     - ``mapped`` required ``apb_paddr[1:0] == 0``. The decode now uses
       ``apb_paddr[11:2]`` alone.
     - ``test=apb`` reads ID at 0x001 to 0x003 and writes SCRATCH at 0x019
       to 0x01B: ``APB read of 0x001: pslverr 1, expected 0``.
   * - BIST_STATUS read torn at the end of a run
     - The four status bits changed at one edge and crossed through four
       separate synchronisers. ``mesh_apb_regs`` now stages the word in the
       core clock: one bit per step, two cycles apart, in the order busy and
       hold at a start, fail then done then busy at the end, and done, fail,
       hold, busy in a core reset.
     - ``make status-skew`` (tests/status_skew, Icarus): each synchroniser
       sees its own 0 to 300 ps of wire and resolves a near change at random,
       over 1,000 ``pclk`` phases. ``status-skew: 1000 phases, 13 bad
       reads``, for example 0b1010 (done without fail) 20.2 ns after the end
       of a failing run. After: 0 bad reads, also with seeds 2 to 5.
   * - ``scan_en`` timed in no mode
     - Every sign-off mode held it by case analysis. Shift mode now holds
       only ``test_mode``. ``scan_en`` arrives 400 ps after a shift clock
       edge at the top's pin, and each partition's pin has 5 ns outside. The
       partition's timing views are written from flow/xp/views.sdc, which
       keeps the scan enable's setup, so the top's shift mode times the top's
       part of the network too.
     - ``make scan-en-timing`` on the placed partition (runs/xp_clock_tree.rst):
       ``FAIL no setup path from scan_en`` with the old shift SDC, +1,672.5 ps
       setup and +32.6 ps hold over all 12,171 enables after.

Request held behind a starting line
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mend of the fourth case also moved the head's valid flag on to a line
whose beat 0 was in the input register in the grant cycle. That line's row 0
is not written until the next write slot, so the flag held requests to the
agent in the read slot between, a cycle before the rule in spec.rst (Switch
allocation) lets a data head wait. A grant now moves the flag and the exit
only to the second queued line, and a line starting in the grant cycle
becomes the head through the load in the next read slot.

At node 0, agent 0 keeps a VC1 line from mem0 on its only VC1 line credit
while a second one waits at the ``w`` input and agent 1 streams requests to
it. Agent 0 returns the credit in a read slot c, the second line is granted
in c+1, and beat 0 of a third VC1 line from mem0 is on node 0's ``w`` input
in c. Its row 0 is written in c+3, so a request must be granted in c+2 and be
on agent 0's pins in c+3.

The step ``requests_behind_starting_line`` in ``test=latency`` runs the case
in five rounds, with the third line's beat 0 at node 0 from c-2 to c+2. Each
round is judged from the pins. The returned credits, the second line's beat 0
at agent 0 (three cycles after its grant) and the third line's beat 0 on
mem0's pins give the cycles in which a line for agent 0 waits without a
credit. Agent 0 must get no request in the cycle after each of those and one
in the cycle after each of the others.
The step also requires that exactly one round puts the third line's beat 0 in
the input register in the grant cycle. With the two old lines of
xp_input_port.sv planted back, the mesh bench failed the latency run alone,
in the round that does::

   ERROR cycle 3352: offset -1: agent0 got no request in cycle 3329, though no line for it waited without a credit in cycle 3328 (VC1 line credit on the pins in cycle 3326, second line granted in cycle 3327, third line's beat 0 at node 0 in cycle 3326 and its row 0 written in cycle 3329)

On the mended RTL the bench passed at both levels (``--only
lock,design,bench -j 2``). The step adds 634 cycles to the latency run, about
0.2 s. The 12 runs' simulation time (``rtl_simulation_s``) moved more with
the load of the machine than with the step, between 32.9 s and 39.5 s in these
runs against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - ``latency`` run
     - ``rtl_simulation_s``
   * - mesh, before
     - 16 of 16
     - 11,938 cycles, 3.80 s
     - 39.5 s
   * - mesh, after
     - 16 of 16
     - 12,572 cycles, 3.91 s
     - 32.9 s
   * - xp, after
     - 15 of 15
     - 12,572 cycles, 5.23 s
     - 37.1 s

With mutants and coverage (``-j 3``) the partition caught 28 of 30 mutants
and 19 of 20 in control logic, with 100% of lines and branches. The top
caught 27 of 30 and 17 of 20, with 100% of lines and 289 of 290 branches.

Layout
------

The partition was laid out twice from the mended RTL. The first run, from
the RTL of ``57ff4b5``, routed in 5,611 s with the marker counts of the
earlier runs (29,604, 6,831 and 5,659 in the first three iterations). Its ECO
stage brought setup from -22.3 ps to +11.0 ps on the fill stage's
extraction, and the final extraction read -1.9 ps at SS. It was dropped
before sign-off, because the first steps of ``make signoff`` failed: Icarus
13 could not elaborate ``header[v][k][3:0]`` inside ``always_comb`` in the
input port, so ``make xsim`` stopped. The line now reads the next header as a
whole word (``e138e53``), and ``make xsim`` runs in ``make test``. The
netlist is not byte-identical to the first one, so the partition was laid
out again:

.. list-table::
   :header-rows: 1

   * - Stage (``make xp`` at ``e138e53``)
     - Time
     - Setup at SS
   * - synthesis (about 42,200 cells, against 40,070)
     - 56 s
     -
   * - placement
     - 441 s
     - +0.71 ps after repair
   * - clock tree
     - 385 s
     -
   * - global route
     - 758 s
     - -19.3 ps after repair (ten endpoints, the ``a`` input's request FIFO
       head routes, paths from the port with 640 ps outside)
   * - detailed route, 12 threads
     - 4,899 s
     - 29,370 markers in the first iteration, 0 at the end
   * - fill, ECO, final
     - 33 s, 99 s, 95 s
     - -20.6 ps before the ECO, +5.62 ps (hold +5.86 ps) on the final
       extraction

The top is not laid out yet from this RTL.

The partition's whole sign-off on this layout (``xp signoff 11``, ``signoff
run signoff/xp.toml -j 4 --record`` at ``d85c943``) failed two checks and
passed the 26 others:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +5.6 / +89.3 / +124.5 ps at SS / TT / FF in func and bist,
       shift +1,863 ps at SS; hold +23.1 / +13.5 / +6.1 ps
   * - clocks
     - fail: clock pin slew at TT 95.3 ps at
       ``u_port_a.u_req.g_vc[1].u_fifo.g_entry[2].value[15]``, 10 of 12,311
       pins over 60 ps, in every mode
   * - goals
     - fail: die 26,595 um2 against the goal of at most 25,900. The
       floorplan sizes the die from the cell area at 54% utilisation, and
       synthesis now gives 42,666 cells against 40,070, so the die grew from
       160.92 um to 163.1 um square. The top places eight partitions, so the
       partition's outline must stay at 160.92 um; the next layout fixes the
       die and accepts the higher utilisation.
   * - power, IR
     - pass: 35.20 mW at ``u_xp6`` over the workload window, IR 0.35%
       (estimates, SRAMs at 3 mW)
   * - mutants, coverage, bench, gatesim, LVS, DRC (58 of 289 windows),
       equivalence and the rest
     - pass

``--record`` wrote the run's 39 main figures to runs/signoff.csv.

Second layout
-------------

Both failures of ``xp signoff 11`` came from the floorplan and the tree, so
the partition was laid out again from the same netlist (``9604609``). The
outline is now fixed at 160.92 um, and the floorplan prints the utilisation
that it gives (55.0% of the 158.76 um core, where 54% would need 160.28 um).
The two long leaves were gated clocks of ``u_port_a``'s request FIFOs, 17
flops each across 157 um of the partition, which the tree builder had put on
one buffer. After the tree, any leaf net whose pins span more than 70 um is
now cut into 45 um squares, each with a copy of the leaf buffer
(flow/xp/clock_split.tcl). Tried on the routed database of the first layout,
the cut took the worst register clock slew by the placement estimate at SS
from 97.4 ps to 53.2 ps and split 16 nets. In the new tree the builder made
no such leaf, and the cut split only three nets of the root's register
branch. The worst register clock slew after the tree was 45.0 ps by the same
estimate.

.. list-table::
   :header-rows: 1

   * - Stage (``make xp`` at ``9604609``)
     - Time
     - Setup at SS
   * - placement
     - 235 s
     - -3.54 ps after repair
   * - clock tree
     - 327 s
     - -10.81 ps after repair
   * - global route
     - 1,072 s
     - -70.9 ps before repair, -14.48 ps after (the ``w`` side's line
       credit inputs to their counters), no overflow
   * - detailed route, 12 threads
     - 5,285 s
     - 30,866, 7,050 and 6,220 markers in the first three iterations, 1 from
       the eighth to the 28th, 0 at the end
   * - fill, ECO, final
     - 33 s, 88 s, 105 s
     - -11.48 ps before the ECO, +18.38 ps (hold +2.25 ps) on the final
       extraction

Cell area went from 13,942 um2 placed to 14,873 um2 routed (55% to 59% of the
core).

The partition's whole sign-off on this layout (``xp signoff 12``, the step
``signoff run signoff/xp.toml -j 4 --record`` of ``make signoff`` at
``a7c6e0c``) gave **SIGNOFF PASS** with 28 checks:

.. list-table::
   :header-rows: 1

   * - Check
     - ``xp signoff 11``
     - ``xp signoff 12``
   * - setup at SS / TT / FF
     - +5.6 / +89.3 / +124.5 ps
     - +10.5 / +107.4 / +150.6 ps
   * - hold at SS / TT / FF
     - +23.1 / +13.5 / +6.1 ps
     - +9.3 / +12.4 / +6.0 ps
   * - worst register clock slew at TT (at most 60 ps)
     - 95.3 ps, 10 pins over
     - 36.2 ps, none over
   * - die (at most 25,900 um2)
     - 26,595 um2
     - 25,895 um2
   * - power at ``u_xp6`` over the workload window (estimate)
     - 35.20 mW
     - 34.82 mW
   * - IR drop, VDD and VSS (at most 0.6%, estimate)
     - 0.35%
     - 0.39% and 0.41%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

The worst setup path is now an ``e`` input flit to a request FIFO's head
route. ``--record`` wrote the run's figures to runs/signoff.csv.

Top layout
----------

``make signoff SIGNOFF_RECORD=--record`` (started at ``9604609``, with
``8e237e3`` to ``200125d`` committed during the partition's run; none of
them touches the top's flow) laid out the top on the routed partition in
``step-mesh`` (9,572 s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock trees
     - 618 s and 105 s
     - after repair, setup -52.6 ps at SS on two ``scan_out`` ports only
   * - global route
     - 1,228 s
     - no overflow; setup -112.1 ps after repair, again on ``scan_out``
       ports only (the flow's SDC times them at the core period; sign-off's
       func and bist modes drop their setup, and shift mode's period is 10 ns)
   * - hold repair before detailed routing
     - 48 s
     - 246 agent inputs, 259 buffers
   * - detailed route, 14 threads
     - 3,233 s
     - 59 markers; the grid trim took out 56 (392 vias), 3 left
   * - routed hold stage
     - 2,563 s (third round)
     - 28 threshold swaps and 2 buffers (worst hold at FF +2.91 ps before
       routing); the incremental route stopped twice on DRT-1231 at scan
       enable pins of ``u_edge3``'s snoop relay, one pin a round, and the
       third round routed to 0 markers
   * - final and GDS
     - 5 s and 14 s
     -

The retry loop records only the first DRT-1231 pin of a round, though the
router printed both pins in the first round. Recording every pin would have
saved one round (about 6 minutes). The loop is as it was for this run.

Top sign-off
------------

The top's whole sign-off on this layout (``mesh signoff 10``, the step
``signoff run signoff/mesh.toml -j 10 --record`` of the same ``make signoff``,
2,325 s) gave SIGNOFF FAIL, with 26 checks passing and three failing.
``--record`` wrote its 40 figures to runs/signoff.csv all the same, so the
file holds this failing run's figures for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func and bist
     - pass: setup +100.5 / +230.5 / +301.4 ps at SS / TT / FF, hold +10.5 /
       +6.5 / +2.7 ps
   * - slack, shift
     - fail: setup from ``scan_en`` to the 20 scan flops of chain 19 on
       ``pclk`` (``u_apb.g_result_sync[*].u_sync.stage1``) -1,573 ps at SS
       (193 endpoints), -914 ps at TT, -560 ps at FF; hold from ``scan_en``
       -57 ps at SS at ``u_edge1.u_relay_req.in_flit[1]`` (20 to 53
       endpoints by corner)
   * - structure
     - fail: ``apb_paddr[0]`` and ``apb_paddr[1]`` unread and not listed
   * - crossings
     - fail: BIST_STATUS's new staging register ``u_apb.status_staged`` not
       listed, the old sources ``u_mbist.busy``, ``hold``, ``mbist_done`` and
       ``mbist_fail`` still listed, and shift mode's crossings unlisted
   * - power, IR (estimates, SRAMs at 3 mW)
     - pass: 292.4 mW; VDD 1.59%, VSS 1.39% (at most 1.8%)
   * - mutants, coverage
     - pass: 27 of 30 and 17 of 20; 100% lines, 99.7% branches
   * - DRC, LVS, routing, goals and the rest
     - pass (die 245,505 um2, stream rate 100%)

The shift-mode failure is case 8's mend seen at the top for the first time.
The top's flow SDC leaves ``scan_en`` free, so its design repair made the
net a chain of about 30 buffers (``load_slew742`` to ``load_slew848``), each
driving 12 to 14 loads, and the ``pclk`` flops of chain 19 sit at its far
end, 2.6 ns after the clock edge. For them shift.sdc gives only the
1,066.7 ps bound between ``clk`` and ``pclk`` less the 400 ps input budget.
Nothing in the flow repairs hold from the pin either. The fix is in the
top's flow: a branch of its own for the ``pclk`` scan flops from the input
buffer, and ``scan_en`` timed with the shift budget in the flow SDC so that
design and hold repair see it. That needs a new layout of the top.

The structure and crossing failures follow from the case 6 and case 7
mends, which changed the APB decode and the BIST_STATUS path, and from the
case 8 mend, which no longer holds ``scan_en`` in shift mode. The top's
checks had not been run on the new RTL. signoff/mesh.toml now lists
``apb_paddr[1:0]`` as ignored inputs, takes ``u_apb.status_staged`` in place
of the four ``u_mbist`` status sources, extends the functional crossings to
shift mode, and lists the reset synchronisers' test-mode bypass in shift
mode as scheme ``other``. ``signoff run signoff/mesh.toml --only
lock,structure,crossings`` then passed (structure 7 of 7, crossings 11 of
11).

The whole ``make signoff`` run took 19,981 s (5 h 33 min) and ended with exit
2: ``step-signoff-mesh`` and ``step-reports`` failed, the latter on flat
timing in shift mode only (setup -1,571.7 ps and hold -57.5 ps at SS, setup
-566.5 ps and hold -42.2 ps at FF; func and bist pass, func setup +31.2 ps
at SS and hold +2.7 ps at FF). Every other step passed: the partition's
sign-off, both scan shifts, both BIST simulations, xsim, the views and their
read-back, and the SLVT share (10.0% of the design), M7 share and hop
latency reports. ``step-ir-maps`` and ``step-reports-selftest`` did not run,
because they wait for the failed steps. Memory in use peaked at 41.7 GB
(aim 40).

Third layout of both levels
---------------------------

The request hold behind a starting line (above) changed the partition's RTL
at ``ee376d9``, so the partition was laid out again, and the top with it
for the ``scan_en`` fix below.

Partition layout 10 (``make xp`` at ``ee376d9``, the settings of layout 9)
placed to +0.49 ps and reached the clock tree at -13.2 ps setup and +0.55 ps
hold, but its global route needed 11 extra rounds to clear overflow and
cleared it by detours. A 78 um connection from the ``e`` port buffer
``input317`` to ``place6216`` got 487 um of guides (498 ps at SS), a clock
leaf net got 389 um, one clock net lost its NDR, and the wire length rose to
800,223 um against 746,893 um in layout 9. Before repair the stage read
-367.7 ps setup and -116.3 ps hold (layout 9: -70.9 and -21.8). The hold
repair's legaliser failed (DPL-0036) and the stage printed nothing for 20
minutes, so it was stopped. The placer had packed cells to its target
density of 0.62 against 55% overall. At 0.58 (``c30ef41``, layout 11) the
global route of the same netlist needed 6 extra rounds, 755,580 um, and
read -46.8 ps setup and -19.1 ps hold before repair.

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - Layout 9
     - Layout 10 (0.62)
     - Layout 11 (0.58)
   * - extra rounds, wire length
     - 6, 746,893 um
     - 11, 800,223 um
     - 6, 755,580 um
   * - M2 / M3 use
     - 50.9% / 52.4%
     - 59.6% / 62.3%
     - 54.6% / 56.0%
   * - setup / hold at SS / FF
     - -70.9 / -21.8 ps
     - -367.7 / -116.3 ps
     - -46.8 / -19.1 ps

The top's ``scan_en``
^^^^^^^^^^^^^^^^^^^^^

Shift mode bounds ``scan_en`` into chain 19's 193 ``pclk`` scan flops by the
1,066.7 ps bound between ``clk`` and ``pclk``. The 400 ps budget counts from
the registers' mean ``clk`` arrival, 0.61 ns at SS in ``mesh signoff 10``,
so about 0.1 ns is left for the network, and the ``pclk`` flops lie along
the horizontal channel from x = 0.3 to 611 um. Four forms were tried on test
layouts of the top in a worktree (RTL of ``ee376d9``, the partition's old
views), placement and clock tree stage only:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - own buffer for the ``pclk`` flops at the port buffer, ``scan_en`` to
       both clocks at 10 ns in the layout SDC
     - the placer had already buffered the net, so the split found no
       ``pclk`` enable on the port buffer's net; moved before placement
   * - split at the pin before placement, 10 ns into the ``pclk`` flops in
       shift.sdc
     - 450 ps from the pin to the ``pclk`` flops; sign-off's ``sdc`` check
       fails, since the locked longest ``set_max_delay`` is 1.0667 ns
   * - ``scan_en`` timed against ``pclk`` as well (``-add_delay``), the two
       cross pairings false
     - sign-off's ``constrained`` check wants a bound on every crossing
       (clk to pclk 193 enables, pclk to clk 7,202)
   * - ``scan_en`` against the ``clk`` pin's edge, where the tester moves
       it (``timing.port.against = "pin"`` in signoff/mesh.toml)
     - +140.9 ps into the ``pclk`` flops and +27.0 ps hold after the clock
       tree, 6,887 hold buffers in all (layout 10: 7,428); sign-off's
       ``lock`` check fails, since only the locked limits may set
       ``against``, and that item cannot be left open
   * - the same against the mean with no outside delay
     - -109.8 ps into the ``pclk`` flops after the clock tree

The flow now splits ``scan_en`` at the pin (``flow/mesh/scan_en_split.tcl``)
and times it from the ``clk`` pin's edge in ``flow/mesh/flow.sdc``, with hold
repaired from 385 ps. ``shift.sdc`` keeps the budget against the mean, so its
setup items into the ``pclk`` flops stay open in signoff/pending, and
``make scan-en-pin-timing`` times the routed top from the pin instead. On
top layout 10, where ``scan_en`` was one chained net, that check fails as it
should: setup -959.3 ps at SS into ``u_apb.g_result_sync[10].u_sync.stage1``
and hold -189.6 ps at SS into ``u_edge1.u_relay_req.in_flit[1]``.

The routed hold stage's retry loop now adds every pin without an access
point that a round printed (``2636de8``); on top layout 10 that would have
saved its second round.

Partition layout 11 and its sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Layout 11 (``make xp`` at ``c30ef41``, finished inside ``make signoff``)
placed to -0.43 ps, reached -3.88 ps after the clock tree and -32.38 ps
after the global route's repair (2,225 hold buffers, hold +7.77 ps). The
worst paths there were link inputs into the FIFO heads' routing bits
(``w_rx_req_flit[0]`` to ``head_route[0]``), every cell already SLVT.
Detailed routing took 4,126 s at 12 threads and ended with no marker. The
routed database read +0.89 ps setup and -1.16 ps hold before the timing ECO
and +4.91 ps and +2.17 ps after it (204 threshold swaps, no clock buffer
kept). The final stage's own report reads -11.5 ps, since it reads the SDC
before the parasitics and so counts the port budgets from another
register; sign-off, like the ECO, reads them after.

The sign-off step of ``make signoff`` (``xp signoff 13``) failed one check,
gatesim: on the final netlist from random start 2, test=stream stopped on
``bench generated a duplicate rsp flit 000000dc99457``. That is a bench
fault. A partner's queued flit entered the scoreboard only when it was sent,
and in the hotspot part of test=stream only 24 bits of an rsp flit are
random, so a second partner drew the same value meanwhile. The bench now
reserves every drawn flit and line until it is expected (``ef4c6de``); a
38-seed sweep of the RTL bench showed the duplicate on seed 27 before and
none after. Every other check of that run passed. The whole sign-off was run
again by hand (``signoff run signoff/xp.toml -j 3 --record``, 3,598 s beside
the top's detailed route) as ``xp signoff 14``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xp signoff 12`` (layout 9)
     - ``xp signoff 14`` (layout 11)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS / TT / FF
     - +10.5 / +107.4 / +150.6 ps
     - +4.9 / +86.5 / +122.0 ps
   * - hold at SS / TT / FF
     - +9.3 / +12.4 / +6.0 ps
     - +9.1 / +10.3 / +2.1 ps
   * - clock pin slew at TT
     - 36.2 ps
     - 51.6 ps
   * - power, IR VDD / VSS (estimates)
     - 34.82 mW, 0.39% / 0.41%
     - 34.57 mW, 0.46% / 0.43%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The worst setup path at SS is again a link input into a head route
(``e_rx_req_flit[3]`` to ``u_port_e.u_req.g_vc[0].u_fifo.head_route[4]``).
``--record`` wrote the run's figures to runs/signoff.csv.

Top layout 11
^^^^^^^^^^^^^

``make signoff SIGNOFF_RECORD=--record`` (started at ``320ce0f`` once
partition layout 11 was built; the commits after it touch only the bench,
run records and README) laid out the top on partition layout 11 in
``step-mesh`` (11,254 s). The partition's sign-off step in the same run had
failed on the bench fault above, so ``make -k`` skipped the steps that need
it (the top's sign-off, flat timing and IR maps), and they were run by hand
on the finished layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - ``scan_en`` split at the pin: 193 ``pclk`` loads and 7,203 others
   * - clock trees and repair
     - setup -13.7 ps at SS (layout 10: -52.6 ps), hold +4.76 ps, 6,238 hold
       buffers (layout 10: 7,428)
   * - global route
     - no overflow; setup -57.3 ps, on ``scan_en`` through the test-enable
       OR into ``u_apb.u_scratch_gate`` (a path that only the layout SDC
       times, since every sign-off mode holds ``test_mode`` or ``scan_en``);
       ``scan_en`` into the ``pclk`` flops +73 ps from the pin
   * - hold repair before detailed routing
     - 1,885 agent inputs, 2,197 buffers (layout 10: 246 and 259), since the
       partition's inputs hold less at FF in layout 11
   * - detailed route, 14 threads
     - 4,084 s, 57 markers; the grid trim took out 55, 2 left
   * - routed hold stage
     - 16 threshold swaps (worst hold at FF then +3.51 ps), 95 agent-input
       buffers; the incremental route stopped once on DRT-1231 (one pin of
       ``u_edge3``'s response relay, 1,143 s) and routed to 0 markers in its
       second round (2,692 s); its grid trim found no marker
   * - ``make scan-en-pin-timing`` on the final database and sign-off SPEF
     - PASS: setup +83.9 ps at SS into the ``pclk`` enables
       (``u_apb.g_error_sync[21].u_sync.stage1``), +7,281 ps into the ``clk``
       ones, hold +130.6 ps at SS and +170.6 ps at FF

Top sign-off on layout 11
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/mesh.toml -j 10 --record`` by hand on the finished
layout (``mesh signoff 11``, at ``5a1a5a2``, 2,910 s) gave SIGNOFF FAIL:
27 checks pass, ``slack`` is open on its pending row only, and
``electrical`` fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func and bist
     - pass: setup +101.3 / +238.3 / +307.5 ps at SS / TT / FF, hold +8.5 /
       +6.4 / +3.5 ps
   * - slack, shift
     - hold passes (+8.5 / +6.4 / +3.5 ps); setup into chain 19's ``pclk``
       enables -547.1 / -280.6 / -129.6 ps against the mean arrival, open in
       signoff/pending (``make scan-en-pin-timing``: +83.9 ps at SS from the
       ``clk`` pin)
   * - electrical
     - fail: slew on 47 to 63 scan-enable pins of ``u_edge2``'s response
       relay, worst 0.338 ns at SS against 0.32 ns
       (``u_edge2.u_relay_rsp.g_vc[0].u_fifo.write_pointer[0]``/SE), in
       every mode
   * - power, IR (estimates, SRAMs at 3 mW)
     - pass: 290.8 mW; VDD 1.28%, VSS 1.37% (at most 1.8%)
   * - mutants, coverage
     - pass: 27 of 30 and 17 of 20; 100% lines, 99.7% branches
   * - DRC, LVS, routing, levels, goals and the rest
     - pass (die 245,505 um2, stream rate 100%)

The failing pins hang on nets of the ``clk`` branch of the split
``scan_en`` network that reach ``u_edge1``'s and ``u_edge2``'s response
relays. The cause, read after this record on the sign-off's SPEF, is in the
wires and not in the drivers: see "Slew repair of the top" below.

The project's own reports on layout 11 (``make reports`` by hand, still
running at this record) had these results when it was written. Flat timing
across both levels: func and bist at SS setup +35.5 ps and hold +8.5 ps;
shift at SS setup -533.9 ps (the open ``scan_en`` paths) and hold +18.3 ps,
at FF -125.2 ps and +3.5 ps; func and bist at FF had not finished. The clock
report fails twice: in the partition at FF one SRAM clock arrives 0.3 ps
after the register mean instead of ahead of it, and at the top the eight
partition clock pins spread over 10.0 ps at SS against 10 ps. SLVT share
(9.5% of the design), M7 share and hop latency pass.

Slew repair of the top
^^^^^^^^^^^^^^^^^^^^^^

Read on ``mesh signoff 11``'s SPEF at SS (one corner a session): the worst
pin's net, ``net303``, is driven by a BUFx24 (``load_slew303``, RVT) with
53.9 ps at its output and reaches 69 loads (67 scan-enable pins of
``u_edge2``'s relays and one buffer) spread over 10.5 x 28 um; 18.5 fF of
wire and 7.0 kOhm of resistance summed over its 223 segments bring the far
pins to 337 ps. ``net261`` at ``u_edge1`` is the same (75 loads, 62.4 ps
at its BUFx24). Neither a larger driver nor a faster threshold helps a
wire-limited net, so the repair shortens the nets. The placement stages'
repair had built them on estimated wires.

``flow/mesh/slew_eco.tcl`` (with ``slew_eco_prep.tcl``, a new stage of
``make mesh-final`` after the routed hold check, ``3a23bb9``) extracts the
routed top with the sign-off's rules: on layout 11 it reads the worst pin
at 356.081 ps, the figure of the sign-off at FF. Every net with a load over
270 ps at either corner is split: its loads are halved along the longer
side of their box until each group has at most 16 pins within 12 um, and
each group gets a BUFx12f (RVT) in the nearest fill, fed from the old
driver. Nets over 300 / 290 / 280 / 270 ps on layout 11: 4 / 5 / 6 / 9, all
of them in the ``scan_en`` tree.

.. list-table::
   :header-rows: 1

   * - Stage (``make build/mesh/final.gds`` from ``3a23bb9``)
     - Result
   * - slew repair
     - 9 nets (worst 356.1 ps), 63 buffers, at most 11.3 um from their
       groups' centres
   * - incremental route (10 threads)
     - round 1 stopped on DRT-1231 at one pin of ``u_edge3``'s response
       relay, a net that the repair did not touch (18.6 min); round 2 with
       that net routed again: 1 marker (a new net beside VSS on M3), 54 min
   * - grid trim
     - 1 marker at a rail via stack, 7 vias removed, 0 markers left
   * - own extraction of the final database (``slew_eco_prep.tcl``)
     - no net with a load over 270 ps (was 9), one over 260 ps
   * - ``make scan-en-pin-timing`` on the new SPEF
     - PASS: setup +83.9 ps at SS into the ``pclk`` enables, +7,322 ps into
       the ``clk`` ones, hold +130.6 ps at SS and +170.6 ps at FF

``signoff run signoff/mesh.toml -j 10 --record`` by hand on this database
(``mesh signoff 12``, at ``3a23bb9``, 2,620 s) gave SIGNOFF OPEN: 28 checks
pass, ``electrical`` among them (no slew, capacitance or fanout violation
in any mode or corner), and ``slack`` is open on its pending row alone
(shift setup into chain 19's ``pclk`` enables -544.6 / -280.5 / -129.4 ps
at SS / TT / FF against the mean arrival). Func and bist setup +103.8 /
+238.0 / +307.4 ps, hold +8.5 / +6.4 / +3.5 ps in every mode; 290.8 mW, IR
VDD 1.28% and VSS 1.37% (estimates, SRAMs at 3 mW); mutants 27 of 30 and 17
of 20; coverage 100% and 99.7%; DRC, LVS, routing, clocks pass.
