==================================================================
R33: RTL mends for retries, late stores and ring reset; relayout
==================================================================

Three faults of the RTL of record (commit 45df4f3) broke rules of the
interface document at the ports of ``sge_top``. They were mended in one
RTL change, each at its cause, and both levels were laid out again from
synthesis with the flow of R32.

1. Faults and mends
===================

A refused bank request went to the slice's refetch queue and came back
through a pipeline of fixed length (head report, the allocator's rows and
grant registers, the bank port's request register), 8 cycles when the
slice had nothing else to request. A bank ready only in even cycles
refused every retry, and one ready one cycle in 4, 6, 8, 12 or 16 starved
a one-element gather at many phases. After each refusal the refetch
queue now holds its head report back one cycle when the next bit of a
16-bit LFSR (advanced once per refusal) is set, so the retry intervals
are 8 or 9 cycles in a sequence that does not repeat.

A store compared against every valid way of its bucket, and a way stays
valid until its vid is freed, which starts eight cycles after the
transfer. A store to a word of a vector already transferred was therefore
marked: STORE_HITS counted it, and with the refetch queue short of room
the bucket stayed pending and ``gv_valid`` fell under a vector none of
whose words was stored. The bucket table now looks up the vid of each way
it reads in the reorder buffer's live bits of the next edge, beside the
tag RAM's output, and a way whose vector has left is not hit. A way
refilled by one of the two most recent inserts is taken as live. Two
stores of one cycle to one bank still mark every valid way of the second
store's bucket, as the interface allows.

``ring_rst_n`` cleared the copies of the read-only registers and the ring
side of the snapshot handshake, so a read after it returned 0 and then a
snapshot that could be older than the reset (236 ns seen). The copies and
the handshake are now reset only while both resets are applied, as at
power-up; the ``clk`` domain's reset is brought to ``ring_clk`` through a
reset synchronizer for that.

2. Bench
========

Three runs of the bench were given a second case each (``+then=``): a bank
ready one cycle in 2 to 16 at every phase, stores to words of vectors
already transferred with 40% refusals, and reads of the read-only
registers in every ring cycle after ``ring_rst_n``. Each failed on the RTL
of record and passes on the mended RTL:

==========================  ===============================================  ==================
Case                        RTL of record                                    Mended RTL
==========================  ===============================================  ==================
``bank_phase``              48 errors: bank 3 ready in even cycles,           pass, longest wait
                            requested 73 times, all in odd cycles             245 cycles
``store_after_transfer``    20 errors: ``gv_valid`` fell under vector 34;     pass, 286 stores,
                            STORE_HITS 44 after 208 such stores               STORE_HITS 0
``ring_reset_copies``       29 errors: register 0x14 read 0 three ring        pass
                            cycles after the rise, 6 before the reset
==========================  ===============================================  ==================

The workload run's aimed stores are now drawn at random per element
taken, as the performance model document defines them, so two can fall
in one cycle. Over seeds 1 to 40 on the mended RTL the 20,000-cycle window
gives 6.906 elements per cycle on average, lowest 6.783 (seed 32), highest
6.987 (seed 34), all under 7.0; the bench seed gives 6.896 and the run
fails, a listed miss. With the earlier, evenly spaced aiming the same RTL
gave 7.024 to 7.126 on seeds 1 to 8.

3. CI
=====

``make ci`` now runs coverage and mutants beside the bench on both levels.
With the workload run failing, the tool runs neither, since both need every
run to pass; both are listed in ``signoff/pending``. A CI trial on a clean
clone of commit f5dfb73 with an empty HOME passed in 27 min, beside the
layout runs (top: bench OPEN 15 of 16, coverage and mutants OPEN; slice the
same).

4. Slice
========

The slice was synthesized, placed and routed again with the flow of R24.
Stage times: global placement 427 s, the tree stage 97 s, the global-route
stage 997 s (setup met with its 40 ps margin, 889 hold endpoints repaired to
+1.7 ps), detailed routing 2,437 s on eight threads.

==========  ===========  ===============
DRT pass    Violations   Wire (mm)
==========  ===========  ===============
0           23,864       599.2
1           3,455        596.7
2           2,539        596.1
3           112          596.1
4           0            596.1
==========  ===========  ===============

The route peaked at 23.6 GB and holds 771,541 vias. Flat timing of the base
route (``scripts/flat_timing.tcl`` with ``CHECK_DESIGN=sge_slice``, func)
read setup -14.6 ps on 18 endpoints at SS and passed at FF (setup +179.4 ps,
hold +5.0 ps), which was the first failure of the script's new slack check.

The ECO round was run five times before its result held:

=====  =========================================  =======  ===========================================
Try    Change                                     Cells    Routed result
=====  =========================================  =======  ===========================================
1      as in R24 (repair margins 5 ps)            51       stopped by DRT-1231 on
                                                           ``u_insert/g_entry[22].stored[29]/SE``; the
                                                           retry's route left 641 violations (328
                                                           shorts) that 64 iterations never touched,
                                                           and the round wrote its result
