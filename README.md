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

The picture is drawn by `scripts/layout_picture.py` from the top's final
database (`make picture`, which also draws the partition in
doc/images/xp_routed.png).

**State at this commit.** The partition `xp` is signed off: its whole
sign-off passes with power taken over the workload's saturated window at the
busiest copy (`xp signoff 6`, SIGNOFF PASS, recorded in runs/signoff.csv).
The top `mesh` has two layouts:

- The fourth layout, with its clock-trunk ECO and a post-route hold ECO of
  292 buffers, is the last one signed off (`mesh signoff 5`, SIGNOFF PASS,
  flow of commit `3acc675`), and flat timing passed on it (`flat 4`).
- The fifth layout is what the committed flow builds now: the agent inputs
  get their hold buffers before detailed routing, from flat timing, and the
  routed check found nothing left to repair. Flat timing passes on it in
  every mode at SS and FF (`flat 5`). Its whole sign-off (`mesh signoff 6`) passes every check but routing and
  LVS, on one short (VSS to `net18568` on M3) that the grid trim left and the
  repair route has not yet closed: setup +96.4 ps at SS, hold +2.30 ps at FF,
  IR VDD 1.36% and VSS 1.18%, 285.0 mW (estimates).

`make signoff` has not yet been run from a clean checkout with this flow;
the figures below name the run that gave each.


## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 32 ps uncertainty | 937.5 MHz | `xp`: +7.0 ps at SS, +88.7 ps at TT, +124.9 ps at FF in func and bist, shift +8,940 ps (`xp signoff 6`); `mesh` fourth layout: +97.3 ps at SS, +301.8 ps at FF (`mesh signoff 5`); fifth layout: +96.4 ps at SS, +228.9 ps at TT, +301.0 ps at FF, shift +287.6 ps at SS (`mesh signoff 6`); flat: +34.4 ps at SS on the fourth layout (`flat 4`), +34.5 ps at SS on the fifth (`flat 5`) | runs/xp_route.rst, runs/mesh_route.rst |
| Hold at SS and FF, 10 ps uncertainty | no violation | `xp`: +3.1 ps at SS, +5.3 ps at TT, +4.3 ps at FF, every mode (`xp signoff 6`); `mesh` fourth layout: +2.87 / +2.46 / +1.97 ps (`mesh signoff 5`); fifth layout: +3.69 / +2.85 / +2.30 ps at SS / TT / FF (`mesh signoff 6`); flat: +1.9 ps at FF on the fourth layout (`flat 4`), +1.5 ps at FF (agent inputs +5.4 ps) on the fifth (`flat 5`); fifth layout's agent inputs +5.37 ps at FF on the routed extraction, with no buffer added after routing | runs/xp_route.rst, runs/mesh_route.rst |
| Stream rate, lowest class (`stream_rate_pct`) | at least 99 | 100 (each VC alone: 100) | bench, test=stream |
| Narrow hop latency | at most 4 cycles | 2 cycles per crosspoint | bench, test=latency |
| Data hop, first beat in to first beat out | at most 6 cycles | 6 cycles per crosspoint | bench, test=latency |
| Partition outline | square, 54%; goal at most 25,900 um2 | 160.92 um square, 25,895 um2; 54% placed, 57.7% final | `xp signoff 6` (goals pass) |
| Block outline | about 2:1, channels at most 12 um; goal at most 245,510 um2 | 713.718 x 343.980 um, 245,505 um2 (2.07:1), channels 11.88 and 11.928 um | doc/spec.rst, Die areas |
| Free M7 for the chip | a third of the tracks | 33.6% reserved as blockage stripes with no wire in them (fourth layout) | make m7-share |
| SLVT share | at most 35% of cells | `xp` 9.4%, `mesh` 2.4% (fourth layout), whole design 8.7% | make slvt-share |
| Static IR drop per rail at 1.25 x peak power | 3% (0.6% `xp`, 1.8% `mesh`) | `xp` VDD 0.42%, VSS 0.41% (`xp signoff 6`); `mesh` fifth layout VDD 1.36%, VSS 1.18%; summed x 1.25: VDD 2.23%, VSS 1.99% (estimates, SRAMs at 3 mW) | doc/spec.rst, Power plan |
| Power at the peak workload (saturated window, busiest copy) | report | `xp` 33.89 mW at `u_xp6` (`xp signoff 6`); `mesh` fifth layout 285.0 mW: 13.9 mW of top cells and 8 x 33.89 mW (`mesh signoff 6`) (estimates) | runs/xp_route.rst, runs/mesh_route.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | `xp` 28 and 19, `mesh` 28 and 18 | runs/bench_mutants.rst |
| Coverage | 90% lines and branches | `xp` 100% and 100%, `mesh` 100% and 99.6% | signoff coverage |
| DRC, LVS, antennas | clean | `xp`: pass (`xp signoff 6`); `mesh` fourth layout: pass (`mesh signoff 5`); fifth layout: one short (VSS to `net18568` on M3 at the east edge) fails routing and LVS, DRC passes on the 504 of 2,520 windows that the tool draws (`mesh signoff 6`) | runs/mesh_route.rst |
| Flat timing across both levels | pass in every mode at SS and FF | fifth layout: setup +34.5 ps at SS, hold +1.5 ps at FF, agent inputs +5.4 ps, all six sections pass (`flat 5`) | runs/mesh_route.rst |
| Scan shift through every chain | every chain passes | `xp` 8 of 8 chains, 4,566 shift cycles; `mesh` with the fifth layout's netlists of both levels 20 of 20 chains, 18,264 shift cycles; a swapped link fails its chain alone | make scan-sim |
| Memory BIST on the whole final netlist | clean run passes, a planted fault fails its macro alone | fifth layout's netlists: APB and pin starts pass in 948 and 952 cycles on all 32 macros; a stuck bit in `u_xp5` macro v sets result bit 22 alone | make bist-sim, runs/bist_sim.rst |
| Four-state simulation, no unknown control output after reset | pass | passes, 1,939 cycles after reset; each planted missing reset fails it | make xsim |

