=================================
Embayment-SGE integration guide
=================================

.. sectnum::

Design
======

Embayment-SGE is the scatter-gather engine of one DSP core. It is delivered
as the hardened level ``sge_top``, with a die of 923.616 x 265.14 um. Eight
copies of the hardened partition ``sge_slice`` (110.592 x 185.76 um,
``u_slice0`` to ``u_slice7`` from west to east) stand in a row along the
south edge, each above the pins of its own bank, and the top's own logic
fills a 75 um strip along the north edge. The slices use M1 to M6. The top
routes signals up to M7 and crosses the slices on M7 only, and M8 and M9
carry power. What is seen at the ports and registers is defined in the
interface document, and the floorplans in the slice and top-level floorplan
documents.

The block has two revisions. The base revision takes the store addresses on
the east edge. The late-change revision moves the store-address pins to the
north edge and gives the command, index, gathered-vector and store links
590 ps. It is built by an ECO on the routed base, which keeps the slices,
the clock tree and the outline (implementation plan, section Late change).
The ECO stage that builds it (``make top-eco-late``) has not yet run on a
routed base of the RTL of record.

The block is not signed off. The RTL of record is commit 5a00ca6 (r36): the
RTL frozen at commit 756fd6a with the emitter's landed bitmap as eight group
modules, the three mends of r33 (bank retries, stores after a transfer, the
ring reset), the two of r35 and the one of r36 (head reports of the refetch
queue dropped at random while a refused element waits, no mark by the
second store of a pair on a transferred vector). The slice of record is
the routed slice of r36 after its ECO round. The top of record is the
routed top of r39, which holds that slice and has not been through its
ECO round; the top's column gives it, timed flat with that slice. The
figures marked as estimates rest on the register files' typical-only model
(section `Register-file figures`_).

============================================  ============  ================  ==================
Figure                                        Limit         Slice (r36)       Top (r39, before
                                                                              its ECO round)
============================================  ============  ================  ==================
Setup slack, worst, SS                        met           +6.2 ps           -664.6 ps (flat)
Hold slack, worst, FF                         met           +6.0 ps           -124.5 ps (flat)
Static drop (estimate)                        slice 1.0%,   not measured      not measured
                                              top 2.0%      (workload fails)  (workload fails)
Power at TT on the bench workload (estimate)  none          not measured      not measured
Clock insertion and skew, SS                  595 ps,       (slice alone)     766.6 ps, 212.5 ps
                                              100 ps
Sign-off run                                  SIGNOFF PASS  SIGNOFF OPEN      SIGNOFF FAIL
                                                            (clocks, record,  (timing, slew,
                                                            workload)         clocks, workload)
============================================  ============  ================  ==================

Clocks and modes
================

The block has two clocks, which are asynchronous to each other. Each
crossing between them passes a two-flop synchronizer or a handshake whose
data is held until the synchronized request is seen. The clocks are given
below.

============  ===================  ===========  ===========
Clock         Pin                  ``func``     ``shift``
                                   period (ps)  period (ps)
============  ===================  ===========  ===========
``clk``       north, x 461.820 um  1,176        10,000
``ring_clk``  west                 10,000       10,000
============  ===================  ===========  ===========

Both modes use 35 ps of setup and 10 ps of hold uncertainty and derate every
cell and net delay by 5% early and late. The functional mode (``func``)
holds ``scan_en`` and ``test_mode`` at 0. The scan shift mode (``shift``)
holds both at 1 and runs both clocks at 100 MHz. The late-change revision
has its own mode files (``sge_top_eco_func.sdc`` and
``sge_top_eco_shift.sdc``), which change only the port budgets of section
`Port budgets`_.

The clock must reach every flop and register-file clock pin of both levels
at most 595 ps after the ``clk`` pin, with at most 100 ps of skew, at every
corner. The late-change revision must keep both figures within 10 ps of the
base at SS, TT and FF. The implementation plan (section Clocking) gives
240 ps of the 595 ps to the trunk from the ``clk`` pin to the slice clock
pins, 280 ps to the tree inside a slice and 75 ps to routing and
extraction.

