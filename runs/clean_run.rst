===========================
Clean-checkout make signoff
===========================

Four runs of ``make signoff`` from a fresh clone, each on the 15-core,
47 GB machine, latest first: ``clean 4``, ``clean 3``, ``clean 2`` and
``clean 1``.

clean 4
=======

``make signoff`` from a fresh clone with an empty ``build/`` (a link to an
empty cache folder), started at 22:08:25 UTC.

Commits
-------

The clone was taken at ``1757288``. Its tree was moved forward once, at
22:23:50, to ``049cccc`` (the per-input hold lists,
``scripts/port_hold.tcl``, and 10 threads for the routed hold ECO's
incremental route), while ``step-xp`` was in its global route. ``049cccc``
changes ``scripts/flat_ports.tcl``, ``flow/mesh/hold_eco.tcl`` (comments),
``flow/mesh.mk`` (``MESH_ECO_THREADS``, a prerequisite) and a test target
in the Makefile, and adds ``scripts/port_hold.tcl`` and ``tests/port_hold``;
none is read by the partition's flow, the four-state simulations or the
top's synthesis, the only steps that had started. The top's flow (from
00:06) read ``049cccc``.

Step times (first part)
-----------------------

From ``build/signoff/steps.txt`` and each level's ``run_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``step-xp``: the partition to GDS
     - 7,063 s
     - detailed route 5,445 s (12 threads, 21.3 GB); the final database is
       byte-identical to clean 1's, 2's and 3's (MD5 ``d46c1e02…``)
   * - ``step-signoff-xp`` (``-j 4``, beside the top's flow)
     - 2,523 s
     - SIGNOFF PASS (``xp signoff 10``, every figure equal to ``xp signoff 9``)
   * - ``step-scan-sim-xp``, ``step-scan-sim-selftest``
     - 83 s, 111 s
     - pass
   * - ``step-mesh``: the top to GDS
     - 7,891 s
     - floorplan, placement, both clock-tree stages and the global route
       byte-identical to clean 3's; clock trees 670 s and 114 s, global
       route 1,680 s (beside the partition's sign-off); hold repair before
       detailed routing 128 s: 683 agent inputs, 720 buffers (clean 3: 680
       and 717; the three more are ``agent0``, ``agent1`` and
       ``agent4_rx_req_vc``), a database byte-identical to the same stage
       run from clean 3's global route at 4 threads; detailed route 4,045 s
       (14 threads, 15.2 GB), 58 markers, 57 taken out by the grid trim
       (399 vias), 1 left; routed hold check: no agent input under 5 ps
       (lowest ``agent6_rx_dat_flit[63]``, +5.19 ps at FF), so no buffer,
       no incremental route
   * - ``step-mesh-spef``
     - 245 s
     - pass
   * - ``step-bist-sim``, ``step-bist-sim-selftest``
     - 956 s, 1,039 s
     - pass
   * - ``step-views``
     - 1,370 s
     - pass
   * - ``step-xsim``, ``step-xsim-selftest``, ``step-mesh-synth``,
       ``step-ir-maps-selftest``
     - 45, 41, 22 and 4 s
     - pass

The top's GDS was written at 02:22, 4 h 13 min after the start (clean 3:
3 h 46 min at the same stage, without the incremental route). The top's
flow was slower than in clean 3 at every stage that ran beside the
partition's sign-off (global route 1,680 s against 1,196 s) and in its
detailed route (4,045 s against 3,212 s, with nothing else heavy
running).

The top's own hold at FF
------------------------

The top's sign-off (``step-signoff-mesh``, ``-j 10``) was stopped at 03:02,
40 minutes in, after its timing had been written: hold at FF was
-3.6 ps in ``func``, ``shift`` and ``bist`` (SS +4.5 ps, TT +3.8 ps). The
path is a scan hop between two registers of the top:
``u_edge0.u_relay_req.g_vc[0].u_fifo.g_entry[2].stored[45]`` QN straight
to the SI pin of ``u_apb.u_clear_req_sync.stage1`` (8.5 ps of wire), with
the capture clock 69 ps later through the first column's delay chain
(0.412 against 0.343 ns, 31 ps of reconvergence pessimism given back).
Flat timing at FF in ``func`` gave the same worst hold, -3.6 ps, on a
path outside every section through a partition pin (those all passed:
agent inputs +5.2 ps, ``xp_to_top`` +5.2 ps); at SS in ``func`` it passed
(setup +34.4 ps, hold +4.5 ps). The other flat sessions were stopped with
the run.

The flow's repair of the top's own paths ends at global route
(``flow/mesh/grt.tcl``, 10 ps of hold margin on estimates); the routed
hold stage judged only agent inputs. ``2b52fe2`` adds the top's own hold
to that stage: every register of the top that launches a path under
3 ps at FF on the routed extraction is swapped to the next slower
threshold flavour, which keeps the footprint and pins, so no wire
changes. On this run's routed database it swaps six registers (the relay
register above from -3.56 ps, and five scan hops in ``u_edge2`` at +0.32
to +2.85 ps), each with 355 ps or more of setup at SS, and the worst hold
at FF on the flow's extraction reads +3.09 ps.

