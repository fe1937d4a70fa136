===================================================================
R36: marked refused elements retried at random; both levels again
===================================================================

R36 mends the last case found of the fixed retry interval: a refused
element that a store marks while it waits. The RTL of record is commit
5a00ca6. The slice is rebuilt from synthesis on it, with its long clock
leaves cut and its far leaf buffers moved at the tree stage, and the
routed top of R34 is reworked by its ECO round against the new slice's
views, with a transition limit on the whole top.

1. RTL and bench
================

A store that marks a refused element while it waits in its slice's
refetch queue writes a pick entry for the same element behind it. R35
delayed only the reports of a refused head. Once the refused head was
granted, the pick entry was the head for two cycles and raised a report
that was never delayed, and the bank port gives a refetch grant to the
head that matches its lane and parity, so that report carried the
refused element, back at the head after its refusal, to the bank again.
The retry came 6 cycles after the last grant every time.

The refetch queue now counts the refused entries it holds, and while the
count is not zero, and in the two cycles after a refused head is granted
(until its next refusal is back), every head report is dropped in each
cycle in which the LFSR bit is set. The first form of the mend (commit
b89484b) left out those two cycles, and the bench's new case caught it.

The bench's ``bank_phase`` run gained two groups: 176 cases of one
vector whose lane 0 lies in a bank ready one cycle in 2 to 16, refused
on its first request and stored to 1 to 8 cycles later; and 6,000 cycles
of random gathers with every bank ready in even cycles, ``gv_ready`` high
in odd cycles and about one store in three cycles at elements in flight.
The run (seed 5) gave the following.

==========  ======  ==================  ====================
RTL         Level   Store cases late    Store traffic
==========  ======  ==================  ====================
19fb920     top     84 of 176           206 vectors left
19fb920     slice   80 of 176           223 vectors left
b89484b     top     78 of 176           255 vectors left
b89484b     slice   68 of 176           201 vectors left
5a00ca6     top     0 of 176            drained
5a00ca6     slice   0 of 176            drained
==========  ======  ==================  ====================

On 5a00ca6 the top's run also passes on seeds 13, 21, 29, 37, 45 and 53,
and every other bench run passes on both levels except ``workload``,
which reads the same figures as on 19fb920 (6.969 on the bench seed,
mean 6.912 over seeds 1 to 40), since its banks refuse nothing. The new
groups also pass on a variant that keeps only R35's check of a refused
head and a window after its grant, so no case shows the count of refused
entries deciding an outcome.

2. Slice
========

The slice was rebuilt from synthesis on 5a00ca6. Two changes of the flow
went into it, both for misses of R35's slice:

- The tree stage cuts a clock leaf whose registers span more than 60 um
  (half perimeter) and moves a leaf buffer that lies more than 10 um from
  the centre of its registers to that centre, before its hold repair
  (``flow/common/clock_leaves.tcl``). On R35 the cut was made by the ECO
  round on estimated wires, and its registers missed hold by 17.4 ps once
  routed; the free-order slots' leaf buffers lay about 26 um from their
  registers, at 107 ps of routed clock slew. In this run no leaf spanned
  more than 60 um at the tree stage, and 201 leaf buffers were moved.
- The ECO round buffers, halfway along its wire, each load pin that the
  routed wires put within 10% of the 320 ps slew limit, before its repair.
  The first round of this run, without that step, left ``ret_data[17]``
  from the bank port at 575 ps of routed slew: its net runs 135 um up the
  slice and was repaired on estimated wires that read about 2.5 times less
  capacitance than routed. A second round with the step on every violating
  pin alone left one pin at 352 ps, and named each new net like its buffer,
  which the SPEF reader then could not tell apart (4,721 STA-1652 warnings
  in the views), so the round was run a third time with the 10% margin and
  nets of their own names. That third round is the slice of record.

One start was stopped at global route, when the RTL changed from b89484b to
5a00ca6. The run of record took these times:

====================  ==========  ===============================================
Stage                 Time        Result
====================  ==========  ===============================================
synthesis             135 s       64,846 cells
floorplan             46 s
global placement      451 s
placement             101 s
tree                  144 s       201 leaf buffers moved, 3,326 hold buffers
                                  (856 endpoints), hold met at its 10 ps margin
global route          1,048 s     repair ended at +40.1 ps setup and +1.6 ps
                                  hold (354 hold buffers); timing on the
                                  global-route wires -214.1 ps (ret_data[17])
detailed route        2,555 s     26,927 / 4,582 / 3,577 / 193 / 17 / 5 / 5 / 0
                                  violations, 38 min 34 s on eight threads,
                                  24.1 GB, 637.7 mm, 850,048 vias
finish                202 s
ECO round             1,716 s     116 slew buffers on routed wires, 117 cells
                                  added, 117 resized, 450 nets routed, clean
                                  after four passes (3,624 / 165 / 67 / 0)
====================  ==========  ===============================================

The round's own timing, on the flow SDC, is given below.

