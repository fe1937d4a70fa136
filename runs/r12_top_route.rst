===========================================
R12: top tree branch points and first route
===========================================

The top of RTL commit c195033, placed at a density of 0.40 (R11), was
taken through the tree, global and detailed routing. Before routing, a
timing probe of the tree stage found one register-tree branch far outside
the strip, which was the cause of most hold misses left in R11.

1. Register-tree branch in the south gap
========================================

The worst hold path after the tree stage of R11 ended on
``u_emit/landed[0][367]/SI`` with a capture clock 450 ps later than its
launch at FF. The capture clock ran from ``clkbuf_3_5_0_clk_regs`` at the
strip's lowest row down to ``clkbuf_5_21_0_clk_regs`` at (691, 3) um, in
the south gap, and back up to the strip through a 239 um wire with a
repair buffer on it. The tree builder moves a branch point that falls on a
placed macro, and this one, whose sinks all lie in the strip, was moved
through the channel between slices 5 and 6 to the die's south edge. With
``-no_obstruction_aware`` the branch points stay where the topology puts
them, and the detailed placer legalizes them.

The trial trees below were built from the same placed database, with
placement parasitics and clock wires estimated on M5, at SS. Arrivals are
before the balance step, which moves the clock gates and trims the root
chain by the same amount in both cases.

=========================================  ==============  ==============
Figure (trial tree, SS)                    Obstruction     Without
                                           aware (R11)
=========================================  ==============  ==============
Clock nets longer than 150 um              8               6
Registers later than 1,000 ps              204             0
Latest register (ps)                       1,043.0         939.1
Slice clock pins (ps)                      416.6 to 446.7  416.6 to 446.7
=========================================  ==============  ==============

The tree stage was run again with the flag.

=========================================  ==============  ==============
Figure (tree stage, flow SDC)              R11             R12
=========================================  ==============  ==============
Top registers / slice flops before         838.0 / 737.7   831.4 / 737.7
balance, SS (ps)
Top registers after balance, SS (ps)       744.4           737.8
Hold endpoints before repair               3,865           3,696
Hold buffers inserted                      304             384
Hold WNS left (ps)                         -120.0          -22.8
Hold TNS left (ns)                         -6.4            -0.11
Setup WNS after repair, SS (ps)            -284.4          -272.1
Failing setup endpoints after repair       2,544           2,604
=========================================  ==============  ==============

The setup figures are in the flow SDC, which times the test ports at the
functional period (``u_slice7/scan_en`` is the worst endpoint).

2. Global routing stage
=======================

The flow's global-route script routes once more around its power recovery,
and that call stops on GRT-0116 while any gcell overflows, even when the
first call had ``-allow_congestion`` (R11). The top now runs a global-route
stage of its own (``flow/sge_top/global_route.tcl``) with the flow's pin
access, capacity settings, guides and outputs. It reads the total overflow
from the router's final congestion table, checks it against the congestion
report, and stops above 10. A first version that captured the router's
output with ``with_output_to_variable`` read no table and stopped after
two minutes, as intended for a missing table; it now uses the logger's own
capture.

The stage ended with no overflow after 30 rounds (364 and 38 overflowing
gcells after five and ten), 1,984 mm of wire, in 27 min 44 s. With the
clean result the detailed router starts without the three gcells that R11
left at the strip's centre.

3. Clock targets
================

The tree of section 1 still misses the insertion cap of 595 ps and the
skew target of 100 ps. A study on the trial tree of section 1 (placement
parasitics, SS) found three causes.

* The builder's latency balancing inserts 102 delay buffers. The slice
  branches carry about 200 ps of them and one unbuffered 179 um wire to a
  slice pair, so the slice clock pins come at 417 to 447 ps, and the slice
  flops about 306 ps later. ``-delay_buffer_derate 0`` left the 102 buffers
  in place.
* The register tree spreads over about 250 ps: branch buffers drive 1 to
  18 loads over 20 to 200 um, 835 registers hang on branch nets among
  clock buffers (up to 100 ps early), 43 sit more than 60 um from their
  leaf, and the clock gates moved by rule land from 529 to 777 ps.