Second part
-----------

The run was stopped at 03:02 and continued in the same build at
``2b52fe2`` by ``make -k -j 10`` on the steps from ``step-mesh`` on,
with the partition's steps and its sign-off kept (``-o``). Since the
changed ``hold_eco.tcl`` is also a prerequisite of the global-route
stage, whose branch of the script did not change, ``grt_hold.odb`` and
the three routed databases after it were touched in order, so that only
the routed hold stage and what follows ran again. (A dry run of make
before that executed the stage's copy line, since it holds a recursive
make; the copied ``route_hold.odb`` was deleted before the second part.)

The second part started at 03:03:49. Step times and results:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``step-mesh`` (from the routed hold stage)
     - 506 s
     - routed extraction, the three flat hold lists, the stage (six
       registers of the top swapped, worst hold at FF +3.09 ps on the
       flow's extraction; no agent input under 5 ps), final database and GDS
   * - ``step-mesh-spef``
     - 252 s
     - pass
   * - ``step-signoff-mesh`` (``-j 10``)
     - 3,475 s
     - SIGNOFF PASS (``mesh signoff 9``, 29 checks): setup +96.5 ps at SS,
       +229.3 at TT, +299.1 at FF, shift +284.7 at SS; hold +4.54 / +3.76 /
       +3.09 ps at SS / TT / FF in every mode; IR VDD 1.30%, VSS 1.50%
       (1.8% share); 285.07 mW (13.9 mW of the top's cells and eight times
       33.89 mW; estimates); outline 245,505 um2 (goal at most 245,510);
       DRC, LVS and routing pass
   * - ``step-reports``
     - 4,505 s
     - pass (``flat 9``: all six sections; setup +34.4 ps at SS, hold
       +3.1 ps at FF, agent inputs +5.2 ps at FF; clock, hop latency, SLVT
       share, M7 share and utilisation pass)
   * - ``step-views``, ``step-views-check``, ``step-views-check-selftest``
     - 2,252 s, 2,160 s, 38 s
     - pass; the read-back (``views 4``) agrees with flat timing within
       3.5 ps at SS and 3.0 ps at FF on every agent and memory-link check
       (5 ps tolerance)
   * - ``step-scan-sim-mesh``
     - 4,225 s
     - 20 of 20 chains pass
   * - ``step-bist-sim``, ``step-bist-sim-selftest``
     - 1,332 s, 1,155 s
     - pass
   * - ``step-ir-maps``
     - 12 s
     - pass
   * - ``step-reports-selftest``
     - 1,434 s
     - pass (every planted case fails as it should)

The second part took 6,697 s (1 h 52 min) and exited 0. Its memory
peaked at 47.2 GB at 03:23, 19 minutes in, with the top's sign-off, its
routing and timing sessions, both BIST builds and the first flat sessions
running; the kernel then stopped one gated flat timing session
(``mem_gate.txt``: killed at 03:24:34), which the gate started again and
which passed at its second attempt (04:14). No process of the sign-off
was killed. Flat sessions waited up to 30 minutes at the gate.

Both levels are signed off on clean 4's build: ``xp signoff 10`` and
``mesh signoff 9`` give SIGNOFF PASS, outline goals included, and every
own step passes. It is not one ``make signoff`` from a clean checkout at
one commit: the run was stopped and its top continued at ``2b52fe2``.

Against the 5-hour aim: the top's GDS came at 4 h 13 min, the routed
hold stage with the swaps adds about 6 min where it stands, and the
top's sign-off took 58 min, so the sign-off alone would end at about
5 h 17 min. The own steps end later: the scan simulation of the top took
70 min and the reports 75 min, of which flat sessions spent up to 30 min
waiting at the memory gate, and the reports' self-test follows them. A
single run of this flow would so take well over 5 hours on this machine.
The IR figures moved from clean 2's layout (VDD 1.27%, VSS 1.18%) to
VDD 1.30% and VSS 1.50%. The VSS worst is a single local peak at a clock
buffer in the east margin (712.5, 271.4 um; doc/images/ir_mesh_vss.png,
drawn from this run), with the mean over 160,388 supply pins at 1.83 mV
(0.26%); its cause (for example a rail via stack that the grid trim took
out there) is not traced; summed with the partition's and times
1.25 they give VDD 2.14% and VSS 2.39% against 3%.

Memory
------

Peak in use in the first part: 45.9 GB at 4 h 19 min (02:27), over the
40 GB aim. The kernel's out-of-memory killer then stopped one flat timing
session (``shift`` at SS), which had gone through the memory gate and so
carried an out-of-memory score of 1000; the gate started it again, and
that second attempt was still waiting or running when the run was
stopped.
No process of either sign-off was killed. At that time the top's
sign-off (9.4 GB) and its timing audits, two Verilator builds of the BIST
simulations (4.3 GB each) and the views' sessions ran beside the gated
flat sessions; the Verilator builds and the sign-off's own processes do
not go through the gate.


``make signoff`` from a fresh clone with an empty ``build/`` (a link to an
empty cache folder), started at 16:26:48 UTC.

Commits
-------

The clone was taken at ``e8bc8f4``: the memory gate
(``scripts/mem_gate.py``), reports, self-test cases and read-back side by
side, the partition's scan shift beside the top's flow, and
``flow/mesh/cts_repair.tcl`` without ``optimize_mirroring``. Its tree was
moved forward once, at 17:15:33, to ``147c69d``, while ``step-xp`` was in
detailed routing. ``147c69d`` changes ``scripts/flat_design.tcl``,
``scripts/flat_timing.tcl``, ``scripts/spef_port_caps.py`` (new),
``scripts/mem_gate.py``, the prerequisite lists in ``flow/mesh.mk`` and
``flow/views.mk``, a new test target in the Makefile and ``.ci/run``. None
of these is read by the partition's flow, the top's synthesis or the
four-state simulation, the only steps that had started; the top make had
read the Makefile before the move, and the move left its ``signoff``
targets unchanged. The top's flow (from 18:28) and every later step read
``147c69d``.

Beside the run, on the same machine: the views' read-back on clean 2's
databases with the flat correction (16:47 to 17:12, two flat sessions at
a time), the two flat cases of the reports' self-test through the gate
(16:26 to 16:48), four flat probe sessions of the boundary net
(16:35 to 17:05), a timed flat timing session at ``nice 19`` (17:31 to
17:58), CI at ``147c69d`` at ``nice 19`` (17:16 to 17:48, passes), the
partition's ``--release`` run at ``nice 19`` (19:11 to 20:25) and, from
20:28, the incremental route of this run's hold ECO at 10 threads in a
scratch folder (below), flat timing of clean 2's layout with the
correction (``flat 8``, 20:31 to 21:31, two sessions at ``nice 10``) and
CI at ``0db4364`` at ``nice 19`` (21:01 to 21:16, passes).

Step times
----------

From ``build/signoff/steps.txt`` and each level's ``run_times.txt``, as
far as the run had come:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``step-xp``: the partition to GDS
     - 7,371 s
     - the final database is byte-identical to clean 1's and clean 2's
       (MD5 ``d46c1e02…``); 342 s longer than clean 2 beside the probes
   * - ``step-signoff-xp`` (``-j 4``, beside the top's flow)
     - 2,156 s
     - SIGNOFF PASS (``xp signoff 9``); its ``--release`` run on the same
       build: SIGNOFF PASS, 28 checks
   * - ``step-scan-sim-xp``, ``step-scan-sim-selftest``
     - 87 s, 76 s
     - 8 of 8 chains pass; the swapped link fails its chain alone
   * - ``step-mesh``: the top to GDS
     - not finished
     - floorplan, placement and ``cts_tree.odb`` byte-identical to clean
       2's; clock trees 530 s and 92 s; global route 1,196 s; hold repair
       before detailed routing 88 s (680 agent inputs, 717 buffers); detailed
       route 3,212 s (14 threads, 14.6 GB), 65 markers, 64 taken out by the
       grid trim (448 vias), 1 left; routed hold check: one input under its
       5 ps target, so one buffer and an incremental route from 20:12:28
       (below)

``step-xsim``, ``step-xsim-selftest``, ``step-mesh-synth`` and
``step-ir-maps-selftest`` passed (46, 56, 24 and 3 s).

The routed hold check
---------------------

After detailed routing, flat hold at FF put ``agent0_rx_req_vc`` at
+3.42 ps in ``shift`` (+3.94 ps in ``func`` and ``bist``), endpoint
``u_xp0/u_port_a.u_req.arrive[1]``, under the routed stage's 5 ps target.
At global route it had read +21.43 ps, with another endpoint
(``input_dual``), so the first pass, whose target is 1 ps, left it. The
stage's premise is that the global-route estimate reads an input 4.8 to
9.9 ps worse than the routed extraction (the fourth layout); over all
2,271 inputs of this layout the routed value is 8.9 ps better on average in
``shift``, but 19.8 ps worse at the extreme, and clean 2's lists show the
same tail (up to 18.7 ps worse, on ``agent*_rx_rsp_vc``). Clean 2 had no
input under 5 ps after routing (``agent0_rx_req_vc`` then read +9.72 ps,
6.3 ps more). The cause is not traced: this layout differs from clean 2's
after the clock tree (no ``optimize_mirroring``), and flat timing now
counts the partition's port-node coupling; on clean 2's layout that
correction moved the flat figures by at most 0.7 ps (``flat 8``,
runs/handoff_views.rst).

One buffer then sends the top through ``flow/mesh/route_incremental.tcl``,
whose detailed route visits the whole die at the ECO's pinned 4 threads:
its first pass was at 30% after 18 minutes, and the same stage took
1 h 33 min for 289 inputs on the fourth layout. That alone puts ``make
signoff`` past 5 hours.

What it did in the run, and the same stage at 10 threads from the run's
``hold_eco_placed.odb`` in a scratch folder (started at 20:28, beside it):

.. list-table::
   :header-rows: 1

   * - Threads
     - pin access and set-up
     - first pass (markers after it)
     - second pass
     - third pass
     - CPU time per pass
   * - 4 (the flow's ``MESH_ECO_THREADS``)
     - about 4 min
     - 35 min 27 s (364)
     - 35 min 18 s (364)
     - running at 21:52
     - 2 h 17 min
   * - 10
     - about 4 min
     - 15 min 38 s (364)
     - 15 min 22 s (364)
     - running at 21:52, after 45 min
     - 2 h 20 min (first two)

Each pass visits the whole die for the one buffer's nets, and the
fourth layout's run of this stage needed four passes (387, 370, 366 and 0
markers). The first two passes here left the count at 364, and the third
is longer at 10 threads than the first two. The run's step was still in
this stage when this record was written, 1 h 40 min after it began, and
the run was left going.

In the run itself, the first round of the incremental route ended after
4,832 s (1 h 21 min) on ``DRT-1231``, a pin without an access point
(``u_edge0.u_relay_req.g_vc[0].u_fifo.g_entry[0].stored[13]/D``, on a net
that the ECO never touched); the make rule added that net and began a
second round, which the end of the session stopped. Clean 3 therefore
has no top sign-off.

Cause, found after this record was first written: the hold lists, not
the drift. ``scripts/flat_ports.tcl`` took one search from all agent
inputs with one path per endpoint, so each register kept only the input
whose path into it was worst. ``agent0_rx_req_vc`` shares its
``arrive[1]`` register with ``agent0_rx_req_valid``: at global route
``rx_req_valid``'s path there was the worst (-3.37 ps), so
``rx_req_vc`` was listed only with its path to ``input_dual``
(+19.89 ps in ``func``). Its own path to ``arrive[1]`` read -2.38 ps
(the same layout, searched per input, below); once the first pass had
buffered ``rx_req_valid`` that path was the register's worst, and routed
it read +3.42 ps. The per-class "drift" of up to 19.8 ps above compared
two different paths. The lists now hold each input's own worst path
(``049cccc``, clean 4).


clean 2
=======

``make signoff`` from a fresh clone with an empty ``build/`` (a link to an
empty cache folder), started at 09:45 UTC.

Commits
-------

The clone was taken at ``c78d1f3``. Its tree was moved forward once, at
11:52, to ``a28485c``, which changed the hand-off views
(``flow/handoff/liberty.tcl``, ``boundary.py``, ``clock_slew.tcl``,
``flow/views.mk``), their record and the integration notes, and the
``views_check`` row of ``signoff/pending``. Only ``step-views`` and
``step-views-check`` read those files, and both started after 13:46.
``step-signoff-xp`` was running at the time; the row it could read is not
one of its checks.

Beside the run, on the same machine: the views' experiments
(runs/handoff_views.rst, views 2: single-threaded sta sessions of up to
6.9 GB from 09:46 to 11:50, among them one flat ``write_timing_model``
session and four flat probes), a determinism test of the top's timing
repair after the clock tree (four runs of ``flow/mesh/cts_repair.tcl`` on
10 threads at ``nice 19``, 12:43 to 13:20, below), and
``signoff run signoff/xp.toml --release -j 3`` on the run's build (12:26 to
13:28).

Step times
----------

From ``build/signoff/steps.txt`` and each level's ``run_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``step-xp``: the partition to GDS
     - 7,029 s
     - detailed route 5,236 s (12 threads, 21.4 GB); the final database is
       byte-identical to clean 1's
   * - ``step-signoff-xp`` (``-j 4``, beside the top's flow)
     - 2,401 s
     - SIGNOFF PASS (``xp signoff 8``, the same figures as ``xp signoff 7``)
   * - ``step-mesh``: the top to GDS
     - 7,426 s
     - clock trees 662 s and 112 s; global route 1,442 s; hold repair before
       detailed routing 127 s (644 agent inputs); detailed route 3,871 s (14
       threads, 14.6 GB); grid trim 70 s; routed hold check 55 s (no agent
       input under 5 ps, no buffer added); final database and GDS 23 s
   * - ``step-mesh-spef``
     - 308 s
     - pass
   * - ``step-signoff-mesh`` (``-j 8``)
     - 610 s
     - killed by the kernel's out-of-memory killer (exit 137) at 13:56:33
   * - ``step-bist-sim``, ``step-bist-sim-selftest``
     - 666 s, 627 s
     - pass
   * - ``step-views``
     - 752 s
     - pass
   * - ``step-scan-sim``
     - 3,142 s
     - 20 of 20 chains of the top and 8 of 8 of the partition pass
   * - ``step-reports``
     - 3,431 s
     - pass (``flat 7`` below)

   * - ``step-reports-selftest``
     - 2,026 s
     - pass
   * - ``step-views-check``
     - 868 s
     - fails on timing at SS only: in each mode two agent-output checks
       (``agent6_tx_req_flit[35]``, ``agent2_tx_req_flit[35]``, hold 5.1 ps
       better through the views than flat) over the 5 ps tolerance; FF,
       ports, GDS and M7 reserve pass (runs/handoff_views.rst, views 2)

``make signoff`` ended after 5 h 51 min 31 s with exit 2 (the killed
sign-off step and the read-back). At the top's GDS it had taken 4 h 01 min.
``step-ir-maps`` and ``step-views-check-selftest`` did not run, since they
wait for failed steps; both were run by hand on the build and pass (the
self-test fails each planted fault). ``memory.txt`` peak: 44.9 GB at
4 h 09 min (13:54:58).

Out of memory
-------------

At 13:56:33 the kernel killed the top's sign-off (its main process, 9.3 GB
resident), 610 s after it started, with 44.3 GB in use machine-wide
(``memory.txt``: 39.5 GB at 13:53:28, 44.9 GB at 13:54:58). Beside it ran
the two flat timing sessions of ``make reports`` (8.2 GB each), the
sign-off's own timing audits (three of 1.15 GB, which kept running after
their parent was killed and were stopped by hand), the views' Liberty
sessions, both whole-netlist BIST simulations and the scan simulation.
None of the side jobs above was running then. The step order of
``aea8cef`` only holds back the reports' self-test and the views' read-back,
so it did not prevent this, and it puts the read-back after the flat
timing, 1 h 47 min after the top's GDS, which alone puts the run past 5
hours. Proposed, not written or run: at most two flat timing sessions
machine-wide (one lock for all of ``make reports``, its self-test and the
read-back), the BIST and scan simulations after the top's sign-off, and the
read-back's flat tables taken from the reports' sessions.

