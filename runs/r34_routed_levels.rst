=====================================================================
R34: slice closed by threshold-voltage swaps; top routed and reworked
=====================================================================

The RTL of record is commit 777d3bb (R33). R34 closes the slice's last
setup paths on its routed wires, routes the top in detail against the
routed slice's views, and runs the top's ECO round and both levels'
sign-off.

1. Slice: swaps on the routed wires
===================================

R33's slice missed setup by 2.7 ps at SS on two register-to-register paths
of the bucket table's store pick (``valid_flops`` to ``mk_vid`` and
``mk_lane``), after an ECO round whose repair, on estimated wires, had read
+21.3 ps. A second round on the routed result had stopped in the resizer
(RSZ-0074), so the slice's round now ends with threshold-voltage swaps
(``flow/common/vt_swap.tcl``): after the round's route and extraction, each
path under 10 ps of setup slack at SS has its cell of largest stage delay
swapped for its faster twin (RVT to LVT, LVT to SLVT), a pass at a time. A
twin must have the same outline and pin shapes, so the wires and the SPEF
stay true. Cells on clock nets, with under 15 ps of hold slack, or in the
ports' combinational cones (2,977 cells) are left, so the slice's timing
views for the top do not change.

On R33's routed round the swaps took ten cells in one pass and read setup
+19.3 ps at SS, hold +5.4 ps at FF unchanged. The three timing views and
the LEF written afterwards were byte-identical to R33's, so the top's tree
and global route (run on them meanwhile) stood.

Three faults of the script were found on the way:

==========================================  ==========================================  ==========================================
Seen                                        Cause                                       Mend
==========================================  ==========================================  ==========================================
the timer crashed (signal 11) on the        a timing query frees the search's path      the pins of every path are read before
second path of the swap loop                objects                                     any other query
the slice's sign-off failed routing         the round wrote its database after          the swaps go into a copy of the database
(17,500 M2 minimum-area and 7,850 corner-   extraction, which re-encodes the wires and  written before extraction, read afresh,
spacing violations), lvs (three shapes      drops the router's patches: a DEF of a      as the round's last step; its DEF differed
missing from the GDS) and drc, while its    routed slice after extraction differed      from the original only in the four
slack passed                                from the original in 1.9 million lines      swapped masters
the worst-slack figures read -537.5 ps      the timer's incremental worst-slack         every delay is invalidated after the swaps
after 88 swaps in three passes, while the   figures went stale
path report read +11.1 ps
==========================================  ==========================================  ==========================================

The round with the mended script was run again from the routed slice
(section 3).

2. Top: tree, global and detailed route
=======================================

The top of R33 had been given its tree and global route on the globally
routed slice's views (``TOP_VIEWS=grt``). A rebuild with ``make`` reads the
views of the routed slice after its ECO round, so the tree stage ran again
on them (426 s), then the global-route stage (1,941 s, no overflow; setup
-95.3 ps after repair on the flow SDC, which also times the test ports at
the functional period). Detailed routing ran on twelve threads in
1 h 7 min 31 s and peaked at 24.5 GB:

==========  ===========
DRT pass    Violations
==========  ===========
0           31,904
1           8,295
2           7,171
3           337
4           19
5           3
6           0
==========  ===========

The routed top holds 1,561.2 mm of wire and 1,012,801 vias. The finish
stage took 710 s.

3. Slice: round again, and its sign-off
=======================================

The slice's round ran again with the mended script (1,249 s): the same
130 cells and 24 resizes, clean in three passes, setup -2.7 ps at SS before
the swaps and +19.3 ps after the same ten, hold +5.4 ps at FF. Its views
were again byte-identical to R33's, so the top's tree, global route and
detailed route stood.

==============================  ==============================================
Check                           Result
==============================  ==============================================
Flat timing, six modes and      pass; func: setup +19.3 / +148.1 / +198.7 ps,
corners                         hold +24.9 / +15.6 / +5.4 ps at SS / TT / FF;
                                shift: hold +32.7 / +19.9 / +7.0 ps
Scan shift                      both chains flush
SLVT share                      1,645 of 63,430 cells (2.6%)
Routed utilization              52.8%, every signal net routed
Sign-off                        21 groups pass, among them routing, drc, lvs,
                                electrical, clocks, equiv and rtl; slack
                                passes with the setup row removed from the
                                pending list (setup +19.26 ps, hold +5.4 ps)
Open                            bench, coverage, mutants, gatesim, power, ir
                                and record, all on the workload run's
                                throughput miss or the figures of R24
==============================  ==============================================

4. Top: ECO round
=================

The top's ECO round (``make top-eco``) ran for the first time on a top of
the RTL of record, on the flow SDC, which leaves ``scan_en`` free and
times the test ports at the functional period:

==========================  =============  =============  ================
Point                       Setup, SS      Hold, FF       Slew violations
==========================  =============  =============  ================
routed top, before          -186.0 ps      -98.4 ps       526
after repair (estimated)    -39.9 ps       +5.0 ps        60
==========================  =============  =============  ================

The worst hold paths before the round were the bank responses
(``bank_rsp_data``, ``bank_rsp_valid``, ``bank_req_ready``) into the
slices, -93 to -98 ps at FF. Repair inserted 408 buffers for slew, 3,919
hold buffers and the rest for setup: 6,432 cells added and 304 resized.
The wires of 4,846 nets were removed, and 11,278 nets were left to route.

The detailed route stopped in its third pass with DRT-1231 on
``u_emit/track_vid[0][18]/D``, a pin of a net the round had not touched;
the round stripped that net and routed again. The second route went
35,913 / 3,239 / 2,410 / 1,308 and then stayed at 1,277 violations from the
fourth to the 64th pass (432 end-of-line keep-out, 423 shorts, 215 metal
spacing, 105 cut spacing, 96 end-of-line spacing, 6 cut shorts), most of
them in the strip's centre (x 300 to 600 um, y 150 to 250 um) on the
emitter's and output crossbar's nets and the supply rails. The round
stops on any violation left, so it wrote no result, and no top after an
ECO round exists. The slice's round of R33 had met the same: a route
after a DRT-1231 retry with violations that no later pass touched.

The top's sign-off did not run, since it judges the result of the ECO
round.
