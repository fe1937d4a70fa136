=====================================================================
R39: the routed top of the RTL of record, its flat timing and sign-off
=====================================================================

R39 rebuilt both levels from committed files into an empty build folder
(the results of R38 were gone with its machine), on the RTL of record,
commit 5a00ca6, with the flow of commit 00941c8 (checkout 51c0c85, whose
changes since are to documents only), and took the routed top to the
end of its checks: flat timing at every mode and corner, the project's
own checks, and the top's whole sign-off with the views of the finished
slice. The runs repeat R38's at the same thread counts: every stage
figure below that R38 also reached is equal to R38's.

1. Slice
========

``make slice-eco``, beside the top's placement, tree and global route:

====================  ==========  ===============================================
Stage                 Time        Result
====================  ==========  ===============================================
synthesis             159 s
floorplan             49 s
global placement      524 s
placement             101 s
tree                  157 s
global route          1,206 s
detailed route        2,834 s     clean after 8 passes, as R36 and R38
finish                209 s
ECO round             1,762 s     +15.3 ps at SS after one swap, +6.0 ps at FF,
                                  1 slew violation
====================  ==========  ===============================================

The times are longer than R38's because the top ran beside every stage.
The slice's whole sign-off (``signoff run signoff/sge_slice.toml``,
1,178 s, beside the top's global route) gave SIGNOFF OPEN with 21 groups
passing, as in R36 and R38: bench, coverage, mutants, gatesim, power and
ir are open on the workload run's throughput miss (6.969 elements per
cycle), clocks on the clock slew of 71.6 ps at TT on six pins, record on
the figures moved against R24's. In the bench group on the RTL and in
the gatesim group on the synthesized and the final netlist, from each of
its four start states, ``bank_phase`` (after ``backpressure``),
``store_after_transfer`` (after ``hazard``) and ``ring_reset_copies``
(after ``reset_ring``) pass; ``workload`` is the only run that fails.

2. Top to detailed route
========================

The top's synthesis, floorplan and placement (``make top-place``, on the
placed slice's views) ran beside the slice's tree and global route and
ended 40 minutes after the start; then ``make top-finish TOP_VIEWS=grt``:

====================  ==========  ===============================================
Stage                 Time        Result
====================  ==========  ===============================================
placement repair                  5,480 slew violations, 11,865 buffers in 5,423
                                  nets, 2,100 cells resized
tree                  1,109 s     setup repair to -518.1 ps (4,445 endpoints),
                                  2,388 hold buffers to +10.0 ps
global route          8,341 s     overflow 0; setup -730.8 ps at SS (total
                                  -1,069 ns), hold -204.2 ps
====================  ==========  ===============================================

Every figure is R38's; R38's record, section 2, reads the worst paths of
these stages by unit.

3. Top: detailed route and finish
=================================

The detailed route ran on twelve threads from the global-route stage's
database, with the machine to itself, and ended clean after eight passes
(50,498 / 10,131 / 7,459 / 394 / 26 / 13 / 13 / 0 violations, as R38) in
1 h 46 min, 6,604 s with the fill steps, at a peak of 25.3 GB. The routed
top holds 2,985.7 mm of wire and 1,500,759 vias, as R38's. The finish stage (fill, extraction,
final report and the GDS merge with the eight slice GDS) took 803 s. The
layout picture drawn from this GDS by the script of ``make picture-top``
is byte-identical to the one drawn from R38's.

4. Flat timing
==============

``scripts/flat_timing.tcl`` on the routed top of this run
(``TOP_NETLIST`` and ``TOP_SPEF`` of the base results) with the routed
slice's netlist and parasitics in each of the eight places, one mode and
corner a session, every net annotated:

=======  =======  ==============================  ==============================
Mode     Corner   Setup WNS, failing endpoints    Hold WNS, failing endpoints
=======  =======  ==============================  ==============================
func     SS       -664.6 ps, 4,603                -84.4 ps, 51
func     TT       -536.9 ps, 1,722                -86.7 ps, 242
func     FF       -444.0 ps, 57                   -124.5 ps, 594
shift    SS       +4,158.7 ps                     -45.1 ps, 13
shift    TT       +4,520.0 ps                     -52.8 ps, 46
shift    FF       +4,757.4 ps                     -68.8 ps, 173
=======  =======  ==============================  ==============================

Each session took 491 to 645 s. Four of them (func at TT, shift at SS,
FF and TT) were first started beside the sign-off run and killed for
memory, and ran again once it had passed its peak; the figures are from
those second runs.

