==============================================
R04: slice placed with the RTL of f05e37b
==============================================

The slice was taken from a clean checkout of commit 279f37b (RTL of
f05e37b, with the two-tag free of r03) through ``make slice-place`` as CI
runs it, and reported with ``make slice-report``. Stage times on four
threads with the machine shared: synthesis 276 s, floorplan 127 s, global
placement 1,210 s, resize and detailed placement 198 s.

::

    slow   setup_wns_ps     -60.7  setup_tns_ps      -615.7  hold_wns_ps      -8.0
    fast   setup_wns_ps     114.5  setup_tns_ps         0.0  hold_wns_ps     -10.8
    cells 50813  flops 9906  cell_area_um2 7568.7  tap_area_um2 78.9
    macro_area_um2 1498.1  core_area_um2 20211.4  utilization_pct 45.3

The worst path is no longer the hazard loop of r02 but the grant to the bank
request. The registered grant parity selects the head of one of the sixteen
lane FIFOs, and its one flop drives about 300 mux selects through a chain of
six buffers that takes 700 ps before any logic::

    grant_parity_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                 62.9
    _937_/Y (INVx4_ASAP7_75t_R)                       fanout 37   188.0
    u_lane_fifos/place7344/Y ... place7331/Y          six buffers  893.0
    u_bank_port/bank_req_addr[29]$_DFF_P_/D                       1178.5
    slack (VIOLATED)                                               -60.7

=====================================  ===========  ============  =========
Placement                              WNS (ps)     TNS (ns)      Cells
=====================================  ===========  ============  =========
r02, before the two-tag free           -14.1        -0.104        49,544
r04, RTL of f05e37b                    -60.7        -0.616        50,813
=====================================  ===========  ============  =========

The slack is 1.7 ps past the 59 ps (5% of the period) allowed at this stage.
The fix that follows from the path is in the RTL: decode the grant into one
registered select per lane and parity (sixteen flops, each with a fan-out
of about twenty) in the cycle the grant is sampled, so that the head
selection starts from local registers. It was not made in this run.

The floorplan and scan check passed on this database (utilization 45.3%,
six macros in place, 532 north and 67 south pins, two stitched chains of
4,953 scan flops), and so did ``signoff run --early`` (placement,
exceptions, constrained and sdc). Not checked: hold before the clock tree
and anything after placement.
