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
       element of its bucket that is in flight in the same cycle and sets
       the bucket pending.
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

Top-level survivors
-------------------

The mutants group of the top (``signoff run signoff/sge_top.toml --only
mutants`` on the frozen RTL) has been run three times. The first run caught
24 of 30 mutants over all modules and 14 of 20 in control logic. The second
run, with the cases added for the first run's survivors, caught 28 of 30 and
14 of 20. Its survivors are mutants 14 and 19 of the draw over all modules
(the free-order clock gate and the tag RAM write mask) and the same six in
control logic. The third run, with the tag-RAM case below, caught 29 of 30
and 14 of 20 (1,268 s): mutant 19 is caught, and the survivors are mutant
14 and the same six. On the RTL of record (the emitter's bitmap in group
modules) with the bench whose stimulus depends on the seed alone (commit
6fb5ec8), the group caught 29 of 30 and 15 of 20 (R32, 1,456 s): the
survivors are the free-order clock gate's test enable (now mutant 15 of the
draw over all modules) and, in control logic, ``u_ring.settled``,
``u_ring.carry[2]``, the lane FIFO kill flag of slice 0, the odd data RAM's
read enable of slice 3 and ``copy_refetches``, all answered below. The following table answers the twelve survivors of the first
run and mutant 19 of the second. Five of the first are caught by cases added
to the bench runs named there, and the case added for a sixth does not catch
it yet. Mutant 19 was caught in the first run only by the random traffic of
the ``backpressure`` run, which the added cases moved. It now has a case of
its own, which fails on the second run's mutated netlist with the mutant
selected, and the third run catches it. Two
survivors change no output under the interface's modes, and two change
outputs only in ways the interface allows. The arguments follow the table.
One needs a run far longer than the bench allows, and one is open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect
     - Answer
   * - ``u_slice6.u_refetch_queue``: bit 1 of ``next_slot(tail)`` in
       ``pick_slot`` stuck at 1
     - A pick written in the cycle of a refused lane element lands two
       slots beyond its own slot when the tail is 0, 3 or 4. The pick is
       lost and its own slot keeps an old entry.
     - Caught by the refused pick case of the ``backpressure`` run. It
       refuses the first request of an element in every bank in the cycle
       in which a pick of that slice is written, at every tail position.
   * - ``u_slice1.u_lane_rob.live[61]`` set in every cycle without a
       transfer
     - A refetch picked for vid 61 after its vector has left is not dead,
       so the word is loaded again.
     - Caught by the late store sweep of the ``hazard`` run, which stores to
       the elements of 512 vectors in the two cycles after each transfer,
       so that every vid meets such a store in every bank.
   * - ``u_slice6.u_bucket_table.g_order[117]``: test enable of the clock
       gate stuck at 0
     - None in functional mode. In scan shift the entry does not shift.
     - No input sequence within the interface shows it (proof below).
   * - ``u_slice1.u_bucket_table.g_tag_ram[3]``: bit 32 of
       ``write_mask`` inverted at the RAM pin
     - A write of way 7 (upper half) keeps that bit from the last write of
       way 6 of its bucket. The listing names bit 32, the lane bit 0 of way
       7. The mutated netlist inverts bit 50 of the pin, tag bit 7 of way
       7. With the tag bit a store to the element of way 7 misses it, and
       with the lane bit the mark goes to another lane. Either way the
       element is released with the old word.
     - Caught by the paired tag case of the ``stride_splat`` run. In every
       bank one vector fills an empty bucket with two words whose tags
       differ in every bit on alternate lanes, and a store to each word
       comes while the vector is held, long after the inserts.
   * - ``u_slice1.u_bucket_table.head_bucket_ways`` bit 4 stuck at 1
     - Way 4 looks taken when the insert stage takes its element, so the
       element takes a higher way, or waits one cycle when way 4 is the only
       free way.
     - Caught by the free way case of the ``stride_splat`` run. An element
       whose bucket holds seven others must be loaded as soon after its
       index vector as one in an empty bucket, with each way in turn left
       free.
   * - ``u_slice7.u_refetch_queue.drop`` ignores a refusal returned to the
       head
     - A dead head is dropped in the cycle in which a refused refetch
       returns in front of it. The count loses an entry, so a later
       refetch of the slice is never issued.
     - Caught by the dead head case of the ``backpressure`` run, which
       brings a dead pick to the head in the cycle of such a return, in
       every slice.
   * - ``u_slice0.u_bucket_table.second_valid_ways`` bit 7 stuck at 1
     - The second store of a pair to bank 0 sets its bucket pending even
       when the bucket holds no element, and ``hold`` drops the presented
       vector.
     - Caught by the empty bucket pair case of the ``same_bank_stores``
       run. No store there can mark an element, so ``gv_valid`` must not
       fall.
   * - ``u_emit.g_row[78].admit_hit`` stuck at 0 in the landed bit of
       lane 2
     - Lane 2 of row 78 keeps its landed bit from the last vector of vid 78,
       so vid 78 can be released before the word of lane 2 lands.
     - Open. The paced vid case of the ``partial`` run reaches every vid
       with the vector before it already released, which shows the mutant
       only when all lanes of the row keep their bits. For one lane it
       shows only when that lane lands at least three cycles after the
       others. A case that delays one lane per vector by a refused first
       request needs 2,048 paced vectors (every vid with every lane), about
       8,000 cycles.
   * - ``u_ring.settled`` stuck at 1
     - The snapshot handshake starts at once after ``rst_n`` instead of 64
       cycles later.
     - No check drawn from the interface can fail on it (proof below).
   * - ``u_ring.carry[2]`` stuck at 0
     - STORE_HITS loses the carry into its upper half.
     - Not reached by a short run (see below).
   * - ``u_slice0.u_lane_fifos.entry_killed``: reset taken while the slice
       is out of reset
     - Lane FIFO entries of slice 0 are never marked killed by a free.
     - Open. No test and no proof (see below).
   * - ``u_slice3.u_lane_rob.g_ram[1]``: read enable stuck at 1
     - The odd data RAM reads in every cycle.
     - Equivalent (proof below).
   * - ``u_ring.copy_refetches`` copied at every ``ring_clk`` edge
     - REFETCHES follows the snapshot at every ring cycle rather than once
       per handshake.
     - No check drawn from the interface can fail on it (proof below).

