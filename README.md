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

**State at this commit.** The RTL has nine mends made after the last
sign-off (runs/port_defects.rst): no grant toward a partner whose registered
ready is low, a credit counted after the same cycle's take, the next data
head seen after a grant (only a second queued line, since `ee376d9`), an
allocator that ranks heads per output so that a head is passed over in at
most 13 of the cycles in which it can request (not counting cycles in which
the agent-output priority refuses it), the relay's bypass of an empty FIFO
(two cycles inbound, a four-cycle credit loop), APB decoding that ignores
`apb_paddr[1:0]`, a staged BIST status word, and `scan_en` timed from its
pin in shift mode. Each has a check that fails on the RTL before its mend
and passes now, in the bench, `make status-skew` or `make scan-en-timing`.
The bench, mutants and coverage pass on this RTL (`990acb3`, `signoff run
--only lock,design,bench,mutants,coverage` at both levels).

The partition is signed off on this RTL: `xp signoff 14` (layout 11, placed
at density 0.58 from `c30ef41`) gave SIGNOFF PASS with 28 checks. The top
was laid out on it in `make signoff` (top layout 11, started at `320ce0f`,
0 router markers) with `scan_en` split at the pin and timed from the `clk`
pin in the flow, and then given the routed slew repair of `3a23bb9`
(`flow/mesh/slew_eco.tcl`, 63 buffers on 9 scan-enable nets). Its sign-off
(`mesh signoff 12`) gives SIGNOFF OPEN: 28 checks pass, and shift-mode setup
into the `pclk` scan flops is open on its pending row alone (see the open
list). Flat timing passes in func and bist on layout 11 before the slew
repair; the clock report has two small misses (see the open list).

## Targets and results

The partition's figures come from `xp signoff 14` (at `ef4c6de`, layout 11 of `c30ef41`) and the top's from `mesh signoff 12` (at `3a23bb9`, layout 11 with the slew repair), both on this RTL. Rows that still name clean 4 (`flat 9`, `views 4` at `2b52fe2`, make m7-share, make slvt-share, scan and BIST simulations) are of the RTL before the port mends. runs/runs.rst gives each run's commit. The power and IR sections of doc/spec.rst and doc/integration.rst quote clean 4; the views' figures in doc/integration.rst are clean 2's and clean 4's, as it says.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 32 ps uncertainty | 937.5 MHz | `xp`: +4.9 ps at SS, +86.5 ps at TT, +122.0 ps at FF in func and bist, shift +1,280 ps (`xp signoff 14`); `mesh`: +103.8 ps at SS, +238.0 ps at TT, +307.4 ps at FF in func and bist; **shift open: -544.6 ps at SS from `scan_en` to the `pclk` scan flops against the mean arrival** (signoff/pending), +83.9 ps from the `clk` pin (`make scan-en-pin-timing`) (`mesh signoff 12`); flat func and bist +35.5 ps at SS (`make reports` on layout 11 before the slew repair) | runs/port_defects.rst |
| Hold at SS and FF, 10 ps uncertainty | no violation | `xp`: +9.1 / +10.3 / +2.1 ps at SS / TT / FF, every mode (`xp signoff 14`); `mesh`: +8.5 / +6.4 / +3.5 ps at SS / TT / FF, every mode (`mesh signoff 12`); flat func and bist +8.5 ps at SS, +3.5 ps at FF (layout 11 before the slew repair) | runs/port_defects.rst |
| Stream rate, lowest class (`stream_rate_pct`) | at least 99 | 100 (each VC alone: 100) | bench, test=stream |
| Narrow hop latency | at most 4 cycles | 2 cycles per crosspoint | bench, test=latency |
| Data hop, first beat in to first beat out | at most 6 cycles | 6 cycles per crosspoint | bench, test=latency |
| Partition outline | square, 54%; goal at most 25,900 um2 | 160.92 um square, 25,895 um2 (goal met); 55.0% at the floorplan, 1 point above the plan, because the outline is held for the goal and the top's slots (doc/spec.rst, Partition outline); 59% routed | `xp signoff 14` (goals pass), `make xp` |
| Block outline | about 2:1, channels at most 12 um; goal at most 245,510 um2 | 713.718 x 343.980 um, 245,505 um2 (2.07:1), channels 11.88 and 11.928 um | `mesh signoff 12` (goals pass), doc/spec.rst, Die areas |
| Free M7 for the chip | a third of the tracks | 33.6% reserved as blockage stripes with no wire in them | make m7-share (clean 4) |
| SLVT share | at most 35% of cells | `xp` 9.4%, `mesh` 2.4%, whole design 8.7% | make slvt-share (clean 4) |
| Static IR drop per rail at 1.25 x peak power | 3% (0.6% `xp`, 1.8% `mesh`) | `xp` VDD 0.46%, VSS 0.43% (`xp signoff 14`); `mesh` VDD 1.28%, VSS 1.37% (`mesh signoff 12`) (estimates, SRAMs at 3 mW) | doc/spec.rst, Power plan |
| Power at the peak workload (saturated window, busiest copy) | report | `xp` 34.57 mW at `u_xp6` (`xp signoff 14`); `mesh` 290.8 mW, with each partition at 34.57 mW (`mesh signoff 12`) (estimates) | runs/port_defects.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | `xp` 28 and 19 (`xp signoff 14`), `mesh` 27 and 17 (`mesh signoff 12`); survivors listed | runs/bench_mutants.rst |
| Coverage | 90% lines and branches | `xp` 100% and 100% (`xp signoff 14`), `mesh` 100% and 99.7% (`mesh signoff 12`) | signoff coverage |
| DRC, LVS, antennas | clean | `xp`: pass (`xp signoff 14`); `mesh`: routing and LVS pass, DRC pass on the windows that the tool draws (`mesh signoff 12`); the kit has no antenna rules | runs/clean_run.rst |
| Flat timing across both levels | pass in every mode at SS and FF | setup +34.4 ps at SS, hold +3.1 ps at FF, agent inputs +5.2 ps, all six sections pass (`flat 9`) | runs/clean_run.rst |
| Scan shift through every chain | every chain passes | `xp` 8 of 8 chains, 4,566 shift cycles; `mesh` with both levels' final netlists 20 of 20 chains, 18,264 shift cycles; a swapped link fails its chain alone (clean 4; cycle counts from clean 2) | make scan-sim |
| Memory BIST on the whole final netlist | clean run passes, a planted fault fails its macro alone | APB and pin starts pass in 948 and 952 cycles on all 32 macros; a stuck bit in `u_xp5` macro v sets result bit 22 alone (pass in clean 4; cycle counts from clean 2) | make bist-sim, runs/bist_sim.rst |
| Four-state simulation, no unknown control output after reset | pass | passes, 1,939 cycles after reset; each planted missing reset fails it | make xsim |