Cell counts are about 1.66 times the planned sizes (40,070 synthesised cells
in the partition, 21,809 of the top's own in `mesh signoff 6`): the flops alone are half the
planned partition count, and `NARROW_DEPTH` is already at its lowest legal
value (doc/design_review.rst, R7).

## What is closed and what is open

Closed: the specification and interface, the review table, the Murphi
models, the RTL (frozen at `fed6c64`, one later assertion fix in `79d42fc`),
the bench with 12 runs at both levels, mutants and coverage (in CI), the
constraints in three modes, the partition flow to GDS and its whole sign-off
(`xp signoff 6`, SIGNOFF PASS), the top flow to GDS with its hold repair of
agent inputs judged by flat timing before detailed routing, the fourth
layout's whole sign-off and flat timing, the hand-off views (`make views`),
the IR maps (`make ir-maps`), memory BIST on the whole final netlist (`make
bist-sim`), the integration notes, and the project's own scripts with their
planted faults. `make signoff` now runs its steps side by side and records
each step's time and the memory in use.

Open (signoff/pending lists each with its figure):

- The fifth layout's top has one short, VSS to `net18568` on M3 at the east
  edge, that the grid trim left; the make rule fixed in `801f639` routes it
  again, and that repair stopped on a pin without access point (DRT-1231) in its
  first round and was stopped in its second for time. No whole sign-off of the fifth layout has
  passed yet, so the fourth layout's `mesh signoff 5` is the last SIGNOFF PASS
  of the top.
- `make views-check` fails its 5 ps tolerance on agent ports: through the
  block's Liberty, hold at agent inputs reads up to 9.3 ps better than flat
  timing at SS (runs/handoff_views.rst); the integration notes ask for 10 ps
  of margin there.
- A clean-checkout `make signoff` of this flow has not been run. From the
  stage times measured so far (partition to GDS about 2 h with routing at 12
  threads, the top to its final database about 2 h, the top's sign-off about
  an hour beside the simulations and reports), it is expected near 5 hours.
- Release 1.0 is not marked: it waits for that clean run.
- Written down and not closed: the top's DRC is judged on the windows that
  `signoff` draws; IR and power rest on the SRAMs' typical-only view at 3 mW
  each and are estimates; one survivor per level is argued rather than shown
  at a pin (runs/bench_mutants.rst).

## Tools

The project needs `signoff` (the sign-off command, read with `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator
(bench, `make bist-sim`), Icarus Verilog (`make scan-sim`, `make xsim`),
KLayout (stream-out and `make views`), python3 with NumPy and the DejaVu Sans
font (`make ir-maps`), and the ASAP7 kit as installed in
`$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`. No kit file
is copied into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: bench, mutants and coverage at both levels beside the partition flow through placement, the floorplan check and its planted faults, and the early sign-off of both levels (15 min 42 s from a clean checkout of `f73df73`, 23 min 53 s from one of `dcf7b89` beside the top's sign-off and flat timing; the aim is 20 minutes) |
| `make xp` | the partition to `build/xp/final.gds`: about 28 min to global route at 6 threads, then detailed routing at 12 threads (5,366 s on a loaded machine, 21.3 GB) |
| `make mesh-final MESH_XP_ODB=build/xp/final.odb` | the top to `build/mesh/final.gds` on the routed partition: clock trees 14 min, global route 23 min, hold repair before detailed routing 10 min, detailed routing at 14 threads 57 min, grid trim, clock-trunk ECO and the routed hold check 10 min (fifth layout) |
| `make signoff` | both levels to GDS, the whole sign-off of each and every own script, side by side; step times in build/signoff/steps.txt and memory in use in build/signoff/memory.txt |
| `make reports` | flat timing, clock arrival, SLVT share, utilisation, hop latency and M7 share on the final data |
| `make scan-sim`, `make xsim`, `make bist-sim` | scan shift through every chain of the final netlists; four-state RTL simulation of the top; memory BIST on the whole final netlist (about 6 min) |
| `make views`, `make views-check` | hand-off views into build/views (about 7 min), and their read-back against the databases and flat timing |
| `make ir-maps` | the IR maps in doc/images from the last sign-off runs |
| `make model`, `make picture` | the Murphi checks; the layout pictures |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files. The history of earlier layouts and runs is in runs/
(runs/runs.rst is the table, and each .rst there records one or more runs).

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/common, rtl/xp, rtl/mesh | RTL, one module per file |
| models | behavioural model of the SRAM macro (the kit ships an empty stub) |
| tb, model | the bench and its reference model; tb/bist_sim holds the BIST simulation of the final netlists; model/murphi holds the protocol models |
| flow | synthesis settings, SDC by mode, the Tcl stages of each level, and flow/handoff for the views |
| signoff | sign-off configurations, the locked limits and the pending list |
| scripts, tests/cases | the project's own checks and reports, with their planted faults |
| doc | specification, interface, review table, model checking and integration notes |
| runs | the runs table and the run records |
