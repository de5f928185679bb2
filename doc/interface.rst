====================================
Pipefish-Mesh ports and registers
====================================

Both levels share one link. Each direction of a link carries four message
classes on separate credit-based channels, and each channel has two virtual
channels, VC0 (adaptive) and VC1 (escape). This document gives every port of
``xp`` and ``mesh``, the link rules, the formats and the APB registers, and
states the outcome wherever two requests meet on one resource. The
specification (spec.rst) explains the design behind them.

Names take the view of the block that has the port. ``rx`` is into the block
and ``tx`` is out of it, so ``w_rx_req_flit`` is an input of ``xp`` and
``agent3_tx_req_flit`` is an output of ``mesh``. Every link signal is on
``clk``.


Link classes
============

.. list-table::
   :header-rows: 1

   * - Class
     - Tag
     - Flit width W
     - Credit unit
     - Receive buffer in ``xp``
   * - request
     - ``req``
     - 52
     - one flit
     - ``NARROW_DEPTH`` entries per VC (4 by default)
   * - snoop
     - ``snp``
     - 40
     - one flit
     - ``NARROW_DEPTH`` entries per VC
   * - response
     - ``rsp``
     - 28
     - one flit
     - ``NARROW_DEPTH`` entries per VC
   * - data
     - ``dat``
     - 148 (128 data, 20 header)
     - one line of 4 beats
     - 16 lines per VC in the port's SRAM


Flit formats
============

Narrow flits (``req``, ``snp``, ``rsp``) carry the destination code in bits
[3:0]. Every other bit is carried through the mesh unchanged.

A data beat carries 128 data bits and a 20-bit header.

.. list-table::
   :header-rows: 1

   * - Flit bits
     - Header bits
     - Field
   * - [127:0]
     -
     - data
   * - [131:128]
     - [3:0]
     - destination code
   * - [132]
     - [4]
     - ``err``
   * - [147:133]
     - [19:5]
     - carried unchanged

The receiver takes the header from beat 0, and the line belongs to beat 0's VC.
The header bits of beats 1 to 3 are not used, except ``err`` on beat 3. When a
crosspoint forwards a line, beats 0 to 2 carry beat 0's header as received.
Beat 3 carries beat 0's header with ``err`` set to the ``err`` received on beat
3, ORed with 1 if the input port completed the line (rule 8). A transmitter
sets ``err`` only on beat 3, and a final receiver discards a line whose beat 3
has ``err = 1``.

Destination codes
-----------------

.. list-table::
   :header-rows: 1

   * - Code
     - Destination
     - Reached through
   * - 0 to 7
     - agent of node n
     - ``a`` side of node n
   * - 8
     - ``mem0``
     - ``w`` side of node 0
   * - 9
     - ``mem1``
     - ``w`` side of node 4
   * - 10
     - ``mem2``
     - ``e`` side of node 3
   * - 11
     - ``mem3``
     - ``e`` side of node 7
   * - 12 to 15
     - illegal
     - dropped at the input (rule 9)


Link rules
==========

These rules hold in both directions on every side, for the crosspoint, the edge
stages and every link partner. "Ready" below means a side's ``tx_ready`` as
the other side sees it after registering it.

1. A narrow flit is one cycle with ``valid = 1``. It needs one credit of its
   VC, which is taken when it is sent.
2. A data line is exactly four beats on four consecutive cycles, all on one
   VC, beat 0 first. Lines of the two VCs never interleave. A line needs one
   line credit of its VC, which is taken at beat 0.
3. ``credit[v] = 1`` for one cycle returns one credit (one flit or one line) of
   VC ``v``. At most one credit per VC and class is returned per cycle.
4. A receiver grants at most 8 credits per narrow class and VC, and at most 16
   line credits per VC. Transmit counters count exactly 0 to 8 and 0 to 16. A
   credit that would take a counter above its maximum, after any use in the
   same cycle, is ignored and pulses ``err_credit``.
5. ``tx_ready`` is a registered output. It is low while the side's logic is in
   reset, and on ``xp`` and ``mesh`` also from a BIST start until the next core
   reset. ``rx_ready`` is registered on entry before it is used.
6. A transmitter holds its credit counters at zero and starts nothing new while
   the partner's ready is low. A credit that arrives then is ignored without an
   error. A data line already started is finished with its beats consecutive,
   unless the transmitter itself is reset.