At SS the worst paths are those that R38's record reads by unit at the
global-route stage. At FF the worst setup path runs from the merged
reset register ``slice_reset_n[0]`` (synthesis merges the top's reset
register with the eight slice reset registers) into ``arr_credit[6]``
(-444.0 ps), and the index unit's clock-gate enables follow at -115.0 ps;
the worst hold paths run from the index unit's skid and admit registers
into the distribution and output crossbars, many of them into scan
inputs (-124.5 ps).

5. Own checks on the routed top
===============================

Run on the base results of this run, after the sign-off:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``clock_tree_check.tcl``   fail at every corner: latest ``clk`` sink 766.6,
                           650.9 and 601.3 ps at SS, TT and FF against 595
                           ps, skew 212.5, 215.7 and 229.6 ps against 100 ps
                           (93,107 sinks, the latest inside ``u_slice4``);
                           ``ring_clk`` 286.8 ps, skew 106.4 ps at SS
``check_routed.tcl``       pass, 8 checks: all 77,584 signal nets routed,
                           the seven channels 5.184 um
``check_vt_share.py``      pass: top 2,493 of 76,221 cells SLVT (3.3%), with
                           its slices 18,325 of 630,973 (2.9%)
``scan_shift_sim.sh``      pass: all 19 chains of the top shift correctly
=========================  ==================================================

6. Sign-off
===========

The top's whole sign-off (``signoff run signoff/sge_top.toml -D
variant=base``, with the views of the slice after its ECO round) first
ran beside the flat timing and was killed for memory after 9 minutes; in
that run the crossings group found one crossing with no entry, the
core's reset register into the ring's reset synchronizer, which commit
f617e6e lists (the group alone then passed 7 of 7). The whole run was
started again on that configuration, with the flat timing held back
until its peak had passed, and ended after 3,609 s with SIGNOFF FAIL:

=============  ==========  ===================================================
Group          Result      Misses
=============  ==========  ===================================================
lock, size,    pass        drc on 503 of the die's 2,511 windows (3,584 s), no
design,                    judged marker; lvs 7 of 7; routing 6 of 6
structure,
placement,
equiv, grid,
crossings,
macros,
parasitics,
corners,
exceptions,
constrained,
sdc, rtl,
lvs, routing,
drc
bench          open        ``workload`` at 6.969 elements per cycle; the
                           other 15 runs pass, ``bank_phase``,
                           ``store_after_transfer`` and ``ring_reset_copies``
                           among them
coverage,      open        need every bench run to pass
mutants
gatesim        fail        22 of 24: ``workload`` on the synthesized and the
                           final netlist, from every start state; the three
                           cases above pass on both netlists
power, ir      error       take their activity from the workload run, which
                           fails
slack          fail        19 of 30: setup -664.6 ps at SS, -536.9 ps at TT,
                           -444.0 ps at FF; hold -84.4, -86.7 and -124.5 ps;
                           output setup -259.4 ps at SS (``gv_data``, 71 of
                           564) and -31.2 ps at TT
electrical     open        661 pins over 0.32 ns at SS, 222 at TT, 205 at
                           FF; worst 1.798 ns on the merged reset register's
                           net into ``arr_credit[6]``
clocks         open        port skew 104.9, 117.0 and 127.0 ps at SS, TT and
                           FF against 58.8 ps; clock slew 189.3 ps at TT
levels         open        the slice's own run is OPEN
goals          error       no ``bench_elements_per_cycle`` figure while the
                           workload run fails
record         open        no row for the top in ``runs/signoff.csv``
=============  ==========  ===================================================

The run read the pending list as it stood at its start, written for R38.
Gatesim, power, ir, goals and the output-setup items of slack had no row
there, so they failed; each is a listed miss now, with the figures of
this run. A run of those groups alone on the new list (``--only
gatesim,power,ir,goals,slack``, SIGNOFF PARTIAL by its nature) then gave
gatesim, power, ir and slack OPEN on the listed rows, and goals still
ERROR: with the workload run failing no ``bench_elements_per_cycle`` is
measured, and the tool does not take the listed row for that item (in a
partial run ``die_area_um2`` is not measured either). frozen, antenna,
rebuilt and faults did not apply.

7. Left open
============

- Timing of the top. The flat figures above and R38's reading of the
  worst paths by unit set the next step: the register tree (port skew,
  clock slew), the distribution bus and the index unit's clock-gate
  enables at placement and the tree stage, and the merged reset
  register's net, whose 1.8 ns slew no repair has touched. The top's ECO
  round (``make top-eco``, the split form of commit 00941c8) has not run
  on this top.
- Memory: the top's sign-off peaks near 37 GB of the machine's 47 with
  its equivalence and gate-level tools, so neither flat timing nor a
  second sign-off run fits beside it.