The slice clock pin, as the top sees it in the routed timing view of r24,
is given below. The arrivals run from the slice clock pin to the slice's
sinks, over both clock edges, with no driving cell.

======  ===============  =========  =========
Corner  Pin capacitance  Earliest   Latest
        (fF)             sink (ps)  sink (ps)
======  ===============  =========  =========
SS      26.1             204.1      290.0
TT      26.4             163.3      239.5
FF      27.0             142.3      214.1
======  ===============  =========  =========

The slice's clock check gives 60.7 ps of skew at SS, 53.2 ps at TT and
50.4 ps at FF (r24). On the routed top of r16 with the slice of r14, the
latest sink came 879.9, 724.9 and 641.4 ps after the ``clk`` pin at SS, TT
and FF, with 299.2, 266.4 and 258.2 ps of skew. A designed structure
(r23) reached 763.4 ps and 243.4 ps of skew at SS on global-route
parasitics (r25) and was not taken. The SLVT slice trunk with the
builder's register tree on the frozen RTL reaches the slice pins at 286.7
to 288.8 ps and the latest top register at 525.6 ps at SS on placement
estimates (r26); it has not been routed.

Resets
======

Both resets are asynchronous and active low, and each is synchronized inside
the block to the clock of the logic that it resets. Their minimum lengths, the
cycles in which the ports are held quiet and their effect on the registers are
defined in the interface document, section Resets.

The constraints bound each reset's arrival to one period of its clock
(1,176 ps and 10,000 ps), without clock latency, because the source is off
the block. The release is not checked for hold, since the synchronizer's
second stage absorbs it.

Port budgets
============

A budget is the delay spent outside the block. It is counted from the mean
arrival of the port's clock at the block's registers (``at_mean_arrival``),
not from the ``clk`` pin. All minimum delays are 0 ps. Inputs are driven
by ``BUFx4_ASAP7_75t_R`` and the clocks by ``BUFx8_ASAP7_75t_R``, and each
output carries 5 fF. The budgets of both revisions are given below.

=============  ===========================================  ====  ============  ============  =========
Interface      Ports                                        Dir   Base,         Late change,  ``shift``
                                                                  ``func``      ``func``      (ps)
                                                                  (ps)          (ps)
=============  ===========================================  ====  ============  ============  =========
Core inputs    ``cmd_valid``, ``cmd_data``, ``idx_valid``,  in    470           590           4,000
               ``idx_data``, ``gv_ready``
Core outputs   ``cmd_ready``, ``idx_ready``, ``gv_valid``,  out   470           590           4,000
               ``gv_data``, ``gv_mask``
Store          ``st_valid``, ``st_addr``                    in    530           590           4,000
Bank inputs    ``bank_req_ready``, ``bank_rsp_valid``,      in    410           410           4,000
               ``bank_rsp_data``
Bank outputs   ``bank_req_valid``, ``bank_req_addr``        out   410           410           4,000
Ring inputs    ``ring_in_valid``, ``ring_in_data``          in    4,000 on      4,000 on      4,000
                                                                  ``ring_clk``  ``ring_clk``
Ring outputs   ``ring_out_valid``, ``ring_out_data``        out   4,000 on      4,000 on      4,000
                                                                  ``ring_clk``  ``ring_clk``
Scan chains    ``scan_in``, ``scan_out``                    both  not timed     not timed     4,000
Test controls  ``scan_en``, ``test_mode``                   in    held at 0     held at 0     held at 1
=============  ===========================================  ====  ============  ============  =========

In ``shift``, chains 0 to 17 shift on ``clk`` and chain 18 on ``ring_clk``.
Each port goes straight to or from a register, and each ready output comes
from one. The one exception is ``gv_ready``, which is the load enable of the
``gv`` register and its skid buffer (530 flops) and is therefore the
tightest input. The sign-off run also holds each port register near the mean
arrival, within 58.8 ps at SS.

Pins
====

The top pins are placed by ``flow/sge_top/pins.tcl``, by port name and edge,
on M5 on the north and south edges and on M4 on the east and west edges.
Positions are pin centres from the die's south-west corner. The groups of
the base revision are given below, in order from west to east or from south
to north.

