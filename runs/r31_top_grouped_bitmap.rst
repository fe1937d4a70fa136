==============================================================
R31: top rebuilt with the emitter's bitmap in group modules
==============================================================

The frozen RTL's top did not finish detailed routing (R29): the emitter's
landed bitmap put 2,875 nets across the strip's centre (R26), and fencing
did not narrow it (R28). R30 restructured the bitmap into eight kept group
modules (``sge_emit_rows``), proved the new emitter cycle-equivalent to the
frozen one and routed its placement globally without overflow. This run
takes that change into the RTL of record (commit be04f16, reason: the
reports of R26 and R28, design review C8) and builds the top from
synthesis on it, with the derates of R26 again (M2 0.50, M4 and M6 0.10,
commit 010c30f) and every other setting as in R26 and R27. The slice is
unchanged (R24).

1. RTL and function
===================

The RTL change is the patch of R30 applied as it stands: ``rtl/sge_emit.sv``
and the new ``rtl/sge_emit_rows.sv``, the unit lists of both design files
and of the top's flow, and the proof script ``scripts/emit_rows_equiv.sh``
with the analysis script ``scripts/bitmap_groups.tcl``. Its proof, bench,
coverage and mutants figures are those of R30.

The top's bench was also built with Verilator from the RTL alone, with the
frozen emitter and with the new one, and the ``workload`` run (seed 1) was
started from all ones and from three random starts. Both emitters gave the
same element count from each start: 140,366, 141,801, 140,366 and 141,094
elements in cycles 609 to 20,609. The figure therefore depends on the start
state (7.018 to 7.090 elements per cycle), but not on the change.

The slice's whole sign-off run on the changed file lists (its bench
builds the top's RTL) then failed one item of gatesim: ``workload``
(seed 1) on the slice's final netlist from an all-ones start measured
139,336 elements (6.967 per cycle, under the bench's 7.0), where the
synthesized netlist gave 140,366 and the RTL 140,366 from the same start.
Every other run of the bench passed on both netlists. The cause is the
bench, not the netlist: the simulator gives all processes one
``$urandom`` stream and orders the processes of one falling edge
differently in each build (driver, command feeder and the eight bank
models all draw there), and the clocks took a random start value, so that
setting them to 0 made a falling edge at time 0 from an all-ones start.
Traced port by port with one stimulus, the final netlist ran cycle for
cycle as the RTL over all 21,506 cycles. The bench was changed (commit
6fb5ec8) so that every draw at the falling edge of ``clk`` is made in
the driver's one process, the clocks start at 0, and the bank models and
the ring driver draw from streams of their own keyed by seed, stream and
count. Every seed now gives one stimulus on every build and from every
start: the RTL, the synthesized and the final netlist all gave 142,638
elements on seed 1 from all ones, all zeros and three random starts.

This changes the traffic of every run. ``signoff run --only
lock,design,bench`` passed on both levels (7.132 elements per cycle on the
bench seed, peak 7.984), and the four-state Icarus run passed. Over seeds
1 to 40 at the 20,000-cycle window the workload gives 7.080 on average
(standard deviation 0.042), and seeds 15, 21 and 33 fall under 7.0
(6.971, 6.984, 6.988); with the old stimulus the lowest of 40 seeds was
7.018. The block therefore does not hold 7.0 over every window of this
workload: a listed miss (design review C6, performance document, section
Bench workload).

The slice's whole sign-off run with the new bench (``make signoff-slice``,
30 min 6 s) ended SIGNOFF PASS with 29 groups passing: gatesim 24 of 24,
coverage 100% of 495 lines and 143 of 144 branches, mutants 30 of 30 and
19 of 20 (survivor 100, the lane FIFO's write-pointer reset, as before),
the record group within 2% of ``runs/signoff.csv``.

2. Placement and tree stage
===========================

Synthesis and floorplan took about 5 min, global placement 18 min 33 s
(four threads), the rest of placement 6 min. The flow's report after
detailed placement read -67.38 ps on the flow SDC, as in R30's placement
of the same netlist (-67.4 ps). The tree stage took 398 s:

======================================  ==================  ==============
Figure (placement parasitics, SS)       R26 (frozen RTL)    This run
======================================  ==================  ==============
Slice clock pins (ps)                   286.7 to 288.8      278.2 to 280.2
Latest top register (ps)                525.6               520.3
Evening buffers                         344                 249
Setup WNS after the stage's repair      +0.03 ps            +0.39 ps
Hold buffers inserted                   4,081               2,065
Cells after the stage                                       67,603
======================================  ==================  ==============

The late change's what-if report on the placement (ideal clock, placement
parasitics, ``make whatif-top``) finds only the ``gv`` link missing at
590 ps: 63 ``gv_data`` and ``gv_reach`` captures in the emitter at up to
-53.3 ps and 42 ``gv_data`` outputs at up to -127.3 ps; the ``gv`` outputs
were already -7.3 ps at the base's 470 ps there. The ``cmd``, ``idx`` and
``st`` groups keep 246 ps or more.

