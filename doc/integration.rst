=================================
Pipefish-Mesh integration notes
=================================

``mesh`` is handed to chip integration as one hard block of 713.718 µm x
343.980 µm. It connects eight agents and four LPDDR5X memory controllers
through eight copies of the partition ``xp`` (``u_xp0`` to ``u_xp7``), is
programmed over APB on its own clock, and tests its 32 SRAMs with its own
memory BIST. These notes cover what the chip must provide and what it must not
do. Ports, link rules and registers are specified in interface.rst, and sizes
and budgets are derived in spec.rst.

Every figure below names the run or file it comes from. Runs are the rows of
runs/runs.rst. The last whole sign-off of the top is ``mesh signoff 5`` (commit
``3acc675``, SIGNOFF PASS) and that of the partition is ``xp rebuild``
(commit ``0057608``, SIGNOFF PASS). Pin and grid positions were read from the
top's final database of ``mesh signoff 5`` (``build/mesh/final.odb``) and are
in µm from the block's lower left corner.


Outline and pins
================

The block has 6,977 signal pins and the two supply nets ``VDD`` and ``VSS``.
Every signal pin is a single shape on one layer at the outline. Each agent's
pins sit in front of its own partition. The memory links are on the west and
east edges, and the clock, reset, APB, scan and BIST pins on the west edge.

.. list-table:: Signal pins by edge (``build/mesh/final.odb``)
   :header-rows: 1

   * - Edge
     - Port groups
     - Pins
     - Layers
     - Position of the pin centres
   * - north
     - ``agent4_*``, ``agent5_*``, ``agent6_*``, ``agent7_*``, 570 each
     - 2,280
     - M3 (252 per group), M5 (318 per group)
     - x = 21.80 to 179.05, 194.60 to 351.85, 367.40 to 524.65 and 540.20
       to 697.45
   * - south
     - ``agent0_*``, ``agent1_*``, ``agent2_*``, ``agent3_*``, 570 each
     - 2,280
     - M3 (252 per group), M5 (318 per group)
     - as on the north edge, in the same order
   * - west
     - ``mem0_*`` and ``mem1_*``, 570 each
     - 1,140
     - M4 (211 per group), M6 (359 per group)
     - ``mem0_*`` y = 6.10 to 164.69, ``mem1_*`` y = 178.96 to 337.56
   * - west
     - clocks, resets, APB, scan and BIST (next table)
     - 137
     - M4 (78), M6 (59)
     - y = 168.08 to 175.51, in front of the horizontal channel
   * - east
     - ``mem2_*`` and ``mem3_*``, 570 each
     - 1,140
     - M4 (211 per group), M6 (359 per group)
     - ``mem2_*`` y = 6.10 to 164.69, ``mem3_*`` y = 178.96 to 337.56

.. list-table:: Control pins on the west edge (``build/mesh/final.odb``)
   :header-rows: 1

   * - Pins
     - Count
     - Layer
   * - ``clk``
     - 1
     - M4 (y = 171.85)
   * - ``pclk``
     - 1
     - M6 (y = 171.80)
   * - ``rst_n``
     - 1
     - M4
   * - ``presetn``
     - 1
     - M6
   * - ``apb_*`` (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``pstrb``, ``pprot``, ``prdata``, ``pready``, ``pslverr``)
     - 88
     - M4 (50), M6 (38)
   * - ``scan_in[19:0]``
     - 20
     - M4 (12), M6 (8)
   * - ``scan_out[19:0]``
     - 20
     - M4 (11), M6 (9)
   * - ``scan_en``
     - 1
     - M6
   * - ``test_mode``
     - 1
     - M4
   * - ``mbist_en``
     - 1
     - M4
   * - ``mbist_done``
     - 1
     - M4
   * - ``mbist_fail``
     - 1
     - M6

The block routes signals on M2 to M7 and uses M8 and M9 for power only. Sign-off
run ``mesh signoff 5`` counts 2,768 µm of signal wire on M7, and ``make
m7-share`` finds none of it in the chip's bands.


Clocks and port timing
======================