Cell counts are about 1.7 times the planned sizes (42,666 synthesised cells
in the partition, 21,809 of the top's own in `mesh signoff 9`): the flops alone are half the
planned partition count, and `NARROW_DEPTH` is already at its lowest legal
value (doc/design_review.rst, R7).

## What is closed and what is open

Closed at this commit: the specification and interface with the mended
behaviour, the allocation's wait bound of 13 passed-over cycles argued in
doc/spec.rst (Switch allocation), the review table (row S1), the RTL with
the nine mends, the bench with their checks at both levels, mutants and
coverage (in CI), `make status-skew`, `make scan-en-timing` and `make xsim`
(in CI), alloc.m's wait bound for its own node in all four configurations
(`alloc_narrow`, `alloc_narrow_vc0`, `alloc_data` and `alloc_data_vc0`, 6
losses, the narrow run with 5 fails; runs/model_check.rst), and the
constraints in three modes with `scan_en` timed in shift mode at both
levels. signoff/pending holds one row (below). The partition is signed off (`xp signoff 14`).
The top's routed slew repair (`flow/mesh/slew_eco.tcl`, `3a23bb9`) cleared
the scan-enable slew misses of `mesh signoff 11`: `mesh signoff 12` passes
every check but the pending row.

Open:

- Shift-mode setup of `scan_en` into chain 19's 193 `pclk` scan flops is
  left open in signoff/pending. The locked limits count its 400 ps tester
  budget from the registers' mean `clk` arrival (about 0.6 ns at SS), and
  the 1,066.7 ps bound between `clk` and `pclk` then leaves no time for the
  network, however it is built. The tester moves `scan_en` 400 ps after the
  shift edge at the `clk` pin; timing it so needs `timing.port.against =
  "pin"` for `scan_en`, which only the locked limits may set. The flow splits
  `scan_en` at the pin for the `pclk` flops and times it from the pin, and
  `make scan-en-pin-timing` checks the routed top that way
  (runs/port_defects.rst, "The top's `scan_en`"). Other ways out are a
  change to the limits or a test clock for chain 19 on `clk`.
- The project's reports ran on layout 11 before the slew repair and have
  not been run again on its final database (`make reports` by hand, exit 2):
  flat timing passes in func and bist (setup +35.5 ps at SS and +311.7 ps
  at FF, hold +8.5 ps at SS and +3.5 ps at FF) and fails in shift on the
  open `scan_en` paths (-533.9 ps at SS, -125.2 ps at FF; hold +18.3 and
  +3.5 ps). The clock report fails twice: one partition SRAM clock arrives
  0.3 ps after the register mean at FF instead of ahead of it, and the top's
  eight partition clock pins spread over 10.0 ps at SS against 10 ps. The
  reports' self-test fails in its clock case, whose good run is that
  failing clock report. The IR maps were redrawn from `mesh signoff 11` and
  `xp signoff 14` (`make ir-maps`, its self-test passes); the views'
  read-back on layout 11 has not been run to its end.
- The drain property of the new allocator is not proved: its liveness
  proof over 9.47 million states does not finish
  (`make -C model/murphi drain`).
- Mutant survivors (runs/bench_mutants.rst; `xp signoff 14` and `mesh
  signoff 12`): `xp` 5, 14 and control 94;
  `mesh` 3 (a flit into a full relay, whose outcome rule 10 leaves
  undefined), 13, 15 and control 93, 95 and 104.
- No single `make signoff` from a clean checkout has passed from start to
  end at one commit, nor within 5 hours. This layout's run (started at
  `320ce0f` on a partition layout built just before by `make xp`) lost its
  partition sign-off step to the bench fault mended in `ef4c6de`, so `make
  -k` left out the top's sign-off, flat timing and IR maps, which were run
  by hand; step-mesh took 11,254 s. The slew repair stage (`3a23bb9`) was
  then run by `make build/mesh/final.gds` on that build (about 78 min).
  The IR maps in doc/images are drawn from `mesh signoff 11`, whose IR
  figures `mesh signoff 12` repeats.
