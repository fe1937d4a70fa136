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
     - ``stride_splat``; pipeline model (full bucket)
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