The top's layout
----------------

The partition's database and the top's floorplan, placement and clock tree
(``cts_tree.odb``) are byte-identical to clean 1's. The top's ``cts.odb``
is not, for the second run in a row: ``optimize_mirroring`` in
``flow/mesh/cts_repair.tcl`` turned two hold buffers in the east edge's last
site column (x = 712.854 µm; ``hold13716``, ``hold9354``) the other way
from clean 1, which itself had turned eight there differently from the
fifth layout. So this is a seventh layout. Detailed routing ended with 55
markers; the grid trim took out the rail via stacks of 54 (378 vias), and
the one left names a stack that an earlier marker had already taken out.

Determinism test: ``flow/mesh/cts_repair.tcl`` was run twice more from this
run's ``cts_tree.odb`` with the flow's 10 threads, and twice with its
``optimize_mirroring`` line taken out. The two runs with it differ from each
other and from the run's own ``cts.odb`` in edge cells of that column only
(``hold13640``, ``hold14639``, ``hold9316``, ``hold9782`` among them); the
two runs without it are byte-identical. The placer's own documentation
history has a fix for this (the OpenROAD pull request "dpl: make
optimize_mirroring deterministic"); the installed release (26Q2) does not
behave so here. The top's flow is therefore not yet reproducible from run to
run, and the record of ``runs/signoff.csv`` holds the layout that was last
signed off.

Sign-off of the seventh layout
------------------------------

``signoff run signoff/mesh.toml -j 6`` on the run's build, started by hand at
14:08 after the step was killed, with the run's remaining steps raised to
an out-of-memory score of 1000 so that they, not the sign-off, would go
first (``mesh signoff 8``, 70 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout (``mesh signoff 7``)
     - Seventh layout (``mesh signoff 8``)
   * - Setup, func and bist (ps)
     - +99.1 SS, +230.2 TT, +300.6 FF
     - +98.3 SS, +229.1 TT, +301.2 FF
   * - Setup, shift at SS (ps)
     - +290.0
     - +290.2
   * - Hold, every mode (ps)
     - +3.69 SS, +2.85 TT, +2.30 FF
     - +3.68 SS, +2.85 TT, +2.30 FF
   * - Static IR drop (estimate; limit 1.8%)
     - VDD 1.27% (8.87 mV), VSS 1.30% (9.09 mV)
     - VDD 1.27% (8.87 mV), VSS 1.18% (8.23 mV)
   * - Power at TT (estimate)
     - 285.0 mW
     - 285.0 mW: top cells 13.9 mW and 8 x 33.89 mW
   * - Routing, LVS
     - pass
     - pass
   * - DRC (504 of 2,520 windows)
     - pass
     - pass (4,148 s)
   * - Record (within 2% of ``runs/signoff.csv``)
     - written by that run
     - pass, 42 of 42
   * - Verdict
     - SIGNOFF PASS, 28 checks passing
     - SIGNOFF PASS, 29 checks passing, goals included

The partition's ``--release`` run on the same build also gave SIGNOFF PASS
(62 min at ``-j 3``). The IR maps in doc/images were drawn again from
``xp signoff 8`` and ``mesh signoff 8`` (the partition's two are
byte-identical to before).

Own scripts
-----------

* ``make reports`` (3,431 s): flat timing passes in all six sections
  (``flat 7``): setup +34.5 ps at SS and +298.2 ps at FF, hold +3.7 ps at SS
  and +1.0 ps at FF, agent inputs +18.5 ps at SS and +7.1 ps at FF, shift
  setup +289.3 ps at SS; SLVT share 9.4%, 2.4% and 8.7%; utilisation 57.7%;
  M7 share 33.6% with no net in the reserve.
* ``make scan-sim`` (3,142 s): 20 of 20 chains and 8 of 8 pass.
* ``make bist-sim`` (666 s): both starts pass on all 32 macros in 948 and
  952 cycles; its self-test passes (627 s).
* ``make views`` (752 s): passes; the partition's clock pins get 38.95 ps
  at SS, 29.87 ps at TT and 25.55 ps at FF from ``BUFx12f`` trunk buffers,
  as on clean 1's layout.
* ``make xsim`` and its self-test pass.

clean 1
=======

``make signoff`` from a fresh clone with an empty ``build/`` (a link to an
empty cache folder), started at 04:00 UTC.

Commits
-------

The clone was taken at ``58b72bd``. Its tree was moved forward twice while
the partition's stages ran, before the top's flow began (06:00), and once
before the top's second sign-off run:

.. list-table::
   :header-rows: 1

   * - When
     - Commit
     - Files
     - Read by
   * - 04:20
     - ``7df1583``
     - ``runs/signoff.csv`` (the fifth layout's figures), ``flow/mesh.mk``
     - the top's sign-off; the top's flow
   * - 05:35
     - ``1413ac3``
     - ``flow/mesh.mk``, ``flow/mesh/route_incremental.tcl``: the final
       database is the trimmed one, the repair route only on request
     - the top's flow
   * - 08:23
     - ``aea8cef``
     - ``signoff/pending`` (the rows ``mesh:routing`` and ``mesh:lvs``
       removed), ``Makefile`` (step order)
     - the top's second sign-off run

No file that the partition's flow or the steps finished before 05:35 read
was changed, and the partition's rows of ``runs/signoff.csv``, which its
sign-off compares with, are the same (``git diff 58b72bd aea8cef``). The
``make`` that ran had read the ``Makefile`` of ``58b72bd``; its steps start
sub-makes, which read ``flow/mesh.mk`` when the top's flow began.

Beside the run, on the same machine: two rounds of the repair route on the
fifth layout's database (4 and 6 threads, up to 12 GB, 04:05 to 05:35,
runs/mesh_route.rst) and ``signoff run signoff/xp.toml --release -j 3``
(06:33 to 07:59).

Step times
----------

From ``build/signoff/steps.txt`` and each level's ``run_times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``step-xp``: the partition to GDS
     - 7,130 s
     - synthesis 56 s, floorplan 18 s, placement 252 s, clock tree 368 s,
       global route 528 s, detailed route 5,578 s (12 threads, 21.8 GB),
       fill 37 s, ECO 177 s, final database 106 s, GDS 10 s
   * - ``step-signoff-xp`` (``-j 4``, beside the top's flow)
     - 1,891 s
     - SIGNOFF PASS
   * - ``step-mesh``: the top to GDS
     - 6,624 s
     - partition views, floorplan and placement about 5 min; clock trees
       503 s and 110 s; global route 1,285 s; hold repair before detailed
       routing 112 s and its three flat lists; detailed route 3,493 s (14
       threads, 15.5 GB); grid trim 85 s; trunk ECO 2 s; routed hold check
       57 s and its lists (no agent input under 5 ps); final database and
       GDS 23 s
   * - ``step-mesh-spef``
     - 299 s
     - pass
   * - ``step-signoff-mesh`` (``-j 8``)
     - 463 s
     - killed by the kernel's out-of-memory killer (exit 137) at 07:57
   * - ``step-bist-sim``, ``step-bist-sim-selftest``
     - 568 s, 582 s
     - pass
   * - ``step-views``
     - 592 s
     - pass
   * - ``step-xsim``, ``step-xsim-selftest``, ``step-scan-sim-selftest``,
       ``step-ir-maps-selftest``
     - 44 s, 45 s, 87 s, 4 s
     - pass

Out of memory
-------------

At 07:57 the machine held about 40 GB in use (``build/signoff/memory.txt``
read 39.76 GB at the sample before): the top's sign-off (its main process
9.5 GB, three timing audits of 1.1 GB), three flat timing sessions of up to
7.9 GB (two of ``make reports``, one of ``make reports-selftest``), the
Liberty sessions of ``make views``, the scan and BIST simulations, and the
partition's release run. The kernel killed the sign-off's main process.
Since ``aea8cef`` the reports' self-test waits for the reports and the
views' read-back for both, so that at most two flat sessions run beside the
top's sign-off.

The top's layout
----------------

The partition's detailed route and final database are byte-identical to
the fifth layout's build, and so are the top's floorplan, placement and
clock tree. The top's ``cts.odb`` is not: ``optimize_mirroring`` flipped 8
hold buffers at x = 712.854 µm (the east edge's last site column) the other
way (``N`` and ``S`` for ``FN`` and ``FS``); the log of that stage is the
same line for line. From there the top is a new layout: global route and
its hold repair gave the same 672 buffers on 644 agent inputs, and detailed
routing ended with 64 markers (56 in the fifth layout), of which the grid
trim cleared 62 by taking out the stacks that they named (434 vias); the 2
left named stacks already taken out. The routed hold check found no agent
input under 5 ps, so no buffer was added after routing.

Sign-off
--------

``xp signoff 7`` is the run's own ``step-signoff-xp``: SIGNOFF PASS, 28
checks passing, with the same figures as ``xp signoff 6`` (setup +7.0 ps at
SS, +88.7 ps at TT, +124.9 ps at FF; hold +3.1, +5.3 and +4.3 ps; shift
setup +8,940 ps at SS; 33.89 mW; IR VDD 0.42% and VSS 0.41%; every figure
within the record of ``runs/signoff.csv``). ``signoff run signoff/xp.toml
--release -j 3`` on the same build also gave SIGNOFF PASS.

The top's sign-off was run twice more on the run's build. The first start
(08:00, ``-j 6``) was stopped after its routing and LVS checks had passed
and failed only because the pending rows of the fifth layout's short found
nothing to stand for; those rows were taken out (``aea8cef``). The second,
``signoff run signoff/mesh.toml --record -j 6`` from 08:24
(``mesh signoff 7``, 66 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layout (``mesh signoff 6``)
     - Clean run's layout (``mesh signoff 7``)
   * - Setup, func and bist (ps)
     - +96.4 SS, +228.9 TT, +301.0 FF
     - +99.1 SS, +230.2 TT, +300.6 FF
   * - Setup, shift at SS (ps)
     - +287.6
     - +290.0
   * - Hold, every mode (ps)
     - +3.69 SS, +2.85 TT, +2.30 FF
     - +3.69 SS, +2.85 TT, +2.30 FF
   * - Static IR drop (estimate; limit 1.8%)
     - VDD 1.36%, VSS 1.18%
     - VDD 1.27% (8.87 mV), VSS 1.30% (9.09 mV)
   * - Power at TT (estimate)
     - 285.0 mW
     - 285.0 mW: top cells 13.9 mW and 8 x 33.89 mW
   * - Routing, LVS
     - fail: one short, VSS to ``net18568``
     - pass
   * - DRC (504 of 2,520 windows)
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL (routing, LVS)
     - SIGNOFF PASS, 28 checks passing, goals included

Own scripts
-----------

On the run's build, all inside ``make signoff``:

* ``make reports`` (3,190 s): flat timing passes in all six sections
  (``flat 6``): setup +34.5 ps at SS and +297.6 ps at FF, hold +3.7 ps at
  SS and +1.6 ps at FF, agent inputs (partition pins from the top's ports)
  +18.5 ps at SS and +6.3 ps at FF, shift setup +289.5 ps at SS; the clock
  report, SLVT share (``xp`` 9.4%, ``mesh`` 2.4%, whole design 8.7%),
  utilisation (57.7% and 87.0%), hop latency (2 and 6 cycles) and M7 share
  (33.6% reserved, no net in the reserve) pass. ``make reports-selftest``
  passes (3,033 s).
* ``make scan-sim`` (2,932 s): 20 of 20 chains of the top with the
  partition's netlist, 18,264 shift cycles, and 8 of 8 of the partition,
  4,566 cycles; its self-test fails the swapped link as it should.
* ``make bist-sim`` (568 s): from APB and from the pin, all 32 macros pass
  in 948 and 952 cycles; the planted stuck bit sets result bit 22 alone, in
  both starts. Its self-test passes.
* ``make views`` (592 s) passes; ``make views-check`` (808 s) fails as
  before on agent ports only (hold through the view up to 9.2 ps better than
  flat at SS in shift, 2,429 port checks over 5 ps; pending), and so make
  did not start its self-test, which was run after and fails each planted
  fault.
* ``make xsim`` and its self-test pass; ``make ir-maps`` needs the top's
  sign-off and was run by hand after ``mesh signoff 7``, with the maps in
  doc/images.

Memory and time
---------------

``make signoff`` took 5 h 00 min 51 s of wall time and exited with an
error (the killed sign-off step and the views' read-back). Its largest
process was the partition's detailed route (21.8 GB). ``memory.txt`` read
its peak, 44.6 GB machine-wide, at 4 h 06 min (08:06), when the first
restart of the top's sign-off ran beside the three flat sessions; before
the kill it read 39.8 GB (07:57). Both figures include the side jobs listed
above.

The critical path was the partition to GDS (1 h 59 min) and the top to GDS
(1 h 50 min), 3 h 49 min, followed by the top's sign-off (66
min when run again at ``-j 6``). A run in which the sign-off is not killed
would so take about 4 h 55 min on this machine; the 5-hour aim holds only if the
top's sign-off keeps to about an hour beside the other steps.
