=====================================
Embayment-SGE top-level floorplan
=====================================

.. sectnum::

Outline
=======

The top level ``sge_top`` is a rectangle of about 3.5:1. The eight hardened
slices stand in one row along the south edge, each above its own bank port,
and the top's own logic fills a strip along the north edge. A narrow gap
under the slices holds the bank port buffers. The slices use M1 to M6, so the
top's horizontal wires run only in the strip, and the top crosses a slice
only on M7, which is vertical. M8 and M9 carry power only.

The die follows from the slice outline in the slice LEF, so it moves with
the slice. The flow computes it in ``flow/sge_top/outline.tcl`` from the
inputs below, and every figure in this document is for the current slice
outline of 110.592 x 185.76 um.

=============================  ============  ==========================================
Item                           Value         Derivation
=============================  ============  ==========================================
Slice outline                  110.592 x     slice LEF
                               185.76 um
Slice pitch                    115.776 um    slice width plus 5 um, rounded up to a
                                             0.432 um step
Channel between slices         5.184 um      pitch less slice width (limit 10 um)
Side margin                    1.296 um      three 0.432 um steps, clear of the core
                                             edge at 0.54 um
South gap                      4.32 um       16 rows
North strip                    75 um         section `North strip`_
Die width                      923.616 um    2 x 1.296 + 7 x 115.776 + 110.592
                                             rounded up to a site
Die height                     265.14 um     4.32 + 185.76 + 75, rounded up to a row
Aspect ratio                   3.48:1
Core                           die less      rows on the 0.27 um grid
                               0.54 um
=============================  ============  ==========================================

Slice row
=========

The slices are placed by ``flow/sge_top/slices.tcl``, which finds them by
master and name. ``u_slice0`` is at the west end and ``u_slice7`` at the east
end, so the vid order and the bank order run west to east and slice k stands
over bank k. Every copy is R0, since the slice is hardened once and its pins
and supply straps must meet the top's tracks in the same way in every copy.

Slice origins lie on a 0.432 um step in x, the least common multiple of the
site width (0.054 um) and the M3 and M5 pitches (0.036 and 0.048 um), so each
slice pin falls on a top track. The origins are given below.

=========  ===============  ===========
Slice      x (um)           y (um)
=========  ===============  ===========
u_slice0   1.296            4.32
u_slice1   117.072          4.32
u_slice2   232.848          4.32
u_slice3   348.624          4.32
u_slice4   464.400          4.32
u_slice5   580.176          4.32
u_slice6   695.952          4.32
u_slice7   811.728          4.32
=========  ===============  ===========

Rows are cut 2.7 um to each side of a slice and 1.08 um above and below it.
The cut clears the channels (5.184 um) completely, so no cell is placed between the
slices and the channels carry only wires.

North strip
===========

The strip height is set by the top's horizontal wiring. The long wires alone
are counted from the slice ports at the busiest cut, the centre of the die
between ``u_slice3`` and ``u_slice4``, in the table below.

=============================================  =======  =========================================
Wires                                          Count    Reason for crossing
=============================================  =======  =========================================
Distribution bus (valid, vid, 8 x 30 address)  256      broadcast to all eight slices
Store broadcast (2 valid, 2 x 30 address)      62       from the north-east corner to every slice
Release and transfer (``rel_*``, ``xfer``)     10       broadcast
Private signals of four slices, less the       4 x 162  grants, reports, returns, landings and
read data that stays in its lane column                 status to the centre units
Total                                          976
=============================================  =======  =========================================

These 976 wires would fit in a strip of about 45 um, but the top's own logic
adds its wiring to theirs. It came out at 45,000 cells after synthesis, three
times the planned 15,000, and the emitter, allocator and output crossbar sit
across the centre. A trial placement with a 50 um strip had 2,034 nets across
the centre line.

M2, M4 and M6 give the strip 62 horizontal tracks per um, which the flow
derates by 25% for pin access and supply straps to 46.5. Keeping their use at
the centre to 60% leaves 27.9 tracks per um for 2,034 nets, so the rows must
be 73 um high, and the strip is 75 um, of which 73.44 um (272 rows) hold
cells. The two strips were placed from one netlist and compared after two
rounds of global routing, as listed below.