=====  ================================================  ====================  =========
Edge   Group, in order                                   Position (um)         Step (um)
=====  ================================================  ====================  =========
South  bank k: ``bank_req_addr`` [32k] and [32k+1],      x 50.076 + 115.776k   under the
       ``bank_req_valid``, ``bank_req_addr`` [32k+2 to   to 64.524 + 115.776k  slice's
       32k+31], ``bank_req_ready``, ``bank_rsp_valid``,                        own pins
       ``bank_rsp_data`` [32k to 32k+31]
North  lane l: ``idx_data`` [32l to 32l+31],             x 44.316 + 115.776l   0.384
       ``gv_mask`` [l], ``gv_data`` [32l to 32l+31]      to 68.892 + 115.776l
North  ``cmd_data`` [0 to 95], ``cmd_valid``,            x 443.004 to 461.628  0.192
       ``cmd_ready``
North  ``clk``                                           x 461.820
North  ``rst_n``, ``idx_valid``, ``idx_ready``,          x 462.012 to 462.780  0.192
       ``gv_valid``, ``gv_ready``
North  reserved for the late change, no pin              x 897.504 to 923.616
East   ``st_valid`` [0], ``st_addr`` [0 to 31],          y 219.804 to 235.404  0.24
       ``st_valid`` [1], ``st_addr`` [32 to 63]
West   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,  y 210.924 to 244.284  0.24
       ``ring_in_data`` [0 to 47], ``ring_out_valid``,
       ``ring_out_data`` [0 to 47], ``scan_en``,
       ``test_mode``, ``scan_in`` [0 to 18],
       ``scan_out`` [0 to 18]
=====  ================================================  ====================  =========

Each bank pin stands directly under the slice pin that it feeds. The two low
address bits of each bank have no slice pin and take the two tracks west of
``bank_req_valid``. The slice's own bank pins skip its M5 supply straps, so
their step is not uniform. In the slice of r24 they run from x 49.164 to
63.228 um of its south edge, its ``clk`` pin stands alone at x 55.308 um of
its north edge, and its other 531 signal pins are spread over the rest of
the north edge.

The late-change revision keeps every other pin and moves the 66 store pins
to the reserved stretch of the north edge on M5. They are planned in the
east edge's order, one 0.384 um step apart.

Some bits of the interface carry nothing, as listed below.

===================================  ==========================================
Bits                                 State
===================================  ==========================================
``bank_req_addr`` [32k] and [32k+1]  tied to 0, since requests are word-aligned
``st_addr`` [0], [1], [32] and [33]  not read, since stores are checked by word
``cmd_data`` [34 to 63]              not read (reserved descriptor field)
===================================  ==========================================

The pin order for the core and bank teams is written by ``make pin-order``
from the routed databases into ``doc/pins/`` (``sge_slice.csv``,
``sge_top_base.csv`` and ``sge_top_eco_late.csv``), one line a port with
its direction, edge, order on that edge, layer and centre. No pin order
file has been written yet. The top's files wait for the rebuilt top and the
late-change database.

Supply
======

The top's supply pins are its M9 straps, VDD and VSS, 2.0 um wide at a
6.25 um pitch over the whole die. The M8 straps below them have the same
width and pitch. M7 straps cross the whole die, the slices included, and
drop onto each slice's supply pins. Those are the slice's M6 straps,
0.288 um wide, one VDD and one VSS every 5.4 um over its core height, 35 of
each net.

The supply is planned from bumps above the die, as given below.

===  ===========================  ====  ========  ====================
Net  Bump centres                 Pads  Pad (um)  Feed points
===  ===========================  ====  ========  ====================
VDD  50 um grid from (25, 25) um  90    16        180, two M9 straps
                                                  under each pad
VSS  50 um grid from (50, 50) um  90    16        270, three M9 straps
                                                  under each pad
===  ===========================  ====  ========  ====================

Each M9 strap that a pad covers becomes one feed point at the pad's centre
height. ``make bumps`` writes the feed points into
``signoff/sge_top_bumps.toml`` from the routed top. The file now in the
repository was written from the top of r16, whose straps gave 165 feed
points of each net, so it must be written again from the rebuilt top.