7. A receiver keeps, per class and VC, ``outstanding``, the credits granted and
   not yet used. It returns a credit in a cycle in which free entries exceed
   ``outstanding``, the partner's ready is high and its own ``tx_ready`` is
   high. A returned credit adds 1 to ``outstanding``, and an arriving flit or
   beat 0 subtracts 1 (saturating at 0). ``outstanding`` is held at 0 while the
   partner's ready or its own ``tx_ready`` is low. After start-up or a partner
   reset, the receiver therefore hands out all its free entries again, one
   credit per VC per cycle.
8. If the beats of a data line stop before beat 3 (``valid`` low where a beat is
   due, for example because the partner was reset), the receiving input port
   completes the line. The missing beats are written with undefined data on
   the normal schedule, the line is forwarded with ``err = 1`` on beat 3, and
   ``err_frame`` pulses. Beats are counted from beat 0, so the three cycles
   after a beat 0 always belong to its line. A valid beat on the other VC in
   one of those cycles marks the line in the same way and never starts a new
   line. The next beat 0 after the line starts a new one.
9. A flit or line with an illegal destination (12 to 15), or whose route would
   leave by the side it came in on (a U-turn, such as an agent addressing
   itself), is dropped at the input. Nothing is stored, its credit comes back
   as usual, and ``err_route`` pulses once for the flit or line. A dropped
   line that stops before beat 3 raises no ``err_frame``. The credit is
   on the crosspoint's credit pin exactly two cycles after the flit or beat 0
   was on its input pin, however full the input is, as long as both readies
   stay high. On an agent link these are the mesh pins. A memory link's edge
   stage returns its own credits.
10. A narrow flit or a beat 0 that arrives when its VC has no free entry (its
    sender broke rule 1 or 2) pulses ``err_credit``. The contents of that VC's
    buffer are undefined from then until the next core reset.

The minimum reset lengths and the start-up sequence are given and derived in
spec.rst (Resets).

Link partner rules
------------------

Agents and memory controllers connect to the mesh and must follow rules 1 to 10
as transmitter and as receiver. In addition:

* A memory controller must grant at least 6 narrow credits per class and VC,
  and no more than the maximum of rule 4. The edge stage makes its loop six
  cycles long, so fewer would lower the rate. An agent needs 4 for full rate
  and may grant fewer (at least 1) at a lower rate.
* Line credits from any partner stay within the maximum of rule 4.
* A partner registers the mesh's ``tx_ready`` exactly once before use, and
  counts a returned credit no earlier than the ready that enables it. Ready and
  credits must pass the same number of registers.
* A partner that is reset holds its ``tx_ready`` low for at least 16 clock
  cycles, as long as the mesh's own minimum ``rst_n``. Ready must stay low
  long enough for every credit and flit already on the link to land while the
  other side still sees it low. The link model needs 2 cycles on a direct link
  and 4 through an edge stage (model_check.rst); shorter resets let a credit
  count twice.
* A partner that abandons a line still sends all four beats, with ``err = 1``
  on beat 3. Stopping in mid-line is allowed only when the partner is reset.
* A partner discards every line whose beat 3 has ``err = 1``, and every line
  from the mesh that stops before beat 3 (this happens only when the mesh's
  core is reset).
* A partner never sends without a credit, and never addresses itself. An agent
  never sends to its own node's code, and a controller never sends to its own
  link's code.
* An agent always sinks responses and data. It must return their credits
  without waiting for anything on its request channels, because the mesh holds
  requests to an agent behind its responses and data.


Crosspoint ports
================

Link ports
----------

Each side ``s`` (``w``, ``e``, ``v``, ``a``) has the following ports for each
class ``c`` (``req``, ``snp``, ``rsp``, ``dat``) with its width W.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``s_rx_c_valid``
     - in
     - 1
     - a flit or beat arrives
   * - ``s_rx_c_vc``
     - in
     - 1
     - its VC
   * - ``s_rx_c_flit``
     - in
     - W
     - the flit or beat
   * - ``s_rx_c_credit``
     - out
     - 2
     - bit v returns one credit of VC v to the partner
   * - ``s_tx_c_valid``
     - out
     - 1
     - a flit or beat leaves
   * - ``s_tx_c_vc``
     - out
     - 1
     - its VC
   * - ``s_tx_c_flit``
     - out
     - W
     - the flit or beat
   * - ``s_tx_c_credit``
     - in
     - 2
     - bit v returns one credit of VC v from the partner

