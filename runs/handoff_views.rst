Hand-off views
==============

``make views`` writes the views of ``mesh`` and of its partition ``xp`` into
``build/views`` from the final databases of both levels, and
``make views-check`` reads them back. The inputs were
``build/mesh/final.{odb,v,gds}`` of the hold ECO and ``build/xp/final.{odb,gds}``,
the same files as the last whole sign-off of each level (the top's database,
DEF and netlist are byte-identical to sign-off's export). The Makefile names
them by absolute path (``flow/views.mk``), so that no rule of either level's
flow can start from a view target.

Views
-----

.. list-table::
   :header-rows: 1

   * - File under ``build/views``
     - Written by
     - Contents
   * - ``mesh.gds``
     - ``flow/handoff/gds.py``, then a copy
     - the top's stream-out, checked first to hold the partition's layout
   * - ``mesh.lef``
     - ``flow/handoff/layout.tcl``, ``abstract.py``
     - OpenROAD's abstract for the signal pins; supply pins and obstructions
       from the database's geometry
   * - ``lib/mesh_{func,shift,bist}_{slow,typical,fast}.lib``
     - ``flow/handoff/liberty.tcl``, ``slew_table.py``
     - 9 timing views, one sta session each, with an ``_early.lib`` copy
       (``early.py``) for hold
   * - ``mesh.v``, ``xp/xp.v``
     - copy of ``build/mesh/final.v``; ``flow/handoff/partition.tcl``
     - two files: the top with eight ``xp`` instances, and ``xp``; fill,
       decap and tap cells left out
   * - ``mesh.spef``, ``xp/xp.spef``
     - ``layout.tcl``, ``partition.tcl``
     - one extraction each; ``*_{slow,typical,fast}.spef`` are hard links to it
   * - ``sdc/{func,shift,bist,common}.sdc``,
       ``sdc/mesh_<mode>_<corner>.sdc``
     - copy; ``write_sdc`` in the Liberty sessions
     - the SDC as written, and resolved at each corner with the port
       drivers and loads appended
   * - ``xp/xp.lef``, ``xp/xp_<corner>.lib``, ``xp/xp.gds``
     - ``partition.tcl``, ``liberty.tcl``, copy
     - the partition's own views, written the same way as the top's

The kit has one set of extraction rules, so the three corners' SPEF are the
same file. Both extractions equal sign-off's ``SS.spef`` line for line apart
from the date, and ``xp/xp.lef`` equals ``build/mesh/views/xp.lef``.

Abstract
--------

Signal pins keep their shapes on M3 to M6 at the edges of
``doc/integration.rst``. M1 to M6 are obstructed over the whole outline. M7
is obstructed everywhere except the 50 reserved bands, which are the
database's M7 obstructions (33.6% of the area); ``scripts/m7_share.tcl``
finds no metal of the block in them. VDD and VSS are pins made of their 68 M8
and 142 M9 straps each, and M8 and M9 are obstructed between the straps.

Timing views
------------

Each view is written in a session with one corner, from the mode's SDC with
a propagated clock and the tree's mean arrival as the port reference. The
SDC's ``set_driving_cell`` and ``set_load`` are kept out of the session
(and appended to the resolved SDC): a driving cell's delay would be counted
into every setup and hold value, and an output load into every
clock-to-output delay, while the chip times its own drivers and loads. The
clock ports switch ideally. Each session writes the view at seven data input
slews (5 to 320 ps), and ``slew_table.py`` merges them into setup and hold
tables over the constrained pin's slew. A partition pin sees 0.2 to 258 ps
of slew at SS in the top (median 26 ps), so a single slew misjudged the
agent inputs by up to 16 ps.

``write_timing_model`` keeps only the late clock-to-output. The spread
between late and early arrival at each output is written beside each view,
and ``early.py`` takes it off a copy (``*_early.lib``) that is read with
``read_liberty -min``. The spread is 9 to 34 ps at SS (27 ps on the memory
links) and comes from the timer reading the coupling capacitance differently
for early and late paths.

Read-back
---------

``make views-check`` has four kinds of section, and every section must end in
PASS:

* ports: the database's pins against the LEF (as OpenROAD reads it), the
  netlist's ports and all Liberty files, by name, direction, layer and shape;
  for the top also the pin edges, the supply pins and the obstructions,
* the GDS: ``xp`` in ``mesh.gds`` against ``xp.gds``, cell by cell,
* the M7 reserve (``scripts/m7_share.tcl``),
* port timing in six cases (three modes at SS and FF): worst setup and hold
  slack at every port, flat (both netlists, both SPEF) and through the view
  and its early copy on a chip wrapper, with the same port delays from the
  ``clk`` pin, 11 ps (SS) or 5 ps (FF) of data slew, no drivers and 10 fF
  loads. Agent and memory-link ports must agree within 5 ps without derates.

::

   make views                  # 406 s from an empty build/views, largest session 1.26 GB (GDS check)
   make views-check            # 812 s, of which the six flat sessions took 238 to 265 s and 5.8 to 6.0 GB each, two at once
   make views-check-selftest   # 22 s

The Liberty sessions took 78 to 119 s (0.93 to 1.09 GB) and ran four at a
time, so ``make views`` stayed under 4.5 GB.

Ports, GDS and reserve passed::

   view                                ports  inputs  outputs  missing  extra  direction
   database                             6977    3501     3476
   abstract                             6977    3501     3476        0      0          0
   netlist                              6977    3501     3476        0      0          0
   mesh_func_slow.lib                   6977    3501     3476        0      0          0
   (and the other 17 views alike; xp: 2324 ports in its database, LEF, netlist and 6 views)
   Supply pin VDD (POWER): 210 shapes, 68 on M8 and 142 on M9
   M7: 50 reserved bands open (33.6% of the area), 51 obstructions
   mesh: 8 instances of xp
   xp: 182 cells and 715349 distinct shapes match the partition's GDS
   FIGURE m7_nets_in_reserve 0

Port timing fails, on agent ports only. Largest difference between the
slack through the view and flat slack, in ps, without derates (with the
SDC's derates in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - func SS
     - func FF
   * - agent inputs (2,280)
     - setup
     - 7.0 (40.1)
     - 4.2 (26.5)
   * -
     - hold
     - 9.3 (45.4)
     - 5.4 (28.5)
   * - agent outputs (2,280)
     - setup
     - 7.8 (8.2)
     - 5.5 (5.8)
   * -
     - hold
     - 7.9 (7.5)
     - 4.7 (4.4)
   * - memory-link inputs (1,140)
     - setup and hold
     - 0.0 (41.7)
     - 0.0 (24.6)
   * - memory-link outputs (1,140)
     - setup
     - 3.3 (3.4)
     - 2.7 (2.8)
   * -
     - hold
     - 2.8 (2.6)
     - 2.4 (2.3)

Shift and bist gave the same differences as func. The worst ports at SS::

   port                         dir    check   Liberty     flat     view    diff  derated diff
   agent0_rx_req_flit[0]        input  hold      405.0   -424.3   -415.0     9.3          44.2
   agent4_rx_req_flit[0]        input  hold      403.4   -422.5   -413.4     9.1          44.0
   agent1_rx_req_flit[0]        input  hold      407.1   -426.2   -417.1     9.1          44.1
   FAIL 2466 port checks differ by more than 5 ps, worst agent0_rx_req_flit[0] hold by +9.3 ps

The memory-link inputs end in the top's own registers and agree exactly.
The agent inputs enter a partition, and its view gives them 4.7 to 9.3 ps of
hold that flat timing does not (median 5.1 ps at SS), and 3 to 7 ps less
setup. The path above shows why: the top's ``input2053`` (BUFx2) drives the
partition pin as a lumped 10.81 fF in 53.7 ps, and the routed net, with the
partition's wire resistance behind the pin, in 48.8 ps. That is a limit of a
Liberty view of the partition, and the same views closed the top, so hold at
agent inputs needs flat timing or about 10 ps of margin. The derates are
left out of the views (``write_timing_model`` sets them aside), which is
the 24 to 45 ps in brackets on inputs.

The steps that brought the differences down, at func SS (largest difference, ps):

.. list-table::
   :header-rows: 1

   * - Views
     - agent in setup / hold
     - agent out setup / hold
     - mem out setup / hold
   * - the top's output loads in its session; partition views of
       ``build/mesh/views`` (BUFx2 on every input, 10 fF on every output)
     - 40.4 / 34.0
     - 61.9 / 83.5
     - 34.0 / 60.5
   * - drivers and loads kept out of the sessions at both levels
     - 16.0 / 10.8
     - 7.8 / 30.5
     - 3.3 / 32.7
   * - early copies at both levels
     - 16.0 / 10.8
     - 7.8 / 7.9
     - 3.3 / 2.8
   * - setup and hold tables over input slew
     - 7.0 / 9.3
     - 7.8 / 7.9
     - 3.3 / 2.8

``build/mesh/views`` was written the first way, so the top's sign-off read
partition views whose setup and hold count a BUFx2 into every input pin and
whose clock-to-output counts a 10 fF load.

Boundary nets and the partition's clock (views 2)
-------------------------------------------------

The agent-port differences above come from the partition's own view, which
the top's views read for each of the eight copies. Four things were found in
it by comparing paths through the view with the same paths in flat timing
(``report_checks`` on ``agent4_rx_req_flit[0]`` and
``agent4_tx_dat_flit[146]`` at SS, on the databases of clean 1,
runs/clean_run.rst):

* The clock port switched ideally, while the top's clock trunk gives the
  partitions' clock pins 37 to 42 ps of slew at SS (24 to 27 ps at FF). In a
  partition session the first clock buffer is 7.6 ps slower with 30 ps at
  the port than with an ideal edge (27.4 ps in flat timing, 19.8 ps with an
  ideal edge), so the view's registers were clocked early.
* Every input pin, the clock included, is one lumped capacitance. The top's
  ``BUFx2`` on ``agent4_rx_req_flit[0]`` took 53.6 ps into the lumped
  10.8 fF, and 48.7 ps in flat timing, where the partition's wire shields
  part of it; the top's trunk buffer reached the partition's clock pin 3.2 ps
  later than in flat timing.
* An output's delay table reaches the pin: at the pin's own capacitance the
  table reads 388.3 ps for ``a_tx_dat_flit[146]``, the arrival at the pin in
  the partition's session, while its driver switches at 379.8 ps. Its
  transition table is the driver's slew (56.7 ps), not the pin's (61.1 ps).
* The setup and hold tables over data slew were right as they were.

``views 2`` (this commit's ``flow/handoff/liberty.tcl``, ``boundary.py`` and
``clock_slew.tcl``) writes the partition's view with its clock port at the
mean slew of the eight clock pins in the routed top (38.95 ps at SS,
25.55 ps at FF), measured by ``clock_slew.tcl`` on the top with the partition
views that its flow closed against; replaces each input pin's capacitance by
the effective capacitance that gives the top's driver the same delay as the
routed net (``BUFx2_ASAP7_75t_R`` at the ports' data slew for data inputs,
the trunk's ``BUFx12f_ASAP7_75t_SL`` at 47.3 ps of input slew for the clock);
and adds each output's slew change from driver to pin to its transition
tables. Inputs lose up to 2.9 fF at SS and 5.1 fF at FF, and output slews
gain up to 9.1 ps at SS.

The steps, on the databases of clean 1, func mode, largest difference in ps
at agent ports (no other group changed; memory-link outputs stayed at 2.9 ps
SS and 2.4 ps FF):

.. list-table::
   :header-rows: 1

   * - Partition view
     - SS in setup / hold
     - SS out setup / hold
     - FF in setup / hold
     - FF out setup / hold
   * - as in views 1, on the databases of clean 1
     - 6.8 / 9.2
     - 7.9 / 7.9
     - 4.1 / 5.2
     - 5.6 / 4.8
   * - effective input capacitance, and the wire delay to the pin added to
       the output delay tables
     - 4.8 / 6.6
     - 5.2 / 4.3
     - 1.4 / 2.2
     - 5.2 / 6.1
   * - the same, with the clock port at the measured slew
     - 5.1 / 3.3
     - 10.2 / 10.5
     - 3.2 / 2.6
     - 8.4 / 9.4
   * - clock port at the measured slew, effective data input capacitance,
       no wire delay added
     - 5.1 / 3.3
     - 7.2 / 7.8
     - 3.2 / 2.6
     - 3.8 / 4.3
   * - views 2: and the clock pin's effective capacitance, and the output
       slew change
     - 2.3 / 1.8
     - 4.7 / 5.1
     - 1.6 / 2.5
     - 2.8 / 2.2

The second row shows why the wire delay is not added: it double-counts the
delay that the table already holds, and only looked right at SS while the
ideal clock edge made the view's outputs early. With views 2 every agent and
memory-link port is within 5 ps at FF, and at SS two checks are not:
``agent6_tx_req_flit[35]`` and ``agent2_tx_req_flit[35]``, whose hold reads
5.1 ps better through the view (and setup 4.7 ps worse). Their partition
pin's wire is short (0.3 ps), so the difference lies on the top's side of
the net, where the partition's output is again a table driving the top's
wire. The tolerance stays at 5 ps, and ``views_check`` stays in
signoff/pending with the clean run's figure.

Not tried: writing the top's views from flat timing. One flat
``write_timing_model`` session took 4 minutes to read and 6 minutes for
each of the seven data slews at SS (5.9 GB), so the nine views would take
about 7 hours of sessions.

Boundary nets in flat timing (views 3)
--------------------------------------

The two SS misses above were traced path by path on clean 2's databases
(``func``, SS, ``agent6_tx_req_flit[35]``). Through the top with the
partition's Liberty and the top's SPEF, the output arrives at 843.12 ps;
through ``lib/mesh_func_slow.lib``, at 842.78 ps; flat, at 838.08 ps. So
the top's view followed the partition's view, and the 5 ps lay between the
partition's view and flat timing, on the boundary net from
``u_xp6/output1354`` to the top's ``output7293``:

.. list-table::
   :header-rows: 1

   * - Capacitance on the net (fF)
     - partition side
     - top side
     - load pin
     - seen by the driver
   * - in the SPEF files (grounded and coupling)
     - 1.685
     - 0.687
     - 0.507
     - 2.879
   * - partition view: output pin capacitance, top's SPEF, load pin
     - 1.685
     - 0.687
     - 0.507
     - 2.88
   * - flat timing as it was
     - 0.880
     - 0.687
     - 0.507
     - 2.07

Flat timing reads the top's SPEF and then the partition's on each copy
(``read_spef -path``); OpenSTA joins the two networks at the partition's
pin, but drops every coupling capacitor that the partition's SPEF puts on
the port node itself, which in the flat design is a hierarchical pin:
0.805 fF on this net. A small hierarchy shows it alone
(``tests/spef_port_caps``): a boundary net of 10 fF in the top's SPEF and
5 fF grounded, 7 fF coupled on the port node and 11 fF coupled on an
inner node in the block's reads as 26 fF, not 33. Grounded capacitors on
the port node are kept, the top's SPEF loses nothing, and the other net's
copy of the same capacitor is kept too.

``scripts/spef_port_caps.py`` therefore writes, for each flat session, a
copy of the partition's SPEF in which each coupling capacitor on a net's
own port node is a grounded one on that node with the same value (the
timer grounds every coupling capacitor anyway; there is no crosstalk
analysis). In the partition's SPEF that is 3,782 capacitors, 111.9 fF in
all over the 52,401 nets. ``scripts/flat_design.tcl`` reads every
partition SPEF through it (flat timing, the clock report, the views'
read-back and the top's flat hold lists), and ``make flat-spef-test``
(part of ``make test``) checks both the copy (33 fF) and that the raw file
still loses the capacitor (26 fF), so that the copy is dropped if the
timer ever keeps it.

With it, the flat net carries 2.88 fF like the view, the flat arrival is
842.20 ps (0.9 ps from the view's), and ``make views-check`` on clean 2's
databases passes in every section (1,514 s, beside the partition's
routing of clean 3), largest difference in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - agent in setup / hold
     - agent out setup / hold
     - memory-link in setup / hold
     - memory-link out setup / hold
   * - SS (``func``, ``shift``, ``bist`` alike)
     - 2.3 / 1.8
     - 1.9 / 2.0
     - 0.0 / 0.0
     - 3.1 / 2.6
   * - FF (``func``, ``shift``, ``bist`` alike)
     - 1.6 / 2.5
     - 2.8 / 2.1
     - 0.0 / 0.0
     - 2.4 / 2.2

Flat timing's own figures change little with the same correction.
``make flat-timing`` on clean 2's layout (``flat 8``, the SPEF of
``mesh signoff 8`` and ``xp signoff 8``, six sessions two at a time beside
clean 3, 20:31 to 21:31) passes in every section, and of all its figures
only the partition-to-port and partition-to-top ones move, by at most
0.7 ps: setup from the partitions to the ports +240.1 ps at SS (was
+240.8) and +417.8 ps at FF (was +418.2), hold from the partitions into
the top +35.6 ps at SS (was +35.5). The whole design's figures are those
of ``flat 7``: setup +34.5 ps at SS and +298.2 ps at FF, hold +3.7 ps at
SS and +1.0 ps at FF, agent inputs +18.5 ps at SS and +7.1 ps at FF.

Planted faults
--------------

``make views-check-selftest`` breaks one view in a copy for each case, and
the check failed on each::

   renamed: FAIL abstract: 1 ports of the database missing, such as agent5_rx_req_flit[7]
   layer: FAIL abstract: pin agent5_rx_req_flit[7] has [('M2', (201216, 343580, 201240, 343980))], the database [('M5', (201216, 343580, 201240, 343980))]
   setup: OUTSIDE mem1_rx_rsp_flit[3] setup -30.0

Incident
--------

The first ``make views`` named ``build/mesh/final.*`` and
``build/xp/final.*`` as prerequisites. Make found the flows' sources newer
than those files and started both levels again: it rewrote the partition's
synthesis, floorplan and placement (``build/xp/{synth.v,1_synth.odb,
2_floorplan.odb,3_place.odb}`` and their logs), the top's ``synth.v``,
``xp_blackbox.v``, ``floorplan.odb`` and ``klayout.lyt``, and
``build/mesh/views`` from the placed partition, before it was stopped at
the partition's clock tree and the top's placement. The final databases,
GDS, netlists and sign-off folders were not touched. ``build/mesh/views``
was written again from ``build/xp/final.odb`` by ``flow/mesh/views.tcl``,
and its three Liberty files are byte-identical to copies taken before.
Since then the inputs are named by absolute path.

Not checked
-----------

* Typical corner timing, which is written but not compared with flat.
* The chip-side use of ``mesh.lef`` (no chip floorplan or router has read it).
* The resolved SDC files, which were written but not read back.
* Port timing of the APB, scan, BIST and reset ports; their ports are checked
  by name and direction only.
* ``mesh.gds`` holds the kit cells' shapes twice in 174 cells (the kit's
  GDS and the partition's both bring them); sign-off passed on it, and it is
  copied as it is.

Inside a clean run (views 4)
============================

In clean 4 (runs/clean_run.rst, second part, at ``2b52fe2``)
``step-views`` (2,252 s) and ``step-views-check`` (2,160 s, flat sessions
through the memory gate beside the top's sign-off) pass on that run's
databases, and ``step-views-check-selftest`` passes (38 s). Every agent
and memory-link check agrees with flat timing within 3.5 ps at SS and
3.0 ps at FF in every mode (largest: ``mem3_tx_dat_flit[79]`` output
setup at SS, 3.5 ps), under the 5 ps tolerance. ``views_check`` has left
signoff/pending.
