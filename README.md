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

**State: not signed off.** Both levels are routed to GDS and have had a
whole sign-off run in every mode and corner.
The partition `xp` (fourth run, final database of commit `64ee907`,
`--record`): SIGNOFF OPEN, 24 checks pass (DRC among them), and setup
(-19.9 ps at SS on one input path), static IR drop (1.18%) and slew (one
net) stay open. The top `mesh` (second layout, final database of commit
`4c99daf`, `--record`): setup is met in every mode and corner (+115.5 ps
at SS); hold misses at FF (-19.2 ps on agent inputs to the partitions) and
TT (-6.3 ps), clock pin slew on one leaf net (99.9 ps), 5 router markers at
grid stacks, static IR drop (VDD 4.67%,
VSS 2.13%, limit 1.8%) and the gate-level bench of its synthesised netlist
stay open. Every open item is in `signoff/pending` with its figure; the
figures below come from the runs named in `runs/runs.rst` and
`runs/mesh_route.rst`.

**RTL freeze** is declared at commit `fed6c64`: the RTL of that commit is the
one the layout is built from. A later RTL change needs a reason from a report,
a review or a failing test, and the change and its reason go in its commit.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 32 ps uncertainty | 937.5 MHz | `xp` routed: -19.9 ps in func and bist at SS (3 endpoints, one input path; open), +82.8 ps at TT, +127.7 ps at FF; `mesh` (second layout): +115.5 ps at SS in func and bist, every corner met; flat (first layout): +40.2 ps at SS | runs/xp_route.rst, runs/mesh_route.rst |
| Hold at SS and FF, 10 ps uncertainty | no violation | `xp` routed: +0.78 ps at FF, +4.6 ps at SS, every mode; `mesh` (second layout): -19.2 ps at FF (628 endpoints) and -6.3 ps at TT on agent inputs to the partitions (open), +4.1 ps at SS; flat (first layout): -13.8 ps at FF (open), +2.8 ps at SS | runs/xp_route.rst, runs/mesh_route.rst |
| Stream rate, lowest class (`stream_rate_pct`) | at least 99 | 100 | bench, test=stream |
| Narrow hop latency | at most 4 cycles | 2 cycles per crosspoint | bench, test=latency |
| Data hop, first beat in to first beat out | at most 6 cycles | 6 cycles per crosspoint | bench, test=latency |
| Partition outline | square, 54% | 160.92 um square, 25,895 um2; 54% placed, 58.1% routed | runs/xp_route.rst |
| Block outline | about 2:1, channels at most 12 um | 713.718 x 343.980 um, 245,505 um2 (2.07:1), channels 11.88 um (vertical) and 11.928 um (horizontal) | doc/spec.rst, Die areas |
| Free M7 for the chip | a third of the tracks | routed top (second layout): 33.4% reserved as blockage stripes with no wire in them, grid straps 4.5%, signal wires 0.0%, 62.2% free | make m7-share |
| Routing layers | `xp` M1 to M6, `mesh` to M7, M8/M9 power | `xp` routed on M2 to M6; `mesh` on M2 to M7, 5 router markers at grid stacks in the margins (open) | runs/xp_route.rst, runs/mesh_route.rst |
| SLVT share | at most 35% of cells | `xp` final 9.4%, `mesh` final 2.6%, whole design 8.8% | make slvt-share (final databases) |
| Partition cells (planned 24,000; limit 48,000 x 1.5) | estimate | 39,891 synthesised, 36,864 logic cells in the final netlist, 51,926 placed with taps, clock tree, repair and hold buffers | runs/xp_route.rst |
| Top cells of its own (planned 13,000; limit 26,000 x 1.5) | estimate | 21,763 (first synthesis) | doc/spec.rst, Levels |
| Static IR drop per rail at 1.25 x peak power | 3% (0.6% `xp`, 1.8% `mesh`) | `xp`: VDD 1.18%, VSS 1.09% (open; 19.5% before the grid fix; estimate: SRAMs at 3 mW); `mesh` (second layout): VDD 4.67%, VSS 2.13% (open; 3.72% and 27.0% on the first) | runs/xp_route.rst, runs/mesh_route.rst |
| Power at the workload | report | `xp` 32.4 mW, 12.7 mW of it SRAMs (estimate: 4 x 3 mW and 0.74 mW on the nets they drive); `mesh` 271.8 mW in all (estimate) | runs/xp_route.rst, runs/mesh_route.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | `xp` 27 and 18, `mesh` 26 and 18 | runs/bench_mutants.rst |
| Coverage | 90% lines and branches | `xp` 100% and 100%, `mesh` 100% and 99.6% | signoff coverage |
| DRC, LVS, antennas | clean | `xp`: DRC passes (258 rules), LVS trace clean, no antenna rules in the kit; `mesh`: first layout 24,626 V6.S.1-2-3 markers in the top grid; second layout: DRC passes (no marker in the judged rules, 504 of 2,520 windows drawn by the tool); LVS clean | runs/xp_route.rst, runs/mesh_route.rst |
| Scan shift through every chain | every chain passes | `xp` final netlist: 8 of 8; `mesh` final netlists of both levels: 20 of 20, 18,264 shift cycles | make scan-sim |
| Four-state simulation, no unknown control output after reset | pass | passes: 1,939 cycles after reset, no unknown control output | make xsim |

