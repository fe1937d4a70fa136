==================================
Embayment-SGE design review record
==================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below names the failing case, its severity, the fix
taken into the specification and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vid 100 is released in cycle 6 and its tags are freed. A store to one of
       its words that entered in cycle 3 compares against nothing, and with
       ``gv_ready`` low until cycle 140 the stale vector leaves long after the
       7-cycle bound.
     - serious
     - The bound is counted at the ``gv`` transfer. Tags stay valid until the
       transfer, a report reaches the release stages, skid buffer and ``gv``
       register by cycle 6, and ``gv_valid`` may fall without a transfer while
       the emitter replays from the hit vid.
     - ``hazard`` (bound checker on every lane); message model
   * - R2
     - Element (vid 40, lane 5) is marked in slice 3 after its load. The
       allocator counts only inserts, so the refetch is never granted and
       release stops at vid 40.
     - serious
     - Each slice reports its refetch-queue head every cycle and the allocator
       grants it first.
     - ``workload``, ``hazard``
   * - R3
     - (2, 5) is granted with one element and bank 2 refuses. The count is 0,
       so the element is never granted again.
     - serious
     - A refused request is withdrawn, its element moves to the refetch queue
       and is granted from there. Credits return when an element leaves the
       arrival queue.
     - ``backpressure``
   * - R4
     - A stride-32 gather sends eight lanes to one slice in one cycle against
       four tag write ports, and a splat gather fills one bucket with no stall
       path. Vid 0 is reused while vector 0 is still held.
     - serious
     - Arrival queue with credits, one insert per cycle in vid order, a full
       bucket stalls the insert, at most 256 vids in flight, tags freed in vid
       order.
     - ``stride_splat``, ``hazard`` (full buckets, bucket sweep); message
       model (full bucket)
   * - R5
     - ``gv_ready`` falls in cycle 10 and rises in cycle 11. A ``gv`` register
       that sees only a registered ready loses or repeats a vector.
     - serious
     - ``gv_ready`` drives the load enable of the ``gv`` register and its skid
       buffer directly. Every ready output comes from a register.
     - ``backpressure`` (random ``gv_ready``); ``gv_ready`` input timed at
       470 ps
   * - R6
     - Stores A0 and B0, A1 and B1, then A2 alone go to slice 3. A two-entry
       store queue compares A2 two cycles late.
     - moderate
     - No store queue. The second store of a cycle to one slice marks every
       valid way of its bucket in the same cycle and sets the bucket pending.
     - ``same_bank_stores``
   * - R7
     - A refetch needs tag, vid and lane from the row register, 33 bits in a
       32-bit way.
     - moderate
     - 8-bit vid (256 in flight). The lane reorder buffer is split by vid
       parity across the two data SRAMs.
     - ``stride_splat`` (more than 256 vectors); reference model (peak vids)
   * - R8
     - A second priority pass doubles the wavefront delay, and splitting it
       over two stages grants a one-element FIFO twice.
     - moderate
     - Count, request and one wavefront pass in one cycle, refetch priority by
       masking, only the grant distribution pipelined, two landing ports per
       lane.
     - reference model (throughput); ``workload``; placed timing of the
       allocator
   * - R9
     - Cells sized for 52% at synthesis grow by scan, tree and repair to 55 to
       66%.
     - moderate
     - 52% is judged on the routed slice, and the outline is sized from the
       scan netlist plus about 16%.
     - floorplan check on the placed slice in CI
   * - R10
     - Store flops added by the late change on the capture registers' leaves
       move leaf delay by 7 to 41 ps against the 10 ps allowed.
     - moderate
     - The late change adds no store stage. Its pins are reserved next to the
       capture registers.
     - sign-off of the late change (not run yet)

Second review
=============

