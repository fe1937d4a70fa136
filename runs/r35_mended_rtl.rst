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

2. Slice
========

The slice was rebuilt from synthesis on 19fb920 with the new input budgets,
with the flow of R34. Two earlier starts were stopped: one at global route
with only the -100 ps minimum (hold left at -58.3 ps on ``land_row_q``,
because setup repair removed the hold buffers to keep its 40 ps margin),
and one at the tree stage with the landing maximum at 660 ps (hold repair
stopped at -66.7 ps, RSZ-0064). The run of record took these times:

====================  ==========  ===============================================
Stage                 Time        Result
====================  ==========  ===============================================
synthesis             153 s
floorplan             53 s
global placement      555 s
placement             107 s
tree                  166 s       3,394 hold buffers (923 endpoints), hold +10.0 ps
global route          964 s       setup met at the 40 ps margin, hold -1.6 ps
detailed route        2,898 s     26,018 / 4,379 / 3,240 / 114 / 0 violations,
                                  47 min 55 s on eight threads, 24.7 GB,
                                  626.7 mm, 840,150 vias
finish                307 s
ECO round             2,047 s     573 buffers added, 57 resized, 1,289 nets
                                  routed, clean after five passes
                                  (3,722 / 201 / 148 / 5 / 0)
====================  ==========  ===============================================

The round's own timing, on the flow SDC, is given below.

==========================  =============  =============
Point                       Setup, SS      Hold, FF
==========================  =============  =============
base route                  -12.2 ps       -13.5 ps
after repair (estimated)    +20.2 ps       +5.0 ps
routed and extracted        +20.8 ps       -17.4 ps
==========================  =============  =============

The routed round misses hold by up to 17.4 ps (TNS -117.5 ps) on the
refetch queue's entry registers (``g_slot[4].stored`` and
``g_slot[0].stored``, from ``pick_held`` and ``refusal_entry``). Their
clock leaves are split by the round (40 leaf buffers), and the routed
leaves come later than the 25 ps of hold uncertainty that the round's
repair allows for them. No cell was swapped for setup. The slice's LEF is
byte-identical to R34's, and its three timing views differ, as the input
budgets intend.

3. Slice sign-off
=================

The slice's whole ``signoff`` run was started beside the top's ECO round
and was killed for memory in its drc group, once the top's detailed route
grew to 25 GB. The groups it had judged by then, and a second run of the
rest (``--only routing,rtl,levels,goals,faults,gatesim,power,ir,record``),
give the following.

==============================  ==============================================
Groups                          Result
==============================  ==============================================
lock, placement, size,          pass
structure, grid, design,
crossings, equiv, parasitics,
electrical, macros, corners,
lvs, exceptions, constrained,
sdc, drc, rtl
slack                           fail: hold -17.4 ps at FF in both modes, 14
                                endpoints (section 2); setup met
clocks                          fail: clock slew 106.7 ps at TT against 60 ps
                                on 82 pins of the free-order slots
bench, coverage, mutants,       open on the workload run's throughput miss
gatesim, power, ir              (6.969 elements per cycle)
routing                         not judged: its rule check was killed for
                                memory (-9) beside the top's route
goals                           not judged in a partial run
record                          fail: wire length 628.3 mm against 518.5 mm
                                recorded for R24; the partial run found no
                                failure under four record rows, which a
                                whole run must judge again
==============================  ==============================================

The project's own checks on the routed slice: routed utilization 56.7%,
over the 50 to 54% band (``scripts/check_routed.tcl``), because the mends
add 5,275 cells at synthesis (64,971 against 59,696) and the input budgets
3,394 hold buffers; SLVT 1,826 of 69,499 cells (2.6%).

4. Top: ECO round against the new views
=======================================

``make top-eco TOP_ECO_BASE=...`` took the routed top of R34 (its
``6_final.odb`` and SPEF) and repaired it against the slice views of R35:

==========================  =============  =============  ================
Point                       Setup, SS      Hold, FF       Slew violations
==========================  =============  =============  ================
routed top of R34, before   -186.0 ps      -81.6 ps       527
after repair (estimated)    -90.9 ps       +5.0 ps        60
==========================  =============  =============  ================

The landing and bank inputs no longer lead the hold list: the worst hold
endpoints were the index unit's ``a_low`` registers (-81.6 ps) and the
slices' ``dist_addr`` and ``scan_in`` pins. Repair found 1,161 hold
endpoints and inserted 2,721 hold buffers (3,919 in R34's round), 409
slew buffers and the rest for setup: 3,131 cells added and 323 resized.
Setup stayed at -90.9 ps on ``u_slice0/st_addr[11]`` (316 endpoints), the
store address's long wire from the store sorter to slice 0.

The detailed route read 31,503 and then 1,897 violations, and stopped in
its third pass with DRT-1231 on ``u_issue_alloc/count[1][117]/SE``, a net
the round had not touched. The round stripped that net and routed again.
That second route was stopped 30% into its first pass (11,485
violations), since it could not end in the time left; no top after an ECO
round exists, and the top's sign-off has not run.

5. Left open
============

- The slice's hold miss needs a second hold repair on the routed slice,
  with the split clock leaves timed on routed wires rather than behind 25
  ps of extra uncertainty, and its clock slew a split of the free-order
  slots' leaves, in the round or in a second one.
- The slice's utilization is over its band, which the plan's margins do
  not cover; the next layout of the slice needs its outline or its budget
  looked at again.
- The top's ECO round must route to the end: the DRT-1231 retry restarts
  the whole route, so stripping the pins that lack access before the first
  route would save its first passes. Its setup miss at ``st_addr`` into
  slice 0 needs the store sorter's register placed near slice 0 or a
  repeated path.
