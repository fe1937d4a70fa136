=====================================================================
R38: both levels rebuilt from an empty build; the top routed, off timing
=====================================================================

R38 rebuilt both levels from committed files into an empty build folder
(the routed top of R34 and every earlier result were gone), on the RTL
of record, commit 5a00ca6, with the flow of commit 00941c8. The slice
came out identical to R36's. The top was built on the globally routed
slice's views (``make top-finish TOP_VIEWS=grt``), so that its tree and
global route could run beside the slice's detailed route, and it is the
first top placed and repaired under the whole-design transition limit of
R36.

1. Slice
========

``make slice-eco`` on eight threads:

====================  ==========  ===============================================
Stage                 Time        Result
====================  ==========  ===============================================
synthesis             127 s
floorplan             44 s
global placement      424 s
placement             77 s
tree                  122 s
global route          986 s
detailed route        2,578 s     26,927 / 4,582 / 3,577 / 193 / 17 / 5 / 5 / 0
                                  violations, 637.7 mm, 850,048 vias
finish                214 s
ECO round             1,760 s     routed +7.2 ps at SS and +6.0 ps at FF, +15.3
                                  ps at SS after one swap, 1 slew violation
====================  ==========  ===============================================

Every figure is R36's, and the LEF of the routed slice is byte-identical
to the globally routed slice's. The slice's whole sign-off (``signoff
run signoff/sge_slice.toml``, alone on the machine) gave SIGNOFF OPEN with
21 groups passing, as in R36: bench, coverage, mutants, gatesim, power
and ir are open on the workload run's throughput miss, clocks on the
clock slew of 71.6 ps at TT, record on the figures moved against R24's.
``bank_phase``, ``store_after_transfer`` and ``ring_reset_copies`` pass
in the bench group on the RTL and in the gatesim group on the
synthesized and the final netlist, from every start state.

The top's bench (``signoff run signoff/sge_top.toml --only
lock,design,bench``) passes 15 of its 16 runs on the RTL of record, the
three above among them; ``workload`` fails its 7.0 check at 6.969
elements per cycle, the listed miss.

2. Top to global route
======================

Synthesis, floorplan and placement took 22 minutes. Under the 320 ps
transition limit that R36 set on the whole design, placement's electrical
repair found 5,480 slew violations and inserted 11,865 buffers in 5,423
nets (2,100 cells resized): every net into a slice pin, which the slice
views leave without a limit, was buffered at placement for the first
time.

The tree stage (1,028 s) built the slice trunk (slice clock pins 264.9 to
267.2 ps at SS) and the register tree (latest 588.8 ps); its setup repair
ran 803 s from -1,081.2 ps to -518.1 ps with 4,445 endpoints failing, and
its hold repair inserted 2,388 buffers to +10.0 ps.