Free-order clock gate in test mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The names are those of the RTL. The mutant holds the SE pin of the clock
gate of free-order entry 117 at 0, so it differs from the design only while
``test_mode`` is 1.

1. In functional mode ``test_mode`` is 0 (interface, section Test ports),
   and the two are the same.
2. The interface defines one other mode, scan shift, with ``scan_en`` and
   ``test_mode`` at 1. The bench raises ``test_mode`` alone only while
   ``rst_n`` is low, to bypass the reset synchronizers (section Resets).
   There the design's gate is open and loads ``stored`` of entry 117 at
   every edge, while the mutant's does not, so the entry can differ when
   the reset ends.
3. That difference never reaches an output. After the reset
   ``order_count`` is 0. The entry is read as ``order_first``,
   ``order_second`` or ``third_vid``, and each of these is used only while
   ``order_count`` covers the entry (``head_matches``, ``next_matches``,
   ``third_matches``, and ``kill_target`` only with ``kill_valid``). The
   entry comes into that range only after ``order_tail`` has passed it with
   ``insert_fire``, which opens the gate in both and writes the entry.
4. In scan shift the mutant keeps the gate closed, so the 17 flops of the
   entry do not shift and their chain loses them. A scan shift test shows
   this, but only on a scan netlist that holds the mutant. The RTL has no
   chains (``scan_out`` is tied to 0 until the flow stitches them), and the
   project's scan shift simulation runs on the netlist of the design.

Odd data RAM read enable
^^^^^^^^^^^^^^^^^^^^^^^^

1. ``rd_data`` takes ``read_data[read_parity]`` only when ``read_used`` is
   set, which is one edge after a release read (``rel_valid`` of the slice)
   of a vid with an element in this lane. Otherwise it loads 0.
2. At that read edge the odd RAM is enabled in both versions when the vid
   is odd, and reads row ``rel_vid[7:1]``. When the vid is even,
   ``read_parity`` is 0 and the odd RAM's output is not selected.
3. The extra reads of the mutant change ``rdata_out`` only at edges whose
   output is never selected, and the writes do not depend on the read
   enable. A read and a write of one row at one edge return the old row in
   both.

Every output is therefore equal in every cycle, and the mutant is
equivalent to the design.

Snapshot settle time
^^^^^^^^^^^^^^^^^^^^

1. In the simulation each copy on the ``ring_clk`` side takes the whole
   snapshot register as it stands at one instant, and the register changes
   only at ``clk`` edges while its gate is open. Every value read is
   therefore the value of its counter at some ``clk`` edge.
2. The mutant differs from the design only in the 64 cycles after
   ``rst_n``, in which it already runs the handshake. After that the
   handshake runs at the same rate in both, shifted in time. Copies after
   ``rst_n`` come sooner, so every value read is still at most 200 ns old,
   and the zeros after ``rst_n`` appear once the next copy arrives
   (interface, sections Register ring and Resets).
