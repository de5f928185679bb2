Memory BIST on the final netlists
=================================

``make bist-sim`` simulates the top's final netlist (``build/mesh/final.v``)
with the partition's (``build/xp/final.v``, instantiated as ``u_xp0`` to
``u_xp7``) in Verilator 5.046. The cells are the zero-delay models that
``flow/sim.mk`` writes from the kit Liberty, the clock gate is
``scripts/sim/icg_model.v``, and the SRAMs are ``tb/bist_sim/fakeram7_64x256.sv``,
a copy of ``models/fakeram7_64x256.sv`` that also logs every access and can
hold one cell stuck. The testbench (``tb/bist_sim/bist_tb.sv``) drives
``clk`` at 1.0667 ns and ``pclk`` at 10 ns, holds ``scan_en`` and
``test_mode`` at 0, keeps ``presetn`` low for 8 ``pclk`` cycles and ``rst_n``
for 32 ``clk`` cycles, and ties the link inputs off (no valid, no credit,
``rx_ready`` high). Every flop and SRAM word starts from a random value.

Each run waits for every ``tx_ready`` to rise, reads ID and BIST_STATUS,
starts BIST from BIST_CTRL or from ``mbist_en``, and then checks that every
link is held from the start, that ``mbist_done`` rises within 4,000 cycles
and ``mbist_fail`` stays low until it does, and that every one of the 32
macros was accessed exactly as March C- and the checkerboard require. That is
448 reads and 448 writes over all 64 rows, with 192 writes of zeros, 128 of
ones and 64 of each checkerboard phase. It then reads BIST_STATUS and
BIST_RESULT, compares BIST_RESULT with the partitions' own ``mbist_fail``
pins, and expects a clean result (BIST_STATUS 0xA, no fail bit set,
``mbist_fail`` low).

The planted fault is a stuck-at-1 cell (row 37, bit 130) in ``u_xp5``'s
macro ``v``, which is BIST_RESULT bit 22. The testbench judges the planted
runs like the clean ones, so their result check must fail, and the driver
passes them only if that is the single failing check and the fail bits read
0x00400000 on both BIST_RESULT and the partition pins, with ``mbist_fail``
high and BIST_STATUS 0xE.

Results
-------

``make bist-sim`` on the current final netlists passed in 5 min 15 s of wall
time (4 min 34 s to 5 min 15 s over four runs on a loaded machine). Almost
all of it is the Verilator build, 313 s in the last run, of which 214 s of
conversion and 82 s of C++ on 4 jobs, with 4.6 GB allocated. Each of the four
simulations took about 1 s. Verilator's DFG optimisation is switched off,
because it took two thirds of the conversion time (553 s with it, 190 s
without) and the run is too short to gain from it.

.. code-block:: text

   start  fault    macros  fail bits   cycles  clean check  verdict  run
   apb    none     32      0x00000000  948     PASS         PASS     1 s
   pin    none     32      0x00000000  952     PASS         PASS     1 s
   apb    u_xp5 v  32      0x00400000  948     FAIL         PASS     1 s
   pin    u_xp5 v  32      0x00400000  952     FAIL         PASS     1 s
   bist-sim: passed; the planted stuck bit set result bit 22 alone

BIST reached done 952 ``clk`` cycles after ``mbist_en`` rose. Most of that
is the 896 command cycles, and the rest is the drain (at least 32 cycles),
the settle (4) and flush (16) waits, and the start synchroniser. The APB
figure (948) is counted from the falling ``pclk`` edge after the write
completed, which comes about 4.7 ``clk`` cycles after the rising edge that
took the write. The links were held 8
cycles after the pin start and 4 after the APB count began. The same
testbench on the RTL (Verilator, ``design.json`` sources) gives the same
948 and 952 cycles.

Three further faults were run by hand on the same gate-level build, each
setting exactly its own bit:

.. list-table::
   :header-rows: 1

   * - Start
     - Macro, cell
     - BIST_RESULT
   * - APB
     - ``u_xp0`` ``w``, row 0 bit 0 stuck at 0
     - 0x00000001
   * - pin
     - ``u_xp7`` ``a``, row 63 bit 255 stuck at 0
     - 0x80000000
   * - APB
     - ``u_xp2`` ``e``, row 10 bit 7 stuck at 1
     - 0x00000200

Checks seen to fail
-------------------

``make bist-sim-selftest`` crosses ``u_xp5``'s fail pins for macros ``v`` and
``e`` in a copy of the top's netlist (``tests/cases/bist_fail_bits_swapped.sed``).
The clean runs still pass, because every bit is 0, but the planted runs fail
as they must:

.. code-block:: text

   apb    u_xp5 v  32      0x00200000  948     FAIL         FAIL     1 s
   pin    u_xp5 v  32      0x00200000  952     FAIL         FAIL     1 s
   BIST-SIM FAIL: apb_fault: expected the result check alone to fail with
   0x00400000, got result 0x00200000 pins 0x00400000, failed checks result result_path

The access check was seen to fail once, on a copy of the RTL in which the
collar's checkerboard bits follow only ``command_invert``. BIST passed its
own compare there (BIST_RESULT 0), and the access check failed with every
macro at 256 writes of zeros, 192 of ones and no checkerboard. That run was
done by hand and is not part of a make target.

What is not checked
-------------------

* Verilator is two-state. Flops and SRAM words start random (seeds 1 to 4),
  which exercises the resets only as far as those seeds go, and an X that a
  four-state simulator would carry to a fail bit is not seen.
* The simulation has no delays, so it says nothing about timing in the
  ``bist`` mode.
* BIST is started on idle links. The drain with lines in flight, a start with
  traffic present, the core reset that must follow BIST, and starts from the
  pin and APB together are covered only by the RTL bench.
* One fault model is planted: a single stuck cell. Coupling, transition and
  address faults are not.
* The SRAM model is the testbench's copy, not ``models/fakeram7_64x256.sv``,
  so a change to the sign-off model does not reach this run.
* The checks on link start-up, ID, hold, done, early fail and APB errors have
  not been seen to fail on a bad input.
* ``scan_out`` and every link output other than ``tx_ready`` are left
  unobserved.