=======================================  ===========  ===========
Figure                                   50 um strip  75 um strip
=======================================  ===========  ===========
Nets across the centre line              2,034        1,283
Global-route overflow (track segments)   129,963      19,328
Routed wire length (mm)                  1.63         1.56
Functional worst setup slack, slow       -440 ps      -160 ps
=======================================  ===========  ===========

The die keeps the ratio of about 3.5:1 that the specification asks for
(3.48:1, section `Outline`_), although the slice and the top's own logic both
came out larger than their first estimates.

The strip's cells are placed at a density of 0.40. At 0.55 the centre
units packed to 54% of each 25 um bin and global routing kept 7,979
overflows on M2, M4 and M6 between x = 500 and 575 um, on the nets of every
unit there. Spreading the emitter alone raised the overflow, so the density
is lowered everywhere. At 0.40 global routing ended clean after 30 rounds,
at the cost of longer broadcasts from the centre (run r11).

Strip regions
=============

The strip's logic is placed by what its registers read and drive within one
cycle. The connections were counted on the synthesized netlist of the frozen
RTL, with the slices as black boxes, by tracing each register's input and
output through logic to the slice pins. Of the top's 7,543 flops, 2,027 reach
a slice pin in the same cycle. They fall into the four kinds below.

=====================  =====  ==================================================  ===========================
Kind                   Flops  Registers                                           Placement
=====================  =====  ==================================================  ===========================
Read all eight slices  130    allocator row registers (``row_ins_*``,             rows at the midpoint of the
                              ``row_head_*``, ``row_pick_*``, ``row_stop``)       end slices, the rest free
                              and the emitter's ``hold_any`` and
                              ``rd_complete``
Read one slice         880    the top's slice report registers (``ret_*``,        ``pick_before`` with the
                              ``rd_*``, ``arr_credit``, ``freed``, ``stat_*``),   rows, the rest free
                              the emitter's mark registers, ``pick_before``
Drive one slice        688    the allocator's grant registers (6 per slice)       grant registers over their
                              and the crossbar's land registers (80 per slice)    slice, land registers free
Drive all eight        329    distribution and store capture registers, the       store capture in the
slices                        emitter's release and transfer registers,           north-east corner, the
                              ``slice_reset_n``                                   rest free
=====================  =====  ==================================================  ===========================

The units' own connections are listed below, summed over the eight slice
copies. The emitter and the output crossbar share 640 nets, and the top's
slice report registers feed them through 384 and 264 more, so no fence may
come between the three.

=====================  ======  ==================  ==========  ==================================
Unit                   Cells   Slice pins          Port pins   Placement
=====================  ======  ==================  ==========  ==================================
``u_emit``             21,691  824                 266         free, ``gv`` and skid registers in
                                                               their own tile
``u_index_unit``       7,870   8                   258         credits and vid counts in the
                                                               admission tile, the rest free
``u_issue_alloc``      6,205   136 reports,        0           row registers in the report capture
                               48 grants                       tile, grant registers over their
                                                               slices, the rest free
``u_out_xbar``         5,734   640                 0           free
``u_ring``             2,418   8                   98          free, by its west pins
report registers       1,606   680                 0           free
``u_cmd_queue``        1,033   0                   68          free
``u_dist_xbar``        523     2,048               0           free
``u_store_sort``       126     496                 62          north-east corner
=====================  ======  ==================  ==========  ==================================

Global placement keeps every cell that is not a member out of every region,
inclusive or not, so a region at the centre is a wall that the emitter, the
output crossbar and the slice report registers must go round. Fencing whole
units there failed twice in run r22. Three boxes that spanned 103 um of the
centre split the emitter to x = 200 to 701 um (-1,081.5 ps), and a fence
around all the centre units pushed the report registers that were not
members out of it, ``ret_lane_hit`` as far as x = 48 um (-2,123.5 ps). Only
the registers that gather from every slice or every lane in one cycle are
therefore fenced, together with the logic that feeds only them, in small
tiles. Everything else is left to timing-driven placement.

Report capture
--------------