3. What the 64 cycles protect is a copy under way on the ring side when
   the snapshot changes. That is a hazard of the crossing that shows only
   with real delays. A check that the first copy after ``rst_n`` comes no
   sooner than 64 cycles would catch the mutant, but it would test the
   implementation rather than the interface.

REFETCHES copied at every ring cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

1. As above, each value the mutant copies is the REFETCHES counter at some
   ``clk`` edge, and between handshakes it is newer than the design's copy.
   Every value read is still at most 200 ns old.
2. Since r33 ``ring_rst_n`` leaves the copies and the handshake alone, so
   after it the design and the mutant both go on returning copies at most
   200 ns old (interface, section Resets). Before r33 the design read 0
   there until the first copy, and that RTL fails the bench's
   ``reset_ring`` run.
3. Copying while the snapshot may change is, as above, a hazard of the
   crossing that this simulation cannot show.

Store hit counter carry
^^^^^^^^^^^^^^^^^^^^^^^

The mutant shows only once STORE_HITS passes 65,535 after ``rst_n``. A
slice picks at most one element per cycle, and because its refetch queue
stops picks at two entries, at most two in three cycles even when every
pick is dead and dropped at once. 65,536 hits therefore take at least
about 12,300 cycles with all eight slices picking all the time, and about
41,000 cycles at the rate at which live refetches are granted (one per
slice in five cycles). The ``workload`` run, 21,506 cycles of full
traffic, already takes about 20 s of the bench's 40 s, so no run was
extended to reach the carry.

Lane FIFO kill flags
^^^^^^^^^^^^^^^^^^^^

A kill flag decides a grant only for a lane FIFO entry that still waits
when its vid is admitted again, because until then ``live`` already stops
its request. The entry's vector must then have completed through a
refetch that overtook it, and its FIFO must stay without a grant while 256
further vids are admitted. Lane grants of a slice stop only while its
refetch queue holds two entries or more, no pick enters while they stop,
and the entries that hold them must belong to vids in flight that are not
older than the waiting element. No such sequence was found, and none was
shown impossible, because that depends on the order in which the rotating
allocator grants the FIFOs of a slice between two stops.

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
       skew). The builder's register tree under the SLVT slice trunk
       routed at 751.4 ps and 276.2 ps of skew at SS (r31), the slice pins
       late from a trunk whose branch points drove both branches; the
       trunk of one driver per wire (r32) brings the slice pins to 291 to
       306 ps at SS on global-route parasitics, against 378 to 431 ps.
       Routed, the trunk lay on M4 and the slice pins came at about 405
       to 460 ps; the routed top read 733.8 ps and 247.7 ps of skew at
       SS (r32). Open.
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
       Bench workload). The bench's stimulus then depended on the build
       and the start state (one shared ``$urandom`` stream, a falling
       edge at time 0), and the slice's final netlist read 6.967 on the
       bench seed from an all-ones start (r31). With the stimulus made a
       function of the seed alone and the aimed stores drawn at random
       per element taken, so that two can fall in one cycle, every seed
       of 1 to 40 falls under 7.0 (performance model document, section
       Bench workload). Open: the reason for an RTL change that raises
       the sustained figure.
     - ``workload``, 40 seeds, r36: every seed under 7.0.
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
     - A narrower crossing of the emitter (its landed bitmap and
       landing stage) with r26 as the RTL change's reason, or more
       horizontal tracks at the centre, judged at global routing. Fencing
       the bitmap's flops and their own logic into columns by row index
       made the crossing worse (3,934 nets at the columns' edge), because
       1,100 to 1,400 synthesized nets reach several row groups whichever
       index orders them (r28), so the fix must come from the RTL's
       structure or from a detailed route that converges at this demand.
       The bitmap as eight kept group modules is proved equivalent and
       cuts the nets between groups from 1,237 to 314, and the centre's
       crossing from 2,907 to 2,480 at placement; its placement routes
       globally without overflow in 6 rounds at the derates of r26, where
       the frozen RTL's has 122 after 30 (r30).
       The change is taken into the RTL (commit be04f16, r31): the rebuilt
       top routes globally with no overflow after six extra rounds at
       those derates, and its first detailed-route pass leaves 34,418
       violations in 25 min against 60,622 in 58 min (r27).
     - r26 gives the case; r28 the placement trial (not taken); r30 the
       RTL candidate; r31 the top rebuilt on it.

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