Each side also has:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``s_tx_ready``
     - out
     - 1
     - this side can take traffic (rule 5)
   * - ``s_rx_ready``
     - in
     - 1
     - the partner can take traffic

A side has 276 flit inputs, 276 flit outputs, 8 credit outputs, 8 credit
inputs and 2 ready pins, 570 signal pins in all.

Other ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset from the top's tree, active low, synchronous
   * - ``node_id``
     - in
     - 3
     - static
     - position, ``x`` in bits 1:0 and ``y`` in bit 2
   * - ``route_adaptive``
     - in
     - 1
     - ``clk``
     - 1 for west-first routing on VC0, 0 for dimension order
   * - ``err_route``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, a flit or line was dropped (rule 9)
   * - ``err_frame``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, a line was completed (rule 8)
   * - ``err_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, a credit beyond the maximum was ignored (rule 4)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, opens the clock gates
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs
   * - ``mbist_hold``
     - in
     - 1
     - ``clk``
     - every ``tx_ready`` low and no new grant from the cycle after it rises
   * - ``mbist_idle``
     - out
     - 1
     - ``clk``
     - registered, 1 when no line is being received, written, read or sent
   * - ``mbist_active``
     - in
     - 1
     - ``clk``
     - collars own the SRAMs, and a rising edge clears the fail bits
   * - ``mbist_valid``
     - in
     - 1
     - ``clk``
     - a BIST command is present
   * - ``mbist_write``
     - in
     - 1
     - ``clk``
     - 1 write, 0 read and compare
   * - ``mbist_addr``
     - in
     - 6
     - ``clk``
     - SRAM row
   * - ``mbist_pattern``
     - in
     - 1
     - ``clk``
     - 0 solid, 1 checkerboard
   * - ``mbist_invert``
     - in
     - 1
     - ``clk``
     - invert the pattern
   * - ``mbist_fail``
     - out
     - 4
     - ``clk``
     - sticky fail per macro, bit 0 ``w``, 1 ``e``, 2 ``v``, 3 ``a``

``err_route``, ``err_frame`` and ``err_credit`` pulse two cycles after the
flit, beat or credit is on the pin (for ``err_frame``, after the cycle in which
the missing beat was due).

The BIST data is the base pattern XORed with ``{256{mbist_invert}}``. The solid
base is all zeros, and in the checkerboard base bit ``i`` is
``i[0] XOR addr[0]``. A read compares the row against the same data one cycle
later and sets the macro's fail bit on a mismatch. The fail bits are cleared by
the core reset and by the rising edge of ``mbist_active``.

