# Pipefish-Mesh

Pipefish-Mesh is the coherent on-die fabric of a 24-core server SoC in ASAP7 at
937.5 MHz: a 2x4 mesh of crosspoints, each serving one agent (a four-core
cluster with its LLC slice, or an I/O bridge), with four links to the LPDDR5X
memory controllers at the corners. Requests, snoops, responses and 64-byte
lines travel on separate credit-based links with an adaptive and an escape
virtual channel. The crosspoint is hardened once as the partition `xp` (four
64x256 SRAM line buffers each) and placed eight times in the top level `mesh`,
which adds the memory-link edge stages, an APB4 register block on its own
clock, the memory BIST controller and the reset tree.

![The routed top: eight partitions (grey) in two rows, the edge logic in the margins and the repeaters in the horizontal channel](doc/images/mesh_routed.png)

![One routed partition: SRAMs in the corners (grey), cells coloured by unit](doc/images/xp_routed.png)

The pictures are drawn by `scripts/layout_picture.py` from the final
databases of both levels (`make picture`).

**State: both levels signed off, flat timing passes, nothing pending.**
The partition `xp` passes its whole run (SIGNOFF PASS, fifth run with its
clock-tree ECO, commit `07fd6b0`, rebuilt from the committed files of
`0057608` with an unchanged record): setup +7.0 ps at SS, hold +3.1 ps
(runs/xp_route.rst). The top `mesh` passes its whole run (SIGNOFF PASS, 29
checks) on the final database built by the flow of commit `3acc675`: its
fourth layout with a clock-trunk ECO and a hold ECO of 292 delay buffers on
agent inputs, routed incrementally. Setup +97.3 ps at SS; hold +2.87 ps at
SS, +2.46 ps at TT and +1.97 ps at FF in every mode; static IR drop VDD
1.18% and VSS 1.60%; DRC and LVS pass; 270.4 mW (estimate). The project's
own flat timing across the hierarchy on that database passes in every mode
at SS and FF: setup +34.4 ps at SS, hold +1.9 ps at FF (runs/mesh_route.rst).
`signoff/pending` is empty; the figures below come from the runs named in
`runs/runs.rst`, `runs/mesh_route.rst` and `runs/xp_route.rst`.

