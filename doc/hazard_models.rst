=====================================
Embayment-SGE hazard protocol models
=====================================

.. sectnum::

Status
======

This is the first issue of the results. The message model has run at two
sizes and found one ordering rule that the slices must keep. The pipeline
model is being written, and the findings in section `Findings`_ marked
"analysis" come from working cases through the store pipeline by hand. They
are not model results yet.

Message model
=============

The message model (``model/murphi/sge_messages.m``) contains the index unit,
two slices and the emitter, joined by the messages of the store hazard
protocol. Each slice holds an arrival queue, one bucket of two ways with its
valid, marked and queued flags, the pending bit, a refetch queue, the bank
pipe with its discard check and the channel to the top. The channel carries
returns, mark reports, ``hold`` changes and a bound marker for each store, in
the order in which they leave the slice. The emitter holds the landed bits,
the reorder buffer words, the released and presented vectors, ``hold`` and
the transfer pointer.

The model sizes are listed below.

==========================  ===================================================
Item                        Size
==========================  ===================================================
Vid space                   2, reused in order
Lanes, slices               2, 2
Addresses                   3 (two in one bucket of slice 0, one in slice 1)
Bucket                      one per slice, two ways
Arrival queue               2 per slice
Refetch queue               2 per slice
Bank pipe                   2 per slice
Slice to top channel        6 messages
Stores in progress          2 (one alone, or a pair to one slice)
==========================  ===================================================

Every word that a load, a return, the reorder buffer or the gv register holds
carries the stores that overwrote it since it was read. When the emitter takes
the bound marker of a store, every word that store overwrote is flagged, and a
transfer of a flagged word is an error. This is the untimed form of the store
bound: a store's bound point is the cycle in which the emitter acts on it.

Results
=======

The runs so far are listed below. A run that was stopped at five minutes
proves nothing and is listed only for its size.

==========================  ============  ==============  ======  ==================
Configuration               States        Rules fired     Time    Result
==========================  ============  ==============  ======  ==================
Store budget unbounded      over 87 M     over 24 M       300 s   stopped, no error
Store budget 2              over 77 M     over 24 M       300 s   stopped, no error
First run, unbounded        15.3 M        57.9 M          42 s    error, see below
==========================  ============  ==============  ======  ==================

Findings
========

M1. A mark report can reach the emitter after its vid is freed
--------------------------------------------------------------

The message model found a report that reached the emitter after every slice
had freed its vid. A store pair to one bucket marks both ways of vector 0 and
reports one of them, the vector's two returns are taken first, vector 0 is
released and transferred, and both slices free vid 0 before the report
arrives. The emitter then sees a report for a vid that is idle. If the vid had
been admitted again, the report would clear a landed bit of the new vector,
and a lane that had already landed would never land again.

In the RTL this cannot happen as long as a report reaches the top one cycle
after the pick and the free waits eight cycles after the transfer. The rule
is kept as an ordering requirement: no report or return of a vid may reach
the emitter after that vid is freed in its slice. The model now enforces it
in the free, and the pipeline model checks the cycle counts behind it.

M2. Transfer and drop in one cycle (analysis)
---------------------------------------------

A report taken by the top at edge s + 5 makes the emitter act in cycle
s + 6, and the core can take the presented vector in that same cycle. The
emitter cannot see ``gv_ready`` in that cycle, because ``gv_ready`` only
drives the load enable. If release restarts from the reported vid, a vector
taken in cycle s + 6 is presented again. Proposed fix: on a drop, release
restarts from the oldest vid not yet transferred, with the transfer of the
drop cycle counted from a registered copy of ``gv_valid`` and ``gv_ready``.

M3. Stale way contents in the row register (analysis)
-----------------------------------------------------

A way freed and refilled between the tag read (cycle 2) and the compare
(cycle 4) holds a new element whose tag is in the insert bypass, but the row
register still holds the old tag, vid and lane. If the bypass is ORed into the
compare, the old tag can mark the new element and the pick reports the old
vid. Proposed rule: an insert in the bypass replaces the whole way of the row
register, not only its match bit.

Decisions
=========

The following points are not settled by the specification. The models take
them as stated.

1. A pick needs a free refetch-queue entry. Without one the way stays marked
   and the bucket pending, so ``hold`` stays high until a re-read picks it.
2. A refused refetch stays at the head of the refetch queue.
3. The free of a way clears its marked flop as well as its valid flop.
4. The emitter clears the landed bits of a vid when the vid is admitted and
   when it is transferred, and ignores returns and reports for vids that are
   not waiting for transfer.
5. The pending bit and ``hold`` fall in the cycle of the last pick, together
   with its report.

Not modelled
============

The message model has no cycle timing. The bound is checked at the point
where the emitter acts on a store, and the cycle counts that make this point
fall within seven cycles are left to the pipeline model. The allocator is
reduced to a free choice of the slice's next request, and the output crossbar
to the channel order.