A slice pin at offset p lies at x = 1.296 + 115.776 k + p in slice k, so
the point equally far from the pins of ``u_slice0`` and ``u_slice7`` is
x = 406.512 + p, 405.2 um (3.5 slice pitches) from each, whatever p is. The
allocator's report pins (``ins_*``, ``rf_*``, ``fifo_stop``, ``mk_valid``,
``stat_refusal``) lie at p = 94.716 to 109.020 um with a mean of 97.456 um,
so the capture is centred on x = 504.0 um. Every row register reads all
eight slices through the rotation select, so the frozen RTL leaves no
better place for it. The placed slice drives ``mk_valid`` 391.6 ps after
the edge at SS, and the row register needs it by 1,112 ps, which leaves
about 720 ps for 405 um of buffered wire and the select. In the placement
of r19 the row registers lay at x = 296 to 365 um, 553 to 622 um from the
report pins of ``u_slice7``, and missed by 125.3 ps.

The tile holds the 128 row registers, the 8 ``pick_before`` registers and
the 688 logic cells that feed only them (the rotation select and the pick
qualifier), found by tracing back from the row registers' inputs. It is
24 um wide and takes the lowest 80 rows (21.6 um), nearest the slice pins,
and its cells fill 31% of it, below the placement density of 0.40, which
global placement enforces inside a region as well. The allocator's counts,
requests and wavefront follow the rows. A cycle more on the capture would
let the rows sit at their slices, at a cost of 1.5% of the uniform
throughput in the model (6.734 to 6.631 elements per cycle, seeds 1 to 20,
run r22) and 1.7% on the bench (7.085 to 6.961 over seeds 1 to 20, r17),
under the specification's 7.0, so the capture keeps its single cycle.

Admission counters
------------------

The index unit's arrival credits, ``freed_pending``, ``vids_in_flight`` and
``vids_waiting`` (138 flops) gather the credit and free reports of every
slice and the slice counts of every lane in one cycle. In r20 they split
between x = 255 and 627 um, so that the AND of all ``freed_pending``
counters crossed the strip twice. They and the 1,201 logic cells that feed
only them sit in a tile 20 um wide and 120 rows (32.4 um) tall, in the top
corner just west of the output registers, under the command pins. The rest
of the index unit, its lane datapath included, is free.

Output registers, lane columns and corners
------------------------------------------

The ``gv`` register and its skid buffer (530 flops) keep their tile, 30 um
wide under the centre pins. ``gv_ready`` is their load enable and leaves
them only 706 ps after its 470 ps budget. Spread over the lane columns, that
fan-out missed by 148 ps at the slow corner, and ``gv_data`` instead runs
from the tile to its lane pins within its own output budget.

The grant registers of each slice (6 flops) drive only that slice and sit
in a tile 20 um wide over its grant pins, in the lowest 40 rows, so the wire
across the strip starts from the allocator's ``granted_*`` registers. The
tile of ``u_slice3`` would overlap the output registers, so its grant
registers are free. The store capture registers of ``u_store_sort`` (62
flops) and the buffers of the 62 store ports that are read keep to the
north-east corner, 20 um wide and the height of the strip, so that both
the east store pins and the north-east pins of the late change reach them
in the same distance. The ring, the reset synchronizers and the test
control are free and follow their west pins.

The regions are listed below. Buffers and clock gates join none, since
timing-driven placement removes and re-creates buffers. The regions bound
global placement only and are removed before detailed placement.

======================  =================  ================  ================================  ======
Region                  x (um)             y (um)            Members                           Filled
======================  =================  ================  ================================  ======
``south_gap``           0.54 to 923.08     0.54 to 3.24      536 bank port buffers             2%
(exclusive)
``store_capture``       903.08 to 923.08   191.16 to 264.60  62 flops, 62 port buffers         2%
``output_registers``    446.81 to 476.81   191.16 to 264.60  530 flops                         8%
``report_capture``      491.96 to 515.96   191.16 to 212.76  136 flops, 688 logic cells        31%
``admission``           424.81 to 444.81   232.20 to 264.60  138 flops, 1,201 logic cells      31%
``grant_column`` k      grant pins +/- 10  191.16 to 201.96  6 flops of slice k (k other       1%
                                                             than 3)
======================  =================  ================  ================================  ======

