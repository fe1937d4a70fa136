=====================================================================
R35: retries and store pairs mended; slice rebuilt, top reworked by ECO
=====================================================================

R35 mends two cases that the mends of R33 (commit 777d3bb) left: retries
of a refused element that still kept one phase when its slice held more
than one refused element, and the second store of a pair, which still
marked ways of vectors already transferred. The RTL of record is commit
19fb920. The slice is rebuilt from synthesis on it, and the top of R34 is
reworked by its ECO round against the new slice's views.

1. RTL and bench
================

With two or more entries in a slice's refetch queue, the head report stays
high, and R33's one-cycle hold-back after a refusal fell in a cycle in which
the allocator's refetch gap forbade a grant anyway. The head then came back
every 12 cycles whatever the LFSR said, and a bank ready one cycle in 3
refused it for ever. The hold-back is gone. Each queue entry now records
whether it came from a refusal, and while the head is such an entry its
report is dropped in every cycle in which a free-running LFSR bit is set.
A retry then comes a geometric number of cycles (mean one) after the
earliest grant that the pipeline allows, so the retry intervals take every
value from that point on.

The second store of a pair marked every valid way of its bucket, because
that bucket is not read from the tag RAM and its vids are unknown. The
free-order queue now holds an occupancy flag and a transferred flag per
entry (set when the entry's vid is transferred, cleared when it is freed).
At stage 2 the flagged entries of the second store's bucket give the ways
that stage 3 must leave out of its mark, pick, pending bit and hold.

The bench gained a case for each, and both fail on 777d3bb:

========================================  ==================  ==================  ===========
Case                                      777d3bb, top        777d3bb, slice      19fb920
========================================  ==================  ==================  ===========
``bank_phase``: two and three refused     93 errors (61 of    105 errors          pass
elements at periods 3 to 16, every        98 cases hang, 32
phase; 24 gathers, banks ready in even    vectors never
cycles only                               leave)
``store_after_transfer``: twelve store    1 error (STORE_     1 error             pass
pairs 1 to 6 cycles after the transfer    HITS reads 18)
========================================  ==================  ==================  ===========

The longest wait in ``bank_phase`` on 19fb920 is 1,241 cycles for three
elements (limit 1,800), and 155 cycles for a gathered vector. The
``workload`` run reads 6.969 elements per cycle (6.896 on 777d3bb), still
under 7.0, so it stays a listed miss.

Two directed cases made their dead refetch-queue entry with a store pair
after a vector's transfer, the behaviour mended here. ``model_cases``
failed in its dead-refetch case ("the store pair marked no way"), and the
dead-head case in ``backpressure`` still passed but made no dead entry.
Both now make the entry with one store a few cycles before the vector's
transfer, which the store bound allows.

The slice's landing and bank inputs also take a hold budget of -100 ps
(``constraints/sge_slice.sdc``). On R34's routed top the slices' registers
were clocked about 170 ps after the top's mean arrival at FF, and those
inputs missed hold by up to 98 ps; the top's ECO round then added 3,919
hold buffers to the strip, whose route did not close.