A second reading of the plan found four further cases. Each held for the plan
and is answered in the specification as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two stores reach slice 0 in one cycle, the first to bucket 5 and the
       second to a landed element of bucket 9. Row 9 is never read, so the
       marked element's vid, lane and address are unknown, and it is either
       released stale or held forever.
     - serious
     - The second store sets the bucket pending. A pending bucket is read
       again in a cycle with no store and its marked ways are picked and
       reported. While any bucket is pending the slice holds ``hold`` high
       and the emitter drops and releases nothing.
     - ``same_bank_stores``, ``hazard``; both Murphi models
   * - S2
     - A store hits eight elements of one bucket and the next cycle's store
       replaces the row register, so seven marks lose their identity. Three
       such stores bring 24 refetches to a 16-entry queue.
     - serious
     - One way is picked per cycle and the rest keep the bucket pending, with
       ``hold`` high until all are picked. A pick waits while the refetch
       queue has no room beyond the entries reserved for refused requests.
     - ``hazard``; pipeline model
   * - S3
     - The bank accepts the load of X in the store's cycle. The stale word
       passes the discard check before the mark and lands in another slice
       with no report, completing the vector.
     - serious
     - Every mark is reported, landed or not. Returns and reports leave a
       slice in order and reach the emitter in the same cycle, where the
       clear wins, so a stale landing is always cleared.
     - ``hazard`` (store and load in one cycle and one or two cycles apart);
       pipeline model
   * - S4
     - Vid 31 is transferred and admitted again while slice 0 still frees the
       old vid-31 tags. A store hits an old tag and its refetch overwrites the
       new vector's word.
     - serious
     - A vid stays in flight until every slice has freed it. Freeing waits
       eight cycles after the transfer, kills queued entries of the freed
       ways, and loads of vids no longer live are dropped. Reports of vids
       not in flight are ignored.
     - ``stride_splat``; message model

Surviving mutants
=================

Two mutants of the slice survived the bench in the mutants group (R16 and
R18). They are answered as follows. With the dead refetch case in the
bench, the mutants group on the frozen RTL (``signoff run
signoff/sge_slice.toml --only mutants``) caught 30 of 30 mutants and 19 of
20 in control logic, and the second mutant below is the one survivor.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect
     - Answer
   * - ``u_refetch_queue.g_slot[6].killed_unless_refused`` stuck at 0 when
       the slot is not written by a pick
     - An entry that waits in slot 6 forgets the kill of its freed way, so
       only the live bit of its vid marks it dead.
     - Caught by the dead refetch case of the ``model_cases`` run, which
       brings the entry's vid back into flight while the entry waits in
       slot 6, so that its refetch loads the old word into the new vector.
   * - ``u_lane_fifos.write_pointer[0]``: the push takes precedence over
       the reset
     - At an edge with the slice in reset and a push into FIFO 0 (lane 0,
       even vids), the write pointer steps instead of clearing.
     - No input sequence within the interface shows it. The proof follows.

Lane FIFO write pointer under reset
-----------------------------------

The names below are those of the RTL. The slice's ``reset_n`` is its
``rst_n`` input registered once, and ``push_select[0]`` is ``insert_fire``
for lane 0 and an even vid. The mutant changes the next value of
``write_pointer[0]`` only at an edge at which ``reset_n`` is low and
``push_select[0]`` is high. Such an edge is called divergent below. At
every other edge the mutant and the design compute the same next state.

1. A push needs three edges out of reset before it. Every edge with
   ``reset_n`` low clears ``dist_valid_q``, the arrival queue count and
   ``stage_valid``. At the first edge out of reset the count stays 0,
   because ``write_count`` comes from ``dist_valid_q``. At the second the
   count can rise, but ``pop`` is still low. At the third ``pop`` sets
   ``stage_valid``, and only at the fourth can ``insert_fire`` be high. A
   divergent edge d therefore has ``reset_n`` high at edges d-3, d-2 and
   d-1.

2. A divergence disappears at the next reset edge. After a divergent edge
   d, ``stage_valid`` is 0, so ``push_select[0]`` is low at d+1, d+2 and
   d+3. If ``reset_n`` is low at any of these edges, both versions load 0
   into ``write_pointer[0]`` there, and their states are equal again. Until
   then ``write_pointer[0]`` reaches nothing: it is read only by
   ``entry_write``, which ``push_select[0]`` gates. A difference at an
   output therefore needs a reset that lasts exactly one edge and is
   followed by at least three edges out of reset, with three edges out of
   reset before it.

3. In functional mode no such reset reaches the slice. With ``test_mode``
   at 0, the slice's ``reset_n`` is the ``rst_n`` port sampled through five
   flops (``first_stage_n`` and ``second_stage_n`` of ``sge_reset_sync``,
   ``reset_stage_n`` and ``slice_reset_n`` of ``sge_top``, and ``reset_n``
   of ``sge_slice``). None of them has a reset or an enable, so every run
   of low edges at the slice is exactly as long as a run of low samples of
   ``rst_n``. The interface (section Resets) requires at least 16.

