xp routing
==========

The partition was routed from the clock tree of run 6 in
``runs/xp_clock_tree.rst`` by ``make xp``: ``flow/xp/grt.tcl`` (global route
and repair on its parasitics, 6 threads), ``flow/xp/route.tcl`` (detailed
route, 8 threads) and ``flow/xp/fill.tcl``.

Global route
------------

No layer overflowed, so detailed routing started from this result::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              392838        204204           51.98%             0 /  0 /  0
   M3              677142        346049           51.10%             0 /  0 /  0
   M4              520258        222055           42.68%             0 /  0 /  0
   M5              566942        211188           37.25%             0 /  0 /  0
   M6              419935         95186           22.67%             0 /  0 /  0

Repair on global-route parasitics left setup at -3.8 ps (one endpoint) and
hold at -0.8 ps, at 57% utilisation.

Detailed route
--------------

The router needed six passes and 88 minutes on 8 threads (10 h 47 min of CPU,
17.8 GB peak). Most of the first pass's markers were M2 end-of-line keep-outs
(7,773) and M2 and M3 spacing and shorts, all of which later passes removed.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Markers
     - 25,694
     - 4,516
     - 3,823
     - 145
     - 15
     - 0

The routed block has 625,667 µm of signal wire and 647,739 vias. Fill needs
fillers of every flavour: with LVT fillers alone ``filler_placement`` stopped
on ``No fillers found for RVTN`` (DPL-0050), since each flavour's rows take
only their own implant.

Timing on extracted parasitics
------------------------------

The first timing ECO run read its slack before any parasitics reached the
timer: ``extract_parasitics`` annotates nothing by itself
(``report_parasitic_annotation`` found 50,868 unannotated drivers), so the
run repaired a hold miss of -41 ps that existed only without wires. Its
incremental global route then stopped on GRT-0116. The ECO, the final stage
and the partition views now write the SPEF and read it back for each corner.
With the parasitics read, the routed block before the ECO stands at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +6.3 ps
   * - Hold WNS, worse of SS and FF
     - -0.1 ps (one endpoint, ``u_port_v.pair_high[60]`` at FF)

Timing ECO
----------

The first ECO (``flow/xp/eco.tcl`` in its first form) repaired on the
extracted parasitics, rerouted the touched nets with an incremental global
route and ran the detailed router. It added 24 buffers for 19 slew misses and
110 hold buffers, and 671 nets lost their wires. The detailed router then ran
clean for the first fifth of the block and jumped to 1,068,034 markers at 30%
of its first pass, the same as in an earlier try that kept every net's old
guides. Both runs were stopped, and the cause is not found yet.

The ECO now changes only threshold flavours, which share footprints and pin
shapes, so no wire moves: the drivers of nets over the slew limit and the
cells of setup paths within 12 ps go to SLVT, and the launching flop of a
hold miss goes to RVT where the setup paths through it keep 12 ps. Fill is
placed again around the swapped cells.

The second whole sign-off run found 13 M2 shapes of the database missing
from the GDS (``gds/wires``). In that build the ECO extracted parasitics in
its own session and then wrote its database. Extraction now runs once, in
the fill stage after its database is written, and the ECO reads that SPEF.
The third run's trace passed.

Whole sign-off
--------------

Third run of ``signoff run signoff/xp.toml`` on the final database of commit
``26b20e5`` (39 minutes with ``-j 5``). Every check passed except those below,
which stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func and bist at SS
     - +1.3 ps (+92 ps at TT, +131 ps at FF)
   * - Setup WNS, shift at SS
     - +8,935 ps
   * - Hold WNS at FF, every mode
     - +0.07 ps (+13.5 ps at SS)
   * - Clock latency, skew, port skew at SS
     - 330 ps, 63 ps, 30 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 59.9 ps
   * - Slew over 320 ps
     - 27 pins at SS, 11 at TT, 15 at FF (open)
   * - Power at TT, workload
     - 32.2 mW, of which 12.7 mW SRAMs (estimate, typical-only SRAM view)
   * - Static IR drop (limit 0.6%)
     - VDD 19.5%, VSS 1.0% (open)
   * - Router markers, LVS trace, antennas
     - 0, clean, none (the kit has no antenna rules)
   * - DRC
     - 81 V1.S.3 markers in 58 of 289 windows (open)
   * - Utilisation, placed cells
     - 57.3%, 48,676
   * - Coverage, mutants
     - 100% lines and branches; 27 of 30, 18 of 20 in control
   * - Gate-level bench on the synthesised and final netlists
     - every run passes

