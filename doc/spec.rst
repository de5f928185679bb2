=============================
Pipefish-Mesh specification
=============================

Pipefish-Mesh is the coherent on-die fabric of a 24-core server SoC, built in
ASAP7 at 937.5 MHz. It is a 2x4 mesh of crosspoints. Each crosspoint serves one
agent (one of six four-core clusters with its LLC slice, or one of two I/O
bridges), and the four corner crosspoints also carry the links to the four
LPDDR5X memory controllers. Requests, snoops, responses and data travel on
separate credit-based links, each with an adaptive and an escape virtual
channel.

The crosspoint is hardened once as the partition ``xp`` and is placed eight
times in the top level ``mesh``. The top adds a registered stage on each memory
link, an APB4 register block on its own clock, the memory BIST controller for
the 32 SRAM macros, and the reset tree.

Port lists, link rules, flit formats and registers are given in interface.rst.
Hand-off and chip-level rules are in integration.rst.


Levels and node numbering
=========================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Partition
     - ``xp``
     - ``u_xp0`` to ``u_xp7``
     - 24,000 each
     - 4 x ``fakeram7_64x256`` each
   * - Top
     - ``mesh``
     - 1
     - 13,000 of its own
     - the 8 partitions

The cell counts are the planned sizes. The first synthesis gave 39,895 cells
for ``xp`` at ``NARROW_DEPTH = 4`` (43,156 at 5 and 46,314 at 6) and 21,763 for
the top's own logic, so both are about 1.66 times the plan (runs/). About
12,150 of the partition's cells are flops, which alone are half the planned
count. Depth 4 is the lowest legal depth and the nearest to the plan. The
sign-off limits hold a
ceiling of 48,000 cells for ``xp`` and 26,000 for ``mesh``, because synthesis
settings alone can move a count by half.

Node ``n = 4y + x`` sits in column ``x`` (0 to 3, west to east) and row ``y``
(0 south, 1 north). A partition learns its position from the pins
``node_id[2:0]`` (``x`` in bits 1:0, ``y`` in bit 2), which the top ties to
``n``. A hardened block takes no parameter override, so ``xp`` has one parameter,
``NARROW_DEPTH``, fixed at synthesis (default 4, legal 4 to 6).

::

             agent4      agent5      agent6      agent7         north edge
               |           |           |           |
    mem1 --- [xp4] ----- [xp5] ----- [xp6] ----- [xp7] --- mem3
               |           |           |           |
    mem0 --- [xp0] ----- [xp1] ----- [xp2] ----- [xp3] --- mem2
               |           |           |           |
             agent0      agent1      agent2      agent3         south edge

Each crosspoint has four sides: ``w`` (west), ``e`` (east), ``v`` (vertical, to
the other row) and ``a`` (agent). The memory links use the free ``w`` sides of
nodes 0 and 4 and the free ``e`` sides of nodes 3 and 7.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0667 ns (937.5 MHz), 10 ns in shift
     - every crosspoint, edge stages, BIST controller, core side of the
       crossings
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB register block only

The memory controllers run on ``clk`` as well, so the memory links need no
clock crossing. The only crossings are between the APB block and the core.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``test_mode = 0``, ``scan_en = 0``, ``mbist_en = 0``
     - ``clk`` 937.5 MHz, ``pclk`` 100 MHz
   * - ``shift``
     - ``test_mode = 1``, ``scan_en = 1``
     - both 100 MHz
   * - ``bist``
     - ``mbist_en = 1``, ``test_mode = 0``
     - ``clk`` 937.5 MHz

Setup uncertainty is 32 ps and hold uncertainty 10 ps on every clock, with 5%
OCV early and late. The SRAMs have only a typical view, so they get 10%. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF.


Crosspoint
==========

The crosspoint contains four input ports, a route compute per input, a switch
allocator per class, a 3:1 crossbar per output and class, and four output
ports. Every link input and output is registered, so the links between
partitions are flop to flop.

Narrow classes
--------------

A request, snoop or response flit takes two cycles from input pin to output
pin. The table follows one flit that meets no contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the flit is
   * - t - 1
     - on the input pin, captured at the end of the cycle
   * - t
     - in the input register, through route compute, allocation and the
       crossbar, and captured in the output register at the end of the cycle
       (the FIFO is bypassed when empty)
   * - t + 1
     - on the output pin, while the credit for the freed entry is on the
       credit pin

A hop therefore takes 2 cycles against the specification's limit of 4 for the
narrow classes.

The credit loop is four cycles. Say the upstream crosspoint grants a flit in
cycle ``c``. The flit is on the link in ``c+1``, is granted out of our input
register in ``c+2``, and its credit is on the link in ``c+3``. The upstream
counter counts it at the end of ``c+3``, and the upstream allocator can use it
in ``c+4``. Four credits therefore carry one flit every cycle, and
``NARROW_DEPTH = 4`` is the smallest depth at full rate. With three entries, a
port would carry only three flits in four cycles, which the throughput goal
rules out, so the legal range is 4 to 6. The depth is chosen after the first
synthesis to come nearest the planned 24,000 cells.

Data class
----------

Data beats are 128 bits plus a 20-bit header, and four beats make one 64-byte
line. Each input port stores lines in one single-port 64x256 SRAM. Beats are
gathered in pairs, so one SRAM row holds two beats (row 0 holds beats 0 and 1
in bits [127:0] and [255:128], row 1 holds beats 2 and 3). The macro sees one
access a cycle: a free-running phase bit toggles every cycle from reset, and
phase 0 is a write slot while phase 1 is a read slot. The first cycle after
reset, the cycle before ``tx_ready`` rises, is a write slot. All crosspoints
leave reset in the same cycle, so they share one phase.

The rules are:

* A row is written in the first write slot after its second beat is in the
  input register. That is the same cycle if it is a write slot, otherwise the
  next one, and in that case both beats of the row wait in the pair registers.
* A line can be granted in the write slot in which its row 0 is written, or in
  any later write slot. Data grants happen only in write slots.
* The two rows are read in the read slots ``g+1`` and ``g+3`` after the grant
  ``g``. Read data goes through the crossbar into the output register, and the
  beats are on the output pins in cycles ``g+3`` to ``g+6``.
* A grant holds the output for four cycles and marks the input busy until its
  second row is read. Both can take their next data grant at ``g+4`` at the
  earliest, which is one line every four cycles, the full rate of a port.

The SRAM address is ``{vc, line[3:0], row}``. Each VC has 16 lines, used as a
circular queue, so lines leave in order within a VC. A line's slot is free from
its grant ``g``, so its line credit can be on the credit pin in ``g+1``. The
20-bit headers and a fill and error bit per line are kept in flops.

Example with the phase matching (cycle 2 is a write slot):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot
     - Input pin
     - Input register
     - SRAM
     - Output pin
   * - 0
     - write
     - beat 0
     -
     -
     -
   * - 1
     - read
     - beat 1
     - beat 0
     -
     -
   * - 2
     - write
     - beat 2
     - beat 1
     - write row 0, grant (g = 2)
     -
   * - 3
     - read
     - beat 3
     - beat 2
     - read row 0
     -
   * - 4
     - write
     -
     - beat 3
     - write row 1
     -
   * - 5
     - read
     -
     -
     - read row 1
     - beat 0
   * - 6
     - write
     -
     -
     -
     - beat 1
   * - 7
     - read
     -
     -
     -
     - beat 2
   * - 8
     - write
     -
     -
     -
     - beat 3

From first beat in to first beat out, a data hop takes 5 cycles when the phase
matches as above and 6 when it does not (row 0 is then written and granted in
cycle 3). The specification's limit is 6. Between two crosspoints the hop is
always 6, because the upstream grant is in a write slot and its beat 0 arrives
three cycles later, in a cycle of the other phase. A data hop between
crosspoints is therefore exactly at the limit, and the latency run measures it.
The read path from the SRAM through the crossbar into the output register must
fit one cycle at SS, which the early SRAM clock helps (see Clock plan).

Following one flit from agent 0 to agent 7
-------------------------------------------