The plan was placed once (run r22, third placement) from the floorplan of
r19 and read far worse than the placement of r19 without it, as listed
below (functional SDC, SS, estimate from placement). The row registers sat
at x = 493 to 507 um and the index counters at x = 426 to 444 um as
planned, but the allocator's counts drifted to x = 509 to 726 um, away from
their rows, and the emitter, the crossbar and the command queue spread over
x = 70 to 727 um. Every placement of r22 also held the ``scan_en`` buffer
and net through global placement, and that change was not separated from
the regions. The plan is therefore not yet fit for the flow.

==================================  =========  ==========
Figure                              r19        r22
==================================  =========  ==========
Setup WNS (ps)                      -125.3     -1,088.7
Setup TNS (ns)                      -1.51      -606.8
Violating endpoints                 47         2,407
Allocator report capture (ps)       -125.3     -87.8
Allocator count and wait loop (ps)  met        -567.7
Landing stage (ps)                  -26.0      -1,009.7
``vids_in_flight`` (ps)             -64.9      met by over 300
``gv_data`` and its registers (ps)  -36.7      -513.4
Command queue (ps)                  -15.5      -247.5
==================================  =========  ==========

South gap
=========

The slices stand 4.32 um above the south edge. After the row cut, ten rows
(0.54 to 3.24 um) remain under the slices. They are an exclusive region that
holds only the 536 bank port buffers, so no strip logic spreads into them and
no top wire has to cross a slice to reach it. Each bank pin stands directly
below the slice pin that it feeds, so its wire is a vertical M5 stub of about
4 um.

The bank and store port buffers are inserted by ``flow/sge_top/regions.tcl``
before global placement, ahead of the flow's own port buffering, so that they
can join their regions. Timing-driven placement removes every buffer before
it starts, so these are held with ``dont_touch`` until global placement ends
and then released for repair. The flow buffers the other ports itself.

Pins
====

Every pin is placed by ``flow/sge_top/pins.tcl``, by port name and edge.
Horizontal edges use M5 and the side edges M4. Within a lane group the pins
are on every eighth M5 track (0.384 um), in the centre group on every fourth
(0.192 um) and on the side edges on every fifth M4 track (0.24 um). The order
and position of each group, for the core and bank teams, is given below.
Coordinates are pin centres from the die's south-west corner.

======  ==========================================  ====================  ========================
Edge    Group, in order west to east or south to      Position (um)         Rule
        north
======  ==========================================  ====================  ========================
South   bank k: ``bank_req_valid``,                 x 50.076 + 115.776k   under the slice's own
        ``bank_req_ready``, ``bank_req_addr``       to 64.524 + 115.776k  pin
        [32k to 32k+31], ``bank_rsp_valid``,
        ``bank_rsp_data`` [32k to 32k+31]
North   lane l: ``idx_data`` [32l to 32l+31],       x 44.316 + 115.776l   centred over slice l
        ``gv_mask`` [l], ``gv_data`` [32l to        to 68.892 + 115.776l
        32l+31]
North   ``cmd_data`` [0 to 95], ``cmd_valid``,      x 443.004 to 461.628  west of ``clk``
        ``cmd_ready``
North   ``clk``                                     x 461.820             centre track of the die
North   ``rst_n``, ``idx_valid``, ``idx_ready``,    x 462.012 to 462.780  east of ``clk``
        ``gv_valid``, ``gv_ready``
North   kept free for the late change's 66 store    x 897.504 to 923.616  no pin
        pins
East    ``st_valid`` [0], ``st_addr`` [0 to 31],    y 219.804 to 235.404  centred on the strip
        ``st_valid`` [1], ``st_addr`` [32 to 63]
West    ``ring_clk``, ``ring_rst_n``,               y 210.924 to 244.284  centred on the strip
        ``ring_in_valid``, ``ring_in_data`` [0 to
        47], ``ring_out_valid``, ``ring_out_data``
        [0 to 47], ``scan_en``, ``test_mode``,
        ``scan_in`` [0 to 18], ``scan_out`` [0 to
        18]
======  ==========================================  ====================  ========================

The bank group follows the slice's own south-edge pin plan, so its span is
that of the slice's pins. The side-edge pins all lie beside the strip,
because no horizontal top wire may cross a slice.

Power grid
==========