2      that pin's net routed afresh first; stop   51       clean in three passes; setup -7.9 ps at SS
       on any violation left                               (hazard loop), hold -8.1 ps at FF (refetch
                                                           queue slots behind split clock leaves)
3      setup and hold margins 20 ps               7,389    stopped by DRT-1231 on
                                                           ``u_bank_port/served[503]/SE``; stopped
4      hold margin 5 ps with 15 ps more hold      130      clean in three passes; setup -44.0 ps at SS
       uncertainty at the 64 clock pins behind             through a gate clone of the round (14.5 fF,
       split leaves; that pin's net afresh                 224 ps of slew)
5      no gate cloning in setup repair            130      clean in three passes; setup -2.7 ps at SS
                                                           (``valid_flops`` to ``mk_vid``), hold +5.4 ps
                                                           at FF
=====  =========================================  =======  ===========================================

The hazard loop read 24 ps worse once routed than the round's estimate of
+21.3 ps. A second round, run on the fifth try's routed result with its own
extracted parasitics, stopped in its first setup pass with RSZ-0074 (no
global route for ``u_bucket_table/net8749`` in the routed database), so it
was not taken into the flow, and the slice of record is the fifth try's.

5. Slice judged
===============

The slice's own checks on the ECO round's result, and its whole sign-off run
(``signoff run signoff/sge_slice.toml``, 15 min):

==============================  ==============================================
Check                           Result
==============================  ==============================================
Flat timing, func SS            setup -2.7 ps (2 endpoints), fails
Flat timing, other five         pass; hold +5.4 ps at FF func, +7.0 ps shift
Scan shift                      both chains flush (5,217 and 5,216 flops)
SLVT share                      1,642 of 63,430 cells (2.6%)
Routed utilization              52.8%
Sign-off                        21 groups pass, among them drc, lvs, routing,
                                clocks, electrical, equiv and rtl
Sign-off failures               slack (setup/func/SS -2.7 ps); gatesim,
                                power and ir, which rest on the workload run;
                                record (figures of r24)
==============================  ==============================================

The slack miss and the workload's consequences are listed in
``signoff/pending``.

6. Top
======

The top was synthesized and placed on the placed slice's views, then given
its tree and routed globally on the globally routed slice's views
(``TOP_VIEWS=grt``), so that it could start while the slice was in detailed
routing. The tree stage took 383 s: slice clock pins 274.3 to 276.6 ps at SS
on placement parasitics, 4,076 hold buffers (2,148 in R32), setup +0.1 ps.
The global-route stage took 2,096 s with no overflow and left setup at
-89.0 ps after repair (``u_slice0/st_addr``, as in R32). The flow's closing
report reads -236.7 ps of setup and -135.5 ps of hold on its SDC, which
times the test ports at the functional period.

7. Not run
==========

The top's detailed route, finish, ECO round, own checks and sign-off did not
run: the slice's ECO round took five tries, and the top's detailed route
(about 1 h 40 min at 24 GB) could not share the memory with it or with the
slice's sign-off run and still leave time to judge its result. A rebuild
with ``make`` reads the routed slice's views and repeats the top's tree
stage. Coverage and mutants were not measured (the workload run fails).
