======================================
R13: early refetch request and release
======================================

The bench's ``workload`` run gave 6.572 elements per cycle against 7.0 on
the RTL of commit c195033. This round shortened the refetch round trip for
a vector near the head of release at both ends, in the top only. The slice,
its ports and the top's ports are unchanged.

1. Cause
========

Counters in a private copy of the bench (seed 1, cycles 609 to 4,609)
followed every cycle without a transfer. Of the 699 such cycles, 678 lay in
68 gaps behind a vector that waited for its own refetch, and 21 followed
rollbacks by marks on other vectors. The emitter held about 115 of its 128
vectors, each for 130 to 180 cycles, so about 11% of the stores aimed at
vectors in flight hit one that reached the head before its refetch came
back. The round trip from the pick to the transfer is given below (the
store to the pick takes four more cycles).

========================================  ======
Step                                      Cycles
========================================  ======
Pick to slice grant                       7
Grant to bank acceptance                  2
Acceptance to landing at the top          4
Landing to release                        2
Release to transfer                       6
========================================  ======

With the stores aimed at vectors in flight turned off the run gives 7.41.
Scratch builds that took 2, 3 and 4 cycles out of the round trip gave
10-seed means of 6.66, 6.76 and 6.90, so about six cycles were needed, more
than the early request of R07 alone. A deeper refetch queue (16) made no
difference over 10 seeds.

2. Change
=========

The allocator takes a pick on ``mk_*`` as the head of a slice's empty
refetch report (R07's early request, two cycles) and reports its refetch
grants by lane and parity to the emitter. The emitter releases a head whose
only missing lanes have a refetch of its parity due five cycles after the
grant and takes those lanes from the land registers at the read stage (six
cycles). A lane still missing there makes the vector incomplete, and it is
dropped and released again through the replay path. A rollback while such
a vector is in flight stops release for two cycles. The specification's
hazard loop section and the pipeline model carry the rule.

3. Results
==========

The bench runs of ``signoff run --only design,bench`` on both levels are
given below.

=====================================================  ==============  ==============
Run                                                    Before          After
=====================================================  ==============  ==============
``workload`` (seed 1), elements per cycle              6.572, fails    7.118, passes
``peak`` (seed 2), elements per cycle                  7.965           7.965
``hazard``, ``same_bank_stores``, ``backpressure``,    pass            pass
``stride_splat``, ``reset_clk``, ``reset_ring``,
``reset_both``, ``ring``, ``partial``,
``model_cases``
=====================================================  ==============  ==============

Beyond the bench's own seeds, private runs gave the figures below.

=====================================================  ==============  ==============
Figure                                                 Before          After
=====================================================  ==============  ==============
``workload``, seeds 1 to 20, mean elements per cycle   6.542           7.085
``workload``, seeds 1 to 20, range                     not kept        6.955 to 7.152
All twelve runs, seeds 21 to 40 (240 runs), failing    not run         2
=====================================================  ==============  ==============

The two failures are ``workload`` seed 38 (6.870 elements per cycle) and
``reset_clk`` seed 26, whose REFETCHES count is one too high (the weakness
of R07). Seed 6 of ``workload`` also gives less than 7.0. Two deliberately
broken variants were caught by the bench: without the missing-lane check 9
of the 12 runs failed, and without the two-cycle stop 5 failed.

Each changed module was synthesized alone with the top's synthesis settings
and timed at SS with an ideal clock, without wires or placement, so the
figures show the added logic depth only.

==============================================  ============  ============
Endpoint (slack, ps)                            Before        After
==============================================  ============  ============
Emitter ``head_ready``                          518.9         502.0
Emitter ``head_early`` (new)                    none          484.3
Emitter ``released``                            510.1         499.0
Emitter ``skid_data``                           201.1         191.4
Allocator, slice reports to ``row_rf_valid``    598           490
==============================================  ============  ============

The emitter grew from 4,150 to 4,569 um2 in these runs.

4. Not settled
==============

The margin is thin: 7.085 on average over 20 seeds, with two of 30 seeds
tried under 7.0. The REFETCHES weakness of R07 stands, and the early
request makes a refetch that overtakes its first load more likely; it is
settled only in the slice. The allocator's slice reports gain about 100 ps
of logic, on paths that already miss setup by up to 200 ps after the top's
tree (R12), and about 600 land wires now reach the emitter at the strip's
centre, where the top was congested. Neither has been placed or routed.

5. Top placement
================

The top was synthesized and placed again on this RTL, with the same flow
and density as R12. The timing of the placed top in its functional mode
(ideal clocks, SS) is given below against R11 on the RTL of c195033.

===========================================  ==============  ==============
Figure (placed top, func SDC, SS)            R11, c195033    This RTL
===========================================  ==============  ==============
Cells at synthesis                           44,204          46,829
Setup WNS (ps)                               -311.0          -220.3
Setup TNS (ns)                               -28.1           -6.93
Worst endpoints                              index unit      emitter
                                             slot select     ``head_ready``,
                                                             ``head_early``,
                                                             allocator
                                                             ``row_rf_column``
===========================================  ==============  ==============

The emitter's release decision and the allocator's report capture, both
changed here, now hold the worst paths at -220 and -209 ps. The top's
cell count is over 1.5 times the 30,000 cells of its locked limits.
