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

**State at this commit.** Two runs of `make signoff` from a clean checkout
with an empty build/ are recorded in runs/clean_run.rst. Neither passed as
a whole, and in both the cause that stopped it was memory: the kernel
killed the top's sign-off step beside the flat timing sessions.

- `clean 2` (clone at `c78d1f3`, the views' code moved to `a28485c` before
  the views ran): both levels to GDS in 4 h 01 min. The partition:
  SIGNOFF PASS (`xp signoff 8`, byte-identical database and the same
  figures as before), and its `--release` run passes. The top: its
  sign-off step was killed at 13:56 with 44 GB in use and was run again by
  hand on the run's build (`mesh signoff 8`): SIGNOFF PASS with the outline goal, setup +98.3 ps at SS, hold +2.30 ps at FF, IR VDD 1.27% and VSS 1.18%, 285.0 mW (estimates), and its record within 2% of the sixth layout's. Its layout is a
  seventh one: the placer's `optimize_mirroring` turns a few hold buffers
  in the die's last site column differently on every run (below).
- Flat timing on that layout passes in all six sections (`flat 7`), scan
  shift passes 20 of 20 and 8 of 8 chains, memory BIST passes and its
  planted fault fails its bit alone, the four-state simulation and the
  self-tests pass. The views' read-back passes its ports, GDS and M7 sections and, through the block's Liberty, agrees with flat timing within 5 ps at FF; at SS two agent outputs miss the 5 ps tolerance by 0.1 ps (below). The run took 5 h 51 min in all, peak 44.9 GB in use.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 32 ps uncertainty | 937.5 MHz | `xp`: +7.0 ps at SS, +88.7 ps at TT, +124.9 ps at FF in func and bist, shift +8,940 ps (`xp signoff 8`); `mesh`: +98.3 ps at SS, +229.1 ps at TT, +301.2 ps at FF, shift +290.2 ps at SS (`mesh signoff 8`); flat across both levels: +34.5 ps at SS (`flat 7`) | runs/clean_run.rst |
| Hold at SS and FF, 10 ps uncertainty | no violation | `xp`: +3.1 / +5.3 / +4.3 ps at SS / TT / FF, every mode (`xp signoff 8`); `mesh`: +3.68 / +2.85 / +2.30 ps (`mesh signoff 8`); flat: +1.0 ps at FF, agent inputs +7.1 ps (`flat 7`), with no buffer added after routing | runs/clean_run.rst |
| Stream rate, lowest class (`stream_rate_pct`) | at least 99 | 100 (each VC alone: 100) | bench, test=stream |
| Narrow hop latency | at most 4 cycles | 2 cycles per crosspoint | bench, test=latency |
| Data hop, first beat in to first beat out | at most 6 cycles | 6 cycles per crosspoint | bench, test=latency |
| Partition outline | square, 54%; goal at most 25,900 um2 | 160.92 um square, 25,895 um2; 54% placed, 57.7% final | `xp signoff 8` (goals pass) |
| Block outline | about 2:1, channels at most 12 um; goal at most 245,510 um2 | 713.718 x 343.980 um, 245,505 um2 (2.07:1), channels 11.88 and 11.928 um | `mesh signoff 8` (goals pass), doc/spec.rst, Die areas |
| Free M7 for the chip | a third of the tracks | 33.6% reserved as blockage stripes with no wire in them | make m7-share (clean 2) |
| SLVT share | at most 35% of cells | `xp` 9.4%, `mesh` 2.4%, whole design 8.7% | make slvt-share (clean 2) |
| Static IR drop per rail at 1.25 x peak power | 3% (0.6% `xp`, 1.8% `mesh`) | `xp` VDD 0.42%, VSS 0.41% (`xp signoff 8`); `mesh` VDD 1.27%, VSS 1.18% (`mesh signoff 8`); summed x 1.25: VDD 2.11%, VSS 1.99% (estimates, SRAMs at 3 mW) | doc/spec.rst, Power plan |
| Power at the peak workload (saturated window, busiest copy) | report | `xp` 33.89 mW at `u_xp6` (`xp signoff 8`); `mesh` 285.0 mW: 13.9 mW of top cells and 8 x 33.89 mW (`mesh signoff 8`) (estimates) | runs/clean_run.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | `xp` 28 and 19, `mesh` 28 and 18 | runs/bench_mutants.rst |
| Coverage | 90% lines and branches | `xp` 100% and 100%, `mesh` 100% and 99.6% | signoff coverage |
| DRC, LVS, antennas | clean | `xp`: pass (`xp signoff 8`); `mesh`: routing and LVS pass, DRC pass on the 504 of 2,520 windows that the tool draws (`mesh signoff 8`); the kit has no antenna rules | runs/clean_run.rst |
| Flat timing across both levels | pass in every mode at SS and FF | setup +34.5 ps at SS, hold +1.0 ps at FF, agent inputs +7.1 ps, all six sections pass (`flat 7`) | runs/clean_run.rst |
| Scan shift through every chain | every chain passes | `xp` 8 of 8 chains, 4,566 shift cycles; `mesh` with both levels' final netlists 20 of 20 chains, 18,264 shift cycles; a swapped link fails its chain alone (clean 2) | make scan-sim |
| Memory BIST on the whole final netlist | clean run passes, a planted fault fails its macro alone | APB and pin starts pass in 948 and 952 cycles on all 32 macros; a stuck bit in `u_xp5` macro v sets result bit 22 alone (clean 2) | make bist-sim, runs/bist_sim.rst |
| Four-state simulation, no unknown control output after reset | pass | passes, 1,939 cycles after reset; each planted missing reset fails it | make xsim |

