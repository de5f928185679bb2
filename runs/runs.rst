Runs
====

One row per run that decided something. Setup figures are at SS (0.63 V,
100 C) with 5% OCV and 32 ps of uncertainty; hold is the worst over the loaded
corners. Before the clock tree every figure is with ideal clocks and placement
parasitics. Overflow is the placer's routing estimate unless marked as global
route. DRC is blank until a layout is routed. ``runs/signoff.csv`` holds the
figures of each level's last whole sign-off run and is written by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - xp place 1
     - before 2cea219
     - xp
     - detailed placement
     - -68.1
     - -11,325
     -
     -
     -
     - 54% of 158.8 um core
     - xp_placement.rst
   * - xp place 4
     - before 2cea219
     - xp
     - detailed placement
     - -13.0
     - -882
     -
     - 1.5% of tiles
     -
     - 54%
     - xp_placement.rst
   * - xp place 5
     - 822c1b6
     - xp
     - detailed placement
     - +0.9
     - 0
     - -2.1 (no repair)
     - 1.7% of tiles
     -
     - 13,705 um2, 54%, 41,820 cells
     - xp_placement.rst
   * - mesh place 1
     - before a03d98d
     - mesh
     - detailed placement, trial global route
     - -306.7 (APB ports)
     - -8,550
     - -0.4
     - 0 (global route)
     -
     - 713.7 x 344.0 um
     - mesh_placement.rst
   * - mesh place 2
     - a03d98d
     - mesh
     - detailed placement
     - +178.7
     - 0
     - -0.5 (no repair)
     - 1.01 peak estimate
     -
     - 28,847 placed instances
     - mesh_placement.rst
   * - xp cts 6
     - 3f2cf9a
     - xp
     - clock tree, repair
     - +4.7
     - 0
     - +7.9 (flow, both corners)
     -
     -
     - 57%, 2,095 hold buffers
     - xp_clock_tree.rst
   * - xp grt 1
     - 3f2cf9a
     - xp
     - global route, repair
     - -3.8
     - -3.8
     - -0.8
     - 0 (global route)
     -
     - 14,431 um2, 57%
     - xp_route.rst
   * - xp route 1
     - 81b6ae7
     - xp
     - detailed route, fill, GDS
     - +6.3 (flow SDC)
     - 0
     - -0.1
     - 0
     - 0 router markers
     - 625,667 um wire
     - xp_route.rst
   * - xp signoff 3
     - 26b20e5
     - xp
     - flavour-swap ECO, GDS, whole sign-off
     - +1.3
     - 0
     - +0.07 (FF)
     - 0
     - 81 (V1.S.3)
     - 57.3%, 48,676 cells, 63 swapped
     - xp_route.rst
   * - mesh cts 1
     - 1435b12
     - mesh
     - own trunk and register taps, repair
     - -61.8 (scan_out ports)
     -
     - +2.0
     -
     -
     - 9,933 hold buffers
     - mesh_clock_route.rst
   * - mesh grt 1
     - 1435b12
     - mesh
     - global route, repair
     - -107.6
     - -794
     - -1.1
     - 0 (global route)
     -
     - 375,858 um wire
     - mesh_clock_route.rst
   * - mesh route 1
     - 1435b12
     - mesh
     - first detailed route pass, stopped
     -
     -
     -
     -
     - 30,063 router markers
     -
     - mesh_clock_route.rst
   * - xp route 2
     - 7032871
     - xp
     - grid halo, tracks, margins; detailed route
     - -12.1 (flow)
     -
     - +4.3 (flow)
     - 0
     - 0 router markers
     - 617,637 um wire, 14,654 um2, 58%
     - xp_route.rst
   * - xp signoff 4
     - 7032871
     - xp
     - flavour ECO (126 cells), V1 keep-out, whole sign-off
     - -19.6
     - -47 (13 endpoints)
     - +3.7 (flow)
     - 0
     - 0 (drc passes)
     - cell area 8,360 um2
     - xp_route.rst
   * - xp signoff 5
     - 64ee907
     - xp
     - ECO window 30 ps (500 cells), whole sign-off
     - -19.9
     - -32 (3 endpoints)
     - +0.78
     - 0
     - 0 (drc passes)
     - IR VDD 1.18%, VSS 1.09%; 54 slew pins at SS
     - xp_route.rst
   * - mesh grt 2
     - c98f0eb
     - mesh
     - tracks fix, scan repeaters, global route
     - -60.7 (flow, scan_out)
     - -246.5
     - -0.25
     - 0 (global route)
     -
     - 236 repeaters on 20 joins
     - mesh_route.rst
   * - mesh route 2
     - c98f0eb
     - mesh
     - detailed route (6 threads)
     -
     -
     -
     -
     - 36 at iteration 5, killed out of memory at 30 GB
     -
     - mesh_route.rst
   * - mesh route 3
     - c98f0eb
     - mesh
     - detailed route (8 threads), stopped
     -
     -
     -
     -
     - 5 at iteration 17, 34 GB
     -
     - mesh_route.rst
   * - mesh route 4
     - 64ee907
     - mesh
     - detailed route to iteration 8, final, GDS
     -
     -
     -
     -
     - 10 (metal spacing to the grid)
     - 315,756 um wire, 379,614 vias
     - mesh_route.rst
   * - mesh signoff 1
     - fb5e940
     - mesh
     - whole sign-off, then power and IR alone
     - +90.7
     - 0
     - -3.4 (FF)
     - 0
     - 10 router, 24,626 V6.S.1-2-3
     - 271.8 mW; IR VDD 3.72%, VSS 27.0%
     - mesh_route.rst
   * - mesh route 5
     - a9f3952
     - mesh
     - floorplan to detailed route (iteration 8) with the grid fixes and the final views
     -
     -
     -
     - 0 (global route)
     - 14, all at rail via stacks
     - 372,851 um at global route; 90 min, 38.0 GB
     - mesh_route.rst
   * - mesh signoff 2
     - 4c99daf
     - mesh
     - grid trim, final, GDS, whole sign-off with --record
     - +115.5
     - 0
     - -19.2 (FF), -6.3 (TT)
     - 0
     - 5 router; DRC 0 (504 windows)
     - 271.8 mW; IR VDD 4.67%, VSS 2.13%
     - mesh_route.rst
   * - mesh route 6
     - 4ba9c06
     - mesh
     - floorplan to detailed route (iteration 8): rails two rows in, M7 every 14.4 um, fitted clock RC, trunk spacing rule
     -
     -
     - +0.83 (GRT, flow estimate)
     - 0 (global route)
     - 5, all at VSS rail via stacks in the east margin
     - 367,428 um at global route; 89 min, 29.2 GB
     - mesh_route.rst
   * - mesh signoff 3
     - 4ba9c06
     - mesh
     - grid trim, final, GDS, whole sign-off with --record
     - +126.9
     - 0
     - -10.7 (FF), -4.2 (TT)
     - 0
     - 5 router; DRC 0 (504 windows)
     - 271.6 mW; IR VDD 2.07%, VSS 1.59%
     - mesh_route.rst
   * - xp run 5
     - 79d42fc
     - xp
     - synthesis to GDS; sign-off of parasitics, IR, electrical, slack
     - -26.7
     - -103.2
     - +4.4 (FF)
     -
     - 0 router
     - 14,532 um2, 58%; IR VDD 0.39%, VSS 0.40%
     - xp_route.rst
   * - xp signoff 6
     - 07fd6b0
     - xp
     - fifth run with the clock-tree ECO, final, GDS, whole sign-off with --record
     - +7.0
     - 0
     - +3.1 (SS), +4.3 (FF)
     -
     - 0 router; DRC and LVS pass
     - 8,237.4 um2 of cells, 57.7%; IR 0.40%; 32.2 mW; SIGNOFF PASS
     - xp_route.rst
   * - xp rebuild
     - 0057608
     - xp
     - fifth run and ECO rebuilt from committed files on a new machine, whole sign-off with --record
     - +7.0
     - 0
     - +3.1 (SS), +4.3 (FF)
     - 0 (global route)
     - 0 router; DRC and LVS pass
     - same 19 recorded figures; SIGNOFF PASS
     - xp_route.rst
   * - mesh route 7
     - d6334bc
     - mesh
     - fourth layout: clock tree, global and detailed route, grid trim, final, GDS; sign-off of parasitics, slack and IR
     - +97.1
     - 0
     - -2.7 (FF, 10 endpoints), +2.2 (TT), +2.6 (SS)
     - 0 (global route)
     - 59 router, 58 trimmed, 1 left
     - IR VDD 1.18%, VSS 1.60%; 87.0%
     - mesh_route.rst
   * - flat 2
     - d6334bc
     - both
     - flat timing in three modes at SS and FF, clock report
     - +34.3 (SS)
     - 0
     - -8.2 (FF, 110 agent inputs)
     -
     -
     - pin spread 11.9 ps (SS)
     - mesh_route.rst
   * - mesh eco 1
     - 5e9f6c5
     - mesh
     - four clock trunk buffers to SLVT on the routed fourth layout; final, GDS, sign-off of parasitics and slack
     - +97.1
     - 0
     - +2.08 (FF), every slack item passes; flat -5.8 (FF)
     -
     -
     - pin spread 6.9 ps (SS), 5.4 ps (FF)
     - mesh_route.rst
   * - mesh signoff 4
     - 5e9f6c5
     - mesh
     - fourth layout with the trunk ECO, whole sign-off with --record
     - +97.1
     - 0
     - +2.6 (SS), +2.2 (TT), +2.08 (FF)
     - 0 (global route)
     - routing, DRC and LVS pass
     - IR VDD 1.18%, VSS 1.60%; SIGNOFF PASS
     - mesh_route.rst
   * - flat 3
     - 5e9f6c5
     - both
     - flat timing in three modes at SS and FF on the trunk ECO's database
     - +34.4 (SS)
     - 0
     - -5.8 (FF, 66 agent inputs in func and bist; -5.7 on 64 in shift)
     -
     -
     - every other kind of path passes
     - mesh_route.rst
   * - mesh hold eco 1
     - e82dc56
     - mesh
     - a BUFx2 on 298 agent inputs chosen at the partition pin (under 14 ps at FF), route from the guides, grid trim, final; sign-off of routing, parasitics and slack
     - +97.9
     - 0
     - +2.05 (FF); flat -2.7 (FF, 3 agent inputs)
     - 0 (global route)
     - router 55, 6 after the trim; sign-off routing fails (M2 end-of-line between two signal nets, an M3 short to VSS)
     - not kept: the final database stays the trunk ECO's
     - mesh_route.rst
   * - mesh hold eco 2
     - 7ec7030
     - mesh
     - 292 BUFx2 on 289 agent inputs chosen by flat timing (under +5 ps at FF in any mode); route from the guides with 12 iterations
     -
     -
     - flat before: -5.8 (FF, 66 inputs)
     -
     - 62 markers after 8 iterations; killed in the ninth for memory (49 GB)
     - built again with -droute_end_iter 8 (d1dc15e): the same, stopped in the ninth at 38 GB; the stage now ends after the eighth
     - mesh_route.rst
   * - mesh hold eco 2, third build
     - f811217
     - mesh
     - the same ECO, route from the guides with 8 iterations; grid trim; incremental route of the 3 nets left (3acc675)
     -
     -
     -
     -
     - 62 router, 6 after the trim, 0 after the incremental route
     - not carried on (the stage changed to the third form)
     - mesh_route.rst
   * - mesh hold eco 3
     - 3acc675
     - mesh
     - the same 292 BUFx2 put into fill near their drivers, other fill kept; incremental route (4 threads); final, GDS; sign-off of routing, parasitics and slack
     - +97.3
     - 0
     - +2.87 (SS), +2.46 (TT), +1.97 (FF)
     - 0 (global route)
     - 387, 370, 366, 0 router; sign-off routing passes
     - ECO 93 s; route 1 h 35 min, 12.0 GB
     - mesh_route.rst
   * - flat 4
     - 3acc675
     - both
     - flat timing in three modes at SS and FF on the hold ECO's database
     - +34.4 (SS)
     - 0
     - +1.9 (FF, partition to top); agent inputs +3.9 (FF)
     -
     -
     - PASS in every mode and corner
     - mesh_route.rst
   * - mesh signoff 5
     - 3acc675
     - mesh
     - fourth layout with the trunk ECO and the hold ECO (third form), whole sign-off with --record
     - +97.3
     - 0
     - +2.87 (SS), +2.46 (TT), +1.97 (FF)
     - 0 (global route)
     - routing, DRC and LVS pass
     - IR VDD 1.18%, VSS 1.60%; 270.4 mW; SIGNOFF PASS
     - mesh_route.rst
   * - flat 1
     - fb5e940
     - both
     - flat timing, func SS and FF, shift SS
     - +40.2 (SS)
     - 0
     - -13.8 (FF), TNS -577.9
     -
     -
     -
     - mesh_route.rst
   * - bench 1
     - c035870
     - both
     - bench, mutants
     -
     -
     -
     -
     -
     - mutants xp 25/30, mesh 25/30
     - bench_mutants.rst
   * - bench 2
     - 28f8c2d
     - both
     - bench, mutants
     -
     -
     -
     -
     -
     - mutants xp 27/30, mesh 26/30
     - bench_mutants.rst
   * - model 1
     - b5136e1
     - link, allocator
     - seven Murphi checks
     -
     -
     -
     -
     -
     - 1.8 M states, about 6 min
     - model_check.rst
   * - xp route 12
     - 58449ac
     - xp
     - detailed route at 12 threads, fill, ECO, final
     -
     -
     -
     - 0 (global route)
     - 0 router markers
     - 5_2_route.odb and 5_4_eco.odb byte-identical to the 8-thread build; 5,366 s, 21.3 GB
     - xp_route.rst
   * - xp signoff 6
     - f73df73
     - xp
     - whole sign-off with --record, power over the workload window at u_xp6
     - +7.0 (SS)
     - 0
     - +3.1 (SS), +5.3 (TT), +4.3 (FF)
     -
     - DRC and LVS pass
     - 33.89 mW (estimate), IR VDD 0.42%, VSS 0.41%; SIGNOFF PASS in 37 min
     - xp_route.rst
   * - mesh route 5
     - f73df73
     - mesh
     - fifth layout: hold repair before detailed routing, route at 14 threads, grid trim, routed hold check
     - -61.4 at global route (estimates)
     -
     - +4.25 at global route; routed flat agent inputs +5.37 (FF)
     - 0 (global route)
     - 56 router markers, 3 after the grid trim
     - 672 hold buffers before routing, none after
     - mesh_route.rst
   * - mesh signoff 6
     - 801f639
     - mesh
     - whole sign-off of the fifth layout (database with the grid trim's 3 markers)
     - +96.4 (SS)
     - 0
     - +3.69 (SS), +2.85 (TT), +2.30 (FF)
     -
     - routing and LVS fail on one short (VSS to net18568)
     - IR VDD 1.36%, VSS 1.18%; about 285 mW (estimates)
     - mesh_route.rst
   * - bist sim 1
     - 70f99b4
     - both
     - memory BIST on the whole final netlists
     -
     -
     -
     -
     -
     - 32 macros pass from APB and pin; planted fault sets its bit alone
     - bist_sim.rst
   * - views 1
     - 915d5d9
     - mesh
     - hand-off views and read-back
     -
     -
     -
     -
     -
     - ports agree; agent-port timing up to 9.3 ps from flat (tolerance 5)
     - handoff_views.rst
   * - flat 5
     - 801f639
     - both
     - flat timing of the fifth layout, every mode, SS and FF
     - +34.5 (SS)
     - 0
     - +1.5 (FF); agent inputs +5.4 (FF)
     -
     -
     - PASS, six sections
     - mesh_route.rst
   * - repair 2, 3
     - 801f639
     - mesh
     - repair route of the fifth layout's short, rounds 2 and 3
     -
     -
     -
     -
     - round 2 stopped on DRT-1231; round 3's first pass left 402 markers for 3
     - stopped; the repair is off by default since 1413ac3
     - mesh_route.rst
   * - xp signoff 7
     - 58b72bd
     - xp
     - whole sign-off in the clean run (``make signoff``)
     - +7.0 (SS)
     - 0
     - +3.1 (SS), +5.3 (TT), +4.3 (FF)
     -
     - pass
     - SIGNOFF PASS; ``--release`` also passes; 33.89 mW (estimate)
     - clean_run.rst
   * - flat 6
     - 1413ac3
     - both
     - flat timing of the clean run's layout, every mode, SS and FF
     - +34.5 (SS)
     - 0
     - +1.6 (FF); agent inputs +6.3 (FF)
     -
     -
     - PASS, six sections
     - clean_run.rst
   * - mesh signoff 7
     - aea8cef
     - mesh
     - whole sign-off of the clean run's layout (sixth), run again after the
       clean run's step was killed for memory
     - +99.1 (SS)
     - 0
     - +3.69 (SS), +2.85 (TT), +2.30 (FF)
     -
     - routing and LVS pass; DRC pass
     - PASS; IR VDD 1.27%, VSS 1.30%; 285.0 mW (estimates)
     - clean_run.rst
   * - views 2
     - a28485c
     - both
     - hand-off views with the partition written in its context in the top
     -
     -
     -
     -
     -
     - every agent and memory-link check within 5 ps at FF; at SS all but 2 (5.1 ps)
     - handoff_views.rst
   * - xp signoff 8
     - c78d1f3
     - xp
     - whole sign-off in clean 2 (``make signoff``)
     - +7.0 (SS)
     - 0
     - +3.1 (SS), +5.3 (TT), +4.3 (FF)
     -
     - pass
     - SIGNOFF PASS; ``--release`` on the same build also passes
     - clean_run.rst
   * - cts determinism
     - a28485c
     - mesh
     - ``cts_repair.tcl`` four times from clean 2's ``cts_tree.odb``
     -
     -
     -
     -
     -
     - with ``optimize_mirroring`` edge cells differ run to run; without it byte-identical
     - clean_run.rst
   * - flat 7
     - c78d1f3
     - both
     - flat timing of clean 2's layout (seventh), every mode, SS and FF
     - +34.5 (SS)
     - 0
     - +1.0 (FF); agent inputs +7.1 (FF)
     -
     -
     - PASS, six sections
     - clean_run.rst
   * - mesh signoff 8
     - a28485c
     - mesh
     - whole sign-off of clean 2's layout (seventh), run by hand after the
       run's step was killed for memory
     - +98.3 (SS)
     - 0
     - +3.68 (SS), +2.85 (TT), +2.30 (FF)
     -
     - routing and LVS pass; DRC pass
     - PASS; record within 2%; IR VDD 1.27%, VSS 1.18%; 285.0 mW (estimates)
     - clean_run.rst
   * - views 3
     - 147c69d
     - both
     - views' read-back on clean 2's databases, flat sessions reading the
       partition's SPEF through ``scripts/spef_port_caps.py``
     -
     -
     -
     -
     -
     - PASS in every section; every agent and memory-link check within
       3.1 ps (agent outputs 2.0 ps at SS, was 5.1)
     - handoff_views.rst
   * - xp signoff 9
     - e8bc8f4, 147c69d
     - xp
     - whole sign-off in clean 3 (``make signoff``), byte-identical database
     - +7.0 (SS)
     - 0
     - +3.1 (SS), +5.3 (TT), +4.3 (FF)
     -
     - pass
     - SIGNOFF PASS; ``--release`` on the same build also passes
     - clean_run.rst
   * - mesh clean 3
     - 147c69d
     - mesh
     - top's flow in clean 3 (eighth layout, no ``optimize_mirroring``
       after the clock tree): detailed route and routed hold check
     -
     -
     - one agent input at +3.42 (FF, routed), under the 5 ps target
     -
     - 65 markers, 64 trimmed, 1 left
     - incremental route for one hold buffer; not finished in the session
     - clean_run.rst
   * - flat 8
     - 147c69d
     - both
     - flat timing of clean 2's layout (seventh) with the partition's SPEF
       through ``scripts/spef_port_caps.py``, every mode, SS and FF
     - +34.5 (SS)
     - 0
     - +1.0 (FF); agent inputs +7.1 (FF)
     -
     -
     - PASS, six sections; partition-to-port and partition-to-top figures
       within 0.7 ps of ``flat 7``, all others equal
     - handoff_views.rst
   * - xp signoff 10
     - 1757288, 049cccc
     - xp
     - whole sign-off in clean 4 (``make signoff``), byte-identical database
     - +7.0 (SS)
     - 0
     - +3.1 (SS), +5.3 (TT), +4.3 (FF)
     -
     - pass
     - SIGNOFF PASS, every figure equal to ``xp signoff 9``
     - clean_run.rst
   * - mesh clean 4
     - 049cccc
     - mesh
     - top's flow in clean 4 (ninth layout: clean 3's up to global route,
       683 inputs buffered before detailed routing): routed hold check
     -
     -
     - agent inputs +5.19 (FF, routed; none under the 5 ps target); the
       top's sign-off: -3.6 (FF, every mode) on a scan hop of the top
     -
     - 58 markers, 57 trimmed, 1 left
     - no incremental route; sign-off stopped after its timing, the hold
       miss repaired by threshold swaps in ``2b52fe2``
     - clean_run.rst
   * - mesh signoff 9
     - 2b52fe2
     - mesh
     - whole sign-off in clean 4's second part (ninth layout with six
       threshold swaps from the routed hold stage)
     - +96.5 (SS)
     - 0
     - +4.54 (SS), +3.76 (TT), +3.09 (FF)
     -
     - pass
     - SIGNOFF PASS, 29 checks; IR VDD 1.30%, VSS 1.50%; 285.07 mW
       (estimate); 245,505 um2
     - clean_run.rst
   * - flat 9
     - 2b52fe2
     - both
     - flat timing of clean 4's layout, every mode, SS and FF
     - +34.4 (SS)
     - 0
     - +3.1 (FF); agent inputs +5.2 (FF)
     -
     -
     - PASS, six sections
     - clean_run.rst
   * - views 4
     - 2b52fe2
     - both
     - views' read-back in clean 4's second part (``make views-check``)
     -
     -
     -
     -
     -
     - PASS in every section; every agent and memory-link check within
       3.5 ps at SS and 3.0 ps at FF
     - clean_run.rst
   * - xp layout 7
     - 57ff4b5
     - xp
     - detailed route, ECO and final, of the RTL with the port mends (before
       the Icarus rewrite of one line; dropped)
     - -1.9 (final extraction)
     -
     -
     -
     - not read
     - route 5,611 s; dropped because ``make xsim`` could not elaborate the
       RTL
     - port_defects.rst
   * - xp layout 8
     - e138e53
     - xp
     - GDS (``make xp``)
     - +5.62 (final extraction)
     - 0
     - +5.86
     -
     - 0 markers
     - placement +0.71 ps, global route -19.3 ps; route 4,899 s at 12
       threads
     - port_defects.rst
   * - xp signoff 11
     - d85c943 (layout of e138e53)
     - xp
     - whole sign-off with ``--record`` (``make step-signoff-xp``)
     - +5.6 (SS), +89.3 (TT), +124.5 (FF)
     - 0
     - +23.1 (SS), +13.5 (TT), +6.1 (FF)
     -
     - pass (58 of 289 windows)
     - SIGNOFF FAIL: clock pin slew at TT 95.3 ps on 10 of 12,311 pins (at
       most 60), and the outline goal, 26,595 um2 against 25,900; 42,666
       synthesised cells, 35.20 mW (estimate), IR 0.35%
     - port_defects.rst
   * - xp layout 9
     - 9604609
     - xp
     - GDS (``make xp`` inside ``make signoff``), outline fixed at 160.92 um
       and long clock leaves split
     - +18.38 (final extraction)
     - 0
     - +2.25
     - 0 (global route)
     - 0 markers
     - 55% placed, 59% routed of the 158.76 um core; placement -3.54 ps,
       global route -14.48 ps; route 5,285 s at 12 threads
     - port_defects.rst
   * - xp signoff 12
     - a7c6e0c (layout of 9604609)
     - xp
     - whole sign-off with ``--record`` (step of ``make signoff``)
     - +10.5 (SS), +107.4 (TT), +150.6 (FF)
     - 0
     - +9.3 (SS), +12.4 (TT), +6.0 (FF)
     -
     - pass
     - SIGNOFF PASS (28 checks); clock pin slew at TT 36.2 ps; die 25,895
       um2; 34.82 mW and IR 0.39% VDD, 0.41% VSS (estimates); mutants 28 of
       30 and 19 of 20
     - port_defects.rst
   * - mesh layout 10
     - 9604609 to 200125d (top's flow files unchanged)
     - mesh
     - GDS (step-mesh of ``make signoff``) on partition layout 9
     - -112.1 (global route, ``scan_out`` ports of the flow's SDC only)
     -
     - +2.91 (FF, routed hold stage)
     - 0 (global route)
     - 59 markers, 56 trimmed, 3 left; 0 after the routed hold stage
     - detailed route 3,233 s at 14 threads; routed hold stage 2,563 s in
       its third round (two DRT-1231 stops)
     - port_defects.rst
   * - mesh signoff 10
     - 200125d (layout 10)
     - mesh
     - whole sign-off with ``--record`` (step of ``make signoff``)
     - +100.5 (SS, func); shift -1,573 (SS)
     -
     - +10.5 (SS), +6.5 (TT), +2.7 (FF) in func; shift -57 (SS)
     -
     - pass
     - SIGNOFF FAIL: shift-mode timing of ``scan_en``, structure and
       crossings (the last two listed in signoff/mesh.toml afterwards);
       292.4 mW, IR VDD 1.59%, VSS 1.39% (estimates)
     - port_defects.rst
   * - xp layout 10
     - ee376d9
     - xp
     - global route, stopped in its hold repair
     - -367.7 (global route, before repair)
     -
     - -116.3 (before repair)
     - 0 after 11 extra rounds, 800,223 um
     -
     - detours of up to 6x the pin distance; DPL-0036 in the hold repair,
       no output for 20 min, stopped
     - port_defects.rst
   * - mesh test place and clock tree, 4 forms
     - ee376d9 with the top's flow edited (old partition views)
     - mesh
     - clock tree repair (separate worktree)
     - +140.9 into the pclk scan enables (shift, scan_en from the clk pin)
     -
     - +27.0 shift, scan_en; +4.87 flow
     -
     -
     - decides the scan_en split and the layout SDC (529309b); the other
       forms are in port_defects.rst
     - port_defects.rst
   * - xp layout 11
     - c30ef41 (``make xp`` from placement, then ``make signoff``)
     - xp
     - GDS
     - place -0.43, clock tree -3.88, global route -32.38 after repair;
       routed +0.89 before the ECO, +4.91 after
     - -414.7 (global route)
     - +2.17 (after the ECO)
     - 0 (global route, 6 extra rounds, 755,580 um)
     - 0 markers
     - route 4,126 s at 12 threads; 2,225 hold buffers at global route;
       204 threshold swaps in the ECO
     - port_defects.rst
   * - xp signoff 13
     - 320ce0f (layout 11)
     - xp
     - whole sign-off with ``--record`` (step of ``make signoff``)
     - +4.9 (SS)
     -
     - +2.1 (FF)
     -
     - pass
     - SIGNOFF FAIL: gatesim, the bench drew one rsp flit twice in
       test=stream from random start 2 (a bench fault, ``ef4c6de``)
     - port_defects.rst
   * - xp signoff 14
     - ef4c6de (layout 11)
     - xp
     - whole sign-off with ``--record``, by hand
     - +4.9 (SS), +86.5 (TT), +122.0 (FF)
     - 0
     - +9.1 (SS), +10.3 (TT), +2.1 (FF)
     -
     - pass
     - SIGNOFF PASS (28 checks); clock pin slew at TT 51.6 ps; die 25,895
       um2; 34.57 mW and IR 0.46% VDD, 0.43% VSS (estimates); mutants 28
       of 30 and 19 of 20; coverage 100% and 100%
     - port_defects.rst
   * - mesh layout 11
     - 320ce0f (step-mesh of ``make signoff``) on partition layout 11
     - mesh
     - GDS
     - -13.7 (clock tree); -57.3 (global route, a layout-SDC-only path)
     -
     - +3.51 (FF, routed hold stage)
     - 0 (global route)
     - 57 markers, 55 trimmed, 2 left; 0 after the routed hold stage
     - step-mesh 11,254 s; detailed route 4,084 s at 14 threads; routed
       hold stage's incremental route 1,143 s (DRT-1231 stop) and 2,692 s
     - port_defects.rst
   * - mesh signoff 11
     - 5a1a5a2 (layout 11)
     - mesh
     - whole sign-off with ``--record``, by hand
     - +101.3 (SS, func); shift -547.1 (SS, pending)
     -
     - +8.5 (SS), +6.4 (TT), +3.5 (FF), every mode
     -
     - pass
     - SIGNOFF FAIL: electrical, slew on 47 to 63 ``u_edge2`` scan-enable
       pins (0.338 ns against 0.32); slack open on its pending row; 290.8
       mW, IR VDD 1.28%, VSS 1.37% (estimates); mutants 27 of 30 and 17 of 20
     - port_defects.rst
   * - mesh layout 11, slew repair
     - 3a23bb9 (``make build/mesh/final.gds`` on layout 11's routed hold database)
     - mesh
     - GDS
     -
     -
     -
     -
     - 1 router marker after the incremental route, cleared by the grid
       trim (7 vias); 0 left
     - slew repair 9 nets, 63 buffers (44 s); incremental route 1,392 s
       (DRT-1231 stop on an untouched ``u_edge3`` net) and 3,232 s at 10
       threads; own extraction after it: no net with a load over 260 ps but
       one (``net294``), none over 270 ps
     - port_defects.rst
   * - mesh signoff 12
     - 3a23bb9 (layout 11 with the slew repair)
     - mesh
     - whole sign-off with ``--record``, by hand
     - +103.8 (SS, func and bist); shift -544.6 (SS, pending)
     -
     - +8.5 (SS), +6.4 (TT), +3.5 (FF), every mode
     -
     - pass
     - SIGNOFF OPEN: 28 checks pass, electrical among them; slack open on
       its pending row alone; 290.8 mW, IR VDD 1.28%, VSS 1.37%
       (estimates); mutants 27 of 30 and 17 of 20; coverage 100% and 99.7%
     - port_defects.rst