Cell counts are about 1.66 times the planned sizes: the flops alone (12,171
per partition, mostly narrow FIFOs and line headers) are half the planned
partition count, and `NARROW_DEPTH` is already at its lowest legal value.

## What is closed and what is open

Closed: the specification and interface (doc/), the review table
(doc/design_review.rst), the Murphi models (`make model`), the RTL of both
levels, the self-checking bench with 12 runs at both levels, mutants and
coverage at both levels (in CI), constraints in three modes at both levels,
the partition flow to GDS (clock tree with early SRAM clocks, chains reordered
by clock net, global and detailed route, a flavour-swap timing ECO, grid V1
keep-out, fill and stream-out), the top flow to GDS (own clock tree, scan
repeaters, global and detailed route, a grid trim of the rail stacks that
the router's last markers name, stream-out with the partition's GDS), the
top's clock and reset crossings,
the whole sign-off run of both levels apart from the items below,
the scan shift simulation of both levels' final netlists, the four-state
simulation of the top's RTL, RTL freeze, and the project's own report scripts
with their planted faults.

Open (each in `signoff/pending` with its figure):

- `xp`: setup -19.9 ps at SS on the input path from `w_rx_req_flit[3]`,
  static IR drop at the rail ends beside the SRAM halos (1.18%), and one net
  over the slew limit. The ECO swaps threshold flavours only; a buffering or
  resizing ECO needs a routing ECO.
- `mesh` (second layout): hold -19.2 ps at FF and -6.3 ps at TT on agent
  inputs to the partition pins (the extracted register spine is faster than
  the flow's estimate, so the port budgets' reference registers run early);
  5 router markers at grid stacks that are the only stack of their rail
  piece; static IR drop VDD 4.67% (an outermost rail next to a stack that
  the grid trim took out) and VSS 2.13% (the north row of port buffers);
  the gate-level bench of the synthesised top (an assertion in
  `xp_alloc.sv` armed before the partition's first reset: `u_xp2`'s `rst_n`
  comes from a reset-tree flop without reset, by design, which starts at 1
  in seed 2).
- `mesh` clock pin slew: 99.9 ps at 9 pins (limit 60), one leaf net that
  runs 160 um along the east margin.
- Flat timing (second layout): hold at FF -13.9 ps on 72 agent-port-to-
  partition paths (the same cause as the top's hold), shift at FF -5.4 ps;
  the clock report finds the partitions' registers clocked 31.3 ps from the
  top's at FF (the report's bar: 10 ps). Bist equals func in flat timing.
- `mesh` whole run verdict FAIL: apart from the items above, only two
  pending rows written before the run (DRC and the record), which it no
  longer needed; both are removed.

## Tools

The project needs `signoff` (the sign-off command, read with `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog (`make scan-sim`, `make xsim`), KLayout for the stream-out, and
the ASAP7 kit as installed in `$FLOW_HOME/platforms/asap7`. `make model` needs
Debian's `rumur`. No kit file is copied into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: bench, mutants and coverage at both levels beside the partition flow through placement, the floorplan check and its planted faults, and the early sign-off of both levels (18 min 54 s from a clean checkout of `fb5e940` on this 15-core machine) |
| `make bench` | bench runs at both levels through `signoff` |
| `make xp-place`, `make mesh-place` | synthesis, floorplan and placement of each level, into `build/` |
| `make xp` | the partition to `build/xp/final.gds` (about two hours, most of it detailed routing) |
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