==========================  =============  =============  ================
Point                       Setup, SS      Hold, FF       Slew violations
==========================  =============  =============  ================
base route                  -61.7 ps       +4.2 ps        10
after repair (estimated)    +20.0 ps       +6.7 ps        1
routed and extracted        +7.2 ps        +6.0 ps        1
after one swap              +15.3 ps       +6.0 ps        1
==========================  =============  =============  ================

The base route met hold without the round, which R35's did not (-13.5 ps).
Its setup miss was the bank port's long ``ret_data`` nets to the north
edge. The slew violation left is the output port ``bank_req_addr[3]``
(372 ps against 320 ps on the flow SDC); the sign-off's electrical group,
on its own mode constraints, passes. The slice's LEF is byte-identical to
R35's.

3. Slice sign-off
=================

The slice's first whole ``signoff`` run was started beside the top's ECO
round, with its own processes marked first for the kernel's out-of-memory
killer, and its routing group's rule check was killed for memory (-9)
once the top's detailed route grew to 25 GB, as in R35. It also failed
slack on the hold row of R35, under which nothing failed any more, and
record on the timed endpoints; both rows were put right. A second whole
run, after the top's route had been stopped, gave SIGNOFF OPEN: 21 groups
pass and every failure is on the pending list.

==============================  ==============================================
Groups                          Result
==============================  ==============================================
lock, placement, size,          pass (21 groups)
structure, grid, crossings,
design, equiv, macros,
parasitics, electrical, slack,
corners, lvs, exceptions,
constrained, sdc, drc, rtl,
routing, goals
slack                           setup +6.2 ps, hold +6.0 ps
clocks                          open: clock slew 71.6 ps at TT against 60 ps
                                on 6 pins of the free-order slots
                                (``g_order[113].stored``), against 106.7 ps
                                on 82 pins in R35
bench, coverage, mutants,       open on the workload run's throughput miss
gatesim, power, ir              (6.969 elements per cycle)
record                          open: the slice's figures against R24's
                                (timed endpoints 44,944 against 43,704,
                                cell area, synthesis cells, wire length)
==============================  ==============================================

The project's own checks on the routed slice: routed utilization 56.7%,
over the 50 to 54% band (``scripts/check_routed.tcl``); SLVT 1,979 of
69,344 cells (2.9%); both scan chains shift (5,359 flops each,
``scripts/scan_shift_sim.sh``).

4. Top: ECO round against the new views
=======================================

``make top-eco TOP_ECO_BASE=...`` took the routed top of R34 again and
repaired it against the slice views of R36. Two changes went into the
round:

- The top SDC sets the specification's 320 ps transition limit on the
  whole design. The slices' timing views give their input pins no limit,
  so no repair had ever buffered a long net into a slice pin: on the
  routed top of R34, ``st_addr[11]`` reached slices 0 to 4 from one BUFx24
  over 615 um of wire, at 2.2 ns of slew, and R35's round ended its setup
  repair at -93.2 ps on that pin. A trial of the round's repair on the
  same base and the R35 views, with the limit, ended at +5.5 ps.
- The net of the pin on which DRT-1231 stopped R35's route,
  ``u_issue_alloc/count[1][117]/SE``, is routed afresh from the first pass.

==========================  =============  =============  ================
Point                       Setup, SS      Hold, FF       Slew violations
==========================  =============  =============  ================
routed top of R34, before   -186.0 ps      -89.7 ps       642
after repair (estimated)    +5.4 ps        +5.0 ps        61
==========================  =============  =============  ================

The slew count before repair is larger than R35's (527) because of the new
design limit. Repair inserted 462 buffers in 541 nets for slew, resized
374 cells for setup and inserted 1,726 hold buffers for 1,175 endpoints
(2,721 in R35's round): 3,277 cells added and 362 resized, 7,024 nets to
route.

The detailed route read 35,310 violations after its first pass and 1,935
after its second (about 25 minutes each on twelve threads, 27.2 GB at its
peak), and stopped halfway through its third with DRT-1231 on
``u_issue_alloc/count[1][27]/SI``, another register of the same counter
row as R35's stop and a net the round had not touched. The round stripped
that net and started the route again from its first pass. That route
could not end within the session, so it was stopped at once: no top after
an ECO round exists, and the top's sign-off has not run. Both stops fell
on scan pins of ``u_issue_alloc/count[1][*]`` in the router's third pass,
while its pin access stage had reported no standard-cell pin without an
access point (``#stdCellPinNoAp = 0``). That matches a fault reported
against the router (OpenROAD issue 6344: a point found by pin access is
missing in detailed routing), so stripping one more net before the route
would likely not be enough.

5. Left open
============

- The top's ECO round must route to the end. Its legalized database
  should be written before the route, so that a DRT-1231 retry starts
  from it, and the cells around ``u_issue_alloc/count[1][*]`` read in the
  router's debug output before another route.
- The slice's clock slew on six free-order slot pins (71.6 ps at TT).
- The slice's utilization is over its band.
- The throughput miss (C6), and with it coverage, mutants, gate-level
  workload, power and drop analysis.
