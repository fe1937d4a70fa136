==========================================================
R30: the landed bitmap as eight group modules (RTL trial)
==========================================================

R28 showed that the emitter's bitmap cannot be narrowed by placement,
because synthesis shares its set, clear and read terms across the rows.
This trial restructures the RTL so that it cannot: each high group of the
bitmap (16 rows of 8 lanes) is one instance of a new module,
``sge_emit_rows``, holding the group's flops, its set, clear and admission
terms and its part of every head lookup, and the emitter ORs the eight
partial results. Synthesis keeps the hierarchy, so only the one-hot lines
and the partials cross between groups. The reason for the RTL change is
the report of R26 and R28 (design review C8). The change is kept as
``runs/r30_bitmap_groups.patch`` against commit 9280c85 and is not in the
RTL of record.

1. Equivalence and bench
========================

The new ``sge_emit`` was proved cycle-equivalent to the frozen one (commit
756fd6a) at ``ROWS`` = 128, the top's value, with Yosys (``flatten``,
``memory``, ``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq
4``, ``equiv_status -assert``; ``scripts/emit_rows_equiv.sh`` in the
patch). The frozen register is cut into the groups' slices under the
groups' names, so the two states pair by name. All 4,542 ``$equiv`` cells
were proved in 208 s. With two low lines of slice 0's clear swapped in
group 3 the proof fails with 16 cells unproven (``landed_group3[15:0]``).
``ROWS`` = 256 was not proved, and the proof assumes, as every such proof,
that paired registers start equal.

``signoff run signoff/sge_top.toml --only lock,design,bench`` passed design
(14 of 14) and bench (16 of 16). The bench figures are those of the frozen
RTL (7.133 elements per cycle over 21,506 cycles, peak 7.977), and its
twelve run logs agree with the frozen RTL's apart from paths and times.
The four-state Icarus run passes, and Verilator lint gives the frozen
RTL's two warnings. ``signoff run --only coverage`` on the patched RTL
covered 100% of 1,364 lines and 99.7% of 377 branches (174 s), missing the
frozen RTL's one branch (the refetch queue's assertion arming). The
mutants group on the trial's netlist caught 29 of 30 (all) and 15 of 20
(control), both bars met (938 s). Its draw differs from the frozen RTL's,
and its survivors are the free-order clock gate's test enable and five of
the six control survivors of the frozen RTL's runs (design review, section
Surviving mutants); the landed-bit survivor of row 78 is not among them.
The gate-level group was not run.

2. Synthesis and nets between groups
====================================

The figures come from the flow's synthesis on three threads, against the
synthesis of the frozen RTL in R26.

=============================  ===========  ===========
Figure                         Frozen       Trial
=============================  ===========  ===========
Cells of ``sge_top``           47,183       48,278
Cells of the emitter           21,691       22,851
Area of ``sge_top`` (um2)      82,018.99    82,186.91
Area of the emitter (um2)      2,758.48     2,925.17
=============================  ===========  ===========

Three units that the trial does not touch differ by 65 cells in all from
the recorded synthesis (index unit, allocator, ring). The cause was not
looked into.

Counted as in R28 on the floorplan's netlist, with each group's members
taken by instance name:

==================  =======  ===============  ===========  ==============
Grouping            Members  Nets reaching    Reaching     Between groups
                             two groups or    both halves  and the rest
                             more
==================  =======  ===============  ===========  ==============
R28, by high index  8,670    1,237            1,123        3,312
Trial, by instance  13,088   314              314          1,250
==================  =======  ===============  ===========  ==============

3. Placement
============

The trial was placed from its own floorplan on three threads (global
placement 25 min 54 s), first without any new region and then with one
inclusive column of 7 um per group from x = 528 um. The crossings per cut
line (``make strip-crossings``) were:

========  ==================  ==================  ==================
Cut (um)  R26, all (emitter)  Trial, no region    Trial, columns
========  ==================  ==================  ==================
375       1,676 (287)         2,094 (410)         1,365 (239)
400       1,790 (455)         2,173 (457)         1,586 (255)
500       2,591 (1,354)       2,264 (1,079)       1,857 (313)
525       2,907 (1,647)       2,480 (1,285)       1,517 (419)
550       2,470 (1,355)       2,226 (1,124)       2,381 (1,389)
575       2,381 (1,345)       2,108 (1,069)       2,954 (1,917)
600       1,657 (695)         1,937 (900)         1,641 (721)
========  ==================  ==================  ==================

Without regions the peak falls by 15%, to 2,480 nets, and the allocator
and crossbar side at x = 375 to 400 um rises to about 2,100. The groups
still overlap, each spread over 90 to 110 um between x = 490 and 615 um.
At x = 525 um, 469 crossing nets reach several groups, 333 lie inside one
and 90 join a group to the rest; the other 1,588 touch no group. The
columns moved the peak to their east edge (2,954 at x = 575 um, 764 nets
reaching several groups), as in R28. The flow's report after detailed
placement (flow SDC) read -67.4 ps (TNS -328.9 ns) without regions,
against -150.6 ps (-1,663.2 ns) for R26, and -346.9 ps with the columns;
those paths were not read further. No global route was run.

4. Global route
===============

Both placements without regions, the trial's and R26's, were routed
globally with the derates of R26 (M2 0.50, M4 and M6 0.10), without
repair and with the clock not yet built (``runs/r30_grt_probe.tcl``, two
threads each, side by side).

==================================  ===============  ===============
Figure                              R26 placement    Trial placement
==================================  ===============  ===============
Overflow after 10 / 20 / 30 rounds  474 / 185 / 122  0 after 6
Overflow by layer at the end        M2 41, M4 51,    none
                                    M6 30
Usage of M2 / M4 / M6               33.3 / 35.6 /    33.2 / 34.6 /
                                    28.9%            29.4%
Wire length (mm)                    1,777.5          1,678.7
Router time                         32 min 35 s      3 min 38 s
==================================  ===============  ===============

5. Result
=========

The restructure is proved and keeps the bench's figures. It cuts the nets
between row groups by a factor of four and the centre's crossing at
placement by 15%, and the top's global route then converges in six rounds
at the derates that the frozen RTL's placement cannot meet in thirty. It is
the RTL candidate for C8. Before it replaces the frozen RTL it needs the
gate-level run that it has not had, and its top the
tree stage, the flow's global-route stage with repair, and a detailed
route.
