============================================================
R25: designed top clock structure at global routing
============================================================

The designed clock structure of R23 had been judged on placement
parasitics only. Its one global route (R23, without repair) spread the
top's registers to 768 ps at SS with the cause not found. This run takes
it through the tree stage on the frozen RTL's placement with the new grid
and the routed slice views of R24, then through a short global route
(ten congestion rounds) and reads the clock on global-route parasitics,
register by register.

1. Tree stage
=============

The tree stage took 679 s (1.9 GB). Its figures on placement parasitics
match R23, given below.

======================================  ==================
Figure, placement estimate              This run
======================================  ==================
Slice clock pins, SS (ps)               271.8 to 277.3
Top registers, SS (ps)                  505.5 to 573.5
Slice clock pins, FF (ps)               221.3 to 225.6
Top registers, FF (ps)                  347.5 to 405.1
Setup WNS after repair, flow SDC (ps)   -13.6 (one endpoint)
Hold buffers inserted                   3,728
======================================  ==================

2. Global route
===============

After ten rounds the global router left a total overflow of 794 (M2 244,
M4 310, M6 231), all of it horizontal and nearly all in the strip between
x = 500 and 550 um, over the emitter. The clock nets named in the
congestion entries most often are the trunk net ``clock_trunk_10_net`` and
the leaves of region 4, whose 1,824 registers sit in the same place. The
tree stage of R19 (the builder's register tree) routed with no overflow on
the previous placement.

The clock figures on global-route parasitics are given below.

======================================  ==================
Figure, global route, SS                This run
======================================  ==================
Slice clock pins (ps)                   315.9 to 411.2
Slice clock pin slew (ps)               194.7 to 397.1
Top registers (ps)                      545.3 to 763.4
Mean of the top registers (ps)          657.8
Insertion with the slice view (ps)      763.4
Skew with the slice view (ps)           243.4
Register clock pin slew, worst (ps)     53.4
======================================  ==================

3. Causes
=========

The 200 latest registers hang below two roots: 124 below the feed of the
index unit's stage A gate and 76 below region 4. The latest register
(``u_index_unit/a_high[1][52]``) is reached as follows.

* A chain of 15 ``BUFx4f`` delay cells ahead of the gate feed, added to
  align the gate's registers with the slice flops, takes the clock from
  84.0 to 332.1 ps.
* The gate's root (``clock_gate_root_5``, ``BUFx12f`` at x = 460 um) drives
  nine branch buffers spread from x = 460 to 660 um over one net of
  581 um of wire (244 um on M4, 124 um on M5, 136 um on M6, 78 um on M7).
  Its farthest branch comes 292.9 ps after the root, at 68.3 ps of slew.
  The placement estimate had taken that net as a Steiner tree of its pin
  positions.

The slice clock pins come late for another reason. The last trunk stage to
``u_slice6/clk`` (``clock_trunk_16`` at x = 809 um, 5 um above the pin)
was routed with 59.3 um of M2 and 2.3 um of M3, although the tree's
nets are held to M4 and above, and every slice pin then takes its 26.1 fF
through a resistive wire at 195 to 397 ps of slew.

4. Decision
===========

The structure needs repeaters on every root net longer than one trunk
stage, region and gate trees that do not cross the strip's centre, and a
check of the slice pin nets' layers, then another global route. That does
not fit in this session together with a routed top, so the base revision
is rebuilt with the tree stage of R19 (the builder's register tree, the
SLVT slice trunk of commit 5216ef7 and the evening), which routed without
overflow. The designed structure stays in the history at commit 3e4860e.
Review finding C1 stays open.

5. Not checked
==============

The global route of this run was stopped after ten rounds, so its
overflow is not the 30-round figure. No repair, detailed route or
extraction ran on this structure. The M2 segment of the slice pin net was
not traced to the router's layer assignment.
