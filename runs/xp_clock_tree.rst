xp clock tree and hold
======================

These runs built the partition's clock tree on the placed database of
``make xp-place`` (WNS +0.87 ps with ideal clocks, 13,705 µm², 54%) and
repaired setup and hold after it. Each ran ``flow/xp/cts.tcl`` on 6 threads
with both corners loaded, so hold is the worse of SS and FF. Figures are from
``build/xp/4_cts.log`` with placement parasitics and the clock wires estimated
on M5.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS after repair (ps)
     - Hold endpoints before repair
     - Hold buffers
     - Hold WNS after repair (ps)
   * - 1
     - first tree
     - stopped (CTS-0118)
     -
     -
     -
   * - 2
     - no dummy loads
     - -29.6 / -241.6
     - 8,485
     - 9,162, then RSZ-0060
     - -25.8
   * - 3
     - levels balanced, test pins' setup left to shift mode
     - +4.1 / 0
     - 8,243
     - 9,127, then RSZ-0060
     - -4.0
   * - 4
     - chains reordered by clock net after the tree, more buffers allowed
     - -4.2 / -7.3
     - 2,328
     - 3,234
     - +7.8
   * - 5
     - SRAM clock taps chosen by measured arrival
     - -6.1 / -9.1
     - 1,910
     - 2,367
     - +7.9
   * - 6
     - run 5 on the placement made with the test pins' setup left out
     - +4.7 / 0
     - 2,358
     - 2,095
     - +7.9

Run 1 stopped in the tree builder::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The cell is in the database, so the cause lies in how the builder looks up
its dummy load with two corners loaded. We did not trace it further and build
the tree without dummy loads (``-dont_use_dummy_load``).

Run 2 met the tree but missed setup by 177 ps at the clock gates' test enable,
for example ``u_port_w.u_pair_high_gate.u_icg/SE``. The flow's SDC leaves
``scan_en`` and ``test_mode`` free, so their input budget was timed at the core
period against a gate clocked 174 ps after the source, where the registers sit
at 375 ps. Those pins are constant in func and bist and shift runs at 10 ns,
where the shift mode of sign-off times them, so ``flow/xp/flow.sdc`` now drops
their setup check (hold stays). Levels are also balanced across the 240 clock
gates (``-balance_levels``).

Runs 2 and 3 ran out of hold buffers. The worst path of run 3 at SS::

   303.5 ^ u_port_v.u_rsp.g_vc[0].u_fifo.g_entry[0].value[12]$_DFF_P_/CLK
   325.4 v node_position[0]$_DFF_P_/SI
   377.1 ^ node_position[0]$_DFF_P_/CLK
   -73.8   slack (VIOLATED)

The mean register arrival is 369 ps, and the free and gated registers agree on
it (372 and 368 ps). The spread inside the gated branches is wider (324 to
407 ps), and 5% OCV on each side of a 370 ps tree adds 37 ps more. Of the hold
endpoints below zero, 2,977 were scan inputs whose chain neighbour hangs on
another branch, 1,089 were data inputs from ports (the budget's minimum of 0
counts from the mean arrival) and about 760 were SRAM inputs. The chains had
been stitched by location before the tree existed. Run 4 reorders each chain
after the tree so that flops on one clock net follow each other
(``scan_reorder`` in ``flow/common/scan.tcl``, chain ends kept), which cut the
hold endpoints to 2,328 and the buffers to 3,234.

In runs 2 to 4 the SRAM clock taps came out 0 to 52 ps ahead of the register
mean instead of the planned 60 ps, because the estimate that picked the tree
net was off. Run 5 tries the eight best nets by estimate and keeps the one whose
measured arrival is closest to the target:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead in run 4 (ps)
     - Lead in run 5 (ps)
     - Lead in run 6 (ps)
   * - ``u_port_a``
     - 55.2
     - 58.0
     - 55.0
   * - ``u_port_e``
     - 43.9
     - 55.8
     - 50.4
   * - ``u_port_v``
     - 19.1
     - 61.7
     - 51.3
   * - ``u_port_w``
     - 22.9
     - 68.2
     - 58.2

Runs 1 to 5 started from the placement made before ``flow/xp/flow.sdc`` left
out the test pins' setup. With that change the placement repair sized fewer
cells on those paths (13,658 µm² against 13,705 µm², WNS +0.61 ps), and run 6
is ``make xp`` from that placement. Its SRAM clocks lead the register mean
(369 ps) by 50 to 58 ps. Utilisation rose from 54% to 57% with the repair and
hold buffers.

Note on the test pins
---------------------

Run 2 says that the shift mode of sign-off times ``scan_en`` and
``test_mode``. It did not. Every sign-off mode, shift among them, held both
pins by case analysis, so together with the setup that ``flow/xp/flow.sdc``
drops, no run timed the scan enable network. The shift mode now holds only
``test_mode`` and times ``scan_en`` as an input with 5 ns outside the
partition (``flow/xp/shift.sdc``). The flow's own constraint is unchanged, so
the runs above stand as they were.

``make scan-en-timing`` reads the placed partition with the shift SDC and
fails if any scan flop's enable lacks a setup or hold check from the pin, or
if either slack is negative. Setup is read at SS and hold at FF, with
placement parasitics and an ideal clock:

.. list-table::
   :header-rows: 1

   * - Shift SDC
     - Setup from ``scan_en`` (ps)
     - Hold from ``scan_en`` (ps)
     - Enables timed
   * - pin held, as before
     - no path
     - no path
     - none
   * - pin timed, 5 ns outside
     - +1,672.5
     - +32.6
     - 12,171 of 12,171

The worst setup path ends at ``u_port_a.beat[102]$_DFF_P_/SE`` after the port
buffer and a chain of 27 placement buffers, 3.24 ns at SS. The worst hold path
ends at ``node_position[2]$_DFF_P_/SE`` right behind the port buffer. With
``test_mode`` at 1 the 240 clock gates pass only a falling edge in the timer,
so 7,619 of the enables have no clock until the script gives the gates'
outputs a generated copy of ``clk``. Nothing here was measured on the routed
partition or at the top.
