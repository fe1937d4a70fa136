================================================================
R28: the emitter's landed bitmap fenced into columns (not taken)
================================================================

The frozen RTL's top needs more horizontal tracks at the strip's centre
than the strip has (R26, design review C8): at placement 2,907 nets cross
the line x = 525 um, 1,647 of them inside the emitter. This run tests the
fix that needs no RTL change: placing the emitter's landed bitmap in an
order that keeps its one-hot lines short. It ran beside the detailed route
of R29 on three threads, from the floorplan of R26 (commit b0809c9 with
``runs/r28_bitmap_columns.patch``).

1. Which nets cross
===================

``scripts/strip_crossings.tcl`` counts the nets whose pins lie on both
sides of each cut line. On the placement of R26 (``3_place``) the count
peaks at the emitter:

==========  =====  ========  =========  ===========  ================
Cut (um)    All    Emitter   sge_top    Crossbar     Index unit
==========  =====  ========  =========  ===========  ================
475         1,891  554       834        386          61
500         2,591  1,354     696        426          61
525         2,907  1,647     721        423          71
550         2,470  1,355     677        317          75
575         2,381  1,345     719        169          103
600         1,657  695       756        61           97
==========  =====  ========  =========  ===========  ================

A second count, which takes a slice's pins at the slice's centre, finds
3,038 signal nets across x = 525 um. Tracing each to the flops before and
after it (up to eight gates each way, an analysis run not kept), 1,468 end
at ``u_emit/landed``; 881 start at the mark stage (``mark_stage_vid``,
``_lane``, ``_valid``) and 464 at the landing stage (``landing_stage_low``
401, ``landing_stage_high`` 385, some at both), and 1,235 of the nets that
end at the bitmap start at one of the two. The
bitmap holds 128 rows of 8 lanes (``ROWS`` is the top's 128 waiting
vectors), row = 16 x high + low, and its flops spread over x = 475 to
625 um.

2. The trial
============

Each landed flop's high index was found by connectivity (synthesis
flattens the bitmap's names), and the flops were fenced into 8 columns of
6 um, one per high index, side by side from x = 506 um over the strip's
height. Because global placement keeps every non-member out of a region
(R22), each column also took every emitter cell whose fan-out up to the
next flops reaches that column's flops alone: 7,646 cells, 159 um2 per
column, 43% of its area. The ``scan_en`` buffer stopped the timing-driven
placer's repair as in R22 (``[CRITICAL RSZ-2008] buffering pin
input1728/Y: wire step options empty``), so it was held through global
placement as there.

Global placement took about 25 min on three threads, and the crossings of
the resized placement (``3_4``) were:

==========  =====================  =====================
Cut (um)    R26, all (emitter)     Trial, all (emitter)
==========  =====================  =====================
475         1,891 (554)            1,618 (371)
500         2,591 (1,354)          1,534 (452)
525         2,907 (1,647)          2,623 (1,583)
550         2,470 (1,355)          3,934 (2,899)
575         2,381 (1,345)          1,747 (771)
==========  =====================  =====================

Inside the columns the count barely fell, and at their east edge it rose
to 3,934. The trial was stopped there; its timing and global route were
not read.

3. Cause
========

``runs/r28_bitmap_partition.tcl`` groups the bitmap's flops by one index
and joins to each group the emitter cells that feed that group alone, as
the regions did, then counts the nets. On the synthesized netlist of R26:

==========  =========  ==================  ===============  ==============
Grouping    Members    Nets reaching two   Nets reaching    Nets between
                       groups or more      both halves      groups and rest
==========  =========  ==================  ===============  ==============
High (8)    8,670      1,237               1,123            3,312
Low (16)    8,413      1,328               1,242            3,433
Lane (8)    8,437      1,395               1,373            3,467
==========  =========  ==================  ===============  ==============

Whichever index orders the columns, about 1,100 to 1,400 nets of the
synthesized netlist run across the array, although the RTL's own one-hot
lines that span the high groups (the low one-hots of the marks, the
landing ports and admission, and the lane and mask lines) number about 300;
and about 3,300 more join the array to the rest of the emitter, which the
regions pushed to both sides. None of the three orders narrows the
crossing. The emitter's bisection is a property of its netlist: the way
on is an RTL restructure of the bitmap's set, clear and read logic that
keeps each row group's terms inside the group (design review C8), or a
route that converges at the present demand (R29).