The specification's 3% of static drop is shared out as 2.0% to the top and
1.0% to a slice, because the two drops add. The grid now in the top's flow
was analysed on the layout of r16 only, at 0.97% on VSS and 1.26% on VDD
(estimate). No top has been routed or checked by drc or lvs with it.

Register-file figures
=====================

Each slice holds four ``fakeregfile_64x64`` (tags) and two
``fakeregfile_128x64`` (data). The kit gives them one typical view (0.7 V,
25 C), which every corner reads. It gives 218 ps from read clock to read
data, 50 ps of setup and of hold on every input and 25 fF on each clock pin.
The slice's constraints therefore derate the register files by 10% early
and late, in place of the 5% of every other cell.

Any figure that rests on this view is an estimate. These are the slice's
timing on paths to and from the register files at every corner, the power
and static drop of both levels in section `Design`_, and the register
files' share of the slice power, 35.29 mW of the 54.16 mW (r24). The slice's
power analysis adds the specification's 1.0 mW for each 64x64 and 1.5 mW for
each 128x64 to the view's own power.

Listed misses
=============

Every miss that the sign-off command judges is a row of ``signoff/pending``,
with its figure and the run that measured it, and the README's table of
targets gives the measured figures. Those that concern integration are the
following:

- The throughput with 2% conflicting elements is under the specification's
  7.0 elements per cycle on every seed of the bench workload (performance
  document, section Bench workload).
- The slice of r36 misses clock slew at TT on 6 pins of its free-order
  slots (71.6 ps against 60 ps). It lies on no port path, so the timing
  views do not carry it.
- The slice's landing (``land_*``) and bank inputs are constrained 100 ps
  before the slice's mean clock arrival, because the top clocks the
  slices' registers about 170 ps after its own mean at FF.
- The top of record (r39) has not been through its ECO round and misses
  setup and hold by far (section `Design`_).
- The ``gv`` link misses the late change's 590 ps in the what-if report on
  the placement of r31 (captures by 53.3 ps, ``gv_data`` outputs by
  127.3 ps, ideal clock), which is left to the late change's ECO.
- The late-change revision's ECO stage has no routed base after an ECO
  round to run on, so ``eco-checks``, ``pin-order`` and ``handoff`` fail on
  the missing database.

Rebuilding the views
====================

The views are rebuilt from a clean checkout by the targets below. Nothing
under ``build/`` is committed.

=========================  ===========================  ======================================================
View                       Command                      Output
=========================  ===========================  ======================================================
Routed slice               ``make slice-eco``           ``build/flow/sge_slice/results/asap7/sge_slice/eco/``
Slice views for the top    ``make slice-abstract-eco``  ``build/flow/sge_slice/abstract_eco/``
Routed top, base revision  ``make top-finish``          ``build/flow/sge_top/results/asap7/sge_top/base/``
Routed top, late change    none yet                     ``build/flow/sge_top/results/asap7/sge_top/eco_late/``
Hand-off views             ``make handoff``             ``build/handoff/``
Pin order                  ``make pin-order``           ``doc/pins/``
Bump feed points           ``make bumps``               ``signoff/sge_top_bumps.toml``
Sign-off                   ``make signoff``             ``build/signoff/``
=========================  ===========================  ======================================================

``make handoff`` writes the files below for the slice (``sge_slice``) and
for each top revision (``sge_top_base`` and ``sge_top_eco_late``), 33 in
all. It fails when any of them is missing or empty, and its last line is
``HANDOFF_ALL`` with the verdict.

========================  ==========================================================
File                      Contents
========================  ==========================================================
``NAME.gds``              the flow's stream of the routed database
``NAME.lef``              abstract, each obstruction widened to the whole outline
``NAME.v``                final netlist, without taps, fill and decaps
``NAME_SS.lib``, TT, FF   timing model of each corner, written without driving cells
``NAME_SS.spef``, TT, FF  extracted parasitics
``NAME_func.sdc``, shift  constraints of each mode, written at SS
========================  ==========================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The top's views are built on the slice views of
the same run. While the late-change database does not exist, ``make handoff
HANDOFF_REVISIONS=base`` writes the slice and the base revision alone.