The grid is built by ``flow/sge_top/pdn.tcl``. The rails and the M5 and M6
straps feed the rows of the strip and the south gap. M7 straps cross the
whole die, the slices included, and drop onto each slice's M6 supply pins. M8
and M9 form a mesh over the whole die, and the M9 straps are the supply pins,
fed at the bumps. The layers are listed below. Each entry is a VDD and VSS
pair, VSS first unless stated, and offsets count from the core edge to the
centre of the first strap.

=====  ======  =======  =======  ======  ============================================
Layer  Width   Spacing  Pitch    Offset  Use
       (um)    (um)     (um)     (um)
=====  ======  =======  =======  ======  ============================================
M1     0.018            0.54     0       rails, with the rows
M2     0.018            0.54     0       rails, with the rows
M5     0.12    0.072    5.4      0.3     strip and south gap
M6     0.288   0.096    10.8     1.6     strip and south gap
M6     0.288   0.096             190.9   a single pair for the strip's first rows
M7     0.544   0.32     9.648    7.38    whole die, a pair on each slice's centre
M7     0.544   2.048    115.776  54.756  VDD first, brackets the slice's centre pair
M8     2.0     1.125    6.25     2.585   whole die, VDD first
M9     2.0     1.125    6.25     2.585   whole die, VDD first, supply pins
=====  ======  =======  =======  ======  ============================================

The M7 pitch is a twelfth of the slice pitch, so every slice is joined in the
same places. The centre of slice k lies at 56.592 + 115.776k um, with a VSS
strap 0.432 um west of it and a VDD strap 0.432 um east, and the bracket pair
adds a VDD strap 1.296 um west and a VSS strap 1.296 um east. The extra M6
pair feeds the strip's first rows above the slices, which hold the slice port
buffers and the clock trunk's slice taps. In r16 those rows drew up to
9.8 uA/um2, against 0.88 uA/um2 over the strip as a whole.

The V6 arrays between M6 and M7, in the strip and on the slices, use a cut
pitch of 0.078 um (4 by 7 cuts, 46 nm apart against the 45 nm rule), and the
V8 arrays between M8 and M9 a cut pitch of 0.114 um (17 by 18 cuts), because
the tool's default arrays break the spacing rules. The V7 arrays keep the
default (26 by 7 cuts). The platform gives M8 and M9 no resistance, so
``layer_rc.tcl`` sets the extraction rules' values (8.4e-3 and 8.9e-3) before
the flow's own drop analysis.

Supply feed
-----------

VDD bumps stand on a 50 um grid from (25, 25) um and VSS bumps on the same
grid shifted by 25 um in x and y, 90 of each, with 16 um pads. The M8 and M9
pitch of 6.25 um divides the bump pitch, so every VSS pad covers three VSS
straps (at its centre and 6.25 um to each side) and every VDD pad two VDD
straps (3.125 um to each side). ``scripts/bump_sources.tcl`` (``make bumps``)
makes each covered strap one feed point at the pad's centre height, 270 for
VSS and 180 for VDD. With the r16 grid a pad covered one or two straps.

Drop estimate
-------------

Of the 3% static drop that the specification allows, 2.0% is the top's and
1.0% the slice's, which gives the top 14.0 mV a rail at 0.7 V. The currents
below come from the power of the r16 sign-off run at its typical corner, with
the slice at its own figure of r18. The r16 run read 455.91 mW in all, with
each slice at the 51.673 mW of r14.

========================  ======  ===========  ============================
Load                      Power   Current      Density
                          (mW)    (mA a rail)  (uA/um2)
========================  ======  ===========  ============================
One slice (r18)           52.93   75.6         3.68 over its outline
Top's own cells (r16)     42.5    60.7         0.88 over the strip, 9.8 at
                                               most in its first rows
Block                     466.0   665.7
========================  ======  ===========  ============================

The resistances are the kit's, as the sign-off analysis applies them, and are
listed below. The platform's ``setRC.tcl`` gives M6 and M7 per micron of a
minimum-width wire, and the vias per cut. M8 and M9 are missing there and are
taken from the platform's extraction rules (``rcx_patterns.rules``). A square
is the figure per micron times the minimum width. The analysis applies
0.401 ohm a square to M8 and M9 as well, above the extraction rules, and the
estimate uses the analysis's values.

=====  ==========================  ===========  ===========
Layer  Kit figure                  Per square   Analysis
                                   (ohm)        (ohm)
