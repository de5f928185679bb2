mesh clock tree and routing
===========================

These runs took the top from its placement to global route with the views of
the routed partition (``flow/mesh/views.tcl`` on ``build/xp/final.odb``, one
corner a session). Each stage ran on 4 threads through ``flow/mesh.mk``.

Clock tree
----------

The plan clocks the top's registers at the partitions' register arrival, not
at their clock pins (review finding R4). We first let the tree builder do it,
since ``write_timing_model`` gives the view ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs and the builder balances a macro tree against
them. With the placed partition's views it inserted 8,736 delay buffers and
put the top's 96 clock gates on the macro tree, so about 4,000 gated registers
would have been clocked at the partition pins. The view's arcs are also the
wrong figure: the maximum is about 50 ps past the register mean, and the
minimum is the early SRAM clock.

``flow/mesh/cts.tcl`` therefore builds the tree itself. A common feed runs
from the ``clk`` pin to the middle of the horizontal channel. From there a
balanced trunk with repeaters at most 90 µm apart ends on the eight partition
clock pins, and a spine runs west and east to six register taps (west margin,
east margin and four column groups of channel registers), each with its own
tree from ``clock_tree_synthesis -clk_nets``. Delay chains then line up the
six regions, and one chain after the centre puts the top's registers at the
partition pin arrival plus the partition's register mean arrival, which
``views.tcl`` writes beside each view (273.5 ps at SS, 168.5 ps at FF). Both
are balanced halfway between the corners.

Trials on stand-in views (from the partition's clock tree database):

.. list-table::
   :header-rows: 1

   * - Construction
     - Result
   * - one tree over the whole die
     - top registers spread from 640 to 800 ps at SS, hold -165 ps
   * - regional taps fed from the port
     - margins balanced at SS, 43 ps apart at FF
   * - common centre feed with a symmetric spine
     - regions within 9 ps of each other at both corners

With the routed partition's views (``build/mesh/reports``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Partition clock pin arrival, mean
     - 382.9
     - 254.2
   * - Spread over the eight pins (plan: 10)
     - 1.4
     - 1.3
   * - Partition register arrival
     - 656.4
     - 422.7
   * - Top register arrival, mean
     - 652.7
     - 419.5
   * - Top minus partition registers
     - -3.7
     - -3.3
   * - ``pclk`` register arrival, mean
     - 162.9
     - 89.6

The repair after the tree left hold at +2.0 ps with 9,933 hold buffers and
setup at -61.8 ps, all of it on ``scan_out`` ports. The top's registers sit
about 650 ps from the clock pin at SS, and input hold is referred to a pin
with no common path credit, which is why hold took so many buffers.

Global route
------------

No layer overflowed (10.2% of the resources used, 375,858 µm of wire).
Repair on its parasitics took setup from -936 ps to -107.6 ps (TNS -794 ps),
with hold at -1.1 ps. The failing endpoints are nine ``scan_out`` ports and
one scan join (``u_edge1.mem_tx_dat_flit[5]``, -30.8 ps). Each of those paths
runs about 510 ps inside a partition to its ``scan_out`` pin and then about
600 µm from the east columns to the ports on the west edge. SDFH has a setup
arc on SI in every mode, so these paths are timed in func mode as well. A
wire limit of 80 µm in ``repair_design`` had taken a stand-in run from -767 to
-136 ps. ``signoff run --early`` on this database gave SIGNOFF PARTIAL with
lock, placement, sdc, constrained and exceptions passing.

Detailed route
--------------

One pass of the detailed router on the global-routed database ended with
30,063 markers, most of them on M6: 8,652 Rect Only, 3,576 shorts on M6, 2,218
on V6, 1,490 on M7 and 1,668 end-of-line keep-outs on M6. The run was stopped
at 20% of the second pass. The cause is the mirrored south row. Its M4 and
M6 pins cannot both sit on the top's tracks, since their offsets differ by
8 nm on any origin. With the M6 pins on track, pin access failed outright
(DRT-0073 on ``u_xp0``, ``u_xp1`` and ``u_xp2`` ``e_rx_dat_credit[0]``). The
row now sits 8 nm lower, which puts the M4 pins on track and gives pin access,
but the M6 wires then leave the track, which gives the Rect Only markers.

The fix belongs to the partition's pins: M4 and M6 pin positions (or its track
offsets) symmetric under a mirror about x, or an orientation of the south row
that keeps both layers on track. Until then the top has no routed database,
GDS or sign-off run, and the GDS and final stages have not run.

Other findings
--------------

* Every VDD bump lands on two M9 straps and every VSS bump on one (252 and
  126 feed points), because the 50 µm bump pitch is a multiple of the 10 µm
  strap pitch. VSS can be expected to be the worse rail.
* ``flow/mesh/m7_tracks.py`` (run by ``mesh-final``) and
  ``scripts/m7_share.tcl`` (run by ``make reports``) both count M7 tracks.
  Neither has read a routed top yet, and one of them should go.
