=======================================
R02: slice placed at 1.176 ns
=======================================

The slice flow (``make slice-place``, four threads) took the full slice
through synthesis at the slow corner, scan-flop swap, the floorplan of the
slice floorplan document, global and detailed placement. The report below is
``flow/common/report_timing.tcl`` on ``3_place.odb`` with placement
parasitics, 5% derate and 35 ps setup uncertainty, ideal clocks. The netlist
had ``REFETCH_DEPTH`` 8 and the refetch flag, but not yet the two-tag free
of r03.

::

    slow   setup_wns_ps     -14.1  setup_tns_ps      -104.2  hold_wns_ps      -8.6
    fast   setup_wns_ps     150.2  setup_tns_ps         0.0  hold_wns_ps     -11.0
    cells 49544  flops 9906  cell_area_um2 7447.7  tap_area_um2 78.9
    macro_area_um2 1498.1  core_area_um2 20211.4  utilization_pct 44.7

The worst paths are the single-cycle hazard loop of the specification, from
the row-select register of the bucket table through the eight-tag compare to
the marked flops. The last 300 ps of the worst path are three buffers that
fan the hit out to the marked flops of the bucket::

    u_bucket_table/row_select[7]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)     88.7
    ...
    u_bucket_table/place5654/Y (BUFx2_ASAP7_75t_R)                     822.8
    u_bucket_table/place5653/Y (BUFx3_ASAP7_75t_R)                     932.8
    u_bucket_table/place5652/Y (BUFx3_ASAP7_75t_R)                    1053.9
    u_bucket_table/marked_flops[0][15]$_SDFF_PN0_/D                   1126.1
    slack (VIOLATED)                                                   -14.1

The slack is within the 59 ps (5% of the period) that this stage allows. The
path history of the slice placements is given below.

=======================================  ==========  ============  ===========
Placement                                WNS (ps)    TNS (ns)      Cells
=======================================  ==========  ============  ===========
First RTL, 86 x 155 um outline           -162.5      -590.3        51,674
Reset registered, insert and pick        -14.1       -0.104        49,544
stages split, 104.76 x 196.02 um
=======================================  ==========  ============  ===========

The first placement also showed 63% utilization at synthesis in the plan's
86 x 155 um outline, so the outline was recomputed from the netlist (slice
floorplan document) to 104.76 x 196.02 um, which gives 44.7% at placement
and is expected near 52% once the tree, hold buffers and repair are in.

Not checked here: hold is from ideal clocks and means little before the
tree, the fast-corner hold misses (-11 ps) are left to the tree and hold
repair, and no routing was done.
