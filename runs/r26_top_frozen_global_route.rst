=====================================================
R26: frozen RTL top at global routing, strip centre
=====================================================

The top of the frozen RTL (commit 756fd6a) had only been placed (R19). This
run takes it from synthesis through the tree stage of R19 (SLVT slice trunk
and the builder's register tree, see R25) into the top's global-route
stage, with the grid of the top-level floorplan document (section Power
grid), the spare cells of the late change and the routed slice views of
R24. It is the first global route of the frozen RTL.

1. Placement and tree stage
===========================

Global placement took 34 min 48 s (24 min on the grid before). The tree
stage took 851 s. Its figures, on placement parasitics and the flow SDC,
are given below.

======================================  ==================
Figure                                  This run
======================================  ==================
Slice clock pins, SS (ps)               286.7 to 288.8
Latest top register, SS (ps)            525.6
Evening buffers                         344
Setup WNS after the stage's repair      +0.03 ps
Hold buffers inserted                   4,081
Spare cells                             56 (two groups)
======================================  ==================

2. Global route
===============

The stage's global route ran 20 of its 30 congestion rounds and was then
stopped, since the overflow no longer fell. Every overflowing gcell is
horizontal, and all but a few lie between x = 500 and 550 um in the
strip, over the emitter. The router's reports give the figures below.

============  ==============  =========================
Round         Total overflow  Overflowing gcells
============  ==============  =========================
5             5,382           3,501
10            1,557           1,435
15            1,048           967
20            1,723           1,433
============  ==============  =========================

The designed clock structure of R25 on the same placement left 3,920 after
five rounds, so the tree is not the cause.

3. Cause
========

The nets that cross a vertical line through the strip were counted on the
placed database, each net once where its pins lie on both sides (a lower
bound on the horizontal wires there). The counts are given below.

============  ===============
Line x (um)   Nets crossing
============  ===============
100           595
300           1,407
450           1,791
500           2,567
525           2,875
550           2,439
600           1,630
800           624
============  ===============

Of the 2,875 nets at x = 525 um, 1,611 connect only cells of the emitter
and 412 only cells of the output crossbar; 256 join the strip to a slice
and 29 reach a port. The slices close M1 to M6, so every horizontal wire
of the top runs in the strip's 74.5 um (y 190.1 to 264.6 um). After the
router's derating there are about 955 tracks on M2 (0.039 um pitch, 50%
kept for pin access), 1,397 on M4 and about 980 on M6 (10% derated, less
the supply pairs), about 3,330 in all. The emitter's own crossing is
therefore more than half of what the strip holds at its centre, and the
centre is full. The architecture sized the strip for about 1,000 long
horizontal wires. The RTL before the freeze routed with no overflow
(R19); the frozen RTL adds the emitter's landing stage and the
restructured emitter of R17.

4. Derating trial
=================

The router's layer adjustments keep half of M2 and a tenth of M4 and M6
free for the detailed router. A global route of the same tree-stage
database with M2 derated by 0.35 and M4 and M6 not derated (about 3,880
horizontal tracks at the centre) left 19 overflow in 15 gcells after five
rounds, against 5,382 in 3,501. The stage now routes with those
adjustments, and the detailed route judges whether the smaller reserve
holds.

5. Late change at this stage
============================

``make whatif-top`` on the tree stage's database (placement parasitics,
ideal clock) gives the misses below. The other groups keep 208.7 ps or
more at 590 ps.

=============  ==============  ===============  ==========
Group          Base budget     590 ps           Failing
               WNS (ps)        WNS (ps)         endpoints
=============  ==============  ===============  ==========
``gv_ready``   +72.3           -47.7            25
``gv`` out     +4.1            -115.9           64
=============  ==============  ===============  ==========

6. Not checked
==============

The derating trial was stopped after five rounds. The placement was not
compared with one on the grid before the new one.
