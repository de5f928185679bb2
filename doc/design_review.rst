=======================
Design review results
=======================

The plan was checked before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. The link rules and
BIST were checked again after the first fixes, which gave rows L1 to L5. Every
fix below is part of spec.rst and interface.rst. N1 to N3 are observations that
were not shown to fail.

The state column gives the result of the covering run at the commit named in
the README. Rows M1 to M3 came from the link model (model_check.rst) after the
fixes above, and were reviewed the same way. Rows P1 and P2 came from a later
look at the power basis of the IR check, and row S1 from a case run at the
ports of the laid-out design, which changed the allocation rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Node 1, ``w`` input, ``req`` class. The VC0 head routes to ``a`` and the
       VC1 head to ``e``, both with credit. Each output sees ``w`` as its only
       requester and both grant in one cycle, so one flit leaves twice, the
       other is lost, and both credits are spent. For data, two lines of one
       SRAM would need two row reads in one read slot. At node 0 a west-first
       flit requests ``e`` and ``v`` and is granted by both.
     - serious
     - Separable input-first allocation in one cycle, with one request per
       input and class and the adaptive output chosen at the input. A data
       grant marks the input busy until both rows are read.
     - ``test=two_heads``, alloc.m, ``test=stream``
     - passed: ``test=two_heads``, alloc.m and ``test=stream`` (100%)
   * - R2
     - Memory controller 2 leaves reset 10 cycles after the mesh. The relay's
       first credits arrive while the controller is in reset and are lost, so
       it never sends a response. A core reset with agent 3 idle leaves the
       agent its 4 credits and gives it 4 more, which overflows the 4-entry
       FIFO.
     - serious
     - A registered ``tx_ready`` and ``rx_ready`` on every link side. A
       transmitter holds its counters at zero while the partner is not ready,
       and a receiver hands out its free entries only once the partner is
       ready (rules 5 to 7).
     - ``test=partner_reset``, ``test=resets``, link.m
     - passed: ``test=partner_reset``, ``test=resets``, link.m
   * - R3
     - BIST is started from APB while node 2 sends a line to agent 2. The
       collar takes the SRAM before row 1 is read, and beats 2 and 3 leave as
       pattern data with ``valid`` high. The agent still holds credits and
       keeps sending into an SRAM that BIST owns.
     - serious
     - A BIST start drops ``tx_ready`` on every link and stops new grants,
       lets lines in progress finish, and only then hands the SRAMs to the
       collars. A core reset must follow BIST.
     - ``test=bist_apb``, ``test=bist_pin``
     - passed: ``test=bist_apb``, ``test=bist_pin``
   * - R4
     - The trunk balances the partition clock pins, but partition registers
       are clocked one insertion delay later (about 100 ps at FF). From an
       edge stage register to node 0's ``w_rx`` registers at FF, data arrives
       about 55 ps after the top's clock edge while capture needs about
       115 ps, so the 284 inbound bits of each memory link fail hold by about
       60 ps. Agent inputs with a 0 ps minimum delay fail the same way, and
       agent outputs lose the insertion delay from their setup budget at SS.
     - serious
     - The top's registers are clocked at the partitions' register arrival,
       with their branches delayed by the partition's insertion delay from its
       timing view. The port budgets count from that common arrival.
     - flat timing at SS and FF, top hold sign-off
     - passed: in the fourth layout of the top (``d6334bc``) the
       partitions' registers were clocked 13.4 ps (SS) after the top's, and
       4.6 ps after the clock-trunk ECO of ``5e9f6c5`` (flat clock report on
       the same SPEF); flat timing of that database missed hold at FF only
       on agent inputs into partition port registers (-5.8 ps on 66). The
       hold ECO of ``3acc675`` delays the 289 agent inputs under +5 ps of
       flat hold; on its database flat timing passes in every mode at SS
       and FF (hold +1.9 ps at FF, agent inputs +3.9 ps) and the top's whole
       sign-off passes with hold +1.97 ps at FF (runs/mesh_route.rst)
   * - R5
     - The south row is placed MX, which keeps ``x``, so ``v_tx_req_flit[0]``
       of node 4 faces ``v_tx_req_flit[0]`` of node 0. All 570 vertical wires
       of a column would have to turn sideways in the 12 µm channel. Its
       437 M4 and M6 tracks also carry the clock trunk, the reset tree, the
       BIST bus and the scan joins.
     - serious
     - Each ``v_tx`` bit sits on the track next to its ``v_rx`` counterpart,
       so every vertical link moves over by one track.
     - floorplan check (pin pairing), top global route without overflow in
       the horizontal channel
     - passed: the floorplan check passes (pairs one track apart), and the
       top's global route has no overflow, and the sign-off's routing check
       passes on the fourth layout (runs/mesh_route.rst)
   * - R6
     - The SRAM Liberty gives 2 x 1.345 pJ x 937.5 MHz = 2.5 mW of clock
       power, and 3.3 to 4.2 mW with leakage and data under the workload, so
       adding to the Liberty figure cannot make each SRAM count as 3 mW.
     - minor
     - Sign-off reads a run-time copy of the SRAM Liberty without power
       tables, made by the flow outside the repository, and adds exactly 3 mW
       per macro.
     - power report at each level (IR sign-off) listing 3 mW per SRAM
     - partly: the partition's sign-off (fifth run) gives 12.8 mW for its
       four SRAMs, each the 3 mW added and the switching power of the nets
       that its outputs drive, which the report books to their driver; the
       top's power check counts each partition at its own run's 32.15 mW:
       270.4 mW at TT in the fourth layout (estimate, runs/mesh_route.rst)
   * - R7
     - The cell ceilings in the sign-off limits (48,000 for ``xp``, 26,000
       for ``mesh``) are twice the planned sizes.
     - no change
     - The ceiling stays, because synthesis settings alone move a count by
       half. The planned 24,000 and 13,000 stand in the specification,
       ``NARROW_DEPTH`` is set to come nearest them, and synthesized counts
       are reported against them.
     - synthesized cell counts in runs/
     - measured: ``xp`` 40,070 cells (fifth run's sign-off) at ``NARROW_DEPTH`` 4, the lowest legal depth; ``mesh`` 21,763 of its own (runs/)
   * - N1
     - All crosspoints share one write and read phase, so every data hop
       between crosspoints lands in the other phase and takes exactly 6
       cycles, at the limit.
     - note
     - None needed. The hop is measured.
     - ``test=latency``
     - measured: 6 cycles per crosspoint (``test=latency``)
   * - N2
     - The early SRAM clock (about 60 ps at SS) shrinks to about 30 ps at FF,
       leaving the SRAM's 50 ps input hold a few picoseconds of margin.
     - note
     - None yet. Hold buffers on the SRAM inputs are the fallback if FF hold
       fails.
     - partition hold sign-off at FF
     - passed: the SRAM clocks lead the register mean by 50 to 58 ps at SS,
       and the partition's hold passes at FF in every mode (+4.3 ps in the
       whole sign-off run of its fifth run with the clock-tree ECO,
       ``07fd6b0``, runs/xp_route.rst)
   * - N3
     - The top's 1.8% IR share depends on the M8 and M9 strap widths, which
       the plan left open.
     - note
     - The grid script sets the strap widths against that share.
     - top IR sign-off
     - passed: with M8 and M9 straps 1.5 µm wide every 5 µm and an M7
       strap pair 1.5 µm inside each die edge, the fourth layout's sign-off
       reads VDD 1.18% and VSS 1.60% against the 1.8% share (estimate,
       SRAMs at 3 mW; runs/mesh_route.rst)
   * - L1
     - A pause between two beats of a line makes the crosspoint write and
       forward stale data from its pair register.
     - serious
     - A line is four consecutive beats on one VC (rule 2), and a line cut
       short is completed with ``err`` on beat 3 (rule 8). The testbench's
       link monitors check framing at every mesh output.
     - ``test=midline``
     - passed: ``test=midline``
   * - L2
     - A memory controller reset alone either duplicates narrow credits at
       the edge relay or loses all data credits.
     - serious
     - The relay forwards the controller's ready to the crosspoint. While it
       is low, the relay holds its crosspoint-side narrow counters at zero and
       keeps its queued flits.
     - ``test=partner_reset``, link.m
     - passed: ``test=partner_reset``, link.m
   * - L3
     - A partner reset in mid-line leaves a partial line, which corrupts its
       data and misframes every later line on that link.
     - serious
     - The receiving input port completes the line with ``err`` on beat 3
       (rule 8).
     - ``test=midline``
     - passed: ``test=midline``
   * - L4
     - Lines queued in the mesh were sent with BIST pattern data between the
       end of BIST and the core reset.
     - serious
     - Links stay held and grants stay stopped from the BIST start until the
       core reset.
     - ``test=bist_apb``
     - passed: ``test=bist_apb``
   * - L5
     - Credits had no maximum, so a partner with deeper buffers wraps a
       transmit counter and the link stops.
     - serious
     - A maximum per class and VC (rule 4), counters sized for exactly that,
       and a credit beyond it ignored and flagged in ``err_credit``.
     - ``test=credit_max``
     - passed: ``test=credit_max``
   * - M1
     - A link partner is reset for one cycle. The receiver returns a credit
       while its registered copy of the partner's ready is still high, the
       partner counts it after leaving reset, and the receiver then hands out
       its whole buffer again: 3 credits for 2 entries. Through the edge
       stage a 3-cycle controller reset in mid-line fills the open frame with
       the next line's beats, which delivers a corrupt line without ``err``.
     - serious
     - A partner holds its ``tx_ready`` low for at least 16 cycles when it is
       reset (link partner rules in interface.rst).
     - link.m; the bench's partner models reset for 24 cycles or more
     - passed: link.m, ``test=partner_reset``, ``test=midline``
   * - M2
     - A valid beat of the other VC arrives where beat 1, 2 or 3 of an open
       line is due. The framing rule did not say what happens.
     - minor
     - The line is marked as if the beat were missing (rule 8). Only a
       partner that broke M1's rule can send one.
     - link.m asserts it never happens with long enough resets
     - passed: link.m; not driven by the bench
   * - M3
     - A flit arrives at a full buffer because its sender broke the credit
       rule. The rules did not say what the receiver does.
     - minor
     - ``err_credit`` pulses and that buffer's contents are undefined until
       the next core reset (rule 10).
     - ``test=credit_max``
     - passed: ``test=credit_max`` sends a request into a full buffer and
       checks ``err_credit``
   * - P1
     - The IR check's power was averaged over the whole workload run (6,968
       cycles), which holds reset, the ramp and the drain around the
       6,000-cycle saturated window, so the power under the drop was below the
       peak.
     - minor
     - The workload prints ``FIGURE workload_start_ns`` and ``FIGURE
       workload_end_ns`` at the ends of its window, and sign-off's
       ``[power]`` window at both levels runs between them.
     - power and IR sign-off at both levels
     - passed at both levels: ``xp signoff 7`` counts activity from 320.9 ns
       to 6,716.9 ns only, 33.89 mW with the busiest copy against 32.15 mW
       before, IR VDD 0.42% and VSS 0.41% of the 0.6% share; the top's
       ``mesh signoff 7`` on the clean run's layout reads 285.0 mW, VDD 1.27%
       and VSS 1.30% of its 1.8%, summed x 1.25 2.11% and 2.14% against 3%
       (estimates)
   * - P2
     - The partition's power, which the top counts for every copy, was taken
       at ``u_xp0``, a corner node. With random destinations the middle
       nodes carry about 10% more through-traffic.
     - minor
     - The bench counts the flits and beats through each crosspoint in the
       window, and the busiest copy, ``u_xp6``, is the partition's bench
       instance (spec.rst, Power plan).
     - the workload's per-crosspoint FIGURE lines, power and IR sign-off
     - passed at the partition: ``u_xp6`` carries 22,133 flits and 15,056
       beats in the window against 20,659 and 12,984 at ``u_xp0``, and its
       power is the partition's in ``xp signoff 7``; the top counts every
       copy at it
   * - S1
     - Node 1, ``a`` output, ``req`` class. Agent 1 grants 8 VC0 request
       credits and 1 VC1 credit. Agent 0 sends only VC1 requests to agent 1,
       agent 2 VC0 ones, and agent 5 both. Each output's pointer moved on
       every grant whatever its VC, so when the VC1 credit came back, agent
       5's input was ahead of agent 0's and took it, and agent 2's VC0 grants
       put the pointer back in front of agent 0. Agent 0 received 1 of 416
       VC1 requests in 2,500 cycles. A per-input order alone is not enough:
       in alloc.m an input's other head, granted at the same output while the
       waiting head has no credit, sends the input to the back each time.
     - serious
     - Each output ranks the two heads of each other input by their last
       grant there, and a grant moves only the winning head behind the heads
       of the other inputs. A head is passed over in at most 13 of the
       cycles in which it can request, not counting cycles in which the
       agent-output priority refuses its input's request (spec.rst, Switch
       allocation). alloc.m checks 6 for its node of three inputs and two
       outputs, where the watched input's heads meet four other heads at E
       and two at V, so it does not cover a head that meets four at each of
       two outputs.
     - ``test=two_heads`` (agent 0's share and its head's longest wait),
       alloc.m (the wait bound, with credits that come and go)
     - passed: ``test=two_heads`` (agent 0 supplies 139 of 416, its head
       loses at most 2 cycles), ``alloc_narrow`` (6, the run with 5 fails),
       ``alloc_narrow_vc0`` and ``alloc_data`` (6)

Rules are numbered as in interface.rst. The Murphi models link.m and alloc.m
are in model/murphi/, and model_check.rst describes them.