=====  ==========================  ===========  ===========
M6     11.86 ohm/um at 0.032 um    0.380        0.380
M7     12.53 ohm/um at 0.032 um    0.401        0.401
M8     8.45 ohm/um at 0.040 um     0.338        0.401
M9     8.89 ohm/um at 0.040 um     0.356        0.401
V6     8.2 ohm a cut                            8.2 a cut
V7     8.2 ohm a cut                            8.2 a cut
V8     6.3 ohm a cut                            6.3 a cut
=====  ==========================  ===========  ===========

The analysis represents each slice by one node joined to the middle of each
of its 35 M6 supply pins of a net. In r16 the whole current of ``u_slice5``
left through those points, 1.4 to 2.9 mA each, and ran 4.3 um along the
0.288 um pin to the nearest M7 strap and through six V6 cuts. A slice's
current therefore enters the top's grid on the slice's centre line. The mesh
acts as a sheet of Rs = 0.401 x 6.25 / 2.0 = 1.253 ohm a square for each rail
(2.165 for the r16 grid). The drop of a rail is estimated in the four parts
listed below.

=====================  ==========================================================
Part                   Path and model
=====================  ==========================================================
A, slice join          M6 from a pin's middle to the two nearest straps of its
                       net, each through its V6 array and along M7 to the mean
                       M8 crossing (a sixth of the M8 pitch), the two in
                       parallel, then the 35 pins in parallel
B, mesh transport      the slice's current of q = 0.407 mA for every micron of
                       its 185.76 um height, carried sideways by M8 to the two
                       nearest bump columns of the rail at d1 and d2 from the
                       centre line, which drops q x Rs x d1 x d2 / (d1 + d2)
C, bump spreading      the current Ib of one bump of the nearer column (d1),
                       up to q x 50 um x (1 - d1 / 50 um), spreading from its
                       feed points into the mesh, which drops
                       Rs x Ib / (2 pi) x ln(50 um / (2 pi a)) for a feed of
                       effective radius a (2.8 um for two VDD straps, 4.3 um
                       for three VSS straps, 1.7 um for one r16 strap)
D, strip rows          rails, M5 and M6 from the densest strip rows to the M7
                       straps, as wires loaded along their length
=====================  ==========================================================

The worst point of a slice is A + B + C, and that of the strip above it
B + C + D. The parts are given below for the worst case, ``u_slice3`` on VDD,
whose centre line lies 21.1 and 28.9 um from the VDD columns at 425 and
375 um, at a slice power of 52.93 mW.

==================  ==============================================  ======  ======
Part                Terms of the new grid                           r16     New
                                                                    grid    grid
                                                                    (mV)    (mV)
==================  ==============================================  ======  ======
A, slice join       M6 0.570 and 1.710 ohm, V6 0.293 ohm, M7        10.1    2.2
                    0.768 ohm, 1.027 ohm a pin, 0.029 ohm in all
B, mesh transport   q x Rs x 12.19 um                               10.8    6.2
C, bump spreading   Ib of 11.8 mA from two feed points              6.2     2.5
D, strip rows       M5 fed from both ends over 5.1 um, M6 between   4.2     1.3
                    M7 straps 9.648 um apart
Slice, A + B + C                                                    27.1    10.9
Strip, B + C + D                                                    21.2    10.0
==================  ==============================================  ======  ======

The new grid is estimated at 10.9 mV (1.56%) at its worst point, which leaves
3.1 mV (0.44%) of the top's share. At the slice power of r16 (51.673 mW) the
same estimate gives 26.4 mV for the r16 grid, where the analysis read
19.1 mV, so it errs high. It adds the worst of each part although they do not
coincide, and it spreads a slice's current evenly over its height, whereas
the shared node lets the current favour the pins nearest the bumps.

Analysis on the r16 layout
--------------------------

The new grid was also checked by a static analysis outside the flow, on the
r16 top's globally routed database (the placement of the routed top, without
fill) with its grid removed and rebuilt by the present ``pdn.tcl``. It was fed at the points that ``scripts/bump_sources.tcl`` finds
on that database, with the instance power of the r16 sign-off run and the
resistances above. The same analysis of the r16 grid reproduced the r16
sign-off figures exactly. The worst drops are given below. They are
estimates for the old top, since the rebuilt top has its own placement and
power. The worst point is ``u_slice3`` on VDD, the case that the estimate
found worst, at 8.82 mV against the estimate's 10.9 mV.