**RTL freeze** is declared at commit `fed6c64`: the RTL of that commit is the
one the layouts above are built from. A later RTL change needs a reason from a
report, a review or a failing test, and the change and its reason go in its
commit. One change since: `79d42fc` arms the one-grant assertion in
`xp_alloc.sv` after the partition's first reset, for the failing gate-level
bench of the top (the partition's `rst_n` comes from a reset-tree flop that
starts at random); bench, mutants and coverage of both levels pass with it
in CI, and the top's gate-level check passed with it in a separate run.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 32 ps uncertainty | 937.5 MHz | `xp` fifth run with its clock-tree ECO: +7.0 ps at SS, +88.7 ps at TT, +124.9 ps at FF in func and bist (TNS 0), shift +8,940 ps at SS; `mesh` (fourth layout with the trunk and hold ECOs): +97.3 ps at SS, +230.7 ps at TT, +301.8 ps at FF in func and bist, shift +282.6 ps at SS; flat (same database): +34.4 ps at SS in func and bist, +283.6 ps in shift | runs/xp_route.rst, runs/mesh_route.rst |
| Hold at SS and FF, 10 ps uncertainty | no violation | `xp` fifth run with its ECO: +3.1 ps at SS, +5.3 ps at TT, +4.3 ps at FF, every mode; `mesh` fourth layout with the trunk and hold ECOs: +2.87 ps at SS, +2.46 ps at TT, +1.97 ps at FF, every mode; flat (same database): +1.9 ps at FF and +2.9 ps at SS in func and bist, +1.9 ps at FF and +14.7 ps at SS in shift; agent inputs +3.9 ps at FF (-5.8 ps on 66 before the hold ECO) | runs/xp_route.rst, runs/mesh_route.rst |
| Stream rate, lowest class (`stream_rate_pct`) | at least 99 | 100 | bench, test=stream |
| Narrow hop latency | at most 4 cycles | 2 cycles per crosspoint | bench, test=latency |
| Data hop, first beat in to first beat out | at most 6 cycles | 6 cycles per crosspoint | bench, test=latency |
| Partition outline | square, 54% | 160.92 um square, 25,895 um2; 54% placed, 57.7% final (50,210 placed cells, 8,237.4 um2 of cells) | runs/xp_route.rst |
| Block outline | about 2:1, channels at most 12 um | 713.718 x 343.980 um, 245,505 um2 (2.07:1), channels 11.88 um (vertical) and 11.928 um (horizontal) | doc/spec.rst, Die areas |
| Free M7 for the chip | a third of the tracks | routed top (fourth layout): 33.6% reserved as blockage stripes (3,743 of 11,152 tracks) with no wire in them, grid straps 9.1%, signal wires 0.1%, 57.2% free | make m7-share |
| Routing layers | `xp` M1 to M6, `mesh` to M7, M8/M9 power | `xp` routed on M2 to M6; `mesh` on M2 to M7 (fourth layout: the router left 59 markers, 58 at rail via stacks that the grid trim took out; the hold ECO's incremental route ended with 0 markers; the sign-off's routing check passes) | runs/xp_route.rst, runs/mesh_route.rst |
| SLVT share | at most 35% of cells | `xp` final 9.4%, `mesh` final 2.4% (fourth layout with the hold ECO), whole design 8.7% | make slvt-share (final databases) |
| Partition cells (planned 24,000; limit 48,000 x 1.5) | estimate | 40,070 synthesised (12,171 registers), 50,210 placed with taps, clock tree, repair and hold buffers (fifth run) | runs/xp_route.rst |
| Top cells of its own (planned 13,000; limit 26,000 x 1.5) | estimate | 21,763 (first synthesis) | doc/spec.rst, Levels |
| Static IR drop per rail at 1.25 x peak power | 3% (0.6% `xp`, 1.8% `mesh`) | `xp` fifth run with its ECO: 0.40% (2.8 mV; 1.18% in the fourth run, 19.5% before its grid fix; estimate: SRAMs at 3 mW); `mesh` (fourth layout with the hold ECO): VDD 1.18% (8.26 mV), VSS 1.60% (11.2 mV), both pass (estimate; 2.07% and 1.59% in the third layout) | runs/xp_route.rst, runs/mesh_route.rst |
| Power at the workload | report | `xp` 32.2 mW, 12.8 mW of it SRAMs (estimate: 4 x 3 mW and the nets they drive); `mesh` 270.4 mW in all, each partition at its own run's 32.15 mW (fourth layout with the hold ECO, estimate) | runs/xp_route.rst, runs/mesh_route.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | `xp` 27 and 18 (90% and 90%, fifth run's sign-off), `mesh` 26 and 18 | runs/bench_mutants.rst |
| Coverage | 90% lines and branches | `xp` 100% and 100%, `mesh` 100% and 99.6% | signoff coverage |
| DRC, LVS, antennas | clean | `xp`: DRC passes, LVS trace clean, no antenna rules in the kit; `mesh` (fourth layout with the hold ECO): DRC passes (504 of 2,520 windows drawn by the tool; 544,696 markers in 19 rules that stock blocks break too are not judged), LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | runs/xp_route.rst, runs/mesh_route.rst |
| Scan shift through every chain | every chain passes | `xp` final netlist (fifth run): 8 of 8, 4,566 shift cycles; `mesh` final netlists of both levels (fourth layout with the hold ECO): 20 of 20, 18,264 shift cycles; a swapped link fails its chain alone | make scan-sim |
| Four-state simulation, no unknown control output after reset | pass | passes: 1,939 cycles after reset, no unknown control output; each planted missing reset fails it | make xsim |

Cell counts are about 1.66 times the planned sizes: the flops alone (12,171
per partition, mostly narrow FIFOs and line headers) are half the planned
partition count, and `NARROW_DEPTH` is already at its lowest legal value.

## What is closed and what is open

