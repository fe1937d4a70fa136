===================================================
R07: refetch round trip, and an early refetch request
===================================================

.. sectnum::

Cause
=====

The bench's ``workload`` run gave 6.572 elements per cycle against 7.0. In a
private copy of the bench, counters on the slices, allocator and emitter
followed every refetch from the store to the transfer of its vector. Of the
699 cycles without a transfer in the 4,000-cycle window, 671 came right
after a vector that had waited for a refetch, and 618 of those after a hit
on one of the 16 vectors nearest the transfer pointer. The emitter held
117.8 of its 128 vectors on average, so the stores, which the bench spreads
over every vector in flight, reach the head region at a fixed rate, and the
loss depends only on the round trip of a refetch.

The round trip on the critical path was 25 cycles from the store to the
transfer, made up as follows.

=========================================  ======
Step                                       Cycles
=========================================  ======
store to pick report on ``mk_*``           5
pick to ``rf_*`` in the allocator          3
allocator decision to slice grant          3
slice grant to bank acceptance             2
bank acceptance to ``ret_*``               3
``ret_*`` to release                       3
release to transfer                        6
=========================================  ======

Every step but one is set by the hazard loop, the slice interface, the bank
or the release pipeline. The exception is the second: the pick is registered
in the refetch queue and then again as ``rf_*``, while the same pick already
leaves the slice on ``mk_*`` two cycles earlier.

Trial
=====

The change below was made and measured in a copy of the project and was not
landed, because it does not reach 7.0 and because one more bench run fails
with it (see the last section). In the trial, ``sge_issue_alloc`` also read ``mk_*`` and ``stat_refusal``. When
``rf_*`` shows an empty refetch queue, and the slice reported neither a pick
in the cycle before nor a refusal, the pick is taken to be the next head, so
its lane and parity replace the empty ``rf_*`` report before the rotation
into the allocator's rows. Only a refusal in the next cycle can take the
head first. The grant then reached the slice three cycles after
the queue entry is written. The once-in-five rule still applies to the
grant, and the slice still checks every refetch grant against its head, so
a wrong guess costs one grant and nothing else. The slice was unchanged. The
logic added was one flop, a 4-bit two-way select and three gates per slice,
ahead of the rotation select of the report registers.

Results
=======

The figures before and after are given below (bench at 1.176 ns, model with
``refetch_depth=8`` as in the RTL).

=========================================  ======  ======
Figure                                     Before  After
=========================================  ======  ======
Bench ``workload``, elements per cycle     6.572   6.671
Bench ``peak``, elements per cycle         7.965   7.965
Cycles without a transfer in the window    699     656
Store to transfer, refetch on the head     25      23
Model, uniform, elements per cycle         6.708   6.932
Bench runs passing                         11      10
=========================================  ======  ======

The Murphi models were run again on the trial and pass; the pipeline model
already lets the allocator grant a refetch as soon as the entry is in the
queue.

Not settled
===========


The ``reset_clk`` run (seed 7) fails with the early request and passes
without it: REFETCHES reads 60, but only 59 requests were accepted beyond
the first load of each element. Element 5 of vid 42 was still in its lane
FIFO 65 cycles after admission when a store marked it. Its refetch was
accepted first, the vector completed and was freed, and the free killed the
lane FIFO entry, so the element was loaded once and counted as a refetch.
Nothing in the slice stops a refetch from overtaking the first load of its
element, so the case can arise without the early request too; the early
request changes the run's schedule so that this seed reaches it. It is
settled only in the slice, by not refetching an element whose first load has
not been accepted, or by counting a refetch only for such an element.

The workload still misses 7.0. Two more cycles come out of the round trip
only at the emitter: the reorder buffer is read two edges after it is
written, which leaves one cycle, and a release that does not wait for the
landed bit needs the refetched word merged at the output. The timing of the
new select before the allocator's report registers has not been placed.
