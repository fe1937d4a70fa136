============================================================
R27: frozen RTL top routed with the wider horizontal layers
============================================================

The global route of R26 did not converge at the strip's centre with M2
derated by 0.50 and M4 and M6 by 0.10. This run keeps R26's placement and
tree stage and repeats the global-route stage with M2 derated by 0.35 and
M4 and M6 not derated (``fastroute.tcl``, commit 9a5e1a5), then routes in
detail on twelve threads.

1. Global-route stage
=====================

The stage took 2,525 s. The router reached no overflow after nine
congestion rounds, and the incremental routes after each repair kept it
there. Hold is not repaired at this stage (R26, commit 75fa8c4): the ECO
round repairs it on extracted parasitics. The figures on global-route
parasitics with the flow SDC are given below.

==========================================  ==================
Figure                                      This run
==========================================  ==================
Pin access (s)                              228
Global route (s), rounds                    735, 9
Total overflow after the stage              0
Wire length (mm)                            1,681.0
Horizontal usage, M2 / M4 / M6              31.5% / 29.6% / 25.6%
Slew violations found by the repair         530 (at 85%)
Buffers of the electrical repair, resized   897, 83
Electrical repair (s)                       1,088
Setup endpoints failing before repair       272
Setup WNS after repair, SS (ps)             +0.3
Setup repair (s)                            302
Hold WNS, FF (ps)                           -80.2 (left to the ECO round)
==========================================  ==================

2. Detailed route
=================

Detailed routing started at once on twelve threads. Pin access and track
assignment were quick, but the first pass took 58 min (23.2 GB peak) and
left 60,622 violations, most of them end-of-line keep-outs and shorts on
M2 and M4, given below (M1 and M7 hold 131 more). The slice's first pass
left 21,095 (R21).

============  ======  ======  ======  ======  ======  ======
Type          M2      M3      M4      M5      M6      Cuts
============  ======  ======  ======  ======  ======  ======
eolKeepOut    16,944  2,785   5,653   542     579
Short         5,193   1,284   4,339   456     1,842   445
EOL           3,720   850     1,084   102     76
Spacing       1,525   2,220   2,423   116     125
Recheck       2,515   1,663   1,008   363     165
Cut spacing                                           2,474
============  ======  ======  ======  ======  ======  ======

The second pass took 73 min (24.4 GB peak) and left 29,570 violations.
The run was stopped in its third pass, so
the router's convergence at this reserve is not known.

The smaller reserve on M2 shows here: the router gets the strip's centre
through global routing with the pin-access layer 65% open, and the
detailed router then finds the cells' M1 pins crowded by the wires it was
given.

3. Not checked
==============

The detailed route did not finish, so there is no extraction, ECO round,
clock check or sign-off run of this layout. Where the violations lie was
not read.