``clk`` is the core clock at 937.5 MHz. The memory controllers run on the same
clock and the memory links are synchronous. ``pclk`` is 100 MHz and may be
asynchronous to ``clk``. In shift mode both clocks run at 100 MHz.

The block has its own clock trees, so its registers are clocked well after its
clock pins. The port budgets of spec.rst (Port budgets) count from the mean
clock arrival at the top's own registers, not from the pin. The outside delays
are 400 ps on agent ports, 530 ps on memory links and 5 ns on APB, and each
includes the partner's clock to output and the wire to the pin. The minimum
input and output delays are 0 on every port (flow/mesh/common.sdc). A partner
whose registers are clocked at the block's mean arrival therefore sees exactly
these budgets, and the chip must either balance its partners' clocks to that
arrival or time the links with the block's timing model. A partner must meet
the budgets without extra register stages on the link, because the credit
counts in interface.rst assume the loop lengths derived in spec.rst.

.. list-table:: Clock insertion from the block's clock pins, with the 5% OCV
   derate of flow/mesh/common.sdc (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, top registers
     - Late arrival, top registers
     - Late arrival, partition registers
   * - ``clk``
     - SS
     - 570.2
     - 582.5 to 637.9
     - 544.8 to 654.6
   * - ``clk``
     - TT
     - 439.3
     - 449.2 to 491.1
     - not measured
   * - ``clk``
     - FF
     - 364.4
     - 371.7 to 406.6
     - 349.5 to 411.3
   * - ``pclk``
     - SS
     - 151.2
     - 156.5 to 175.7
     -
   * - ``pclk``
     - TT
     - 108.1
     - 111.5 to 120.8
     -
   * - ``pclk``
     - FF
     - 84.7
     - 87.0 to 96.1
     -

The mean arrival is the figure that the port budgets count from
(``mean_clock_arrival`` in the SDC). It lies halfway between the early and the
late mean over the top's 7,184 ``clk`` and 195 ``pclk`` register clock pins,
and is taken from the figures of sign-off run ``mesh signoff 5``
(``clock_arrival_clk_func_*`` and ``clock_arrival_pclk_func_*``, the same in
every mode). The ``clk`` ranges at SS and FF come from ``make
clock-report`` on the same database with the sign-off's SPEF
(build/reports/clock/flat_slow.txt and flat_fast.txt). The TT and ``pclk``
ranges come from a separate OpenROAD session on the same database, SPEF and
flow/mesh/func.sdc, which also reproduced the sign-off's means and the clock
report's SS and FF ranges. The partitions' registers sit 4.5 ps after the
top's on average at SS and at FF, and the eight partition clock pins lie
within 6.9 ps of each other at SS (321.9 to 328.9 ps) and 5.4 ps at FF (clock
report).


Resets
======

Both resets are active low and can be asserted asynchronously at any time,
alone or together, in any order. No sequence between them is required in
functional operation. Each is released through its own 2-flop synchroniser, so
release is synchronous to its clock.

.. list-table:: Minimum reset lengths (spec.rst, Resets)
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets every crosspoint, edge stage, the BIST controller and the core
       side of the crossings. Queued and in-flight flits are discarded. APB
       registers keep their values.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - ROUTE_CTRL and SCRATCH return to their reset values. The status,
       result and error copies keep following the core. Core traffic
       continues without loss.

Every register except the reset synchronisers uses synchronous reset
(spec.rst, DFT), and ``rst_n`` also passes a 3-stage reset tree, so ``clk``
must run while ``rst_n`` is low and ``pclk`` while ``presetn`` is low. Every
link's ``tx_ready`` is low while the core is in reset and rises one cycle after
the core leaves it on agent links, and two cycles after on memory links.
``apb_pready`` is 0 from the first ``pclk`` edge with ``presetn`` low until one
cycle after its synchroniser releases. Note that 40 ns is also longer than 16
``clk`` cycles, so a reset of both domains at the ``presetn`` minimum covers the
core as well.

After memory BIST a core reset is required. BIST overwrites every SRAM, so the
block keeps every link's ``tx_ready`` low from the BIST start until the next
``rst_n``. Partners see it and wait. Flits that were inside the mesh when BIST
started are discarded by that reset, so software must treat BIST as
destructive for all traffic in flight.


Link partners
=============

Each agent and memory controller must follow the link rules and the link
partner rules of interface.rst (Link rules, and its subsection Link partner
rules). The points most often missed are:

* the credit maximum of rule 4. A receiver grants at most 8 credits per narrow
  class and VC and at most 16 line credits per VC, and a partner with deeper
  buffers must not exceed that. A credit beyond it is ignored and flagged in
  ERROR.
* the controller's minimum of 6 narrow credits per class and VC, which the
  edge stage's six-cycle loop needs for full rate. An agent needs 4.
* rule 2. A data line is four beats on four consecutive cycles, all on one VC,
  beat 0 first, and lines of the two VCs never interleave. ``err`` is set only
  on beat 3, and a line whose beat 3 has ``err = 1`` is discarded.
* rules 5 and 6 with the partner rules on ready. The block's ``tx_ready`` is
  registered exactly once before use, ready and credits pass the same number
  of registers, and the credit counters are held at zero while the ready is
  low.
* never addressing itself, which the mesh drops and flags in ERROR.
* for agents, always sinking responses and data.

A partner may be reset at any time alone. Its ``rx_ready`` (the block's input)
must stay low for at least 16 ``clk`` cycles while it is in reset, and it is
given its credits afresh when it comes out.


Memory BIST
===========

BIST tests all 32 SRAMs in parallel with March C- and a checkerboard, 640 and
256 commands (956 ns), and with no traffic a run takes about 1.01 µs from the
start to ``mbist_done`` (spec.rst, Memory BIST controller). It runs once per
core reset, and further starts are ignored until then. It can be started from
APB in functional operation or from the pin.

From APB (registers in interface.rst, APB registers):

1. Write 1 to BIST_CTRL.start (offset 0x008, bit 0).
2. Poll BIST_STATUS (0x00C) until ``done`` (bit 1) is 1. ``busy`` (bit 0) is 1
   from the start until done, and ``hold`` (bit 3) is 1 while the links are
   held.
3. Read ``fail`` (bit 2). If it is 1, BIST_RESULT (0x010) gives one fail bit
   per macro at bit 4n + k, for node n and macro k (0 ``w``, 1 ``e``, 2
   ``v``, 3 ``a``).
4. Assert ``rst_n`` for at least 16 ``clk`` cycles.

From the pin, in ``bist`` mode (``test_mode = 0``, ``clk`` at 937.5 MHz):

1. Raise ``mbist_en``, which stays at 1 in ``bist`` mode. It is
   synchronised, and its rising edge starts BIST.
2. Wait for ``mbist_done`` to rise. It stays high until the core reset.
3. Read ``mbist_fail``, the OR of the 32 fail bits, which is 0 until done.
4. Lower ``mbist_en``, then assert ``rst_n`` for at least 16 ``clk`` cycles.
   If ``mbist_en`` is still 1 when the core leaves reset, BIST runs again.

A start from the pin and one from APB at about the same time give one run. A
core reset during BIST stops it. An APB reset during BIST does not. The
status, result and error copies are synchronisers with no reset, so they keep
following the core, and the first transfer after the APB reset reads the core's
current values. The APB registers keep their values through the core
reset, and BIST_STATUS and BIST_RESULT read 0 again once the core is out of
reset.


Scan
====

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` on the
west edge. Shift runs at 100 MHz on both clocks with ``test_mode = 1`` and
``scan_en = 1``. ``test_mode`` bypasses both reset synchronisers and opens
every clock gate. Chain 19 is clocked by ``pclk`` and the others by ``clk``.
Chains 0 to 15 run through a row of partitions and hold about 6,090 flops each,
chains 16 to 18 hold 2,388, 2,388 and 2,387 ``clk`` flops and chain 19 holds
159 ``pclk`` flops (spec.rst, DFT). ``make scan-sim`` shifted through all 20
chains of the final netlists in 18,264 shift cycles (README).

``scan_out`` has no receiver outside shift mode. Its output budget holds in
shift mode only, and the chip must not use it in functional or BIST mode.


Power grid and bumps
====================

The chip supplies the block through bumps on a 50 µm grid, centred on the
outline, that alternate VDD and VSS in both directions. The bumps land on the
block's M9 straps, and M9 feeds the M8 straps below. Both layers carry a VDD
and a VSS strap every 5 µm, so that each net covers 30% of each layer, and
every strap runs to the outline. M7 strap pairs take the supply down to the
partitions' M6 supply pins and to the rails.

.. list-table:: Bumps and the top supply mesh (signoff/mesh.power.toml,
   flow/mesh/bumps.tcl, flow/mesh/pdn.tcl, ``build/mesh/final.odb``)
   :header-rows: 1

   * - Item
     - Value
   * - bumps
     - 14 columns x 6 rows on a 50 µm pitch, 42 per rail, 16 µm pads
   * - first bump (column 0, row 0)
     - (31.859, 46.990), VDD
   * - rail of a bump
     - VDD where column + row is even, VSS where it is odd
   * - feed points in sign-off
     - 378 per rail, three along each of the three M9 straps of its own net
       under every pad
   * - M9 straps (vertical)
     - 1.5 µm wide, 5 µm pitch per net, 1 µm apart. VDD centres at x = 7.359
       + 5k, VSS at x = 4.859 + 5k (k = 0 to 141), full height
   * - M8 straps (horizontal)
     - 1.5 µm wide, 5 µm pitch per net, 1 µm apart. VDD centres at y = 7.490
       + 5k, VSS at y = 4.990 + 5k (k = 0 to 67), full width
   * - M7 straps (vertical)
     - pairs of 0.544 µm straps 1 µm apart every 14.4 µm, VSS at x = 12.760 +
       14.4k and VDD at x = 14.304 + 14.4k (left edges, k = 0 to 48), and one
       more pair inside each die edge (VSS 1.444 and VDD 2.988, VSS 709.642
       and VDD 711.186)

A chip grid on the same 5 µm pitch and offsets can continue the block's M8 and
M9 straps straight across the outline. The block's IR limit covers the drop
from the bumps down, so package and bump drop are the chip's own, and the IR
figures under Power and IR drop hold only for bumps at the positions above.


Reserved M7 routing
===================

A third of the M7 tracks over the whole outline is left to the chip in 50
vertical bands, which the block's routing never enters. The bands lie halfway
between the M7 strap pairs, so they fall at the same places over every
partition. M7 tracks are 64 nm apart, and track i is at x = 0.016 + 0.064i.

.. list-table:: Reserved M7 bands (flow/mesh/pdn.tcl, ``build/mesh/final.odb``,
   build/reports/m7_share.txt)
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 14.4 µm (225 tracks), a twelfth of the 172.8 µm partition column pitch
   * - width
     - 4.864 µm (76 tracks)
   * - first band
     - x = 6.896 to 11.760, tracks 108 to 183
   * - band k (k = 0 to 48)
     - x = 6.896 + 14.4k to 11.760 + 14.4k, tracks 108 + 225k to 183 + 225k
   * - last band (k = 49)
     - x = 712.496 to 713.712, tracks 11,133 to 11,151 (19 tracks, cut at the
       die edge)
   * - height
     - the full outline, y = 0 to 343.98
   * - share
     - 3,743 of 11,152 tracks (33.6%)

``make m7-share`` on the final database reads the grid straps at 9.1% of the M7
tracks, the block's own M7 signal wires at 0.1% and no net inside a band. The
chip may route over the block on M7 inside the bands only, and on no other
layer.


Power and IR drop
=================

The figures below are estimates. Each SRAM is counted at exactly 3 mW, because
the kit's SRAM model is typical-only, and sign-off reads a copy of that model
without its power tables (spec.rst, Power plan). Power is taken at TT over the
workload's saturated window only (320.9 ns to 6,716.9 ns, the 6,000 measured
cycles) and at the busiest partition copy, ``u_xp6``, whose power the top
counts for every copy.

.. list-table:: Power and static IR drop at the peak workload (estimates)
   :header-rows: 1

   * - Level
     - Power
     - IR drop VDD
     - IR drop VSS
     - Limit
     - Run
   * - ``xp``
     - 33.89 mW, 12.86 mW of it the four SRAMs and the nets they drive
     - 0.42% (2.94 mV)
     - 0.41% (2.90 mV)
     - 0.6%
     - ``xp signoff 10``
   * - ``mesh``
     - about 285.1 mW, the eight partitions at 33.89 mW each and 13.9 mW the
       top's own cells
     - 1.30% (9.07 mV)
     - 1.50% (10.46 mV)
     - 1.8%
     - ``mesh signoff 9`` (clean 4's layout)

The specification's limit is a 3% static drop per rail at 1.25 times the peak
workload power. The two levels' drops summed and scaled by 1.25 give 2.14% on
VDD and 2.39% on VSS (spec.rst, Power plan). The drop maps are in
spec.rst (Static IR drop).


Hand-off views
==============

``make views`` (flow/views.mk) writes every view into ``build/views/`` from
the final databases of both levels, in single-threaded sessions, at most four
at once. The partition's files are handed over beside the top's, because the
top's GDS, netlist and SPEF refer to ``xp`` as a cell.

.. list-table:: Views written by ``make views`` (paths under ``build/views/``)
   :header-rows: 1

   * - View
     - File
     - Made from
   * - layout
     - ``mesh.gds``
     - a copy of ``build/mesh/final.gds``, once flow/handoff/gds.py has
       checked the partition's layout inside it against
       ``build/xp/final.gds``
   * - abstract
     - ``mesh.lef``
     - the signal pins of OpenROAD's abstract of ``build/mesh/final.odb``,
       with the M8 and M9 straps as the ``VDD`` and ``VSS`` pins, M1 to M6
       closed over the whole outline, M7 closed except the 50 reserved
       bands, and M8 and M9 closed between the straps
       (flow/handoff/abstract.py)
   * - netlist
     - ``mesh.v``
     - a copy of ``build/mesh/final.v``, with the eight ``xp`` instances
   * - parasitics
     - ``mesh.spef``, and ``mesh_slow.spef``, ``mesh_typical.spef`` and
       ``mesh_fast.spef`` as links to it
     - one extraction of ``build/mesh/final.odb``
   * - timing models
     - ``lib/mesh_<mode>_<corner>.lib`` for ``func``, ``shift`` and ``bist``
       at ``slow``, ``typical`` and ``fast`` (9 files)
     - OpenSTA's ``write_timing_model`` on ``mesh.v`` and ``mesh.spef``
       with the mode's SDC and the partition's own models
       (flow/handoff/liberty.tcl)
   * - early timing models
     - ``lib/mesh_<mode>_<corner>_early.lib``
     - each model with every clock-to-output delay less that output's spread
       between late and early arrival, for hold (flow/handoff/early.py)
   * - constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/bist.sdc`` and
       ``sdc/common.sdc``
     - copies of the block's constraints (flow/mesh/), and beside each model
       the resolved constraints of its session
       (``sdc/mesh_<mode>_<corner>.sdc``)
   * - partition
     - ``xp/xp.gds``, ``xp/xp.lef``, ``xp/xp.v``, ``xp/xp.spef`` with its
       corner links, ``xp/xp_<corner>.lib`` and ``xp/xp_<corner>_early.lib``
     - ``build/xp/final.gds``, the abstract the top was routed against
       (``build/mesh/views/xp.lef``), and a netlist, extraction and models of
       ``build/xp/final.odb``

The top's models are written with the top's clock ports switching ideally.
Setup and hold at the top's inputs are tables over the data input's slew (5
to 320 ps), and clock-to-output delays are tables over the load. The
partition's own models, which the top's models are written from, are written
in the partition's context in the top: the clock port at the slew that the
top's clock trunk gives the eight partition clock pins (38.95 ps at slow,
29.87 ps at typical and 25.55 ps at fast on the layout of clean 1, measured
by ``flow/handoff/clock_slew.tcl``), every data input at the slew that the
SDC's ``BUFx2`` driver gives a port (11 ps at slow, 7 ps at typical and 5 ps
at fast), each input pin's capacitance replaced by the effective
capacitance for the top's driver of that pin (``BUFx2`` on data, the trunk's
``BUFx12f`` on the clock), and each output's slew taken at the pin rather
than at its driver (``flow/handoff/boundary.py``). The SDC's drivers and
loads are kept out of the arcs and appended to the resolved constraints
instead, so the chip times its own drivers and loads against the pins.

``make views-check`` reads the views back. It compares the ports of both
levels in every view with the databases, checks the GDS merge and the M7
reserve, and compares slack at the agent and memory-link ports through the
models with flat timing of the two netlists, in every mode at slow and fast,
within 5 ps without derates.
``make views-check-selftest`` breaks one view at a time in a copy and requires
the check to name the fault.

On the views of the databases of clean 2 (runs/clean_run.rst), with flat
timing reading the partition's SPEF through ``scripts/spef_port_caps.py``,
every section passes: the ports agree in every view, the GDS merge and the
M7 reserve pass, and every agent and memory-link check agrees with flat
timing within 3.1 ps in every mode at slow and fast (agent ports within
2.8 ps; runs/handoff_views.rst, views 3); on clean 4's databases, inside
``make signoff``, within 3.5 ps (views 4). Before that correction flat
timing left out coupling capacitance on the partition's port nodes, and two
agent outputs read 5.1 ps apart (views 2). Inside the top's model each
partition is again a model, whose output drives the top's wire as a table.
Keep at least 5 ps of hold margin at the agent ports, or time the agent
links flat.

The sign-off state of each release, and any figure that is still open, is
given in the README.


What the timing model leaves out
================================

The block's Liberty is a timing model of its pins, not of its contents. The
chip must allow for the following.

* No on-chip variation. The models are written by OpenSTA's
  ``write_timing_model``, which leaves out ``set_timing_derate``. The
  partition's view at FF came out the same to the last digit with and without
  the 5% derate (hold 109.558 ps at ``a_rx_dat_flit[112]`` in both, and in
  build/mesh/views/xp_fast.lib), and flat timing read the agent inputs 8.1 to
  19.5 ps worse at FF than that view (runs/mesh_route.rst, Why the partition
  view reads agent inputs better than flat timing). With every derate taken
  out of flat timing, the 30 worst agent inputs gained 39.4 to 40.3 ps of
  hold at FF (same record). The top's models are written with each partition
  as its own model, so the clock trees and the input and output paths of both
  levels are at nominal delay in the arcs. The chip must keep its own margin
  on every port arc or time the links flat with the block's netlists and
  SPEF. In OpenSTA, read the partition's SPEF for flat timing through
  ``scripts/spef_port_caps.py``: read under a hierarchical instance, the
  timer drops each coupling capacitor on a partition port node, up to
  0.8 fF of a 2.4 fF boundary net (runs/handoff_views.rst, views 3).
* No power. The models carry no power tables, and every power figure of the
  block is an estimate with the SRAMs at 3 mW each.
* No internal paths. Register-to-register paths inside the block do not appear.
  They were signed off at each level and in the flat timing across the
  hierarchy (``flat 4`` in runs/runs.rst).
* One model per mode and corner. Each view holds the case analysis and
  exceptions of one mode, so ``func``, ``shift`` and ``bist`` must be timed
  with their own views.
* One extraction for every corner. The kit has one set of extraction rules,
  so the SS, TT and FF parasitics of the block are the same file, and the
  corners differ only in the cell libraries.
* Fixed clock slew and lumped pins. The models hold no table over the clock
  pin's slew: the top's are written with an ideal clock edge at ``clk``
  and ``pclk``, and the partition's at the trunk's slew in the top's
  layout. The partition's views that the top's flow closed against
  (build/mesh/views/) also hold single setup and hold values at one data
  slew. Every pin is one capacitance, effective for one reference driver in
  the hand-off's partition models, so a chip driver of another strength or
  a long wire at a pin is timed less exactly than in flat timing.
