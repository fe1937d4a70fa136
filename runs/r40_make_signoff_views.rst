====================================================================
R40: make signoff's top on the globally routed slice's views
====================================================================

A run of ``make signoff`` from a clean checkout of commit 8de1f3d, on two
machines, stopped in the top's flow with no sign-off of either level. R40
reads why, changes the flow's targets (commit 2e920f4), and rebuilds both
levels from an empty build folder through make's own targets with their
defaults, on the RTL of record (commit 5a00ca6), as far as the session
allowed.

1. What stopped make signoff
============================

==============================================  ==============================================
Seen in that run                                Cause
==============================================  ==============================================
the top's global-route stage ended with         the default ``TOP_VIEWS=routed`` built the
``total overflow 65 above the limit of 10``     top's tree on the views of the routed slice
                                                after its ECO round; the top of record (R38,
                                                R39) had its tree built on the globally routed
                                                slice's views (``TOP_VIEWS=grt``), and its
                                                first global route ended with no overflow
the detailed route then started and failed      the stage ran ``run ... && test -f grt.ok``
on the missing ``5_1_grt.odb`` (ORD-0007)       under ``set -e``; a failed command before
                                                ``&&`` does not stop the shell, so the stage
                                                went on, wrote its stamp and returned 0
no sign-off of the slice                        ``signoff-top`` listed ``top-eco`` before
                                                ``signoff-slice``, so make stopped in the
                                                top's flow before the slice's sign-off
==============================================  ==============================================

2. Changes
==========

Commit 2e920f4:

- The top's tree, global route, detailed route and finish read the
  globally routed slice's views by default (``TOP_VIEWS=grt``). The
  top's ECO round and the late change read the views of the routed slice
  after its ECO round (``TOP_FINAL_VIEW_DIR``), which are now inputs of
  the round, and the sign-off reads the same views, as before.
  ``TOP_VIEWS=routed`` still builds the base on the routed slice's views.
- The global-route stage separates its two commands with ``;``, so that
  the shell's ``-e`` stops the stage, with no stamp, when either fails. A
  stand-in stage whose run command exits 1 gave make exit 0 and wrote a
  stamp with ``&&``, and make exit 2 and no stamp with ``;``.
- ``top-route`` waits for ``slice-eco``: the detailed route of each level
  peaks near 25 GB, and the finish stage merges the slice's GDS.
- ``signoff`` and ``signoff-top`` make ``signoff-slice`` first.

3. Rebuild
==========

The build folder was empty (the machine of R39 was gone). The targets
were run with no variable set, in the order of R39 so that the two levels
overlap: ``make slice-views-placed``; ``make top-place`` beside ``make
slice-views-grt``; ``make top-grt`` beside ``make slice-eco``; then
``make slice-abstract-eco`` and ``make signoff-slice`` beside the top's
global-route stage. The machine of this run is slower: each stage took
1.3 to 2.1 times R39's, beside the same neighbours. Every figure read so
far equals R39's.

==================================  ========  ========  ==========================================
Stage                               R40       R39       Result
==================================  ========  ========  ==========================================
slice synthesis                     211 s     159 s
slice floorplan                     86 s      49 s
slice global placement              824 s     524 s
slice placement                     147 s     101 s
slice tree                          256 s     157 s
slice global route                  2,479 s   1,206 s
slice detailed route                5,653 s   2,834 s   clean after 8 passes (26,927 / 4,582 /
                                                        3,577 / 193 / 17 / 5 / 5 / 0), 25.0 GB
slice finish                        330 s     209 s
slice ECO round                     3,196 s   1,762 s   one swap; +15.3 ps at SS, +6.0 ps at FF,
                                                        1 slew violation
slice sign-off                      1,611 s   1,178 s   SIGNOFF OPEN, 21 groups pass; setup
                                                        +6.2 ps, hold +6.0 ps; open: bench,
                                                        coverage, mutants, gatesim, power, ir,
                                                        clocks, record, all on listed rows