3. Global-route stage
=====================

The stage took 2,241 s (2,525 s in R27). The router reached no overflow
after six extra rounds (340 s), and the incremental routes after each
repair kept it there. The figures with the flow SDC are given below.

==========================================  =========  ==================
Figure                                      R27        This run
==========================================  =========  ==================
Derates M2 / M4 / M6                        0.35 /     0.50 / 0.10 / 0.10
                                            0 / 0
Pin access (s)                              228        134
Global route (s), rounds                    735, 9     340, 6 extra
Total overflow after the stage              0          0
Wire length (mm)                            1,681.0    1,752.3
Usage M2 / M4 / M6                          31.5% /    34.5% / 36.0% /
                                            29.6% /    30.5%
                                            25.6%
Slew violations found by the repair         530        923 (at 85%)
Buffers of the electrical repair, resized   897, 83    1,678, 167
Electrical repair (s)                       1,088      1,415
Setup endpoints failing before repair       272        485
Setup WNS after repair, SS (ps)             +0.3       -14.9 (TNS -53.2)
Setup repair (s)                            302        251
Hold WNS, FF (ps)                           -80.2      -98.4 (left to the
                                                       ECO round)
==========================================  =========  ==================

The usage is of the derated capacity, so the two runs' percentages differ
in base. The setup repair ended at +0.10 ps on its own estimate; the
incremental route of its changes and a new estimate left -14.9 ps.

4. Detailed route
=================

Detailed routing started at once on twelve threads. Its first pass took
24 min 54 s (23.3 GB peak) and left 34,418 violations, against 60,622
after 58 min in R27, mostly end-of-line keep-outs on M2 (10,872), shorts
on M2 and M4 (2,350, 2,034) and spacing on M3 and M4. The second pass
took 31 min 42 s and left 9,127, the third 7,974.

The first attempt was then killed by the kernel's out-of-memory killer in
its fourth pass (at 4,066 violations), because the slice's whole sign-off
run had been started beside it: the router held about 23 GB and the
sign-off run's tile routing check, netlist simulation builds and timing
sessions about 25 GB of the machine's 47 GB. The router was started again
from the global-route stage's database, on the same twelve threads, with
the out-of-memory score of an ordinary process, so that the sign-off run,
in its last 20 minutes and started with the raised score of a secondary
run, would be stopped first. Since the router repeats exactly at a fixed
thread count, it retraces the same passes.

The second attempt gave the same counts for the first three passes and
finished clean after eight passes in 1 h 26 min 13 s (stage 5,478 s), at
24.4 GB peak:

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      34,418       25 min 14 s
1      9,127        29 min 13 s
2      7,974        17 min 15 s
3      349          9 min 36 s
4      60           2 min 33 s
5      10           38 s
6      10           9 s
7      0            1 min 24 s
=====  ===========  ==========

The routed top has 1,590.7 mm of signal wire and 1,043,761 vias. R29, on
the frozen RTL at the smaller reserve, still had 262 violations after
thirteen passes and 4 h 19 min. Pass 3, the first with the wider rip-up,
took the count from 7,974 to 349 here, where R29's took it from 28,203 to
7,380: with half of M2 kept for pin access the router finds room for the
emitter's pins once it may move the wires around them.

The finish stage (fill, extraction, the flow's report and the GDS merge
with the eight slice GDS) took 959 s. Its static analysis of the top's
own grid read 0.74% on VDD and 0.78% on VSS (the flow's figure, without
the slices' current). The layout picture ``doc/top_layout.png`` is drawn
from this top's GDS (``scripts/layout_picture.py`` as in ``make
picture-top``, on the ``base`` variant).

5. Sign-off groups before the ECO round
=======================================