4. Changes of ``test_mode`` do not create one either. With ``test_mode``
   high, ``sge_reset_sync`` passes ``rst_n`` itself, and the two inputs of
   its multiplexer differ only within two edges of a change of ``rst_n``.
   Let ``rst_n`` be sampled low from edge f to edge g, at least 16 edges.
   Both multiplexer inputs are low from f+2 to g, so a low edge that a
   change of ``test_mode`` adds at f or f+1 is followed by a reset edge
   within two edges, which ends any divergence by step 2. After g the only
   added low edges are g+1 and g+2, and at most one edge out of reset lies
   between them and the reset, where step 1 needs three.

5. Before the first reset the state is arbitrary, and the interface
   specifies no output until a reset has acted. The first reset of at
   least 16 edges ends every difference by step 2.

No sequence of inputs that keeps the reset rules of the interface makes an
output of the mutant differ from the design, so no bench run can catch it.
A reset of one edge, below the specification's minimum, does show it.

Implementation review
=====================

The implemented levels were checked against the requirements after the
first full pass. The cases found are listed below in the same form. A row
whose covering run has not been made names the run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The routed clock reaches the latest flop 879.9 ps after the block's
       ``clk`` pin at SS with 299.2 ps of skew over both levels (r16),
       against 595 ps and 100 ps. The slice's own tree took 270 to 342 ps
       and the top's register tree was balanced up to its latest branch.
     - serious
     - A stage-by-stage budget (plan, section Clocking). SLVT clock cells on
       both levels, the slice tree built to its budget, and the top's
       distribution built as a designed trunk and leaf structure.
     - ``make clock-check`` at every corner on the rebuilt top. Slice tree
       in r21, top structure judged on placement parasitics in r23 and at
       global routing in r25, where it failed (763.4 ps, 243.4 ps of
       skew): open.
   * - C2
     - Detailed routing of the slice took 3 h 15 min and 24.5 GB on eight
       threads (r18), the top 2 h 54 min (r16). Pass 0 of the slice took
       48 min and left 23,363 violations. The levels cannot share the
       machine, and the ECO round passes over the whole die.
     - moderate
     - The tree builder's double-spacing rule sat on 471 upper-level clock
       nets, packed around the roots of the 232 gated trees. The rule is
       taken off before global routing, and an ECO round that changes no
       net keeps its wires.
     - r21: pass 0 in 17 min (21,095 violations) on the rebuilt slice.
   * - C3
     - Paths that no RTL change touches move by 100 to 600 ps between
       placements of the top (r20), because the counters and controls that
       gather from all eight slices have no placement bounds. The frozen RTL
       places at -125.3 ps (r19), so RTL trials cannot be compared.
     - serious
     - A region plan for the strip from its data flow (top-level floorplan,
       section Strip regions), put into the placement hooks.
     - r22, placements of the frozen RTL with the regions.
   * - C4
     - ``gv_ready`` loads the 530 flops of the ``gv`` register and its skid
       buffer from a centre region, and ``gv_data`` runs from there to its
       lane pins: -69.9 ps at placement at the base's 470 ps budget. The
       late change tightens this port to 590 ps.
     - serious
     - The port's distribution designed for 590 ps, and every closure run
       of the top timed in a what-if report at the late change's budgets.
     - Open. What-if report on the placed and routed tops; the late
       change's sign-off.
   * - C5
     - The routed top reads a static drop of 2.73% on VSS and 2.38% on VDD,
       worst inside ``u_slice5``, against the top's 2.0% (r16). The
       analysis draws each slice's current at the middle of its M6 supply
       pins, and the nearest M7 strap stood 4.3 um away through six V6 cuts.
     - serious
     - M7 pairs at a twelfth of the slice pitch with a pair on every
       slice's centre line and a second pair beside it, V6 arrays at
       0.078 um cut pitch (28 cuts), M8 and M9 straps of 2.0 um at 6.25 um
       pitch, and an M6 pair for the strip's first rows (top-level
       floorplan, section Power grid).
     - Static analysis of the r16 layout with the new grid, an estimate of
       0.97% on VSS and 1.26% on VDD. Open until the ir group of the
       rebuilt top's sign-off run.
   * - C6
     - The workload's figure was 7.118 elements per cycle on the bench seed
       and 7.085 on average over seeds 1 to 20, with seeds 6 and 38 under
       the specification's 7.0, over 5,545 cycles.
     - serious
     - The workload runs 20,000 cycles. Over seeds 1 to 40 its mean is
       7.084 and its lowest 7.018 (performance model document, section
       Bench workload).
     - ``workload`` at the new length, 40 seeds.
   * - C7
     - The top-level floorplan gave the outline as about 3.2:1 in its text
       and 3.48:1 in its table (923.616 x 265.14 um).
     - minor
     - The text gives 3.48:1.
     - Document only. The outline is held by the locked area limit.
   * - C8
     - The frozen RTL's top does not route globally: 1,723 overflow after
       20 rounds, all horizontal over the emitter (r26). At placement
       2,875 nets cross the line x = 525 um, 1,611 of them inside the
       emitter, against about 3,330 derated horizontal tracks in the
       74.5 um strip. The architecture sized the strip for about 1,000
       long wires.
     - serious
     - Open. A narrower crossing of the emitter (its landed bitmap and
       landing stage) with r26 as the RTL change's reason, or more
       horizontal tracks at the centre, judged at global routing.
     - r26 gives the case. No fix has run.