The two VDD rails at y = 49.95 µm and 110.97 µm run along the top edge of
the south SRAMs' halo and the bottom edge of the north SRAMs' halo. Along
their whole length they sit at 0.56 to 0.62 V, while every other rail stays
above 0.695 V. They have M1 to M5 via stacks to 16 straps, where a full rail
has 30. We have not yet found why the grid script leaves them so, and the
partition grid is the next fix.

Fourth run: grid, tracks, margins and V1 keep-out
-------------------------------------------------

Causes found in the third run's results, and the fixes in this run:

* **IR drop.** The voltage table of the third run (``ir/VDD.voltage.csv``)
  shows the rail at y = 49.95 µm at 0.6997 V from x = 47 to 90 µm and falling
  towards both ends, to 0.658 V at x = 1 µm and 0.5635 V at x = 159.8 µm: it
  was fed only in the centre column. The core's M5 straps over the SRAM
  columns began at y = 50.433 µm (the first M6 strap), because the SRAM
  grid's halo, 2 µm like the rows', ended at 49.904 µm and pdngen trims a
  strap to its last via. The SRAM grid's halo is now 1 µm in y, inside the
  rows' halo, so those straps cross the first rail: 120 vias on each of the
  two rails in the new floorplan.
* **DRC.** All 81 V1.S.3 markers lie between a grid V1 array on a rail and a
  V1 cut corner to corner within 30 nm. For 52 of them the other cut is the
  router's; the other 29 lie at no routed cut, and the one read in the GDS
  is a cut of an SDFHx1 cell's own layout (the cell's LEF shows V1 and M2 in
  its pins, SE among them). The final
  stage now runs ``flow/xp/v1_keepout.py``, which shortens each grid array
  with such a cut within 32 nm to its longest clear run of cuts. On the third
  run's database every marker lay at a shortened array; on this run's it
  shortened 1,293 of 12,602 arrays and removed none.
* **Tracks.** M6 tracks at 20 nm (``runs/mesh_route.rst``).
* **Margins.** ``repair_design`` at global route with 20% slew and
  capacitance margins, and a hold margin of 14 ps there.

Two clock-tree runs failed on ``[ERROR DPL-0036] Detailed placement failed``
for one hold buffer by the SRAM pins (hold margin 16, then 8 ps). The
legaliser after hold repair now reaches 1,500 sites and 300 rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree (placement parasitics)
     - setup -6.2 ps, hold +7.95 ps, register mean 349.9 ps at SS
   * - Global route, after repair
     - setup -33.5 ps (TNS -83 ps, an output port path), hold +8.2 ps,
       14,654 µm², 58%; 87 slew misses repaired with 185 buffers
   * - Detailed route, 8 threads beside the top's router
     - 26,544, 5,179, 4,399, 193, 15, 4, 0 markers; 117 minutes;
       617,637 µm, 669,919 vias; peak 18.4 GB
   * - Before the ECO (extracted)
     - setup -12.1 ps, hold +4.3 ps
   * - After the flavour ECO (126 cells to SLVT)
     - setup -2.7 ps, hold +3.7 ps (flow constraints, both corners)

The flow's final report has 70 pins over the 320 ps slew limit at SS, all on
one net (``net5791``, 124 AO21 inputs driven by a BUFx10): the ECO can only
swap flavours, and the driver already is SLVT.

Fifth run: RTL fix for the top's gate-level bench, grid, fanout and port buffers
-------------------------------------------------------------------------------

Causes found in the fourth run's sign-off (``build/signoff/xp`` of
``64ee907``, and the top's of ``4c99daf``), and the fixes in this run:

* **The top's gate-level bench.** Every run on the top's synthesised netlist
  failed from seed 2 at its first clock edge on the assertion in
  ``xp_alloc.sv`` (one grant per input) in ``u_xp2``. That partition's
  ``rst_n`` comes from a flop of the top's reset tree, which has no reset by
  design and starts at 1 in that seed, while the partition's own flops start
  at random values; the assertion was armed by ``rst_n`` alone. It is now
  armed after the first reset that the partition sees (a flag that only the
  assertion reads). This is an RTL change after the freeze; its reason is
  that failing test. The synthesised netlist changes with it (two syntheses
  compared: 40,074 cells with the flag against 39,895 without, no cell named
  after the flag), so the partition is rebuilt from synthesis.
* **IR drop.** The voltage tables (``ir/VDD.voltage.csv``, ``VSS``) put the
  worst points (8.2 mV VDD, 7.6 mV VSS; the limit is 0.6% of 0.7 V, 4.2 mV)
  at rail ends beside the east SRAMs' halo, x = 124.5 µm: the last core M5
  strap before the halo stood at x = 120.4 µm (VDD) and 120.2 µm (VSS), so
  4.2 and 4.4 µm of 18 nm M1 rail hung from one stack. The worst points
  elsewhere (4.0 mV VDD at a clock buffer, 4.1 mV VSS) stood beside a single
  via stack. A floorplan with the SRAM grid's x halo changed showed that
  pdngen starts the SRAM grid's straps from the macro's edge, not its halo,
  so that halo cannot bring a strap to the rail ends. The core's M5 straps
  are now every 2.7 µm in place of 5.4 µm: at most 1.9 µm of rail to a rail
  end, and half the current in each stack.
* **Slew.** ``set_max_fanout 32`` in the layout constraints
  (``flow/xp/flow.sdc``), so that the placement repair splits high-fanout
  nets such as ``net5791`` (124 loads). The placement repair found 80 fanout
  violations and inserted 777 buffers.
* **Setup on input paths, tried and taken back.** At global route of this
  run (with the three fixes above), the worst setup paths were link inputs
  to the FIFO heads' routing bits (-35.6 ps, ``e_rx_req_flit[0]``): the
  port's buffer stood 76 µm from its pin, next to its logic, so the port's
  driver (BUFx2 in the SDC) drove that wire, 90 ps at SS before the first
  cell. A placement that moved every port buffer beside its pin outside the
  SRAMs' halos (2,322 buffers) met setup at placement (+1.2 ps), but at
  global route it read -199.6 ps (TNS -2,397 ps) and 704 ps of slew: the
  output buffers' inputs now hung on long wires from weak cells, which the
  repair there did not buffer. The run went back to the placement without
  the move (its databases were kept), and the input paths stay for the
  ECO and for later work on the port budgets.