The global-route stage took 8,083 s: the first global route 4,295 s (30
extra iterations, its overflow falling from 251 gcells after 5 to 6
after 25 and to none, at the strip's west end), electrical repair 1,707 s
(402 buffers), setup repair to -679.0 ps. Its closing figures on
global-route wires are setup -730.8 ps at SS (total -1,069 ns) and hold
-204.2 ps, against -95.3 ps setup on R34's top at the same stage.

The worst paths at the tree stage, read on its database with placement
wires:

- ICG enables of the index unit's stage gates
  (``u_index_unit/u_stage_s_gate``, ``g_skid[*].u_gate``) from the
  arrival credit registers, -604.9 ps: a clock gate is clocked early in
  the register tree, while its enable logic launches from leaves about
  600 ps late.
- The distribution bus: ``u_dist_xbar/dist_addr[193]`` sits at x = 891
  um, beside its source in the index unit, and drives all eight slices,
  so slice 0's pin (x = 72 um) lies about 820 um away. On a chain of 12
  buffers of mixed strength (BUFx3 to BUFx12f) the data path took
  1,130 ps, from a launch at 676 ps in the register tree to a slice clock
  pin at 337 ps: -383.6 ps. The distribution bus is broadcast to all eight
  slices in one cycle (top floorplan document, section North strip), and
  from a register at one end of the strip it has no margin left.
- ``slice_reset_n[0]`` to the ring's copy registers, -186.2 ps.

On the global-route stage's database (global-route wires), 4,673
endpoints fail setup. By the units of their start and end:

=============================  =========  ============
Start to end                   Failing    Worst
=============================  =========  ============
distribution bus to emitter    1,034      -522.2 ps
distribution bus to slices     944        -731.0 ps
top logic to output crossbar   486        -470.2 ps
emitter to emitter             468        -552.7 ps
index unit to index unit       451        -464.4 ps
allocator to allocator         318        -497.2 ps
store sort to slices           257        -552.0 ps
top logic to emitter           225        -503.2 ps
top logic to ring              143        -395.3 ps
other pairs                    347        -617.8 to -20.5 ps
=============================  =========  ============

Paths inside one unit fail as badly as those across the strip. The worst
inside the emitter (``odd_low[0][13]`` to ``head_early``) launches at
733.6 ps in the register tree and is captured at 528.1 ps, 205.5 ps of
skew against it, and spends about 600 ps in six repair buffers before it
reaches the row group ``g_high[1]``: the register tree's spread and the
distances inside the emitter, not the slices, set the figure. Hold fails
at 1,766 endpoints (the stage repairs none after the tree), 740 of them
from slice outputs to top registers (worst -204.2 ps).

The unit spread on the globally placed top: ``u_index_unit`` (8,318
cells) and ``u_dist_xbar`` (525) lie from x = 7 to 887 um, with their
medians at the west end (90 and 69 um), as the lane-column plan places
their lane logic above each slice; the emitter (25,465 cells) has its
median at 570 um.

3. Top: detailed route and what follows
=======================================

The detailed route ran on twelve threads from the global-route stage's
database.
It ended clean after eight passes in 1 h 50 min (6,631 s with the
fill steps), at 25.8 GB:

==========  ===========  ===========
DRT pass    Violations   R34's top
==========  ===========  ===========
0           50,498       31,904
1           10,131       8,295
2           7,459        7,171
3           394          337
4           26           19
5           13           3
6           13           0
7           0
==========  ===========  ===========

The routed top holds 2,985.7 mm of wire and 1,500,759 vias, against
1,561.2 mm and 1,012,801 on R34's top.

This is the first finished top whose slices hold the mends of 19fb920,
b89484b and 5a00ca6. It was not taken through the top's ECO round, whose
repair would start from the setup and hold figures of section 2.

4. Flat timing and sign-off, not finished
=========================================

Flat timing (``scripts/flat_timing.tcl``) on the routed top, with the
routed slice's netlist and parasitics in each of the eight places, read
in the functional mode at SS: setup -664.6 ps (total -1,349.6 ns, 4,603
failing endpoints) and hold -84.4 ps (51 endpoints). The other five
mode and corner runs had not ended when the session closed, so this run
has no figure at FF or TT and none in the shift mode.

The top's whole sign-off (``signoff run signoff/sge_top.toml -D
variant=base``) was started at the session's end and stopped unfinished.
Of its groups, lock, size, design, structure, equiv, placement, grid and
macros had passed; crossings had failed 5 of its 6 items and gatesim 22
of its 24 (which items failed was not read before the run was stopped);
bench and coverage were open on the workload run's miss; frozen, rebuilt
and antenna did not apply; drc and the remaining groups had not ended.

5. Left open
============

- The top's timing at placement. The two kinds of worst path above are
  set by where the placer puts the index unit's clock-gate enable logic
  and the distribution registers, and by how the register tree clocks the
  gates; neither is changed by routing. They are to be read and mended
  at placement and the tree stage, where the rebuilt top stood at
  -518.1 ps after repair, before another detailed route is started.
- The whole-design transition limit costs 11,865 buffers at placement
  and doubles the first global route's time; the buffering of the nets
  into the slice pins is what the limit asked for, and the slice views
  still give those pins no limit of their own.
- The split ECO round has not yet routed a top to the end.