Including the 44 ports above, ``xp`` has 2,324 signal pins.


Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz, also the memory controllers' clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``agentN_*`` (N = 0 to 7)
     - both
     - 570
     - ``clk``
     - the link ports of node N's ``a`` side, with ``agentN_`` in place of
       ``a_``, for example ``agent3_rx_dat_flit[147:0]`` (in)
   * - ``memN_*`` (N = 0 to 3)
     - both
     - 570
     - ``clk``
     - memory link N through its edge stage, same names with ``memN_``
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 1 in every access phase, 0 while the APB block is in reset. It is a
       flop that follows the synchronised reset, so it falls at the first
       ``pclk`` edge after ``presetn`` falls and rises one cycle after the
       synchroniser releases. Read data and ``apb_pslverr`` are registered in
       the setup phase and in each wait state.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 1 for an unmapped address
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronisers and opens every clock
       gate (as does ``scan_en``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``clk``, ``pclk``
     - chains 0 to 7 row 0 (nodes 0 to 3), 8 to 15 row 1 (nodes 4 to 7), 16
       to 18 top ``clk`` registers, 19 top ``pclk`` registers
   * - ``mbist_en``
     - in
     - 1
     - async
     - a rising edge starts BIST, and so does leaving core reset with
       ``mbist_en`` at 1
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished, held until the core reset
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - OR of the 32 fail bits once done, 0 before

``mesh`` has 6,977 signal pins. Agent, memory and APB port timing is given in
spec.rst (Port budgets).

``scan_out`` carries the last register of its chain. The tester samples it
only in shift mode (``test_mode`` and ``scan_en`` at 1, clocks at 100 MHz);
in functional and BIST modes it follows that register and has no receiver,
and a receiver must ignore it. Its output budget therefore holds in shift
mode only, and its hold check in every mode.

An agent link is wired straight to its crosspoint, so it behaves exactly as an
``xp`` side. A memory link passes through an edge stage, which adds one cycle
each way on data and outbound narrow flits and two cycles on inbound narrow
flits. The controller's receive credit loop for narrow flits is six cycles
long, and its transmit loop stays at four. The
controller's ready is forwarded to the crosspoint, and while it is low the
edge stage keeps the flits it holds.


APB registers
=============

The block is an APB4 slave on ``pclk`` with 32-bit registers and no wait
states. Registers are selected by ``apb_paddr[11:2]``, and ``apb_paddr[1:0]``
and ``apb_pprot`` are ignored. A write with any strobe set writes the whole
register, and a write with ``apb_pstrb = 0`` writes nothing. An unmapped
address gives ``apb_pslverr = 1``, reads 0 and writes nothing. A write to a
read-only register is ignored without an error, and a write-only register
reads 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5046_4D01
     - identification
   * - 0x004
     - ROUTE_CTRL
     - RW
     - 0x0000_0001
     - routing control
   * - 0x008
     - BIST_CTRL
     - WO
     - 0x0000_0000
     - BIST start
   * - 0x00C
     - BIST_STATUS
     - RO
     - 0x0000_0000
     - BIST state
   * - 0x010
     - BIST_RESULT
     - RO
     - 0x0000_0000
     - fail bit per macro
   * - 0x014
     - ERROR
     - RO
     - 0x0000_0000
     - sticky error flags per node
   * - 0x018
     - SCRATCH
     - RW
     - 0x0000_0000
     - free for software
   * - 0x01C
     - ERROR_CLEAR
     - WO
     - 0x0000_0000
     - clears ERROR

Bits not listed below read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ROUTE_CTRL
     - 0
     - ``adaptive``
     - 1
     - 1 routes VC0 west first, 0 in dimension order
   * - BIST_CTRL
     - 0
     - ``start``
     - 0
     - writing 1 starts BIST, ignored while busy, after done, or while a
       start is pending
   * - BIST_STATUS
     - 0
     - ``busy``
     - 0
     - from the start, including the drain, until two ``clk`` cycles after
       ``done`` rises
   * - BIST_STATUS
     - 1
     - ``done``
     - 0
     - BIST finished, held until the core reset
   * - BIST_STATUS
     - 2
     - ``fail``
     - 0
     - some macro failed, valid when ``done`` is 1
   * - BIST_STATUS
     - 3
     - ``hold``
     - 0
     - links held from the start until the core reset
   * - BIST_RESULT
     - 4n + k
     - fail of node n, macro k
     - 0
     - k is 0 ``w``, 1 ``e``, 2 ``v``, 3 ``a``, valid when ``done`` is 1
   * - ERROR
     - 7:0
     - ``route``
     - 0
     - bit n set by node n's ``err_route``
   * - ERROR
     - 15:8
     - ``frame``
     - 0
     - bit 8 + n set by node n's ``err_frame``
   * - ERROR
     - 23:16
     - ``credit``
     - 0
     - bit 16 + n set by node n's ``err_credit``
   * - SCRATCH
     - 31:0
     - ``value``
     - 0
     - no effect on the design
   * - ERROR_CLEAR
     - 0
     - ``clear``
     - 0
     - writing 1 clears every ERROR flag

ROUTE_CTRL reaches every crosspoint's ``route_adaptive`` through a 2-flop
synchroniser and registers. BIST_STATUS, BIST_RESULT and ERROR are core-side
levels read through 2-flop synchronisers, so a change in the core is visible
to a read within 3 ``pclk`` cycles. BIST_STATUS is staged in the core first,
where its bits change one at a time and at least two ``clk`` cycles apart, so a
status change is visible within 3 ``pclk`` cycles plus 5 ``clk`` cycles. The BIST results are stable before
``done`` rises. BIST_CTRL and ERROR_CLEAR pass to the core as 4-phase
handshakes. Their effect (``busy`` set, or the flags cleared) is visible to a
read within 4 ``pclk`` cycles of the write. An error sets its ERROR flag two
``clk`` cycles after the partition's pulse. The ERROR flags are kept in the
core and are reset only by the core reset or a clear.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three inputs request one output in one class and cycle
     - The output's order decides, whatever the VCs. Each output keeps the
       heads (input and VC) of its three other inputs in the order of their
       last grant there. The first requesting head in that order wins and
       moves behind every head of the other inputs, and the other head of its
       input keeps its place. The order resets to ``w``, ``e``, ``v``, ``a``,
       leaving out the output's own side. Losers keep their request for the
       next cycle. A head is granted within 14 of the cycles in which it can
       request, not counting cycles in which the agent-output priority
       refuses its input's request.
   * - Both VC heads of one input are eligible in one class and cycle
     - The input's pointer for that class picks the VC it points to, and moves
       to the other VC when the input is granted. It resets to VC0. Only the
       chosen head requests in that cycle.
   * - Requests of different classes for one output in one cycle
     - Independent. Each class has its own allocator and crossbar, so all can
       be granted.
   * - A narrow flit and a data beat on one input in one cycle
     - Independent classes, both are taken.
   * - A request for the agent output while a response or data head for that
       output waits without a credit
     - The request is not granted in that cycle.
   * - A data head whose output or input is busy with another line
     - Not eligible until the line in progress has been read. A line takes an
       output for four cycles.
   * - A credit returns to a transmit counter in the cycle in which a grant
       uses one
     - Both take effect, and the counter ends at old + 1 - 1.
   * - A flit or beat 0 arrives at a receiver in the cycle in which it returns
       a credit of the same class and VC
     - Both take effect on ``outstanding``, which ends at old + 1 - 1.
   * - A credit that would take a counter above its maximum, counted after
       any use in the same cycle
     - Ignored, and ``err_credit`` pulses (rule 4).
   * - A credit arrives while the partner's ready is low
     - Ignored without an error, the counter stays at zero (rule 6).
   * - A data line stops before beat 3
     - Completed by the input port with ``err = 1`` on beat 3, and
       ``err_frame`` pulses (rule 8).
   * - An APB clear and a hardware set of one ERROR flag in the same core
       cycle
     - The set wins, and the flag reads 1.
   * - An ERROR_CLEAR write while an earlier clear is still in its handshake
     - Ignored. At the rated clocks, a clear whose write completes fewer than
       6 ``pclk`` cycles after the previous one's is inside that handshake. A
       flag set after the earlier clear took effect stays set, so software
       reads ERROR again and repeats the clear.
   * - A read of a status register in the cycle in which the core changes it
     - Order is free. The read returns the old or the new value. BIST_STATUS
       steps through valid words one bit at a time (0x9, 0xD, 0xF, 0xE at the
       end of a failing run), so a read with ``done`` at 1 has the run's
       ``fail``.
   * - A ROUTE_CTRL write during traffic
     - Order is free. Flits near the change may be routed either way, and both
       routings are deadlock free together.
   * - An APB access while the core is in reset
     - Completes normally. ROUTE_CTRL and SCRATCH writes take effect. Status
       registers read the core's reset values once the synchronisers pass
       them. A BIST start is dropped, because the core acknowledges it during
       reset without starting.
   * - An APB access while the APB block is in reset
     - ``apb_pready`` stays 0 and no transfer completes. A transfer that was
       under way has no effect, and the master starts it again after the reset.
   * - BIST start with traffic present
     - ``tx_ready`` falls on every link, no new grant is made, lines in
       progress finish, and the collars take the SRAMs once every crosspoint is
       idle. Flits queued in the mesh are never delivered, and no grant is made
       until the core reset, which discards them.
   * - BIST start while BIST runs, after done, or while a start is pending
     - Ignored. BIST runs once per core reset.
   * - A start from ``mbist_en`` and one from APB at about the same time
     - One BIST run.
   * - A core reset while BIST runs
     - BIST stops, and ``done`` and the results read 0. The links are
       released after the reset, unless ``mbist_en`` is 1 as the core leaves
       reset, which starts BIST again.
   * - An APB reset while BIST runs
     - BIST continues. The status, result and error copies are synchronisers
       with no reset, so they keep following the core, and the first transfer
       after the reset reads the core's current values.
   * - A partner's ready falls while the crosspoint is sending it a line
     - The line is finished (rule 6).
   * - The core is reset while the crosspoint is sending a line
     - The line stops, and the partner discards it.