- Release 1.0 is not marked; the top's `--release` run has not been run.
- Written down and not closed: the repair route of leftover router markers
  (`MESH_ROUTE_REPAIR=1`) stops on pins without access points and is off by
  default; the top's DRC is judged on the windows that `signoff` draws; IR
  and power rest on the SRAMs' typical-only view at 3 mW each and are
  estimates; the partition's utilisation is 55.0% at the floorplan against
  the plan's 54%, because its outline is held at 160.92 um for the die goal.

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
| `make test` | CI: bench, mutants and coverage at both levels beside the partition flow through placement, the floorplan check and its planted faults, the early sign-off of both levels, `make flat-spef-test` (the flat SPEF correction on a small hierarchy) and `make flat-ports-test` (the per-input hold lists on a small design). 15 min 42 s from a clean checkout of `f73df73`; 32 min 25 s from one of `147c69d` at `nice 19` beside the partition's routing of clean 3; 14 min 30 s from one of `049cccc` and 17 min 47 s from one of `de552d3`, both at `nice 19` beside clean 4; the aim is 20 minutes |
| `make xp` | the partition to `build/xp/final.gds`: about 25 min to global route at 6 threads, detailed routing at 12 threads (5,236 s, 21.4 GB), 1 h 57 min in all (clean 2) |
| `make mesh-final MESH_XP_ODB=build/xp/final.odb` | the top to `build/mesh/final.gds` on the routed partition: clock trees 13 min, global route 24 min, hold repair before detailed routing 2 min and its flat lists, detailed routing at 14 threads 65 min (14.6 GB), grid trim, trunk ECO and the routed hold check; 2 h 04 min in all (clean 2, beside other jobs) |
| `make signoff` | both levels to GDS, the whole sign-off of each and every own script, side by side, with flat sessions and simulations through the memory gate; step times in build/signoff/steps.txt, memory in use in build/signoff/memory.txt and the gated sessions in build/signoff/mem_gate.txt (every step passes on clean 4, in two parts; no single run has passed from start to end: runs/clean_run.rst) |
| `make reports` | flat timing, clock arrival, SLVT share, utilisation, hop latency and M7 share on the final data |
| `make scan-sim`, `make xsim`, `make bist-sim` | scan shift through every chain of the final netlists; four-state RTL simulation of the top; memory BIST on the whole final netlist (about 6 min) |
| `make views`, `make views-check` | hand-off views into build/views (about 7 min), and their read-back against the databases and flat timing |
| `make ir-maps` | the IR maps in doc/images from the last sign-off runs |
| `make status-skew` | BIST_STATUS read over APB while each status synchroniser sees its own wire skew and resolves near an edge at random (tests/status_skew, in `make test`) |
| `make scan-en-timing` | the scan enable timed from its pin in shift mode on the placed partition, with a held copy that must fail (in `make test` and `make signoff`) |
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