Cell counts are about 1.66 times the planned sizes (40,070 synthesised cells
in the partition, 21,809 of the top's own in `mesh signoff 8`): the flops alone are half the
planned partition count, and `NARROW_DEPTH` is already at its lowest legal
value (doc/design_review.rst, R7).

## What is closed and what is open

Closed: the specification and interface, the review table, the Murphi
models, the RTL (frozen at `fed6c64`, one later assertion fix in `79d42fc`),
the bench with 12 runs at both levels, mutants and coverage (in CI), the
constraints in three modes, both levels' flows to GDS from a clean checkout,
the partition's whole sign-off and its release run (`xp signoff 8`, SIGNOFF
PASS; `--release` passes), the top's whole sign-off on clean 2's build (`mesh signoff 8`,
SIGNOFF PASS, run again by hand after the step was killed), flat timing across both levels, the
hand-off views (`make views`), the IR maps (`make ir-maps`), memory BIST on
the whole final netlist (`make bist-sim`), the integration notes, and the
project's own scripts with their planted faults.

Open (signoff/pending lists each with its figure):

- `make signoff` has not passed as a whole. In both clean runs the kernel
  killed the top's sign-off step for memory (about 44 GB in use in clean 2:
  the sign-off's 9.3 GB main process and its audits, two flat timing
  sessions of 8 GB, the views, two whole-netlist BIST simulations and the
  scan simulation, all started when the top's GDS was written). The step
  order of `aea8cef` did not prevent it, and it lengthens the run: the
  reports' self-test and the views' read-back wait for the flat timing,
  which ended 1 h 47 min after the top's GDS, so the run took
  5 h 51 min (clean 2). The fix proposed in runs/clean_run.rst (at most
  two flat sessions machine-wide, the simulations after the top's sign-off,
  and the read-back's flat tables shared with the reports) has not been
  written or run.
- The top's layout is not reproducible: `optimize_mirroring` after the
  timing repair that follows the clock tree (`flow/mesh/cts_repair.tcl`)
  turns hold buffers in the die's last site column differently from run to
  run, so each run builds a new layout (the fifth had a short, the sixth
  and seventh none). Two runs of that stage without it were byte-identical;
  taking it out, or keeping the placer's orientation in that column, needs
  a new layout and its sign-off, which were not run. `runs/signoff.csv`
  holds the figures of the layout that was last signed off with
  `--record`.
- `make views-check`: through the block's Liberty every agent and memory-link check agrees with flat timing within 5 ps at FF, and at SS all but two: hold at `agent6_tx_req_flit[35]` and `agent2_tx_req_flit[35]` reads 5.1 ps better than flat (views 2, in clean 2 and on clean 1's databases alike, runs/handoff_views.rst; before, up to 9.2 ps on 2,429 checks). The integration notes ask for 6 ps of hold margin at agent outputs.
- Release 1.0 is not marked. The partition's `--release` run passes on
  clean 2's build; the top's was not run, since no clean `make signoff` has
  passed.
- Written down and not closed: the repair route of leftover router markers
  (`MESH_ROUTE_REPAIR=1`) stops on pins without access points and is off by
  default; the top's DRC is judged on the windows that `signoff` draws; IR
  and power rest on the SRAMs' typical-only view at 3 mW each and are
  estimates; one survivor per level is argued rather than shown at a pin
  (runs/bench_mutants.rst).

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
| `make xp` | the partition to `build/xp/final.gds`: about 25 min to global route at 6 threads, detailed routing at 12 threads (5,236 s, 21.4 GB), 1 h 57 min in all (clean 2) |
| `make mesh-final MESH_XP_ODB=build/xp/final.odb` | the top to `build/mesh/final.gds` on the routed partition: clock trees 13 min, global route 24 min, hold repair before detailed routing 2 min and its flat lists, detailed routing at 14 threads 65 min (14.6 GB), grid trim, trunk ECO and the routed hold check; 2 h 04 min in all (clean 2, beside other jobs) |
| `make signoff` | both levels to GDS, the whole sign-off of each and every own script, side by side; step times in build/signoff/steps.txt and memory in use in build/signoff/memory.txt (has not passed; in clean 2 the top's sign-off step was killed for memory: runs/clean_run.rst) |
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