Late change review
==================

The plan's section on the late change was checked against the requirements
by working concrete cases through it, before the ECO script was written.
The cases found are listed below. None is closed yet, because the ECO
revision has not been built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The edits are sized from r16 (RTL before the freeze, reference pin
       at 689.0 ps, over the insertion cap) and r19 (ideal clock). With a
       built tree, ``gv_ready`` at -75.3 ps in r19 reads about 60 ps worse,
       and the ``gv`` link already misses at the base budgets (-58.6 ps out
       in r16).
     - moderate
     - The what-if report is run on the routed base of the frozen RTL
       before the edit list is fixed, and the ``gv`` link is closed to
       590 ps by the base's own repair, so that the ECO mainly moves the
       store pins.
     - ``make whatif-top`` on the routed base; sign-off of the ECO
       revision.
   * - L2
     - Legalizing about 500 added cells and rerouting about 136 nets can
       move clock cells or sinks and rip up clock wires, while
       ``eco-clock-check`` measures only insertion and skew.
     - moderate
     - Clock cells and sinks are locked in the ECO script, and only ECO
       cells are legalized. The ``[frozen]`` table keeps the clock tree,
       which signoff compares cell by cell.
     - ``frozen`` group of the ECO sign-off; ``make eco-clock-check``.
   * - L3
     - The store bound has no spare cycle (store in cycle 0, mark in cycle
       4, report in cycle 5, ``gv`` drop in cycle 6). A register added on
       the store, mark or ``gv`` path makes it 8 cycles.
     - moderate
     - No register is added on the path from the store inputs through the
       marks to ``gv``. Any other register comes as an RTL patch in
       ``eco/``, joins an existing leaf and chain, and is proved
       equivalent to the patched RTL.
     - ``hazard`` on the ECO netlist; equivalence; scan shift simulation.
   * - L4
     - Hold buffers on the ``st_*`` nets would stay at the east edge when
       only the port buffers move, so each net runs back east.
     - minor
     - The ``st_*`` hold buffers move with the port buffers, and hold
       repair at FF is run on those nets inside the ECO.
     - Hold at FF in the ECO sign-off; ``make eco-cell-check``.
   * - L5
     - 66 store pins go into a stretch of 68 slots, but only 62 have a
       buffer; the four address bits [1:0] have no load.
     - minor
     - The pins are listed by name and position in the pin order of the
       ECO revision, and the unloaded bits are named.
     - ``make eco-pin-check``; pin order of the ECO revision.
   * - L6
     - The r19 store slack falls by 100.1 ps, against 60 ps of budget and
       at most 34.0 ps of new wire.
     - minor
     - The what-if report prints the figures per endpoint, so that the
       extra term is named.
     - ``make whatif-top``.
   * - L7
     - The cell count leaves out the ``gv_ready`` upsizes. The worst case
       is about 2,038 cells (3.5%), close to the 4% limit.
     - minor
     - The count is added, moved and resized cells, with its worst case
       stated.
     - ``make eco-cell-check`` by category; SLVT share of the ECO revision.
   * - L8
     - The ``gv_data`` rebuild starts at scan flops' outputs, and no scan
       shift simulation or hand-off view of the ECO revision is listed.
     - minor
     - Scan inputs keep their connections, and the ECO revision gets its
       own scan shift simulation and hand-off views.
     - Scan shift simulation on the ECO netlist; ``make handoff``.