The finished top was judged before its ECO round with ``signoff run
signoff/sge_top.toml -D variant=base --only lock,size,structure,equiv,
placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical,
sdc,constrained,exceptions,lvs,power,ir,levels,goals`` in its own folder.
The ECO round (hold and setup repair on extracted parasitics, with the
grid's global connection) was not run in this session, nor were drc,
gatesim, mutants, coverage, rtl and crossings on this layout. The run
ended SIGNOFF FAIL with 13 groups passing; its groups are given below.
Every miss is expected of a layout before its ECO round except where a
cause is named.

===========  =============  ==========================================================
Group        Result         Figures and misses
===========  =============  ==========================================================
lock         pass
size         pass
structure    pass           7 of 7
placement    pass
equiv        pass           6 of 6
grid         fail           116 supply pins of the 56 spare cells and their two ties
                            on no net: ``spares.tcl`` places them after the tree
                            stage's ``global_connect``; the ECO round connects them
macros       open           the top's database holds the placed slice's LEF, whose
                            obstructions lack the SLVTN and SLVTP layers of the
                            routed slice's (its SLVT tree cells, R21)
parasitics   pass           3 of 3
electrical   fail           slew: 712 pins over 0.32 ns at SS, 162 at TT, 125 at FF,
                            worst 0.618 ns at ``u_out_xbar/land_data[400]``; no
                            capacitance miss
slack        fail           setup -179.2 ps at SS (func), 440 of 18,691 endpoints,
                            TNS -17.28 ns, worst ``u_slice7/mk_lane[2]`` to
                            ``u_issue_alloc/row_pick_column[0][15]``; hold -91.6 /
                            -124.2 / -153.4 ps at SS / TT / FF, 1,631 endpoints at
                            FF; port setup and shift-mode port hold met
corners      pass           11 of 11
power        pass           480.8 mW at TT on the bench workload, each slice at its
                            own run's 54.18 mW (estimate)
ir           error          the current of the unconnected spare cells cannot be
                            counted (same cause as grid)
lvs          fail           only on the pending row of R16's shorts, since removed:
                            the metal traced to the cells' pins has no short or open
                            (the kit has no LVS deck)
clocks       open           clock-pin slew 229.2 ps at TT against 60 ps (69 pins of
                            the index unit); port skew 66.5 ps at TT and 74.7 ps at
                            FF against 58.8 ps (42 and 94 of 937 port registers,
                            worst ``u_emit/skid_data[194]``)
exceptions   pass           3 of 3
constrained  pass           19 of 19
sdc          pass           21 of 21
routing      pass           6 of 6 (2,148 s)
levels       pass           the slice's whole run of this session passed
goals        error          the throughput goal needs the bench group, not in this
                            subset
===========  =============  ==========================================================

The setup figure at SS is -179.2 ps routed against -14.9 ps on
global-route parasitics. The worst path is the allocator's capture of an
end slice's report, the class of R17: slice 7's clock pin at 418.1 ps,
its ``mk_lane[2]`` output 454.8 ps later, then five placement buffers over
the strip to the allocator at the centre (560 ps, slews up to 178 ps on
30 fF loads driven by ``BUFx3`` and ``BUFx5``) and two gates (261 ps),
against a capture clock of 422.1 ps. Only this worst path was read. The
pending rows of ``signoff/pending`` that described the top of R16 were
rewritten for this layout; the rows under which nothing fails now
(capacitance, output setup at SS, output hold in shift mode) were removed.

6. Clock at every corner
========================

``scripts/clock_tree_check.tcl`` (as ``make clock-check``, with the base
variant's netlist and SPEF) gave:

=======  =========  ============  ==========  ===============
Corner   Latest     Earliest      Skew        Worst tree slew
         (ps)       (ps)          (ps)        (ps)
=======  =========  ============  ==========  ===============
SS       751.4      475.2         276.2       415.3
TT       636.2      377.3         259.0       420.6
FF       580.0      327.6         252.4       440.5
=======  =========  ============  ==========  ===============

The latest sinks are slice flops (644.1 to 751.4 ps at SS, 61 to 62 ps
of skew inside each slice), the earliest top registers (475.2 ps). The
slices' clock pins come about 100 to 140 ps later than the tree stage's
placement estimate of 278 to 280 ps, and the worst tree slew is at the
input of a top register leaf buffer (``clkbuf_leaf_59_clk_regs``). Against
the routed top of R16 (879.9 ps, 299.2 ps) the insertion fell by 128 ps,
but both figures still miss 595 ps and 100 ps (design review C1, open).

7. ECO round, started
=====================

The ECO round (``make top-eco``, seven threads) was started on the
finished top at the end of the session. Its figures before its own
routing, on extracted parasitics for the nets it did not touch and
placement estimates for the rest, are given below.

==============================  ==================  ==================
Figure                          Before the round    After its repairs
==============================  ==================  ==================
Setup WNS, SS (ps)              -179.2              +5.1
Hold WNS, SS (ps)               -101.9              +7.8
Hold WNS, FF (ps)               -159.9 (TNS         -64.5 (TNS -1.20 ns)
                                -96.7 ns)
Slew pins                       713                 107
Cells added, resized                                11,273, 363
Nets whose wires were removed                       5,109
==============================  ==================  ==================

Most of the added cells are hold buffers: 1,926 endpoints missed hold,
and 71 more were buffered one by one at their endpoint, nearly all of
them slice inputs (``st_addr`` of slices 5 to 7, ``bank_rsp_data`` and
``bank_req_ready`` of slice 3, ``dist_addr`` of slice 2). The added
cells are 16% of the finished top's 69,268 standard cells (fill and taps
aside); the late change's ECO may touch at
most 4%, so a base that needs this many hold buffers leaves it little
room. With the new cells' nets the round had 16,384 nets to route, and its
detailed router was still in its first pass after 10 min on seven
threads when the round was stopped at the end of the session, so it
wrote no database and the top has no layout of record yet.