top synthesis to placement          3,042 s             placement repair: 5,480 slew violations,
                                                        11,865 buffers in 5,423 nets, 2,100
                                                        cells resized
top tree                            1,743 s   1,109 s   register tree latest 588.8 ps; setup
                                                        repair to -518.1 ps (4,445 endpoints);
                                                        2,388 hold buffers
top first global route              7,102 s   4,295 s*  30 extra iterations; overflow 0 in 0
                                                        gcells, under the stage's limit of 10
==================================  ========  ========  ==========================================

The slice's sign-off is the one of ``make signoff-slice``. \* R38's
figure; R39's record gives only the stage's total (8,341 s).

The top's global-route stage (``make top-grt``) then ran to its end in
12,310 s (R39: 8,341 s): electrical repair 2,154 s, 1,514 buffers in 880
nets; setup repair 2,636 s; no overflow after the repairs; closing figures
on global-route wires setup -730.8 ps at SS (total -1,069.0 ns) and hold
-204.2 ps, as R39's. The stage wrote ``grt.ok`` and its stamp, and make
returned 0. The session's time was then too short for the top's detailed
route (1 h 46 min in R39, on a faster machine), so the rebuild stopped
there.

4. The two sets of slice views
==============================

The two sets have byte-identical LEFs (``cmp`` of
``abstract_grt/sge_slice.lef`` and ``abstract_eco/sge_slice.lef``), since
each obstruction is widened to the outline, so the top's floorplan, route
and ECO round meet the same abstract. Their timing differs. The clock
pin's tree arcs (rise and fall), read from the Liberty views of this run:

======  ====================  ====================  ====================  ====================
Corner  Globally routed       Globally routed       Routed slice, min     Routed slice, max
        slice, min tree path  slice, max tree path  tree path (ps)        tree path (ps)
        (ps)                  (ps)
======  ====================  ====================  ====================  ====================
SS      116.7, 119.8          182.0, 187.3          238.8, 250.1          392.0, 420.6
TT      87.8, 87.9            136.2, 137.8          193.7, 207.0          324.1, 355.9
FF      72.4, 71.4            111.9, 112.0          169.9, 183.1          290.1, 321.1
======  ====================  ====================  ====================  ====================

The globally routed slice's view estimates its clock wires from
placement; the routed slice's clock takes about twice as long. The top's
clock balance step (``flow/sge_top/clock_balance.tcl``) places the slice
flops by the mean of the two rise arcs: 149.3 ps at SS and 92.1 ps at FF
on the globally routed views, against 315.4 ps and 230.0 ps on the
routed ones. A tree balanced on the former therefore brings the routed
slice's flops about 166 ps (SS) and 138 ps (FF) later than it aims. This
is read from the views and the script, not from a run that isolates it.
It fits R39's clock check, whose latest ``clk`` sink (766.6 ps at SS) lies
inside ``u_slice4``, 177.8 ps after the latest of the top's register tree
at the tree stage (588.8 ps, on placement wires). A tree built on the
routed views (``TOP_VIEWS=routed``) balances against the right arcs, but
on the RTL of record its first global route ended with a total overflow
of 65 (the run of commit 8de1f3d).

5. Left open
============

- R38's record gives 402 buffers for the global-route stage's electrical
  repair, this run 1,514 in 880 nets, while every closing figure of the
  stage is equal; R38's log is gone, so which count is right was not
  settled.
- Not run in this session on the rebuilt top: its detailed route and
  finish (the commands of R39's, which routed clean), its ECO round
  (``make top-eco``, the split form of commit 00941c8, never run to its
  end on any top), the late change (``make top-eco-late``, never run on a
  top of the RTL of record), the top's sign-off of either revision and
  the own checks on the ECO revision. ``make signoff`` has therefore not
  been seen to pass ``top-eco``; it stops at the first of these that
  fails.
- The top's clock tree is balanced against slice insertion arcs of about
  half the routed slice's (section 4), which is a cause of its clock
  insertion and skew miss. Building it on the routed slice's views needs
  a placement and tree that route globally under the stage's limit, which
  has not been made.