Agent 0 sends a request to agent 7 (destination code 7) on VC0. Node 0 is at
(0, 0) and node 7 at (3, 1), so ``dx = 3`` and ``dy = 1``, and the adaptive
candidates are ``e`` and ``v``. With no other traffic both have four VC0
credits, and the tie goes to ``e``. The same holds at nodes 1 and 2. At node 3,
``dx = 0``, so the flit goes up through ``v`` to node 7, which delivers it on
its ``a`` side. The path is 0, 1, 2, 3, 7.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request flit
     - Data line (beat 0)
   * - 0
     - on ``agent0_rx_req_flit``
     - on ``agent0_rx_dat_flit``
   * - 2
     - leaves node 0 on ``e``
     - (cycle 5 or 6, depending on the agent's phase)
   * - 4
     - leaves node 1 on ``e``
     - + 6
   * - 6
     - leaves node 2 on ``e``
     - + 6
   * - 8
     - leaves node 3 on ``v``
     - + 6
   * - 10
     - on ``agent7_tx_req_flit``
     - + 6, so cycle 29 or 30

The agent pins are wired straight to the ``a`` sides, so the mesh adds no
register of its own on agent traffic.


Routing
=======

The destination code is in bits [3:0] of every narrow flit and of the data
header. Codes 0 to 7 address the agent of node ``n``, codes 8 to 11 the memory
links ``mem0`` to ``mem3``, and 12 to 15 are illegal (see interface.rst for the
formats). A code gives a destination node and an exit side:

.. list-table::
   :header-rows: 1

   * - Code
     - Destination node
     - Exit side
   * - 0 to 7 (agent n)
     - n
     - ``a``
   * - 8 (``mem0``)
     - 0
     - ``w``
   * - 9 (``mem1``)
     - 4
     - ``w``
   * - 10 (``mem2``)
     - 3
     - ``e``
   * - 11 (``mem3``)
     - 7
     - ``e``

At the destination node the flit takes its exit side. Elsewhere, with
``dx = dest x - own x`` and ``dy = dest y - own y``:

* VC1, and VC0 while ``ROUTE_CTRL.adaptive`` is 0, route in dimension order:
  ``w`` if ``dx < 0``, ``e`` if ``dx > 0``, otherwise ``v``.
* VC0 with adaptive routing is west first. It takes ``w`` only if ``dx < 0``,
  ``e`` or ``v`` if ``dx > 0`` and ``dy`` is not 0, ``e`` if ``dx > 0`` and
  ``dy = 0``, and ``v`` if ``dx = 0``.

Among its candidates that have a VC0 credit (and, for data, are not busy), a
VC0 flit takes the one with more VC0 credits, and ``e`` on a tie. If none is
usable (a VC0 credit and, for data, not busy), the flit may leave on VC1 of its
dimension-ordered output if that
has a VC1 credit. This is the escape move, and the flit then stays on VC1 at
every later hop. A VC1 flit uses VC1 of its dimension-ordered output only.

Both routings are deadlock free on their own. Dimension order is one of the
west-first routes, so a change of ``ROUTE_CTRL`` in mid-traffic can mix the two
safely. Route compute sits at the input and may be done one hop ahead.

A flit whose code is illegal, or whose route would leave by the side it came in
on, is dropped at the input (link rule 9 in interface.rst). The usual case is an
agent addressing itself.


Switch allocation
=================

Each class has its own allocator, which is separable, input first, and
completes in one cycle so that a winner can win again in the next cycle.

1. Each input offers at most one request per class. Of its two VC heads, a head
   is eligible when its output has a credit for the chosen VC, and for data
   when its row 0 is written, its output is not busy and its input is not busy.
   If both are eligible, a round-robin pointer per input and class picks one.
2. Each output grants, of the heads that the three other inputs offer it,
   the one that it granted least recently, whatever the VCs. It keeps the two
   heads of each of those inputs in the order of their last grant there.
3. A grant takes one credit of the chosen VC at that output, moves the input's
   pointer, and moves the winning head behind every head of the other inputs.
   The other head of the same input keeps its place.

So an input gets at most one grant per class per cycle, and two outputs can
never take the same input. Not counting cycles in which the agent-output
priority refuses its input's request, a head is passed over in at most 13 of
the cycles in which it can request (at most 4 losses at each output it can
take, and one stretch in which its input offers its other head), so it is
granted by the fourteenth. Each loss at an output moves one of the at most 4
heads of the other two inputs that rank ahead of it behind it, and nothing but
its own grant puts a head ahead of it again. A VC0 head has at most two
outputs, and the stretch ends with the other head's grant, which moves the
input's pointer back. The pointer rules are given in interface.rst.

At the agent output, responses and data go ahead of requests. A request is not
granted to the ``a`` output in a cycle in which a response or data head for that
output is waiting without a credit. A data head waits for the ``a`` output
from the cycle in which its row 0 is written until its grant. An agent must
always sink responses and data, so requests wait behind them and never block
them.


Top level
=========

Wiring
------

Node ``n``'s ``e`` side connects to node ``n+1``'s ``w`` side for ``x = 0`` to 2
in each row, and node ``n``'s ``v`` side to node ``n^4``'s ``v`` side. The
agent pins go straight to the ``a`` sides without a register, because the
partition's own pin registers already make the path flop to flop.

Edge stages
-----------

Each memory link passes through a ``mesh_edge_stage`` placed next to the die
edge.

* Outbound (crosspoint to controller): one register on valid, VC and flit of
  every class, and one register on the returned credits.
* Inbound data: one register on valid, VC and flit, and one on the line credits
  going back. The crosspoint's 16 lines per VC cover the longer loop.
* Inbound narrow classes: a pin register, then per class and VC a 4-entry FIFO
  that returns its own credits to the controller, and a transmit side toward
  the crosspoint with its own counters (0 to 8) fed by the crosspoint's
  credits. A flit whose FIFO is empty passes from the pin register to the
  output register in one cycle when the relay holds a credit, and its entry's
  credit goes back at once. Both credit loops stay at four cycles. When both VCs of a class can
  send, the relay alternates between them.
* Ready: ``memN_tx_ready`` is a registered copy of the crosspoint side's
  ``tx_ready``, and the crosspoint side's ``rx_ready`` is a registered copy of
  ``memN_rx_ready``. While the forwarded controller ready is low, the relay
  holds its crosspoint-side counters at zero and keeps its queued flits. While
  the crosspoint's ready as seen is low, the relay holds its controller-side
  outstanding count at zero and returns no credit.

Outbound, the controller sees a six-cycle loop. The crosspoint grants in cycle
``c``, the flit is on the crosspoint pin in ``c+1`` and on the ``memN`` pin in
``c+2``. The controller frees the entry in ``c+3`` and its credit is on the
``memN`` pin in ``c+4``, on the crosspoint pin in ``c+5``, and usable in
``c+6``. A controller must therefore grant at least 6 narrow credits per class
and VC for full rate, which interface.rst makes a partner rule.

APB register block
------------------

``mesh_apb_regs`` runs on ``pclk`` and holds identification, routing control,
BIST start, status and results, the error flags and a scratch register. The
register map is in interface.rst. Every crossing goes through ``pf_sync``,
either as a level (routing control, status, error flags, BIST results) or as a
4-phase handshake (BIST start, error clear). The core side of each handshake
follows the synchronised request even while the core is in reset, so a core
reset never leaves a request that looks new when it ends.

Memory BIST controller
----------------------

``mesh_mbist_ctrl`` runs on ``clk`` and tests all 32 macros in parallel. It
starts on the rising edge of the synchronised ``mbist_en`` pin or on an APB
start, and then:

1. It raises ``mbist_hold`` to every crosspoint, which drops ``tx_ready`` on
   every side and stops new grants while lines in progress finish.
2. It waits 32 cycles and until every crosspoint reports
   ``mbist_idle`` (through a pipelined AND).
3. It raises ``mbist_active``, which hands the SRAMs to the collars and clears
   their sticky fail bits.
4. It broadcasts one command a cycle. March C- runs over all 64 rows with
   solid data as up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
   up(r0). Checkerboard follows as up(w cb), up(r cb), up(w ~cb) and
   up(r ~cb).
5. It raises done after the last command and the pipeline depth.

That is 640 March C- commands and 256 checkerboard commands, which take 956 ns.
With no traffic, a run takes about 1.01 µs from the start to ``mbist_done``,
which is 951 ``clk`` cycles after a BIST_CTRL write and 952 after ``mbist_en``
rises. Commands travel through a register pipeline along the
horizontal channel with the same depth to every crosspoint, and the fail bits
come back the same way. BIST overwrites every SRAM, so ``mbist_hold`` stays high
and every link stays held until the next core reset.

BIST and traffic
----------------

A start with traffic present does not corrupt anything that is delivered.
Partners see ``tx_ready`` fall and stop sending, lines already started on a link
or inside a crosspoint are finished, and the collars take the SRAMs only once
every crosspoint is idle. Flits and lines still queued inside the mesh are not
delivered. They stay in place until the core reset that must follow BIST, which
discards them. No grant is made from the cycle after ``mbist_hold`` reaches
the crosspoints until that reset.

Reset tree
----------

``mesh_reset`` synchronises ``rst_n`` with a 2-flop synchroniser (asynchronous
assertion, synchronous release) and distributes it through
``RST_TREE_STAGES = 3`` register stages with the same depth to every partition
and every top register group. ``presetn`` is synchronised the same way for
``pclk``. Both synchronisers are bypassed when ``test_mode`` is 1. The
partition's ``rst_n`` pin is a synchronous input timed like data, and the
partition's registers use synchronous reset, because the ASAP7 scan flop has no
reset pin.


Resets
======

Both resets are active low and can be asserted at any time, alone or together,
in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of that reset alone
   * - ``rst_n``
     - Every crosspoint, edge stage, the BIST controller and the core side of
       each crossing return to their reset state. Every queued and in-flight
       flit and line is discarded, every link's ``tx_ready`` is low, and it
       rises as given in Link start-up. Link partners then receive
       their credits afresh. APB registers keep their values, so routing
       control stays as written. Status registers read the core's reset values
       once the synchronisers have passed them.
   * - ``presetn``
     - ROUTE_CTRL and SCRATCH return to their reset values (routing control
       back to adaptive). The APB copies of the BIST status and results and of
       the error flags are synchronisers with no reset, so they keep following
       the core, and the first transfer after the reset reads the core's
       current values. A BIST start that was written but not yet taken by the
       core is dropped. The core takes a start within 3 ``clk`` cycles of its
       write, so at the rated clocks only a write completing at a ``pclk``
       edge with ``presetn`` already low is dropped. Core traffic continues
       without loss. The routing
       change reaches the core through the synchroniser, and either routing is
       deadlock free.

From the first ``pclk`` edge with ``presetn`` low until one cycle after its
synchroniser releases, ``apb_pready`` is 0 and no APB transfer completes.
While the core is in reset, every link's ``tx_ready`` is 0, so no partner may
send and no credit is returned.

Minimum lengths
---------------

**rst_n: 16 clk cycles.** The assertion reaches every core register within 5
cycles of the pin (at most one cycle to the first tree stage, three tree
stages, and the register's own synchronous reset). The release takes at least
6 (two synchroniser flops, three tree stages, the register). Each register is
therefore in reset for at least as long as the pin is low, and while it is, the
links must drain. The worst case is a memory link whose controller started a
line in the last cycle before it saw the ready fall:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - core registers in reset, crosspoint ``tx_ready`` and ``memN_tx_ready``
       low on their pins (the edge stage's ready register is reset by the same
       tree stage), beat 0 of a line on the ``memN`` pin
   * - 1
     - controller's registered ready low, counters held at zero, beat 1 on the
       pin
   * - 3
     - beat 3 on the ``memN`` pin
   * - 4
     - beat 3 would be on the crosspoint pin (edge stage register), and the
       reset clears it

The core registers must therefore stay in reset for 5 cycles. Credits that the
controller returned before it saw the ready fall arrive inside the same window
and are discarded with the counters. A 5-cycle pin pulse would be enough if the
assertion and release delays always cancelled. We do not rely on that, and add
the 5-cycle assertion path of the synchroniser and tree to the drain, which
gives 10 cycles. One cycle for the pin's asynchronous phase and one for the
synchroniser's resolution make 12, and we round up to 16. The BIST
controller's drain wait of 32 cycles covers the same chain with margin.

**presetn: 4 pclk cycles (40 ns).** Besides the APB registers, an APB reset
must clear the pclk side of the two 4-phase handshakes. Say ``start_req`` (or
the clear request) is high and the core's acknowledge is high when the reset
comes. The request is reset in the first pclk cycle. The core drops its
acknowledge about 3 clk cycles (3.2 ns) later, after its 2-flop synchroniser
and its own register, which is within the second pclk cycle. The low
acknowledge then takes 2 pclk cycles to come back through the synchroniser. So
4 pclk cycles leave the handshake idle before the first transfer after the
reset. Note that 40 ns is also longer than 16 clk cycles, so a reset of both
domains at the ``presetn`` minimum covers the core as well.

The testbench applies each reset at exactly its minimum, alone and together,
from random traffic and in each cycle of a handshake between the clocks.

Link start-up
-------------

After a core reset, ``tx_ready`` rises at the sixth rising ``clk`` edge after
``rst_n`` rises on agent links and at the seventh on memory links, one edge
later if the synchroniser resolves late (fourth and fifth in test mode). On an
agent link that is one cycle after the core leaves reset. A partner registers
it on entry and stops holding its credit counters
at zero. The crosspoint returns credits only while its own ``tx_ready`` and the
partner's registered ready are both high, one credit per VC and class per
cycle, until every free entry is handed out. The credit leaves one cycle after
``tx_ready`` rises, so it reaches the partner in the same cycle as the
registered ready. On an agent link, for example:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - core leaves reset
   * - 1
     - ``agent3_tx_ready`` high, first credit decision inside the crosspoint
   * - 2
     - agent's registered ready high, first credit pulse on
       ``agent3_rx_req_credit`` is counted
   * - 3 to 5
     - three more narrow credits per class and VC (four in total)
   * - 2 to 17
     - sixteen line credits per VC, one per cycle

On a memory link, the relay's narrow credits are on ``memN_rx_*_credit`` one
cycle after ``memN_tx_ready`` rises, as on an agent link. The line credits come
from the crosspoint, which sees the controller's ready through a register of
the edge stage. That register is reset with the core, so after a core reset
the crosspoint sees the controller's ready one cycle later than on an agent
link. The 16 line credits per VC therefore start on ``memN_rx_dat_credit`` two
cycles after ``memN_tx_ready`` rises, one cycle after the controller's
registered ready.

A partner reset alone works the same way from the other side. The partner's
ready falls, the crosspoint holds its transmit counters and its outstanding
count at zero and keeps whatever the partner sent before, and when the ready
comes back the crosspoint hands out its free entries again.


DFT
===

Both clock domains are fully scanned, and no chain mixes clocks. The ASAP7
scan flop (SDFH) has no reset pin and only a QN output, so the RTL uses
synchronous resets everywhere except in the reset synchronisers, which are
bypassed in test mode. The flow swaps flops to scan flops with its own odb
script, because ``scan_replace`` crashes on this kit.

Each crosspoint has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, tied
low in the RTL. The flow stitches them by location after global placement,
each chain in a vertical strip of the partition. After the clock tree each
chain is reordered so that flops on one clock net follow each other, with the
chain's first and last flop kept. A link between two branches of the tree
needs hold buffers, and the reorder keeps such links few. The top joins them through each row,
so chain ``i`` (0 to 7) runs through nodes 0 to 3 and chain ``8 + i`` through
nodes 4 to 7. Chains 16 to 18 hold the top's own ``clk`` registers and chain 19
its ``pclk`` registers. That gives 20 chains at the top, all on the west edge.
With 12,171 scan flops a partition chain holds about 1,520 flops and a row
chain about 6,090. The top's own chains hold 2,388, 2,388 and 2,387 ``clk``
flops and 159 ``pclk`` flops.

Each row chain returns from its east partition to its ``scan_out`` pin on the
west edge, about 620 µm, and the top's chains cross between the east and west
edge logic. Every scan join longer than 250 µm runs on dont_touch repeaters at
most 60 µm apart along lanes in the horizontal channel
(``flow/mesh/scan_repeaters.tcl``). ``scan_out`` has no receiver outside shift
mode, so its output budget holds in shift mode only (``doc/interface.rst``,
Top ports).

Clock gates are ``pf_clock_gate`` instances (``ICGx1_ASAP7_75t_R``) on wide
register banks with a common enable: narrow FIFO entries, line header banks and
the data pair registers. The test enable is ``scan_en | test_mode``, so every
gated flop shifts.


Physical plan
=============

Partition outline
-----------------

The partition is square and was planned at 54% utilization, counting cells,
tap cells and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (µm²)
   * - SRAM macros
     - 4 x 33.25 µm x 46.8 µm
     - 6,224
   * - Standard cells
     - 24,000 planned, 0.18 µm² mean
     - 4,320
   * - Tap cells
     - about 2,100 (a tap within 30 µm of every cell)
     - 60
   * - Total
     -
     - 10,604
   * - Core at 54%
     -
     - 19,640, so 140 µm x 140 µm

The mean cell area assumes that about a third of the cells are scan flops
(SDFHx1, 0.36 µm²) and the rest average 0.09 µm². The register count is the
main risk to that. Each side has 276 input and 276 output register bits, 960
narrow FIFO bits at ``NARROW_DEPTH = 4``, 672 header and line-status bits and
256 pair register bits, which comes to about 10,000 flops per partition. If
synthesis confirms that, the mean is nearer 0.20 µm² and the side about 144 µm.
Synthesis confirmed the larger count. With 6,325 µm² of cells, 887 µm² of
growth from the scan flops, about 154 µm² of taps and the SRAMs, the core at 54%
was 158.76 µm a side, and with a 1.08 µm margin the partition is 160.92 µm
square. Every micrometre of partition side adds 4 µm to the top's width and
2 µm to its height, so that outline is now fixed. The allocator and input
port of the current RTL have 6,594 µm² of cells and 898 µm² of scan growth,
which at 54% would need a core of 160.28 µm. In the fixed core of 158.76 µm
they stand at 55.0%. ``flow/xp/floorplan.tcl`` prints this derivation and
stops if the fixed core is more than 3 points from 54%.

Placement and orientation
-------------------------

The four SRAMs sit in the corners, each next to its port's side: ``w`` in the
south-west, ``a`` in the north-west, ``e`` in the north-east and ``v`` in the
south-east. Their pins are all on one edge on M4 and are turned (R0 or MY) to
face the centre column, where the allocators and crossbars sit. Input and
output registers sit at their own side.

The north row is placed R0 and the south row MX, so in both rows the ``a`` side
faces the die edge and the ``v`` side faces the horizontal channel. ``w`` and
``e`` use the same pin order, so ``e_tx_*`` of one crosspoint faces ``w_rx_*``
of the next across a vertical channel. MX keeps ``x``, so on the ``v`` side
every ``v_tx`` bit is placed on the track next to its ``v_rx`` counterpart. Each
vertical link then moves over by one track in the channel.

Pins per side
-------------

A link side has 276 flit inputs, 276 flit outputs, 8 credit outputs, 8 credit
inputs and 2 ready pins, 570 in all. The ``v`` side also carries the 44 control
pins (clock, reset, ``node_id``, ``route_adaptive``, error, scan and BIST pins),
614 in all. The macros block M1 to M4, so pins use M4 (or M3) between the
macros and M6 (or M5) along the whole side. ASAP7 pitches are 36 nm on M3,
48 nm on M4 and M5, and 64 nm on M6. We count one pin every second track.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Free edge between macros
     - Lower layer slots
     - Upper layer slots
     - Slots used
   * - ``w``, ``e`` (vertical edge)
     - 570
     - 140 - 2 x 46.8 = 46.4 µm
     - 483 on M4
     - 1,093 on M6
     - 36%
   * - ``a`` (horizontal edge)
     - 570
     - 140 - 2 x 33.25 = 73.5 µm
     - 1,020 on M3
     - 1,458 on M5
     - 23%
   * - ``v`` (horizontal edge)
     - 614
     - 73.5 µm
     - 1,020 on M3
     - 1,458 on M5
     - 25%

Even if the partition's M5 and M6 straps take a fifth of the upper layer, the
``w`` and ``e`` sides, which are the tightest, use under half of their slots.

Top outline
-----------

The plan put the top at 630 µm x 302 µm for a 140 µm partition. With the
measured 160.92 µm partition it is 713.7 µm x 344.0 µm (2.07:1), about
245,500 µm². Top cells go only in the margins and the channels.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - Width
     - 20 µm west margin + 4 x 160.92 µm + 3 x 12 µm channels + 14 µm east margin
     - 713.68 µm, 713.718 µm on the site grid
   * - Height
     - 5 µm south margin + 2 x 160.92 µm + 12 µm channel + 5 µm north margin
     - 343.84 µm, 343.98 µm on the row grid

The west margin holds two edge stages, the APB block, the BIST controller, the
reset synchronisers and the test pins. The east margin holds two edge stages.
The north and south margins hold only the agent port buffers. An edge stage is
about 1,600 flops, mostly the inbound FIFOs, so two of them and the west-edge
blocks fill about a third of the west margin (about 1,800 µm² of 6,040 µm²),
and two edge stages fill about the same share of the east margin.

The top's pins follow the data flow. The agent pins of row 1 are on the north
edge and those of row 0 on the south edge, each group in front of its own
partition. ``mem0`` and ``mem1`` are on the west edge, ``mem2`` and ``mem3`` on
the east edge, and the APB, test, clock and reset pins on the west edge.

Die areas
---------

The two outlines below are the ones the layout is built on, and they are the
figures to hold as goals.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area (µm²)
     - Derivation
   * - ``xp``
     - 160.92 µm x 160.92 µm
     - 25,895
     - core of 158.76 µm a side, plus a 1.08 µm margin. The synthesised cells,
       their scan growth, taps and the four SRAMs fill 55.0% of it.
   * - ``mesh``
     - 713.718 µm x 343.980 µm
     - 245,505
     - four partition columns and two rows, vertical channels of 11.88 µm and
       a horizontal channel of 11.928 µm, a 20 µm west margin, 14.4 µm east,
       4.944 µm south and 5.268 µm north, on the site and row grid (2.07:1)

Partition origins step by 172.8 µm across, the partition side plus 12 µm
rounded down to the M3/M5 pin grid (0.144 µm), which keeps every vertical
channel under 12 µm. The rows are set by the M4/M6 pin grid (0.192 µm):
the north row starts on a multiple of 0.192 µm (177.792 µm), and the
mirrored south row's top edge lies 168 nm past one (165.864 µm), as the
next section derives.
The routed partition stands at 59% utilisation: the clock tree, hold buffers
and repair added about 7% of cell area after placement (13,942 µm² placed,
14,873 µm² routed, partition layout 9).

Tracks for the mirrored row
---------------------------

The south row is mirrored about x. A partition pin at height y on a
horizontal layer of pitch p, whose tracks lie at o + k p, must land on the
top's tracks in both rows. With the same offsets at both levels, an upright
copy at Y needs Y ≡ 0 modulo p, and a mirrored copy, whose top edge is at
T, puts the pin at T − y and needs T ≡ 2o modulo p. On M4 (p = 48 nm) and
M6 (p = 64 nm) both hold only if 2·o(M4) ≡ 2·o(M6) modulo 16 nm, which
is o(M4) ≡ o(M6) modulo 8 nm. The kit's offsets, 12 and 16 nm, miss that
by 4 nm, so a mirrored copy's M6 pins stood 8 nm off the top's tracks, and
the top's first detailed route had 30,063 markers there. Both levels now
put M6 tracks at 20 nm (``flow/common/tracks.tcl``); then T ≡ 24 modulo 48
and T ≡ 40 modulo 64, so T ≡ 168 modulo 192 nm. The floorplan check
(``pins on track``) holds every partition pin to its own tracks and to its
mirrored position.

Channel track budget
--------------------

The horizontal channel is 12 µm, which gives 250 M4 and 187 M6 tracks running
along it, 437 in all. Its vertical wiring is the 570 ``v`` links of each
column, which cross straight over on M3 and M5. Because a pair's two wires swap
places by one track, each pair crosses once, which takes a short jog on M4 and
a change of vertical layer over one track pitch. The jogs of all pairs fit on a
few M4 tracks.

.. list-table::
   :header-rows: 1

   * - Signals along the horizontal channel (worst cross-section, west end)
     - Tracks
   * - ``v`` link jogs
     - about 4
   * - clock trunk, shielded
     - about 6
   * - reset tree and ``route_adaptive``
     - 2
   * - BIST broadcast (valid, write, address, pattern, invert, active, hold)
     - 12
   * - ``mbist_idle`` and ``mbist_fail`` return
     - 40
   * - error flags
     - 24
   * - scan joins (8 chains per row)
     - 16
   * - total
     - about 104 of 437

The vertical channels carry the ``e`` to ``w`` links straight across on M4 and
M6, with no jog because both sides use the same pin order.

Port budgets
------------

All budgets count from the common register clock arrival (see Clock plan), with
the 32 ps setup uncertainty taken out of the 1,066.7 ps period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Inside budget
     - Derivation
   * - agent ports (top)
     - 400 ps
     - 634 ps
     - 1,066.7 - 400 - 32, for the top wiring plus the partition's own input
       or output path
   * - memory links (top)
     - 530 ps
     - 504 ps
     - 1,066.7 - 530 - 32, from the pin to the edge stage register
   * - APB (top)
     - 5 ns
     - 4.97 ns
     - 10,000 - 5,000 - 32
   * - partition link ports
     - 640 ps (0.6 T)
     - 395 ps
     - 1,066.7 - 640 - 32

Between two partitions, both sides use 395 ps, which leaves 1,034.7 - 2 x
394.7 = 245 ps for the wire across the channel. On an agent port the partition
uses its 395 ps, so the top wiring from the die edge to the ``a`` pins has
239 ps.

Clock plan
----------

``clk`` enters on the west edge at the height of the horizontal channel. A
balanced trunk in that channel feeds the eight partition clock pins, which all
face it, within 10 ps of each other. The top's own registers are clocked at the
partitions' register arrival, not at their clock pins. Their branches are
delayed by the partition's insertion delay, taken from its timing view, so top
and partition registers share one mean arrival, and the port budgets count from
it. Links between partitions and from the edge stages are flop to flop over a
few micrometres, so their hold depends on that balance, and the flat timing
across the hierarchy checks it at FF.

Inside a partition, the port registers sit near the mean arrival, and the SRAM
clock pins are taken off the tree about 60 ps ahead of the register leaves at
SS. That covers the SRAM's 50 ps input hold without hold buffers and gives the
read path 60 ps more. At FF the early arrival shrinks to about 30 ps, so the
SRAM hold margin there is only a few picoseconds, and the partition's hold
sign-off at FF must confirm it.

The flops of one FIFO entry can lie across the whole partition, because each
bit sits near the logic that reads it, and the tree builder then gives a
gated clock a leaf net that long (157 µm, with 95 ps of clock slew at TT
against the limit of 60). After the tree is built, any leaf net whose pins
span more than 70 µm is cut into squares of 45 µm, and each square gets a
copy of the leaf buffer beside its flops, at the same depth of the tree.

``pclk`` feeds only the APB block in the west margin and has a small local
tree.

Power plan
----------

Supply bumps sit on a 50 µm pitch and alternate VDD and VSS, which puts about
eight bumps over each partition, four per rail. The bumps feed an M8 and M9
mesh, and M7 straps bring it down to the partitions' M6 supply pins and to the
channels. M8 and M9 carry power only.

A third of the M7 tracks across the whole outline is left to the chip as
routing blockage in regular vertical stripes. M7 strap pairs repeat every
14.4 µm (a twelfth of the partition column pitch), and a band sits
halfway between two pairs, so the bands fall at the same places over every
partition. The last of the 50 bands is cut at the die edge, so the grid script
widens every band by a track at a time until the bands, as cut, hold a third
of the tracks: 76 tracks, 4.864 µm each. One more strap pair stands 1.5 µm
inside each die edge, clear of the bands, so that the margins' rails are fed
from both ends. The floorplan of the top's fourth layout gives (grid script
log; strap tracks as the grid script counts them, a strap with its spacing):

.. list-table::
   :header-rows: 1

   * - M7 tracks (64 nm pitch) over the 713.7 µm outline
     - Tracks
     - Share
   * - all
     - 11,152
     - 100%
   * - chip reservation
     - 3,743
     - 33.6%
   * - grid straps
     - 918
     - 8.2%
   * - left for signals
     - 6,491
     - 58.2%

Inside the partition, M1 rails feed M5 and M6 straps, and M6 carries the
supply pins. Over each SRAM, M5 straps cross the macro's M4 rails.

The specification's IR limit is a 3% static drop per rail at 1.25 times the
peak workload power, which is 2.4% at the measured power. We give 0.6% to the
partition and 1.8% to the top, because with alternating bumps each rail is fed
at half the bump density and most of the drop is in the top's mesh. The top's
share depends on the M8 and M9 strap widths, which the grid script sets.

Static drop scales with power, so the 3% at 1.25 times the peak is met when
each rail's drops at the measured peak, summed over both levels, times 1.25
stay under 3%. With the partition's run ``xp signoff 10`` and the top's run
``mesh signoff 9``, both on the build of clean 4 (runs/clean_run.rst;
estimates, SRAMs at 3 mW each):

.. list-table::
   :header-rows: 1

   * - Rail
     - ``xp``
     - ``mesh``
     - Sum x 1.25
     - Limit
   * - VDD
     - 0.42%
     - 1.30%
     - 2.14%
     - 3%
   * - VSS
     - 0.41%
     - 1.50%
     - 2.39%
     - 3%

Each level is also inside its own share, so no grid change was needed.

Peak power comes from the workload run (``test=workload``) on the final
netlist, averaged over its saturated window only: sign-off's ``[power]``
window runs from the bench's ``FIGURE workload_start_ns`` to ``FIGURE
workload_end_ns`` (320.9 ns to 6,716.9 ns, the 6,000 measured cycles), so
reset, ramp and drain are left out. The partition's power is that of one copy,
and the top counts every copy at it, so the copy is the busiest one. With
random destinations the four middle crosspoints carry about 10% more than the
corners, because traffic between columns passes through them. The bench counts
what passes each crosspoint in the window from each delivery's source, exit
and the routing rules:

.. list-table:: Traffic through each crosspoint in the workload window
   :header-rows: 1

   * - Crosspoint
     - Narrow flits
     - Line beats
   * - ``u_xp0``, ``u_xp3``, ``u_xp4``, ``u_xp7`` (corners)
     - 20,633 to 21,371
     - 12,984 to 13,664
   * - ``u_xp1``, ``u_xp2``, ``u_xp5``
     - 21,936 to 22,298
     - 14,688 to 15,172
   * - ``u_xp6``
     - 22,133
     - 15,056

The middle four lie within about 1.5% of each other, and with other seeds the
lead moves among them, so we take ``u_xp6``, which carries the most flits and
beats together in the run that sign-off uses (bench instance in
designs/xp.json). On this basis ``xp signoff 10`` gives 33.89 mW for the
partition (32.15 mW before, over the whole run at ``u_xp0``), and
``mesh signoff 9`` counts the top at about 285.1 mW: 13.9 mW of its own cells
and 8 x 33.89 mW (``mesh signoff 8``, on clean 2's layout: 285.0 mW).

Each SRAM counts as exactly 3 mW. The kit's SRAM Liberty alone gives about
2.5 mW of clock power (2 x 1.345 pJ x 937.5 MHz), so sign-off reads a run-time
copy of that Liberty without power tables, made by the flow outside the
repository, and adds 3 mW per macro (96 mW for the 32 macros). Every IR figure
that rests on this is an estimate.

Static IR drop
~~~~~~~~~~~~~~

The maps below are drawn by ``make ir-maps`` (scripts/ir_map.py) from the
voltage tables of the last whole sign-off of each level: ``xp signoff 10`` for
the partition and ``mesh signoff 9`` for the top, on the build of clean 4
(runs/clean_run.rst). The tables hold one row for each cell supply pin, and each
coloured square shows the worst pin inside it. The straps come from the
current tables of the same runs. The partition is fed over the whole length of
its M6 supply pins, and the top at the 378 feed points per rail under the bumps
(signoff/mesh.power.toml). VDD and VSS of one level share a colour scale.

The partition's own run holds its M6 pins at exactly 0.7 V and 0 V, so the two
levels are shown apart and their drops are added only in the check above. The
top's table also has one row for each partition, which the boxes on the top's
maps give. We have not checked at which of the partition's nodes the solver
reports that row.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst drop
     - Worst pin at (µm)
     - Mean over the pins
     - Limit
   * - ``xp`` VDD
     - 2.94 mV (0.42%)
     - (124.4, 159.6)
     - 0.19 mV
     - 0.6%
   * - ``xp`` VSS
     - 2.90 mV (0.41%)
     - (124.3, 159.8)
     - 0.19 mV
     - 0.6%
   * - ``mesh`` VDD
     - 9.07 mV (1.30%)
     - (95.1, 1.1)
     - 1.95 mV
     - 1.8%
   * - ``mesh`` VSS
     - 10.46 mV (1.50%)
     - (712.5, 271.4)
     - 1.83 mV
     - 1.8%

The worst figures are the ones sign-off reports. In the partition, the worst
pins are a few cells in the top row beside the north-east SRAM. In the top,
the VDD worst is an output buffer on the bottom edge, outside the
outermost feed points, and the VSS worst a single clock buffer in the east
margin, a local peak whose cause is not traced (on clean 2's layout the
VSS worst was 1.18%, on the bottom edge).

.. figure:: images/ir_xp_vdd.png

   Static drop on VDD in the partition, drawn by ``make ir-maps``
   (scripts/ir_map.py) from sign-off run ``xp signoff 10``. An estimate, with each
   SRAM counted at 3 mW with a typical-only model.

.. figure:: images/ir_xp_vss.png

   Static drop on VSS in the partition, drawn by ``make ir-maps``
   (scripts/ir_map.py) from sign-off run ``xp signoff 10``. An estimate, with each
   SRAM counted at 3 mW with a typical-only model.

.. figure:: images/ir_mesh_vdd.png

   Static drop on VDD in the top, drawn by ``make ir-maps`` (scripts/ir_map.py)
   from sign-off run ``mesh signoff 9``. An estimate, with each SRAM counted at
   3 mW with a typical-only model.

.. figure:: images/ir_mesh_vss.png

   Static drop on VSS in the top, drawn by ``make ir-maps`` (scripts/ir_map.py)
   from sign-off run ``mesh signoff 9``. An estimate, with each SRAM counted at
   3 mW with a typical-only model.


Verification plan
=================

The reference model in model/ and this specification come before the RTL. The
link protocol (credits, VCs, escape moves, start-up after a reset) and the
crosspoint's allocation pipeline are model-checked in Murphi (model/murphi/link.m
and alloc.m, run by ``make model``). What the models cover and leave out is in
model_check.rst.

The self-checking testbench ``mesh_tb`` drives all 8 agents and 4 memory links
with partner models that follow the link rules and the credit maximum, and
checks every delivered flit and line against the reference model: exactly
once, at the right destination, unchanged, and lines whole. Order between flits
is free. Each run ends in ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - peak workload, with every agent writing lines to random destinations at
       saturation and every memory link full, which gives the activity for
       power
   * - ``test=stream``
     - uncontended streams from agent 0 to agent 7 and from ``mem0`` to agent
       7, printing ``FIGURE stream_rate_pct N``, the lowest rate over the four
       classes in percent of one flit or beat a cycle, which the specification
       requires to be at least 99
   * - ``test=latency``
     - narrow hop of 2 cycles and data hop of 5 or 6 cycles, against the
       specification's limits (see Crosspoint)
   * - ``test=resets``
     - each reset alone and both together at their minimum length, in
       mid-traffic, and an access in the first cycle after each
   * - ``test=partner_reset``
     - each agent and memory controller model reset alone and released late
   * - ``test=midline``
     - a partner reset in mid-line, after which the line arrives completed with
       err and later lines are framed correctly
   * - ``test=two_heads``
     - two heads of one input routed to different outputs, narrow and data
   * - ``test=bist_apb``, ``test=bist_pin``
     - BIST started from APB and from the pin with traffic present, with a
       planted SRAM fault
   * - ``test=apb``
     - every register, unmapped addresses, strobes, error clear races
   * - ``test=credit_max``
     - partners granting the maximum credits of rule 4, and one credit beyond
   * - ``test=route_errors``
     - illegal destinations and U-turns

Sign-off runs the ``signoff`` command on ``xp`` and ``mesh``. The project's
own scripts cover a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the
flat timing across the hierarchy at SS and FF, and the floorplan check
(utilization, keep-outs, pin sides and pairing, macro orientation, chains,
routing layers). Results and the runs that produced them are kept in runs/.
