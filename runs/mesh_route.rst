mesh tracks, scan joins and detailed route
==========================================

These runs follow ``runs/mesh_clock_route.rst``. Each stage ran through
``flow/mesh.mk``, on 4 threads up to global route and on 6 for detailed
route. The top's layout was built while the partition was being rerun: its
abstract came from the new partition floorplan (the pins are fixed there;
``write_abstract_lef -bloat_occupied_layers`` gives the same obstructions as
on the routed partition), and its timing views from the previous partition
run's final database. Sign-off reads views written from the new final
database.

Tracks for the mirrored row
---------------------------

The first detailed route stopped at 30,063 markers because a mirrored
partition's M4 and M6 pins could not both lie on the top's tracks. The
condition is derived in ``doc/spec.rst`` (Tracks for the mirrored row): with
the same track offsets at both levels, M4 (48 nm pitch) and M6 (64 nm pitch)
pins stay on track in both orientations only if the two offsets are equal
modulo 8 nm. The kit's are 12 and 16 nm. ``flow/common/tracks.tcl`` now puts
the M6 tracks at 20 nm at both levels, and the south row's top edge at
168 nm past a multiple of 0.192 µm (165.864 µm; the horizontal channel is
11.928 µm).

On the new top floorplan all 18,592 partition pin shapes lie on the top's
tracks (probe over every instance pin), and the floorplan check's new item
``pins on track`` passes on the partition and fails on the case that moves
M6 back to the kit's tracks.

Long scan joins
---------------

