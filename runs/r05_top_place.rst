==============================
R05: top level to placement
==============================

The top was synthesized with the eight slices as black-box macros from the
slice abstract and taken through the top floorplan (833.76 x 240.30 um die,
slices in a row along the south edge with 5.184 um channels, 50 um north
strip, bank port buffers in the south gap) and placement.

One run reached detailed placement, on the RTL with the 256-row landed
bitmap and the first slice outline. ``flow/common/report_timing.tcl`` gave::

    slow   setup_wns_ps    -928.2  setup_tns_ps  -1284899.8  hold_wns_ps     -82.8
    fast   setup_wns_ps    -162.9  setup_tns_ps     -7831.3  hold_wns_ps    -115.0
    cells 67975  flops 7869  cell_area_um2 9166.2  tap_area_um2 104.4
    macro_area_um2 147656.9  core_area_um2 199193.7  utilization_pct 78.8

The utilization figure counts the slices as macros. The later runs, with the
128-row bitmap (44,995 cells at synthesis, just under the sign-off size bar
of 45,000) and the current slice outline, stopped in detailed placement with
``[ERROR DPL-0400] Detailed improvement internal error: Unable to assign
single height cell to segment`` and then in global placement, while the
south-gap region and the port buffers were being changed.

The -928 ps run was not diagnosed path by path, so its cause is not known
from the reports. The top has therefore not met the stage target of about
5% of the period, and the top's placement remains open.

Addendum: placement with the 75 um strip
========================================

With the north strip grown to 75 um (commit a3375d6, 878.472 x 275.40 um die
with the earlier slice outline), the routability mode off and the gv and skid
registers held in a centre region, the top placed to completion. Functional
timing at SS, read with ``constraints/sge_top_func.sdc`` and estimated wires::

    MODE func WNS -160.4 ps TNS -7115.8 ps
    VIOLATING u_emit 11 u_issue_alloc 120

The worst path is the emitter's head pointer (``head_base[1]`` to
``head_base[0]``, 17 levels), then the allocator's wavefront into
``row_rf_column`` (-95 to -112 ps). Global routing on the 50 um strip had
overflowed (129,963 against 19,328 on the 75 um strip).