* A trunk of the project's own along the strip is RC bound on M5
  (19.3 ohm/um in the platform's estimate): 65 ps for each 115 um stage of
  a serial spine, with 30 delay buffers to even its near slices.

A trial balance step that replaces the builder's macro tree with a binary
trunk of inverters and a tap buffer at each slice pin, moves misplaced
registers to the nearest leaf, places each gate by its measured subtree
delay and evens the leaves with delay buffers gave the figures below. It
is not yet part of the flow, and nothing in it was checked at global
routing or for setup and hold.

============================================  ===============  ===============  ===============
Figure (trial, placement parasitics, SS, ps)  Flow tree        Trial, M5        Trial, M6/M7
                                                               estimate         estimate
============================================  ===============  ===============  ===============
Top registers, min / mean / max               615 / 750 / 864  640 / 660 / 690  572 / 589 / 621
Slice clock pins                              417 to 447       343 to 345       293 to 295
Slice flops, mean                             738              650              600
Skew over every flop of ``clk``               249              77               73
Latest flop (insertion)                       864              690              636
============================================  ===============  ===============  ===============

Skew is met by the trial. The insertion cap needs every slice pin by
about 253 ps, since the slice's own tree takes 270 to 342 ps, and the
fastest trunk in low-Vt cells reached 293 ps with clock wires estimated on
M6 and M7. Routing the top's clock on M6 and M7 alone, and the slice's own
insertion, are the levers left.

4. Detailed routing
===================

Detailed routing of the clean global route started on seven threads beside
the slice's ECO route on eight. Its first pass ended with 31,632
violations after about 40 min, against 16,172 in the first pass of the
slice (R09), and the second pass stood at 22,531 at 60%. After 1 h 35 min
the kernel ended the router for lack of memory (signal 9, 21.6 GB peak),
while the slice's sign-off run and a trial of CI ran beside it, so no routed
database of this top exists. The RTL then changed (R13), so the route was
not started again on this placement.

5. Balance step in the flow
===========================

The trial balance step of section 3 replaced ``clock_balance.tcl``, the
top's clock nets were limited to M6 and M7 (``MIN_CLK_ROUTING_LAYER``),
and the tree was estimated on those layers (a top clock-wire file since removed).
The tree stage then ran on the top placed on the RTL of R13 with the slice
views of its ECO round (R14). At SS with placement parasitics:

==========================================  =========================
Figure (tree stage, SS)                     Value
==========================================  =========================
Slice clock pins                            294.4 to 296.0 ps
Top registers                               581.9 to 631.1 ps (mean
                                            602.2)
Slice flops                                 564.2 to 637.4 ps (mean
                                            600.8)
Skew over every flop of ``clk``             73.2 ps
Latest flop (insertion)                     637.4 ps
Registers relinked to a near leaf           120
Evening buffers                             235
Setup WNS after repair, flow SDC            -167.7 ps
                                            (``u_slice7/scan_en``)
Hold endpoints before repair                4,793
Hold buffers inserted                       8,527 (hold met with the
                                            10 ps margin)
==========================================  =========================

Skew now meets its target. The insertion cap is missed by 42 ps, as the
trial showed. The hold buffers rose from 384 to 8,527. The worst hold miss
before repair was on a scan input (``u_ring/snapshot[125]/SI``, -85.3 ps),
but the share of scan inputs among the 4,793 endpoints was not counted,
nor was the fast corner's skew read.

Global routing of that tree stage stopped on the stage's overflow limit:
30 rounds left an overflow of 351 in the router's final table, 192 on M6
and 158 on M7, although its congestion report named only two gcells of
the emitter with an overflow of 1 each. Held to M6 and M7, every leaf
net of the clock climbs to those layers from its registers, and only the
slice trunk gains from them. The clock's layers went back to the
platform's M4 to M7, with the estimate on M5, and the tree stage and
global routing were run again (section 6).

6. Balance step with the clock on M4 to M7
==========================================

With the clock on the platform's layers and estimated on M5, the tree
stage on the same placement gave the figures below (SS, placement
parasitics).

==========================================  ==================  ==================
Figure (tree stage, SS)                     M6 and M7 only      M4 to M7, M5
                                                                estimate
==========================================  ==================  ==================
Slice clock pins (ps)                       294.4 to 296.0      342.2 to 344.6
Top registers (ps)                          581.9 to 631.1      628.7 to 678.7
Slice flops (ps)                            564.2 to 637.4      612.0 to 686.0
Skew over every flop of ``clk`` (ps)        73.2                74.0
Latest flop (ps)                            637.4               686.0
Registers relinked, evening buffers         120, 235            123, 345
Hold endpoints before repair                4,793               5,647
Hold buffers inserted                       8,527               11,680
Setup WNS after repair, flow SDC (ps)       -167.7              -166.1
==========================================  ==================  ==================

The balance aligns the register tree with the slice flops at SS only. A
probe of the tree stage's database at both corners (placement parasitics,
clock wires on M5) shows them apart by about 45 ps at FF, the slice flops
late, since the trunk scales from SS to FF by 0.75, the slices' own trees
by 0.65 and the register tree by 0.63. Every path from a top register
into a slice then needs hold delay at FF.

==========================================  ==============  ==============
Mean clock arrival (ps)                     SS              FF
==========================================  ==============  ==============
Top registers of ``clk`` (25 ps bins)       625 to 700      375 to 475
Gated top registers                         653.8           430.5
Slice clock pins                            345.9           258.1
Slice flops (pin plus the view's mid        651.5           456.8
clock tree path)
==========================================  ==============  ==============

Global routing of this tree stage ended with no overflow in its tenth
round (287 overflowing gcells were reported after five), with 1,775 mm of
wire against 1,984 mm on the RTL of c195033, in 9 min 20 s of routing.

A detailed route of it was started on seven threads to compare its first
pass with section 4, and was stopped before that pass ended. At 60% of
the first pass it stood at 22,792 violations after 19 min 45 s, against
23,295 after 22 min 23 s at the same point in section 4.

7. Not done
===========

Detailed routing, the GDS, the routed views' timing, the bump feed points,
the top's sign-off run and its own checks, on either RTL. The tree must
also be aligned at FF, not only at SS. The scan chains
of the top are not reordered by leaf after the tree.