Results of the fifth run (sources of ``79d42fc``; built in a scratch
checkout, 6 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement repair
     - 80 fanout violations, 777 buffers
   * - Global route, after repair
     - setup -35.6 ps (link inputs to FIFO heads), hold +0.15 ps; no slew
       miss in the flow's report
   * - Detailed route, 6 threads beside the top's sign-off run
     - 28,992, 6,770, 5,716, 422, 20, 1, 1, 0 markers; 143 minutes; peak
       18.7 GB
   * - Flavour ECO (327 cells swapped)
     - setup -33.6 to -26.7 ps, hold +3.6 ps (flow constraints)
   * - Final
     - 14,532 µm² of cells, 58%

Sign-off of this run, groups parasitics, IR, electrical and slack only
(``signoff run signoff/xp.toml --only parasitics,ir,electrical,slack -j 12``
in the scratch checkout; the other groups have not been run on this
build):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - Static IR drop (limit 0.6%)
     - VDD 1.18%, VSS 1.09%
     - VDD 0.39%, VSS 0.40% (2.8 mV, at ``sram_clock_tap_1``); passes
       (estimate: SRAMs at 3 mW)
   * - Slew (limit 320 ps)
     - 341 ps at SS on ``net5791``
     - 312 ps at SS, none over; passes
   * - Setup at SS, func and bist
     - -19.9 ps (3 endpoints)
     - -26.7 ps (7 endpoints, TNS -103.2 ps), link inputs to the FIFO heads
   * - Setup at TT and FF
     - +82.8 and +127.7 ps
     - +91.3 and +125.0 ps
   * - Hold, worst over corners and modes
     - +0.78 ps (FF)
     - +4.4 ps (FF)

The pending rows for the partition's IR and slew are removed on the strength
of this partial run; the setup row stays with the new figure. The top's
third layout still uses the fourth run's views, GDS and netlist, so its
``levels`` check reads the fourth run's report.

Fifth run, timing ECO on the clock tree
---------------------------------------

The fifth run's setup misses were all link inputs into the FIFO heads'
routing bits (``e_rx_req_flit[0]`` to ``head_route[3]``, -26.7 ps at SS).
Sign-off's report of that run shows where the time went:

.. code-block:: text

                       0.0208    0.0012    0.3481 ^ u_port_w.u_req.g_vc[1].u_fifo.g_entry[1].value[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6400    0.9881 ^ input external delay
        1   22.6439    0.1857    0.0910    1.0791 ^ e_rx_req_flit[0] (in)
       20   11.9508    0.0269    0.0357    1.3609 ^ clkbuf_leaf_191_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0270    0.0007    1.3616 ^ u_port_e.u_req.g_vc[0].u_fifo.head_route[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                          -0.0267   slack (VIOLATED)

The port budget counts from the register nearest the mean clock arrival,
which sits behind a clock gate, 53 ps later than the ungated register branch
(``clk_regs``) that captures these inputs. Every cell of the data path was
already SLVT. The ECO (``flow/xp/eco.tcl``) now swaps clock buffers on the
capturing branch, up to four levels above the register, to RVT. The flavours
share one footprint, so no wire moves, and each level adds about 10 ps. A
swap stays only if the setup shortfall below 5 ps shrinks and no hold check
fails once the hold step has mended the paths that it broke. The hold step
now tries every cell of a hold path, the launching flop first, and takes
back any swap that lowers hold elsewhere (an RVT flop needs more hold time
where it captures). The ECO reads the SDC after the parasitics, as sign-off
does, so that both pick the same reference register.

Three tries on the routed database (flow constraints, both corners loaded):

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup WNS
     - Hold WNS
   * - flavours only (fifth run as built)
     - -26.7 ps
     - +3.6 ps
   * - clock buffers up to three levels
     - -1.9 ps
     - +3.4 ps
   * - up to four levels (this run)
     - +8.2 ps
     - +1.6 ps

Nine clock buffers went to RVT (``clkbuf_leaf_191``, ``_189``, ``_192`` and
``_212``, ``clkbuf_5_12__f``, ``clkbuf_5_9__f``, ``clkbuf_4_6_0``,
``clkbuf_4_4_0`` and ``clkbuf_2_1_0`` of ``clk_regs``), 358 cells in all.
A first version of the hold step crashed OpenSTA (a second path search
frees the first one's paths), and one that only swapped launching flops
ended at -1.75 ps of hold, since the RVT flops it chose also captured other
paths.

Whole sign-off of the fifth run
-------------------------------

``signoff run signoff/xp.toml --record -j 5`` on the final database of
commit ``07fd6b0`` (the fifth run's routing with the ECO above), 40 minutes:
**SIGNOFF PASS**, 27 checks pass (frozen, antenna, rebuilt, levels, goals,
faults and record do not apply). A first start of the run was stopped after
its slack group, which passed but failed on the stale pending row for the
partition's setup; the row was removed and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (``64ee907``)
     - Fifth run with ECO (``07fd6b0``)
   * - Setup WNS, func and bist
     - -19.9 ps SS, +82.8 TT, +127.7 FF
     - +7.0 ps SS, +88.7 TT, +124.9 FF (TNS 0)
   * - Setup WNS, shift (10 ns)
     - met
     - +8,940 ps SS
   * - Hold WNS, every mode
     - +0.78 ps (FF)
     - +3.1 ps SS, +5.3 TT, +4.3 FF
   * - Static IR drop (limit 0.6%)
     - 1.18%
     - 0.40% (2.8 mV; estimate, SRAMs at 3 mW)
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Clock slew, clock skew, port skew
     - pass
     - 36.9 ps, 71.1 ps, 33.9 ps; pass
   * - Power at TT, workload (estimate)
     - 32.4 mW
     - 32.2 mW, 12.8 mW of it SRAMs
   * - Cells, area
     - 8,359.8 µm² of cells
     - 50,210 placed, 8,237.4 µm² of cells, 57.7%
   * - Mutants, coverage, gate-level bench
     - pass
     - 90% and 90% in control; 100% lines and branches; 24 of 24

Rebuild of the fifth run from the committed files
-------------------------------------------------

On a new machine with an empty ``build/``, ``make xp`` (6 threads) rebuilt
the partition from the sources of ``0057608``, whose partition flow equals
that of ``07fd6b0``. Every figure that the two builds both print is the
same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure of the rebuild
   * - Synthesis
     - 40,074 cells in Yosys's statistics
   * - Global route
     - no overflow; 2,522 hold buffers; 50,210 cells
   * - Detailed route
     - 28,992, 6,770, 5,716, 422, 20, 1, 1, 0 markers; 134 minutes of the
       stage, 19.6 GB peak, beside nothing larger than the top's synthesis
   * - Timing ECO (flow constraints)
     - setup +8.22 ps, hold +1.55 ps
   * - Stage times
     - synthesis 75 s, floorplan 23 s, placement 314 s, clock tree 481 s,
       global route 809 s, detailed route 8,054 s, fill 44 s, ECO 181 s,
       final 106 s, GDS 11 s

``signoff run signoff/xp.toml --record -j 4`` on the rebuilt final
database: **SIGNOFF PASS**, the same 27 checks passing, in 39 minutes beside
the top's clock tree and global route, and the 19 figures that it wrote to
``runs/signoff.csv`` are those of the earlier record, digit for digit (the
file is unchanged). ``make scan-sim-xp`` passes 8 of 8 chains in 4,566
shift cycles, and ``make scan-sim-selftest`` fails chain 3 alone on the
netlist with one link swapped, as it should.

Detailed routing at 12 threads
------------------------------

Detailed routing is 2 h 14 min of the partition's 3 h 5 min at 8 threads,
and the router kept its eight workers busy (15 h 29 min of CPU in 2 h 11 min).
``flow/xp/route.tcl`` now takes its thread count from ``XP_ROUTE_THREADS``
in flow/xp.mk, pinned at 12; the other partition stages stay at 6. The
global-route database of the rebuild above was routed again at 12 threads
(``make BUILD=<scratch> xp``, the earlier stages' results copied in),
beside the bench, BIST and view runs of the same session (a first start was
killed by the kernel's out-of-memory killer 16 minutes in, while other jobs
peaked; the side jobs then ran at a higher OOM score):

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 threads (rebuild above)
     - 12 threads
   * - Markers per iteration
     - 28,992, 6,770, 5,716, 422, 20, 1, 1, 0
     - the same
   * - First iteration
     - 25 min 41 s
     - 14 min 18 s (first start), 17 min 7 s (second)
   * - Stage
     - 8,054 s, 19.6 GB peak
     - 5,366 s, 21.3 GB peak, on a loaded machine
   * - ``5_2_route.odb`` and ``5_4_eco.odb``
     -
     - byte for byte those of the rebuild above

So the router's result does not depend on its thread count here, and the
partition's layout, GDS and sign-off stay as they were.

Sign-off with power over the workload window
--------------------------------------------

``signoff run signoff/xp.toml -j 4`` as a step of ``make signoff`` (second
checkout of ``f73df73``, the partition's results from the 12-thread build
above) passed every check but ``record``: the bench's new FIGURE lines were
not in runs/signoff.csv, and power read 33.894 mW against the recorded
32.154 mW. The power now counts the activity of ``u_xp6`` from 320.866 ns to
6,716.87 ns (the workload's saturated window) instead of ``u_xp0`` over the
whole run. ``signoff run signoff/xp.toml --record -j 4`` then gave **SIGNOFF
PASS** (27 checks, 37 min beside the top's detailed route) and wrote the new
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xp rebuild`` (u_xp0, whole run)
     - ``xp signoff 6`` (u_xp6, window)
   * - Power at TT (estimate)
     - 32.15 mW
     - 33.89 mW (SRAMs and their nets 12.86 mW, clock 4.81 mW, leakage
       0.11 mW)
   * - Static IR drop, VDD and VSS (estimate; limit 0.6%)
     - 0.39%, 0.40%
     - 0.42% (2.94 mV), 0.41%
   * - Setup, hold (ps)
     - +7.0 SS, +3.1 SS, +4.3 FF
     - the same