=========================  ======================  ======================  ======================
Point                      r16 grid, slices at     New grid, slices at     New grid, slices at
                           51.673 mW               51.673 mW               52.93 mW
=========================  ======================  ======================  ======================
VSS, worst                 19.13 mV (2.73%),       6.64 mV (0.95%),        6.80 mV (0.97%),
                           ``u_slice5``            ``u_slice1``            ``u_slice1``
VDD, worst                 16.63 mV (2.38%),       8.62 mV (1.23%),        8.82 mV (1.26%),
                           ``u_slice5``            ``u_slice3``            ``u_slice3``
Strip worst, VSS and VDD   10.64 and 12.65 mV      6.21 and 7.85 mV        6.26 and 7.88 mV
=========================  ======================  ======================  ======================

The new arrays and the 2.0 um M8 and M9 straps have not been through drc or
lvs, and no top has been routed with the M7 pitch of 9.648 um or the extra M6
pair. ``signoff/sge_top_bumps.toml`` still holds the feed points of the r16
grid and must be written again by ``make bumps`` from the rebuilt top.

Routing
=======

Signals route on M2 to M7, and only M7 crosses the slices. The global
router derates each layer's capacity as listed below, ahead of global
routing only. M2 is kept for the cells' pin access, and the upper layers
are derated lightly because the strip's long wires need them. With the
platform's flat 0.25, the ``dist_*`` nets that run along the strip's lowest
rows were pushed over the slices, where no horizontal layer is open.

=====  ==========  ==========================================
Layer  Derate      Use
=====  ==========  ==========================================
M2     0.50        pin access, short horizontal wires
M3     0.25        short vertical wires
M4     0.10        horizontal strip wires, clock
M5     0.10        vertical wires, clock
M6     0.10        horizontal strip wires
M7     0.10        vertical wires, the only layer over a slice
=====  ==========  ==========================================

The top is placed against the placed slice's timing views, whose clock
carries the planned 280 ps insertion as ideal latency. Its clock tree and
routing are built against the globally routed slice's views, whose clock
pin carries the slice's built tree, and its ECO round repairs the finished
top against the views of the routed slice after the slice's own ECO
round, which the sign-off also reads.

Checks
======

``scripts/check_floorplan.tcl`` holds a placed database of either level to
the targets below, with that level's ``config.mk``, and fails on any miss or
on anything that it cannot read.

==========================  =====================================  =========================================
Target                      Slice                                  Top
==========================  =====================================  =========================================
Routing layers              ``MAX_ROUTING_LAYER`` M6, no pin or    ``MAX_ROUTING_LAYER`` M7, no pin or
                            signal wire above                      signal wire above
Utilization (cells, taps    46% to 54% at placement, before the    reported only, since the strip is sized
and macros over the core)   clock tree (52% routed)                by its wires
Macros                      6 SRAMs, west column MY, east column   8 slices, R0, x on the 0.432 um step,
                            R0, y on the 2.16 um step              y on the row grid
Keep-outs                   no row or cell within the row halo     no row or cell within the row halo
                            (2 by 2 um) of an SRAM                 (2.7 by 1.08 um) of a slice
Channels                                                           ``u_slice0`` to ``u_slice7`` west to
                                                                   east in one row, channels at most 10 um
Pin edges                   ``bank_*`` south, all others north     ``bank_*`` south under their slice,
                                                                   lanes north over their slice,
                                                                   ``cmd_*``, ``clk``, ``rst_n`` north,
                                                                   ``st_*`` east, ring and test west,
                                                                   north-east stretch free
Scan chains                 each chain from ``scan_in`` [i] to     each chain from ``scan_in`` [i] to
                            ``scan_out`` [i], every scan flop on   ``scan_out`` [i] through the slices or
                            one chain                              the top's flops, every scan flop on one
                                                                   chain, none ending on a synchronizer's
                                                                   first stage
==========================  =====================================  =========================================

The slice band lies below the routed target of 52% because the clock tree,
hold buffers and repair add 2 to 6 points after placement.