The clock tree came out as before (top registers 656.4 ps at SS against the
partitions' 657.0, and 421.5 against 423.2 ps at FF). Global route of the
first tree-repair run read:

.. code-block:: text

   Before repair:
   worst slack max -956.55
   ...
   -146.97 u_edge3.mem_tx_dat_flit[6] -> u_edge1.u_relay_rsp.xp_flit[10]/SI
   u_edge1.u_relay_rsp.xp_flit[10]$_DFF_P_/SI  320.00  837.44 -517.44 (VIOLATED)

The failing joins crossed the die: the 16 row-chain returns from the east
partitions to the ``scan_out`` pins on the west edge, and the top chains'
joins between the east and west edge logic. Their buffers stood at
x = 183, 362 and 528 µm and y = 253.5 µm, in the vertical channels at the
middle of the north row, between buffers in the horizontal channel at
y = 175.5 µm: repair had buffered Steiner routes over the partitions, where no
cell can stand, and the legaliser moved those buffers into the nearest
channel, so each route zigzagged 78 µm up and down between them, with one
stretch of 257 µm unbuffered.

``flow/mesh/scan_repeaters.tcl`` (tree repair stage) takes every scan join
longer than 250 µm, removes the buffers that serve only it, and puts
dont_touch repeaters along three legs: driver to a lane in the horizontal
channel, along the lane, lane to load. The first repeater is a BUFx4 beside
the driver, the rest BUFx12f. Trials at placement parasitics and then at
global route:

.. list-table::
   :header-rows: 1

   * - Repeaters
     - Worst scan_out slack (ps)
   * - BUFx4 every 80 µm (placement)
     - -95.6
   * - BUFx8 every 100 to 120 µm (placement)
     - -28 to -34
   * - BUFx12f every 120 µm (placement)
     - +18.4
   * - BUFx12f every 100 µm, last stage 123 µm (global route)
     - -94.9
   * - BUFx12f at most 60 µm apart, BUFx4 first (global route)
     - -60.7

With 20 joins and 236 repeaters the global route has no overflow, and all
the remaining misses are ``scan_out`` ports. A stage costs about 44 ps per
60 µm at SS, so 620 µm take about 500 ps, and the partition's own arc from
``clk`` to ``scan_out`` is 468 to 498 ps; together they exceed the 400 ps
outside budget at the core clock by up to 61 ps. ``scan_out`` has no
receiver outside shift mode (``doc/interface.rst``, Top ports), so
``func.sdc`` and ``bist.sdc`` now take its setup out
(``set_false_path -setup``) and keep its hold; shift mode times it against
its budget at 100 MHz. The flow's own constraints still time it at the core
clock, so the flow's reports keep showing these misses.

Global route, final tree-repair run (``build/mesh/reports/grt_*``, flow
constraints): setup -60.7 ps (TNS -246.5 ps, all ``scan_out``), hold
-0.25 ps, no overflow (10.1% of the resources).

Detailed route
--------------

The first detailed route of this database (6 threads, beside the
partition's detailed route on 8) converged quickly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11494.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2806.    (1)
   [INFO DRT-0199]   Number of violations = 2019.    (2)
   ...
   [INFO DRT-0199]   Number of violations = 36.      (5)
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 70% with 36 violations.
       elapsed time = 00:08:03, memory = 25538.39 (MB).

In the stubborn-tiles iteration its memory rose from 10 to 30 GB, and with
the partition's router beside it the machine ran out: the kernel killed it
(``Out of memory: Killed process ... (openroad.bin) anon-rss:30526988kB``).
Against the previous database's 30,063 markers after one pass, the tracks
fix took the first pass to 11,494 and the fifth to 36. The route was started
again on 8 threads.

The second route (8 threads) gave the same counts for its first passes and
went on: 11,494, 2,806, 2,019, 80, 36, 36, 11, 11, 10, 10, 10, 6, 6, then 5
by the 17th iteration, at about 2.5 minutes and a few hundred MB more each,
with 34 GB resident. Its reports (``route_drc.rpt-10``, ``-15``) name only
metal spacing between signal wires and the grid's own shapes at the die
edges: VSS on M3 beside the east and west margin logic (x = 13 and 704 µm)
and VDD on M5 beside agent pins on the north and south edges. The router
cannot move those shapes, and would have run to its 64th iteration, about two
more hours. It was stopped, and the route now ends after its eighth
iteration (``-droute_end_iter 8``, 11 markers on this database).

Third route (8 threads, ``-droute_end_iter 8``): 11,494, 2,806, 2,019, 80,
36, 36, 11, 11 and 10 markers, 68 minutes, 33.9 GB peak, 315,756 µm of wire
and 379,614 vias. The 10 left are all metal spacing to the grid's shapes:
six on M3 between VSS and scan-repeater or edge-logic nets in the east and
west margins (x = 12.9 to 13.1 µm and 704.2 to 704.4 µm), and four on M5
between VDD and agent pins at the north and south die edges
(``agent0_tx_rsp_flit[11]``, ``agent0_rx_dat_flit[122]``,
``agent2_tx_rsp_flit[11]``, ``agent4_rx_dat_flit[122]``,
``agent6_rx_dat_flit[122]``). The cause in the top's grid script (straps or
rails that reach the margins and pin rows) is not found yet.

The final stage then wrote ``final.odb``, ``final.def`` and ``final.v``, and
the stream-out merged the partition's GDS into ``final.gds``. The stream-out
rule had never run before: KLayout cannot tell the format of ``final.gds.part``
(``Cannot determine format from filename in Layout.write``), so the rule now
writes ``final.part.gds`` and renames it.

Views for sign-off
------------------

The partition's final database (after its ECO) gave new views, one corner a
session. The abstract is the same as the early one, line for line. The
register mean arrival fell from 273.5 to 257.8 ps at SS and from 168.5 to
159.4 ps at FF, so the top's registers, balanced to the old figures, now
stand about 16 ps (SS) and 9 ps (FF) after the partitions' registers.

Whole sign-off of the routed top
--------------------------------

First ``signoff run signoff/mesh.toml`` (``-j 8``) on the final database and
GDS of commit ``fb5e940`` (the database of route 4, with the final stage's
supply fix), with the views of the partition's final database. An earlier
start was stopped after two checks: the scan repeaters' 472 supply pins were
on no net (``global_connect`` skips dont_touch instances) and
``apb_pprot`` was an unlisted unread input; both are fixed. The run ended
SIGNOFF FAIL. Most of the failing checks failed only on pending rows written
before the top was routed ("nothing fails under the pending row"), so these
checks pass on the routed top: structure, grid, equiv, parasitics, macros,
electrical, corners, rtl, lvs, exceptions, clocks, constrained, sdc. The
rows have been taken out. Also passing: lock, size, placement, design,
bench, coverage (100% lines, 99.6% branches), mutants (86.7%, control 90%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func and bist
     - +90.7 ps at SS, +225.9 ps at TT, +297.5 ps at FF
   * - Setup WNS, shift
     - +206.0 ps at SS
   * - Hold WNS, every mode
     - -3.37 ps at FF (4 endpoints, scan_in[18] to scan inputs of
       ``u_edge1``), +2.8 ps at SS, +2.3 ps at TT (open)
   * - Clock latency, skew, port skew at SS
     - 614 ps, 81 ps, 45 ps; clock pin slew 52.2 ps at TT (limit 60)
   * - Router markers
     - 10 (open)
   * - DRC
     - 24,626 V6.S.1-2-3 markers in the top grid's V6 arrays (open)
   * - Crossings
     - 70 in func and 69 in bist with no ``[[crossing]]`` entry (open)
   * - Gate-level bench, synthesised top
     - every run fails from seed 2 on the assertion in ``xp_alloc.sv:127`` in
       ``u_xp2`` at 1,000 ps (open, cause not confirmed)
   * - Utilisation, placed cells
     - 86.9% (partitions included), 39,977; 20,764 logic cells of its own

Power and IR stopped on the configuration: ``[power] macro_mw`` named the
SRAM, which is no macro of the top's layout. Each partition now counts with
its own run's power, and ``--only power,ir`` (``--out
build/signoff/mesh-power``) gave 271.8 mW in all at TT, and static drop
VDD 3.72% (worst at ``u_xp1``) and VSS 27.0% (worst at the port buffer
``output7489`` in the top row by the north edge), against 1.8% (open).

Flat timing (``make flat-timing``, both final netlists with each copy's
sign-off SPEF): func setup +40.2 ps and hold +2.8 ps at SS; at FF setup
+293.4 ps and hold -13.8 ps (TNS -577.9 ps), on partition-to-edge paths
(``u_xp0/u_out_w`` to ``u_edge0``, 88 endpoints) and agent ports into the
partitions (38). The top was balanced to the previous partition's register
arrival (168.5 ps at FF); the final partition's is 159.4 ps, so its
registers launch about 9 ps earlier than the top's tree assumes. Shift mode
at SS: setup +194.8 ps, hold +12.9 ps.

Second layout of the top: grid fixes and the final views
--------------------------------------------------------

Diagnosis from the first whole run's reports (database of ``fb5e940``):

- DRC, 24,626 V6.S.1-2-3 markers: all in the V6 arrays of the stacks that
  join the M1/M2 rails to the M7 straps. ``add_pdn_connect -layers {M2 M7}``
  had no ``-cut_pitch``, unlike the grid's other connections, so pdngen
  packed its V6 cuts 34 nm apart (the deck wants 45).
- IR, VSS 27.0%: the 6,254 pins over the limit were, apart from the
  partitions, in the first and last rows (y = 0.27 and 343.71 µm, 189 mV).
  A query of the floorplan database found no via on the two outermost
  rails, both VSS: pdngen puts none on a rail that lies on the core's edge.
- IR at the partitions, 26 mV (3.7%) on both nets: the solver's current file
  shows each partition's current entering its M6 supply pins at the
  partition's middle (x = 273.276 µm for ``u_xp1``) and running 17 to 18 µm
  along each 0.288 µm pin to the nearest M7 strap (0.9 mA a pin on the
  segment from 273.276 to 291.056 µm). With a strap pair every fifth of the
  column pitch, the pairs stood half a period either side of every
  partition's middle. The M8/M9 mesh (1.6 µm straps, one of each net every
  10 µm) carried up to 3 mA a segment near the feed points, and its phase
  gave VDD 252 feed points and VSS 126.