Closed: the specification and interface (doc/), the review table
(doc/design_review.rst), the Murphi models (`make model`), the RTL of both
levels, the self-checking bench with 12 runs at both levels, mutants and
coverage at both levels (in CI), constraints in three modes at both levels,
the partition flow to GDS (clock tree with early SRAM clocks, chains reordered
by clock net, global and detailed route, a timing ECO of threshold swaps on
logic and clock buffers, grid V1 keep-out, fill and stream-out) and its
whole sign-off (SIGNOFF PASS), the top flow to GDS (own clock tree, scan
repeaters, M7 edge strap pairs, global and detailed route, a grid trim of
the rail stacks that the router's last markers name, stream-out with the
partition's GDS), the top's clock and reset crossings, its static IR drop
(VDD 1.18%, VSS 1.60%), its M7 reservation (33.6%), its clock balance after the trunk and hold ECOs
(partition pins 6.9 ps apart at SS, registers 4.5 ps after the top's),
setup at every level
and corner, the hold ECO on agent inputs (292 delay buffers put into the
fill near their drivers, routed incrementally with the rest of the fill and
wires in place), flat timing of every path kind in every mode at SS and
FF, the scan
shift simulation of both levels' final netlists, the four-state
simulation of the top's RTL, RTL freeze, and the project's own report
scripts with their planted faults.

Open: nothing is pending at either level (`signoff/pending` is empty).
Left as they are, and written down:

- The hold ECO and its incremental routes run at 4 threads
  (`MESH_ECO_THREADS`), the rest of the top at 10; each count is pinned.
- The top's DRC is judged on the 504 of 2,520 windows that `signoff`
  draws; the other windows have not been run.
- IR drop and power at both levels rest on the SRAMs' typical-only view at
  3 mW each, and are estimates.

## Tools

The project needs `signoff` (the sign-off command, read with `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog (`make scan-sim`, `make xsim`), KLayout for the stream-out, and
the ASAP7 kit as installed in `$FLOW_HOME/platforms/asap7`. `make model` needs
Debian's `rumur`. No kit file is copied into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: bench, mutants and coverage at both levels beside the partition flow through placement, the floorplan check and its planted faults, and the early sign-off of both levels (16 min 17 s from a clean checkout of `0057608` on this 15-core machine beside a partition flow, 25 min 0 s from one of `6fcda86` at lower priority beside the top's whole sign-off run, 21 min 1 s from one of `7ec7030` at lower priority beside the top's hold ECO route, 14 min 56 s from one of `4d264f1` at lower priority beside an incremental route and the top's scan simulation, and 16 min 0 s from one of `75e3282` beside nothing else; the aim is 20 minutes) |
| `make bench` | bench runs at both levels through `signoff` |
| `make xp-place`, `make mesh-place` | synthesis, floorplan and placement of each level, into `build/` |
| `make xp` | the partition to `build/xp/final.gds` (3 h 5 min on 6 threads from an empty `build/`, 2 h 14 min of it detailed routing) |
| `make mesh-final MESH_XP_ODB=build/xp/final.odb` | the top to `build/mesh/final.gds` on the routed partition: 2 h 5 min on 10 threads to the trunk ECO (80 min of it detailed routing), then the hold ECO on the agent inputs (extraction and flat lists about 5 min, the ECO under 2 min and its incremental route 1 h 35 min on 4 threads) |
| `make mesh-final MESH_XP_ODB=build/xp/final.odb MESH_HOLD_ECO=0` | the same without the hold ECO (the trunk ECO's database, which misses flat hold at FF; remove `build/mesh/final.odb` when switching) |
| `make scan-sim`, `make xsim` | scan shift through every chain of the final netlists; four-state RTL simulation of the top |
| `make reports` | flat timing, clock arrival, SLVT share, utilisation, hop latency and M7 share, on the final data |
| `make model` | the Murphi checks (outside CI, about six minutes) |
| `make picture` | the layout pictures in doc/images |
| `make signoff` | both levels to GDS, the whole sign-off run of each, then the project's own scripts |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/common, rtl/xp, rtl/mesh | RTL, one module per file; SRAM, clock gate and synchroniser wrappers in rtl/common |
| models | behavioural model of the SRAM macro (the kit ships an empty stub) |
| tb, model | the bench and its reference model; model/murphi holds the protocol models |
| flow | synthesis settings, SDC by mode and the project's Tcl stages for each level |
| signoff | sign-off configurations, the locked limits and the pending list |
| scripts, tests/cases | the floorplan check with its planted faults, stage reports and the layout picture |
| doc | specification, interface, review table, model checking and integration notes |
| runs | the runs table and a record of each deciding run |