- Router markers, 10: every one names a supply net and a via of a rail
  stack (M3 pieces beside the margin logic, M5 pieces beside agent pins on
  the outermost VDD rails).

Fixes in ``flow/mesh/pdn.tcl``, ``flow/mesh/floorplan.tcl`` and the new
stage ``flow/mesh/grid_trim.tcl`` (commit ``a9f3952``):

- ``-cut_pitch {0.078 0.078}`` on the rail stacks.
- The M7 strap period is a sixth of the column pitch (28.8 µm), which puts a
  pair in every channel centre and over every partition's middle; the straps
  take 4.0% of the M7 tracks and the reserved bands 33.4%.
- M8 and M9: a strap of each net every 5 µm, 1.5 µm wide with 1 µm between
  (the deck's largest width is 2 µm and its spacing beside wide metal 1 µm),
  phased to the bump grid so that three straps of its own net lie under
  every pad: 378 feed points on each net (``signoff/mesh.power.toml``,
  regenerated by ``make mesh-bumps-update``).
- The rows on the core's edge are taken out, so that every rail gets its
  vias.
- After detailed routing, ``grid_trim.tcl`` reads the router's report and
  takes out the rail stacks that its markers name (one stack of the many on
  each rail). On the first routed database it took out 10 stacks (50 vias)
  and left no marker unexplained.

The top was then rebuilt from its floorplan with the final partition's views
(``make build/mesh/route.odb MESH_XP_ODB=build/xp/final.odb``, 8 threads),
so that its clock tree is balanced to the final register arrival (159.4 ps
at FF, 257.8 ps at SS). Global route: no overflow, 372,851 µm; the only
setup misses in the flow's own constraints are the scan outputs, which the
sign-off modes exclude (``func.sdc``).

Detailed route (8 threads, ``-droute_end_iter 8``): 12,174, 2,993, 2,403,
131, 52, 42, 42 and 14 markers, 90 minutes, 38.0 GB peak. All 14 name a
supply net and a rail via stack: VDD stacks on the outermost VDD rails
(y = 0.54 and 343.44 µm) beside agent pins, which the denser M7 straps now
meet more often, and VSS stacks in the east and west margins.

The first grid trim took out all 14 stacks. The whole sign-off run started
on that database was stopped after its grid check: 319 VSS pins were cut off
(the rails stop at the partitions, so some rail pieces in the margins have
a single stack) and 16 M5 patches of the removed VDD stacks were left
floating. The trim now keeps the only stack of a rail piece, and removes a
stack's patches with its vias: 9 stacks and 63 shapes out, 5 markers kept
(commit ``4c99daf``).

Whole sign-off run of the second layout
---------------------------------------

``signoff run signoff/mesh.toml -j 12 --record`` on the final database of
commit ``4c99daf`` (``make mesh-final MESH_XP_ODB=build/xp/final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``fb5e940``)
     - Second layout (``4c99daf``)
   * - Setup WNS, func and bist
     - +90.7 ps SS, +225.9 TT, +297.5 FF
     - +115.5 ps SS, +246.8 TT, +314.4 FF
   * - Setup WNS, shift
     - +206.0 ps SS
     - +263.1 ps SS
   * - Hold WNS, every mode
     - -3.37 ps FF (4 endpoints), +2.3 TT, +2.8 SS
     - -19.2 ps FF (628 endpoints), -6.3 TT (12), +4.1 SS
   * - Router markers (sign-off's own check)
     - 10
     - 5
   * - Static IR drop (limit 1.8%)
     - VDD 3.72%, VSS 27.0%
     - VDD 4.67%, VSS 2.13%
   * - Crossings
     - 70 (func) and 69 (bist) unlisted
     - pass
   * - Grid, electrical, LVS, equivalence
     - pass
     - pass

IR: the VSS drop fell from 27.0% to 2.13% (no unfed rows, partitions no
longer the worst points). The worst VDD point is now the port buffer
``output6371`` at (645.7, 0.54) µm on the outermost VDD rail, 2.5 µm from the
stack at x = 648.176 µm that the trim took out: the trim trades router
markers for drop on that rail. The worst VSS point is the north row of port
buffers (``output7188``, y = 343.17 µm), fed over the rail from straps
28.8 µm apart. Both call for grid work at the die edges in the next layout:
M7 straps clear of the agent pins, so that no stack needs to come out, and
closer feeds in the north and south margins, where the port buffers sit.

Hold: the misses are agent inputs to partition pins (``agent0_tx_rsp_credit[0]``
to ``u_xp0``, -19.2 ps at FF). Port budgets count from the top's registers,
which the register spine clocks at 343 ps at FF against 266.5 ps at the
partition's clock pin. The flow's report at global route gave the same spine
buffers 28 to 33 ps each at FF; sign-off's extraction gives 19 to 23 ps, so
the spine is faster against the trunk than the tree's balance assumed, and
the flow's hold repair saw +0.84 ps. Not fixed: it needs a hold ECO on the
routed database, or the balance taken from extracted parasitics.

Further results of that run: DRC passes (no marker in the judged rules on
the 504 of 2,520 windows that the tool drew), LVS, grid, crossings,
electrical, equivalence, bench, coverage and mutants pass; power 271.8 mW at
TT (estimate: partitions with their SRAMs at 3 mW). New failure: clock pin
slew 99.9 ps at TT (limit 60) at 9 pins, all on the leaf net
``clknet_leaf_55_clk_tap_east_net_regs``, whose BUFx8 drives 21 sinks spread
over 160 µm of the 3 µm east margin (y = 93 to 252 µm). The verdict was
SIGNOFF FAIL: besides the open items, the pending rows for DRC and the
record no longer had anything to hold and were removed. ``runs/signoff.csv``
holds the run's figures.

Flat timing of the second layout (``make flat-timing``, both final netlists,
each copy's sign-off SPEF): func at SS setup +40.1 ps, hold +4.1 ps; func at
FF setup +284.7 ps, hold -13.9 ps (TNS -210.5 ps, 72 paths, all agent ports
to partition pins); shift at SS +212.4 / +17.3 ps; shift at FF +547.9 /
-5.4 ps (TNS -17.6 ps); bist equals func. ``make clock-report`` fails at FF: the partitions' registers are
clocked 31.3 ps from the top's, against the report's bar of 10 ps, which is
the hold miss above seen from the clock side.

Scan shift simulation of the final netlists (``make scan-sim-mesh``, the
top's and the partition's ``final.v``): all 20 chains pass, 18,264 shift
cycles. It first stopped on two faults of its own script, both fixed in
``4c99daf``: no model for the SLVT clock gate that repair had picked, and
both netlists copied to the same file name.

Third layout of the top: rail rows, strap pitch, clock estimates, trunk spacing
-------------------------------------------------------------------------------

Causes found in the second layout's sign-off (final database and SPEF of
``4c99daf``), and the fixes (commit ``4ba9c06``):

- Router markers and the worst VDD drop: the outermost rail was VDD, 0.54 µm
  from the die edge and 0.14 µm past the ends of the agent pins, and the M3
  and M5 patches of its via stacks stood beside the pins. The floorplan now
  takes out the first two rows at the north and south core edges, so that the
  outermost rail is VSS, 0.41 µm past the pins' ends.
- VSS drop in the margins: the north row of port buffers hung on rail
  segments between stacks 28.8 µm apart. The M7 strap period is now a twelfth
  of the column pitch (14.4 µm), which keeps a pair over every channel
  centre and every partition's middle. The floorplan log reads: M7 straps
  7.9% of the tracks, reserved bands 33.1% (50 bands of 4.8 µm).
- Clock balance: the flow's balance of the top's registers against the
  partitions had used placement estimates with M5's RC (19 Ω/µm,
  0.172 fF/µm). Measured on the second layout's final database in the same
  units as the balance (mean of the early and late rising arrival), the
  signoff SPEF put the margin registers 63 ps (SS) and 41 ps (FF) earlier
  than that estimate. The extracted clock wires average 0.148 fF/µm, and
  the long trunk and spine wires without neighbours 0.08 to 0.10 fF/µm.
  With 0.130 fF/µm and M5's resistance, the estimate on that same database
  gives the margin registers and the east trunk's partition pins within
  6 ps of the extraction at both corners, and the channel registers 8 to
  12 ps early. The clock stages now use that RC (``set_clock_wire_rc`` in
  ``flow/mesh/setup.tcl``).
- Trunk balance: the west trunk's M4 wires carried 0.177 fF/µm extracted
  against 0.092 on the east trunk (``clk_trunk_west_2_net`` and
  ``clk_trunk_east_2_net``, 173 µm each), because signal wires ran beside
  the west one: the west partitions' clock pins came 26 ps (FF) to 37 ps (SS)
  after the east ones. The feed, trunk, spine, tap and delay-chain nets now
  have a non-default rule with twice the spacing on M4 to M7 (59 nets).
- Clock pin slew: the tree builder had put stray sinks in a 21-sink cluster
  whose BUFx8 drove 160 µm of the east margin. After the tree is built, a
  sink more than 40 µm from its leaf buffer moves to the nearest leaf buffer
  of the same tree that is at most half as far: 37 sinks moved.

At the clock tree stage, the flow's balance now reads: top registers 0.6 ps
(SS) and 4.0 ps (FF) before the partitions' registers, partition pin spread
1.3 ps. Global route: no overflow; the setup misses in the flow's own
constraints are again the scan outputs alone (-60.0 ps, excluded from the
sign-off modes); hold repair inserted 7,815 buffers at the clock tree stage
(3,188 endpoints, the worst -78.6 ps from a memory link input to a register
of the east margin) and 459 at global route.

Detailed route (8 threads, ``-droute_end_iter 8``): 11,842, 2,913, 28, 20,
20, 5, 5 and 5 markers; 89 minutes, 29.2 GB peak (38.0 GB in the second
layout). The 5 left are M3 spacing between VSS rail via stacks and signal
nets in the east margin (x = 704.0 to 704.3 µm); each stack is the only VSS
stack on its rail piece, which runs 12 µm from the partitions' halo to the
core edge, so the grid trim keeps all five. No marker is left beside the
agent pins. A routing ECO that took the wires of the 5 signal nets out and
ran the detailed router again on the routed database re-ran track
assignment for every net (168,710 vertical wires) and was stopped in its
first iteration, with the partition's detailed route beside it; the
command's options list no incremental mode.

Whole sign-off run of the third layout
--------------------------------------

``signoff run signoff/mesh.toml -j 6 --record`` on the final database of
commit ``4ba9c06`` (the partition's fourth run, as before): SIGNOFF FAIL,
23 checks pass. The only failed item is the pending row for clock pin slew,
which nothing fails under any more (the row is removed); open: gatesim,
routing, IR, slack, levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout (``4c99daf``)
     - Third layout (``4ba9c06``)
   * - Setup WNS, func and bist
     - +115.5 ps SS, +246.8 TT, +314.4 FF
     - +126.9 ps SS, +267.0 TT, +326.8 FF
   * - Setup WNS, shift
     - +263.1 ps SS
     - +258.5 ps SS
   * - Hold WNS, every mode
     - -19.2 ps FF (628 endpoints), -6.3 TT (12), +4.1 SS
     - -10.7 ps FF (211 endpoints, TNS -0.50 ns), -4.2 TT (1), +1.4 SS
   * - Where hold misses
     - agent inputs to the partitions' pins
     - memory link and scan inputs to registers of the west margin
       (``scan_in[18]``, ``mem1_rx_*`` to ``u_edge1``)
   * - Clock pin slew at TT (limit 60 ps)
     - 99.9 ps (9 pins)
     - 45.6 ps, none over
   * - Router markers
     - 5
     - 5
   * - Static IR drop (limit 1.8%)
     - VDD 4.67%, VSS 2.13%
     - VDD 2.07%, VSS 1.59%
   * - Power at TT, workload (estimate)
     - 271.8 mW
     - 271.6 mW
   * - DRC, LVS, grid, crossings, electrical, equivalence, bench, coverage,
       mutants
     - pass
     - pass

Hold: the agent-input misses are gone, since the top's registers now
stand where the partitions' do. What is left lies between link and scan
inputs and the margin registers that capture them: the port budgets count
from the register nearest the mean arrival (a register behind a clock gate
at 343 ps, early, at FF), and the capturing registers of the west margin
hang on a deeper branch (396 ps, late). The flow's hold repair at global
route read those paths at its +5 ps margin; extracted they read down to
-10.7 ps, as the clock nets' global-route estimate (the platform's layer RC,
0.189 fF/µm on M4) is slower than the extraction. The worst input already
carries four BUFx2 hold buffers in the slowest flavour, so flavour swaps
cannot add delay, and an inserting ECO needs the rerouting that stopped
above. Next: a hold margin at global route that covers the 16 ps gap.

IR: the worst VDD point is the clock leaf buffer
``clkbuf_leaf_12_clk_tap_west_net_regs`` at (0.864, 247.32) µm. The west
margin's rails run from the die edge to the first M7 VDD strap at
x = 14.58 µm (VSS at 13.03 µm) and are fed from that side alone; at the east
edge the last straps stand 7.9 µm (VDD) and 9.5 µm (VSS) from the die
edge. Next: a strap pair beside each die edge, clear of the reserved bands.

Clock and flat timing of the third layout (``make reports``, both final
netlists, each level's sign-off SPEF; the partition is its fourth run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout
   * - Partition clock pin spread, SS / FF (bar 10 ps)
     - 36.8 / 28.5 ps
     - 6.8 / 6.2 ps
   * - Partitions' register mean after the top's, SS / FF
     - 44.8 / 31.3 ps
     - 6.4 / 3.9 ps
   * - Flat skew, SS / FF
     - 153.1 / 112.0 ps
     - 122.8 / 89.6 ps
   * - Flat func, SS: setup / hold
     - +40.1 / +4.1 ps
     - +40.2 / +1.4 ps
   * - Flat func, FF: setup / hold
     - +284.7 / -13.9 ps (72 port-to-partition paths)
     - +322.9 / -8.1 ps (TNS -134.7 ps; through partition pins -0.8 ps on
       2 partition-to-edge paths, inside the partitions +2.6 ps)
   * - Flat shift, SS / FF hold
     - +17.3 / -5.4 ps
     - +18.7 / -0.8 ps

Both reports now fail on a check of their own: 297 drivers without
parasitics in every section. The list (``report_parasitic_annotation
-report_unannotated`` in a copy of the script) holds 285 dummy loads of the
clock tree (``clkload*``, whose outputs drive nothing), one leaf buffer that
the stray-sink step left without sinks (``clkbuf_leaf_11_clk_tap_west_net``),
three unused APB inputs (``apb_pprot``) and a tie cell in each partition.
None of them drives a load. The check counts drivers without asking
whether any load sees them; that is a weakness of the script, listed
in ``signoff/pending`` with the figures; the script is not changed yet.
The empty leaf buffer is a fault of the stray-sink step, which should take
out a leaf that it empties.

SLVT share (``make slvt-share``): the top 2.7%, the whole design 8.8%;
utilisation of the top 86.9%.

M7 share (``make m7-share``) fails on this layout: the chip's reservation
holds 3,694 of 11,152 tracks, 33.1%, under a third. ``pdn.tcl`` sizes every
band as a third of the tracks over the band count (75 tracks, 4.8 µm); with
the strap period at 14.4 µm there are 50 bands and the last is cut at the
die edge, which the sizing does not count (33.4% with 28.8 µm). Grid straps
take 8.8%, signal wires 0.0%, and 58.1% is free. Hop latency (``make
hop-latency``) passes: 2 cycles narrow and 6 data per crosspoint.

Fourth layout of the top: edge straps, band sizing, hold reference
------------------------------------------------------------------

The third layout's sign-off and reports left five items, and this layout
(built on the partition's fifth run with its ECO, ``07fd6b0``) carries a fix
for each:

- IR: an M7 strap pair now stands 1.5 µm inside each die edge (VSS at
  1.44 µm and VDD at 2.99 µm in the west, VSS at 709.64 µm and VDD at
  711.19 µm in the east), clear of the reserved bands, so that the margins'
  rails are fed from both ends.
- Router markers: the same east pair gives each rail piece of the east
  margin a second via stack, so that the grid trim may take out a stack
  that a marker names.
- M7 reservation: each band grows by a track until the bands, the last one
  cut at the die edge, hold a third of the tracks. The floorplan reads
  3,743 of 11,152 tracks (33.6%) in 50 bands of 4.864 µm.
- Hold on link and scan inputs: ``flow/mesh/grt.tcl`` read the SDC before
  the global-route parasitics, so ``at_mean_arrival`` picked its reference
  register from arrivals without wires, and sign-off, which reads the SDC
  after the SPEF, picked another. The SDC is now read after the parasitics,
  and hold is repaired to 10 ps. A first try that kept the old order and
  raised the margin to 20 ps flagged 8,735 endpoints and was stopped.
- A leaf clock buffer that the stray-sink step empties is removed with its
  dummy loads (none was emptied in this layout).

The partition's timing ECO changed which of its registers sits nearest the
mean arrival, so its views were written again from its final database, one
corner per session.

Results of the fourth layout
----------------------------

Built by ``make mesh-final MESH_XP_ODB=build/xp/final.odb`` at 10 threads
(sources of ``d6334bc``) on the rebuilt partition, with views written from its
final database, one corner per session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - partition clock pins spread 2.2 ps at SS and 2.1 ps at FF; partition
       insertion 266.5 ps (SS) and 163.2 ps (FF); top registers' mean
       arrival 596.7 ps against the partitions' 603.9 ps at SS, 377.6 against
       384.5 ps at FF; 23 stray sinks moved, no leaf buffer emptied; 7,652
       hold buffers in the clock-tree repair, setup -9.44 ps and hold
       +3.46 ps after it (flow constraints)
   * - Global route
     - no overflow, 368,481 µm; before repair setup -46.5 ps (``scan_out``
       only, which the flow's SDC times at the functional period) and hold
       -14.2 ps; 4,062 hold buffers, hold +4.25 ps after, 87% utilisation
   * - Detailed route
     - 15,976, 5,072, 4,562, 499, 191, 97, 70, 59, 59 markers; 80 minutes
       on 10 threads, 13.7 GB peak; 326,748 µm of wire, 403,368 vias
   * - Grid trim
     - 58 of the 59 markers at rail via stacks, most of them at the new
       edge straps (25 at the east VSS strap at x = 709.914 µm, 9 at the
       west one at 1.716 µm); 406 vias taken out; 1 marker left, on M3
       beside the east VSS strap where no VSS rail via stands

The edge straps fixed the drop that they were for and brought the router
markers: the via stacks that join every margin rail to them stand 1.5 µm
from the die edge, where the margins' port buffers reach their pins.

``signoff run signoff/mesh.toml --only parasitics,slack,ir -j 4 --out
build/signoff/mesh.quick`` on this final database (10 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout (``4ba9c06``)
     - Fourth layout
   * - Setup, func and bist
     - +126.9 ps SS
     - +97.1 ps SS, +229.5 TT, +301.8 FF (``mem3_rx_dat_flit[78]`` into
       ``u_edge3``)
   * - Setup, shift
     - met
     - +282.7 ps SS, +480.2 TT, +591.8 FF
   * - Hold, every mode
     - -10.7 ps FF (211 endpoints), -4.2 ps TT
     - +2.6 ps SS, +2.2 ps TT, -2.7 ps FF (10 of 24,079 endpoints, TNS
       -9.6 ps)
   * - Static IR drop (limit 1.8%; estimate, SRAMs at 3 mW)
     - VDD 2.07%, VSS 1.59%
     - VDD 1.18% (8.2 mV at ``output5551``, 94.7 µm, 1.1 µm), VSS 1.60%
       (11.2 mV at a column clock buffer); both pass
   * - Parasitics
     - every loaded net
     - 0 of 54,551 loaded nets without parasitics

The ten hold misses at FF are agent inputs that pass the top through one
input buffer (``input2201``, ``BUFx2`` in RVT, the slowest flavour) to a
partition pin: ``agent1_rx_dat_flit[112]`` arrives 352.8 ps after the edge
against 355.5 ps required, with the partition view's 119.4 ps of hold at
its pin. The input delay counts from the reference register
``u_edge2.xp_tx_dat_flit[143]``, whose clock arrives at 339.3 ps at FF
against the top registers' mean of 377.6 ps. A flavour swap cannot add
delay to an RVT buffer, so these need a hold buffer (a routing ECO) or a
reference register nearer the mean at FF.

Whole sign-off of the fourth layout
-----------------------------------

``signoff run signoff/mesh.toml --record -j 8`` on the final database of
``d6334bc`` (before the trunk ECO below), 55 minutes: **SIGNOFF OPEN**, 28
checks pass and only ``slack`` is open, on the pending row for hold at FF.
A first start at ``-j 10`` beside four flat-timing sessions was killed by
the kernel's out-of-memory killer (a DRC worker at 11 GB) after 3 minutes
and was started again alone. A start before it was stopped on purpose
after its first groups, because the partial run had shown the pending
rows for routing and IR to be stale (both checks pass); the rows were
removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout (``4ba9c06``)
     - Fourth layout (``d6334bc``)
   * - Verdict
     - SIGNOFF FAIL (a stale pending row), 23 checks passing
     - SIGNOFF OPEN, 28 checks passing, slack open
   * - Setup WNS / hold WNS
     - +126.9 ps SS / -10.7 ps FF
     - +97.1 ps SS / -2.7 ps FF (10 endpoints; SS +2.6, TT +2.2)
   * - Routing, DRC, LVS
     - 5 router markers; DRC and LVS pass
     - routing passes; DRC passes (504 of 2,520 windows drawn by the
       tool, 545,163 markers in 19 rules that stock blocks break too, not
       judged); LVS passes (metal and vias traced to the cells' pins)
   * - Static IR drop (estimate)
     - VDD 2.07%, VSS 1.59%
     - passes, VDD 1.18%, VSS 1.60%
   * - Power at TT, workload (estimate)
     - 271.6 mW
     - 270.4 mW, each partition at its own run's 32.15 mW
   * - Cell area, wire
     - 5,307.8 µm², 309,213 µm
     - 5,557.4 µm², 326,749 µm
   * - Bench, mutants, coverage, gate-level bench, equivalence, levels
     - pass (levels failed on the partition's OPEN run)
     - pass


Reports of the fourth layout
----------------------------

``make flat-timing clock-report REPORT_THREADS=4
REPORT_MESH_SPEF_DIR=build/signoff/mesh.quick/parasitics`` with the
partition's SPEF from its whole sign-off run, and ``make m7-share
slvt-share utilisation`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Report
     - Third layout
     - Fourth layout
   * - Flat, func and bist at SS
     - setup +40.2 ps, hold +1.4 ps
     - setup +34.3 ps, hold +2.6 ps
   * - Flat, func and bist at FF
     - hold -8.1 ps on the top's own paths, -0.8 ps through partition pins
     - hold -8.2 ps (TNS -292.1 ps) on 110 agent inputs into partition
       port registers; the top's own paths, links, top-to-partition and
       partition-to-top paths pass (partition-to-top +6.0 ps); setup
       +295.1 ps
   * - Flat, shift
     - SS +243.7 / +18.7 ps, FF hold -0.8 ps
     - SS +275.8 / +13.1 ps, FF setup +584.8 ps and hold -8.1 ps (the same
       agent inputs)
   * - Drivers without parasitics
     - 297 counted as faults
     - 294, none with a load, skipped by the corrected check
   * - Partition clock pin spread (bar 10 ps)
     - 6.8 ps SS, 6.2 ps FF
     - 11.9 ps SS, 10.2 ps FF (fail): the east column's pins lead
   * - Partitions' registers after the top's, flat (bar 10 ps)
     - 6.4 ps SS, 3.9 ps FF
     - 13.4 ps SS (fail), 7.5 ps FF
   * - Clock skew: partition alone, flat
     - 
     - 103.0 / 56.0 ps; 115.2 / 66.4 ps (SS / FF)
   * - M7 reservation (a third)
     - 33.1%
     - 33.6% (3,743 tracks), no wire in it; straps 9.1%, signal wires
       0.1%, free 57.2%; passes
   * - SLVT share (at most 35%)
     - top 2.7%, design 8.8%
     - partition 9.4%, top 2.4%, design 8.7%
   * - Utilisation
     - 86.9%
     - top 87.0%, partition 57.7%; die 245,505 µm², 2.07:1, channels
       11.880 and 11.928 µm

The flat hold misses at FF are the sign-off's ten agent-input misses seen
through the partition netlist, 5.5 ps worse than at the partition's pin.
The clock-tree stage balances the partition pins on placement estimates
(2.2 ps); the routed trunk puts the east column 6 to 11 ps ahead, which
also moves the partitions' mean register arrival away from the top's.
Both call for a scripted ECO on the routed top: delay on the ten agent
inputs, and threshold swaps on the column trunk buffers measured on the
routed parasitics.

Clock trunk ECO on the routed fourth layout
-------------------------------------------

The routed trunk left the west columns late and the east column early
(pin arrivals at SS, u_xp0 to u_xp7: 337.3, 339.8, 334.3, 328.8, 335.7,
338.8, 333.6, 327.8 ps). Three swaps were read in OpenSTA on the final
database with the sign-off's SPEF, the partition views and the functional
SDC, one corner a session, before ``flow/mesh/eco.tcl`` was written:

.. list-table::
   :header-rows: 1

   * - Buffers from LVT
     - Pin spread SS / FF
     - Worst hold of the top, SS / FF
   * - none
     - 12.0 / 10.3 ps
     - +2.61 / -2.67 ps
   * - column 3 to RVT, column 1 to SLVT
     - 8.7 / 3.3 ps
     - +2.61 / -0.23 ps
   * - columns 0, 1 and 2 to SLVT
     - 5.9 / 7.6 ps
     - +2.61 / -0.05 ps
   * - columns 0, 1, 2 and the west trunk buffer to SLVT
     - 6.9 / 5.3 ps
     - +2.61 / +2.08 ps

Setup did not move (+97.12 ps at SS). The last set is the stage
(``5e9f6c5``, between the grid trim and the final database). A swap keeps
the footprint and the pins, so the routing and the SPEF stay valid. On the
ECO's final database with the same SPEF, ``scripts/clock_level.tcl``
reads a partition pin spread of 6.9 ps at SS and 5.4 ps at FF, both
passing, and the flat clock report at SS clocks the partitions' registers
4.6 ps after the top's (13.4 ps before).

``make mesh-final`` then rebuilt the final database, netlist and GDS
through the new stage (the netlist is the same as the scratch one), and
``signoff run signoff/mesh.toml --only parasitics,slack -j 6 --out
build/signoff/mesh.eco`` passed every slack item: setup +97.1 ps at SS,
hold +2.08 ps at FF, the worst over every mode and corner. It failed only
on the pending row for hold, which was then removed. Flat timing of func
at FF on that SPEF: hold -5.8 ps (TNS -134.3 ps) on 66 agent inputs into
partition port registers (-8.2 ps on 110 before), partition-to-top
+2.1 ps (+6.0 before), links +48.3 ps, setup +297.9 ps.

The clock report's sessions on the ECO's database (the partition's two
unchanged, collected with ``scripts/collect_reports.py``) all pass: pin
spread 6.9 ps (SS) and 5.4 ps (FF), the partitions' registers 4.6 ps after
the top's at both corners, flat skew 109.8 ps (SS) and 61.7 ps (FF). Flat
timing of shift at FF: hold -5.7 ps (TNS -126.1 ps) on 64 agent inputs,
setup +587.5 ps.

Whole sign-off of the trunk ECO's database
------------------------------------------

``signoff run signoff/mesh.toml --record -j 10`` on the final database of
``5e9f6c5`` (the fourth layout with its clock-trunk ECO), 50 minutes, with
the continuous-integration run beside it at lower priority:
**SIGNOFF PASS**, 29 checks pass (frozen, antenna, rebuilt, faults and
record do not apply). Setup +97.1 ps at SS, +229.5 ps at TT and +301.8 ps
at FF in func and bist; hold +2.6 ps at SS, +2.2 ps at TT and +2.08 ps at
FF in every mode; routing, DRC (504 of 2,520 windows drawn by the tool) and
LVS pass; IR and power as for the database before the ECO, whose wires and
cells are the same but for four clock buffers' threshold flavour.

Hold ECO on the agent inputs, first form: chosen at the partition pin
---------------------------------------------------------------------

The flat misses at FF are agent inputs into partition port registers; the
top's own timing passes them at the partition pin. ``flow/mesh/hold_eco.tcl``
in its first form (``e82dc56``) read the trunk ECO's routed database,
extracted it, timed it with the flow's SDC and the partition views at both
corners, and put one ``BUFx2`` (RVT) between the driver and the partition
pin of each agent input under 14 ps of hold at FF at the pin: 298 inputs,
the worst at +1.47 ps. Setup at SS through those pins was 221.1 ps or more.
Legalisation moved the new buffers at most 0.8 µm; the fill came out and
went back.

Incremental detailed routing did not work on this database. A fresh
router session on it, after the fill had been taken out and put back,
counted 210,314 markers a tenth of the way into its first pass, both with
every net's guides and with only the 596 split and new nets' guides, and
was stopped. On the final database with the fill left alone and two nets'
wires taken out, the count was 81 a tenth in and 154 halfway (stopped).
The stage then took every signal wire out and routed the top again from
its guides with the route stage's settings (10 threads, 8 iterations):
15,684, 4,956, 4,318, 384, 94, 63, 58 and 55 markers; the whole stage took
1 h 31 min and 17.4 GB. The second grid trim took out 343 vias at 49
markers and left 6: four on M2 between the signal nets ``_15640_`` and
``net1859`` at the west edge (x = 3.55 µm, y = 83.81 µm; end-of-line
spacing), one between VSS and ``_02527_`` on M3 at the east edge strap,
where the stack is the only one on its rail piece, and one between VDD and
``net9601`` on M3 with no rail via there.

``signoff run signoff/mesh.toml --only routing,parasitics,slack -j 6 --out
build/signoff/mesh.hold`` on that final database: slack passes (54 of 54
items; setup +97.9 ps at SS, hold +2.05 ps, the worst over every mode and
corner), routing **fails**: ``rules/Lef58EolKeepOut/M2`` (3) and
``rules/Lef58SpacingEndOfLine/M2`` (1) between ``_15640_`` and ``net1859``,
and ``shorts`` (VSS to ``_02527_`` on M3 at 710.073, 62.910 µm).

Flat timing of func at FF on that SPEF: hold -2.7 ps on 3 agent inputs
(``agent1``, ``agent5`` and ``agent2_rx_dat_flit[146]``), partition-to-top
+0.6 ps. Over 2,007 agent inputs the flat reading lay 8.1 to 19.5 ps below
the pin reading (median 9.7 ps). The worst path read shows where: its input
delay counts from the register nearest the mean of all 104,779 registers,
a gated register in ``u_xp6`` whose clock arrives at 341.5 ps on the early
side, and the capturing register ``u_xp1/u_port_a.beat[146]`` is clocked at
399.6 ps on the late side, behind a leaf buffer of 32.3 ps. Both arrivals
run through a partition's own tree, whose late and early sides the view at
the pin does not carry bit by bit. ``agent1_rx_dat_flit[146]`` held +14.5
ps at the pin and was not chosen: the pin reading cannot choose the
inputs.

A repair stage that took out the wires of the 50 signal nets named by the
router's markers and routed them alone (other nets' guides cleared)
counted 498 markers at 70% of its first pass and stopped on DRT-1231 (no
access point for ``u_edge2.u_relay_rsp...stored[25]$_DFF_P_/SE``, a pin of
an untouched net). It was not kept.

The final chain went back to the trunk ECO's database: ``make
build/mesh/final.gds`` rebuilt a final database whose SHA-256 equals the
one in the recorded whole sign-off's inputs.

Hold ECO on the agent inputs, second form: chosen by flat timing
----------------------------------------------------------------

``flow/mesh/hold_eco.tcl`` in its second form (``7ec7030``) is preceded by
``flow/mesh/hold_eco_prep.tcl`` (extraction and netlist of the trunk ECO's
database) and by ``scripts/flat_ports.tcl`` in func, shift and bist at FF,
one session each beside one another (about 7 minutes, 7.5 GB each), which
write each agent input's worst flat hold. On the stage's own extraction the
flat reading equals the sign-off SPEF's (func at FF -5.8 ps, 66 inputs
failing). ``scripts/flat_ports.tcl`` given a missing top SPEF fails with
``FAIL top SPEF missing`` and writes no list.

Every agent input under +5 ps of flat hold (289) gets a chain of ``BUFx2``
(RVT), one for each 10 ps or part of it that it lacks: 292 buffers, two on
each of the three worst (-5.8, -5.3 and -5.1 ps). Setup at SS through
those pins was 221.1 ps or more. The route from the guides runs 12
iterations. The database is built only with ``MESH_HOLD_ECO=1`` until a
whole sign-off of it passes.

Its first build (10 threads, with 12 router iterations, in a scratch build
folder) placed the 292 buffers (at most 0.8 µm from their drivers) and
routed the top: 15,928, 4,962, 4,424, 370, 98, 71, 62 and 62 markers in the
first eight iterations. In the ninth, the router's first "stubborn tiles"
iteration, its memory rose from 18 to 49 GB within eight minutes and the
kernel killed it (1 h 23 min in). The router's report after the sixth
iteration held 71 markers, of which four, on ``net593`` alone, named no
supply net.

The second build (``d1dc15e``, ``-droute_end_iter 8`` as in the route
stage) gave the same counts, 15,928 to 62 markers in its first eight
iterations, and then ran the ninth: ``-droute_end_iter 8`` counts from 0,
so the route stage also runs nine (its ninth left 59 markers at 10.5 GB).
On this database the ninth, a "stubborn tiles" iteration, again took the
router from 18 GB to 38 GB within nine minutes, and the build was stopped
at 42 of 47 GB in use. The stage now stops after eight iterations
(``-droute_end_iter 7``), and a third build was started from the same
inputs; its result, the grid trim, the routing and slack checks and the
flat timing are not in this record.

Flat timing of the trunk ECO's database in every mode
-----------------------------------------------------

``make flat-timing REPORT_MESH_SPEF_DIR=build/signoff/mesh.eco/parasitics
REPORT_THREADS=2`` on the final database of ``5e9f6c5`` (the sign-off's
SPEF of both levels, six sessions, about 45 minutes beside the hold ECO's
route): FAIL, only on hold at FF on agent inputs into partition port
registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - FF hold fails
   * - func
     - +34.4 / +2.6
     - +297.9 / -5.8
     - 66 (port_to_xp)
   * - shift
     - +284.0 / +14.7
     - +587.5 / -5.7
     - 64 (port_to_xp)
   * - bist
     - +34.4 / +2.6
     - +297.9 / -5.8
     - 66 (port_to_xp)

At FF in bist the other kinds of path pass: links +48.3 ps, top to
partition +27.4 ps, partition to top +2.1 ps, partition to port +55.2 ps,
inside each partition +6.0 ps.
