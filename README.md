# Embayment-SGE

Embayment-SGE is the scatter-gather engine of one DSP core of an imaging-radar
processor. It takes gather descriptors and 256-bit index vectors, loads one
32-bit word per index from eight vector-memory banks, checks every element in
flight against the core's store addresses, loads again any element that a
store has overwritten, and returns gathered vectors in index order. It is
built in ASAP7 for 850 MHz as eight hardened `sge_slice` partitions in a row
along the south edge and the `sge_top` level, whose own logic fills the north
strip.


![Routed top](doc/top_layout.png)

The first picture is the routed top of r39 (RTL of record) before any ECO
round, drawn from its GDS by the script of `make picture-top`: the
eight slices in a row along the south edge, with their register-file
columns at the side edges, and the top's own logic in the north strip,
where every slice meets the allocator, the emitter and the crossbars.
The second is the routed slice of r36 after its ECO
round, drawn by `make picture-slice`.

![Routed slice](doc/slice_layout.png)

## Targets and results

The design is **not signed off**. The RTL of record is commit 5a00ca6: the
RTL frozen at commit 756fd6a, the emitter's landed bitmap as eight kept
group modules (commit be04f16, r30, r31), the mends of r33 (commit
777d3bb), r35 (commit 19fb920) and r36 (commits b89484b and 5a00ca6). A
slice's refetch queue drops every head report in the cycles in which an
LFSR bit is set, while it holds a refused element or in the two cycles
after one is granted, and the second store of a pair marks no way of a
vector already transferred. The routed top of r39, built on it and
holding the slice of r36, is the finished top layout: it routed clean
and has not been through its ECO round, and it misses setup and hold by
far. The
slice meets setup and hold; it misses clock slew at TT on six pins inside
itself, and its routed utilization is over the band. The top's results
are in section Status. Every miss is listed in `signoff/pending`. The
figures come from the runs named in the last column, those of r36 from
commits 5a00ca6 to 305762c, those of r38 and r39 from the flow of commit
00941c8 on that RTL (r39 at commit 51c0c85, whose later changes are to
documents only, and the top's sign-off configuration of f617e6e), and
those of r40 from commit 2e920f4, whose flow differs from 00941c8's only
in make's targets. Every SRAM timing and power figure rests on the register
files' typical-only model and is an estimate.

The targets and the measured figures are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 6.969 on the bench seed over 20,000 cycles, with the aimed stores drawn at random per element taken; 6.912 mean over seeds 1 to 40, lowest 6.791 (seed 5), highest 6.992, every seed under 7.0: **missed** | bench `workload`, r35; performance model document, section Bench workload |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.984 | bench `peak`, r33 |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup and hold, routed and extracted | met | met: slice of r36 after its ECO round, sign-off setup +6.2 ps and hold +6.0 ps; the round read +15.3 ps at SS and +6.0 ps at FF on the flow SDC, its base route -61.7 ps and +4.2 ps; the rebuilds of r38, r39 and r40 gave the same figures | `signoff run`, r36, r38, r39, r40 |
| Top setup and hold, routed and extracted | met | **missed**: routed top of r39 (RTL of record) before any ECO round, flat timing in the functional mode: setup -664.6 ps at SS (4,603 endpoints) and -444.0 ps at FF (57 endpoints, worst from the merged reset register `slice_reset_n[0]` into `arr_credit[6]`); hold -84.4 ps at SS (51 endpoints) and -124.5 ps at FF (594 endpoints, from the index unit's registers into the crossbars); at TT setup -536.9 ps (1,722) and hold -86.7 ps (242); in the shift mode setup is met and hold misses by 45.1, 52.8 and 68.8 ps at SS, TT and FF ; in the sign-off's timing on the slice views, output setup -259.4 ps at SS on `gv_data` (71 of 564 outputs) | `scripts/flat_timing.tcl`, `signoff run`, r39 |
| Slew | 0.32 ns | slice of r36: none over the limit in the electrical group (the flow SDC reads 372 ps at the output port `bank_req_addr[3]`); clock slew inside the slice 71.6 ps at TT on 6 pins against the clock limit of 60 ps (**missed**, clocks group). Top of r39 before any ECO round: 661 pins over at SS, 222 at TT, 205 at FF, worst 1.798 ns on the merged reset register's net and 0.946 ns on the distribution bus into slice 0 (**missed**, electrical group); clock slew 189.3 ps at TT on 216 pins (**missed**, clocks group) | `signoff run`, r36, r39 |
| Detailed routing | no violation | slice of r36 clean after 8 passes in 38 min 34 s on eight threads (24.1 GB, 637.7 mm, 850,048 vias), its ECO round clean after four passes; top of r39 clean after 8 passes in 1 h 46 min on twelve threads (25.3 GB, 2,985.7 mm, 1,500,759 vias) | r36, r39 |
| Slice size | 111,000 cells planned (twice the trial synthesis of the frozen RTL) | 64,846 cells at synthesis on the RTL of record, 69,344 on the routed slice of r36; the size check passes | `signoff run`, r36 |
| Top size | 94,000 cells planned | 48,295 cells at synthesis on the RTL of record, 76,221 own cells on the routed top of r39; the size check passes | `signoff run`, r39 |
| Slice utilization | 52% routed | 56.7% on the r36 slice after its ECO round, over the 50 to 54% band (**missed**): the mends since r33 add 5,150 cells at synthesis (64,846 against 59,696) and the tree stage 3,326 hold buffers, most of them for the input budgets | `scripts/check_routed.tcl`, r36 |
| Insertion delay, skew | 595 ps, 100 ps | routed top of r39 before any ECO round: latest `clk` sink 766.6 ps at SS, 650.9 ps at TT and 601.3 ps at FF, skew 212.5, 215.7 and 229.6 ps (**missed**); port registers 104.9 ps from the mean at SS against 58.8 ps (clocks group) | `scripts/clock_tree_check.tcl`, `signoff run`, r39 |
| Static IR drop | top 2.0%, slice 1.0% | slice: not measured on r33, r35 or r36, since the tool takes the currents from the workload run, which fails; 0.60% VDD, 0.59% VSS on the slice of r24 (estimate); top of r39: not measured for the same reason, last judged on the top of r16 (2.73% VSS) | `signoff run`, r16, r39 |
| Power | none | slice not measured on r33, r35 or r36 for the same reason; 54.18 mW at TT on the slice of r24 (r31, estimate); top of r31 before its ECO round 480.8 mW with the eight slices at their own figure (estimate) ; top of r39 not measured for the same reason | `signoff run`, r31, r33, r39 |
| SLVT share | at most 32% | slice of r36: 1,979 of 69,344 cells (2.9%); top of r39: 2,493 of 76,221 (3.3%), with its slices 18,325 of 630,973 (2.9%) | `scripts/check_vt_share.py`, r36, r39 |
| Outline | die at most 244,888 um2, slice at most 20,544 um2 (frozen at RTL freeze) | die 923.616 x 265.14 um (244,887 um2, 3.48:1), slice 110.592 x 185.76 um (20,543 um2) | floorplans |
| Channels between slices | at most 10 um | 5.184 um, all seven; all 77,584 signal nets of the r39 top routed | `scripts/check_routed.tcl`, r39 |
| Scan | full scan, ICG gating | both chains of the r36 slice flushed (5,359 flops each); all 19 chains of the routed top of r39 flushed | `scripts/scan_shift_sim.sh`, r36, r39 |
| Coverage | 90% of lines and branches | not measurable on the RTL of record: the tool measures it only when every bench run passes, and the workload run fails its 7.0 check. Before r33's mends: slice 100% of 495 lines and 99.3% of 144 branches (frozen RTL), top 100% of 1,364 lines and 99.7% of 377 branches (r32) | `signoff run --only coverage` |
| Mutants | as `signoff` bars | not run on the RTL of record, for the same reason. Before r33's mends: slice 30 of 30 and 19 of 20 (r31), top 29 of 30 and 15 of 20 (r32, 1,456 s); the survivors are answered in the design review record, section Surviving mutants | `signoff run --only mutants` |

## Status

The RTL was frozen at commit 756fd6a. Any later RTL change needs a reason
from a report, a review or a failing test, and is named with that reason in
its run record. Two have been taken: the emitter's landed bitmap as eight
kept group modules (commit be04f16), for the strip centre's wiring demand
(r26, r28, design review C8), proved cycle-equivalent to the frozen emitter
(r30); the three mends of commit 777d3bb (r33), the two of commit 19fb920
(r35) and the one of commits b89484b and 5a00ca6 (r36), each against a
rule of the interface document and each with a bench case that fails on
the RTL before it. The throughput miss (C6) is
the reason for an RTL change that has not been made.

Closed: the specification (`doc/`), the Murphi models of the hazard
protocol, the reference and throughput models, the RTL of both levels, the
constraints of both levels and modes, and the project's own checks (scan
shift simulation, clock insertion and skew at every corner, flat timing at
every mode and corner, SLVT share, routed utilization and channels, bump
feed points, layout picture, and the late change's what-if timing,
moved-cell, store-pin and clock-drift checks), each seen to fail on a
doctored input or, for flat timing, on the slice's base route of r33 (setup
-14.6 ps at SS).

Open, and listed in `signoff/pending` where `signoff` judges them:

- The slice of r36 (RTL of record) routed clean in 38 min 34 s, and its
  ECO round, which first buffers the routed wires near the slew limit, in
  four passes. It meets setup and hold (sign-off +6.2 ps and +6.0 ps).
  Its clock slew inside the slice reads 71.6 ps at TT on 6 pins of the
  free-order slots, against 60 ps. Its routed utilization is 56.7%, over
  the 50 to 54% band (52.7% at placement against 44 to 50%, which
  CI's floorplan check reports as a listed miss), since the mends since
  r33 add 5,150 cells and the input budgets most of the tree stage's 3,326
  hold buffers. Its sign-off (runs/r36, section 3) gives SIGNOFF OPEN:
  21 groups pass, and clocks (the slew above), record (figures that the
  rebuilt slice moved against r24's) and bench, coverage, mutants,
  gatesim, power and ir (the workload run's miss) are open on the pending
  list.
- The finished top is r39's (`make top-finish`, on the globally routed
  slice's views, then timed and signed off with the finished slice's),
  before any ECO round. It holds the slice of r36, so
  the mends of 777d3bb, 19fb920, b89484b and 5a00ca6 are in the layout,
  and it is placed under the specification's 320 ps transition limit on
  the whole top. It routed clean in eight passes. It misses timing by
  far (flat timing in the table above). The failures lie inside units
  as well as across the strip: the distribution bus, which one register
  at the east end drives to all eight slices, the index unit's clock-gate
  enables, the emitter's paths between its row groups with about 200 ps
  of register-tree skew against them, and at FF the merged reset
  register's net. Its whole sign-off gave SIGNOFF FAIL with 18 groups passing, drc, lvs and routing
  among them (runs/r39, section 6): the run read the pending list written
  for r38, without rows for the top's gatesim, power, ir and goals items
  (the workload run's miss) or its output setup, which are listed now. A
  run of those groups alone on the new list gave gatesim, power, ir and
  slack OPEN; goals stays an error, since no throughput figure is
  measured while the workload run fails. `bank_phase`,
  `store_after_transfer` and `ring_reset_copies` pass in its bench group
  and in its gate-level runs on the synthesized and the final netlist,
  from every start state. The next step
  is the register tree and the placement of those units, read at
  placement and the tree stage, then the top's ECO round.
- `make signoff` (r40, commit 2e920f4): from an empty build, make's own
  targets with their defaults rebuilt the slice through its ECO round and
  its sign-off (`make signoff-slice`: SIGNOFF OPEN, 21 groups pass, the
  figures of r36 and r39), and the top through placement, its tree
  (-518.1 ps, 2,388 hold buffers, as r39) and its first global route,
  which ended with no overflow. The global-route stage then ran to its
  end (12,310 s) with r39's figures: no overflow after its repairs, setup
  -730.8 ps at SS and hold -204.2 ps on global-route wires. The top's
  detailed route
  and finish, its ECO round, the late change, the top's sign-off and the
  own checks on its ECO revision did not run, so `make signoff` has not
  been seen to pass `top-eco`, whose split form has never run to its end.
  The top's tree is balanced on the globally routed slice's views, whose
  clock-tree arcs are about half the routed slice's (the mean of the rise
  arcs is 149.3 ps against 315.4 ps at SS), so the routed slice's flops
  come about 166 ps later at SS than the tree aims (read from the views,
  runs/r40, section 4): a cause of the top's clock insertion and skew
  miss. On the routed slice's views (`TOP_VIEWS=routed`) the first global
  route left a total overflow of 65, above the stage's limit of 10 (a run
  of commit 8de1f3d from a clean checkout).
- The top's ECO round (`make top-eco`) repairs in one session and routes
  every signal net afresh from its guides in another, the form of commit
  00941c8; it has not run on the top of r39. The earlier one-session form
  (commits 305762c and 7cacbd6, runs/r36 and r37) never finished a route
  on the top of r34.
- Throughput (C6): with the aimed stores drawn at random per element taken,
  as the performance model document defines the workload, every seed of 1
  to 40 falls under 7.0 elements per cycle, and the bench's `workload` run
  fails on its seed. The figures are given once, in the performance model
  document, section Bench workload. This is a listed
  miss and the reason for an RTL change that has not been made. Since the
  tool runs coverage, mutants and the gate-level runs only when every bench
  run passes, none of them has measured the RTL of record; CI runs them and
  they are listed as pending.
- Clock (review finding C1): the budget is in the plan (section Clocking).
  The flow builds an SLVT slice trunk of one driver per wire with the tree
  builder's register tree. On the routed top of r32 the latest flop came at
  733.8 ps at SS with 247.7 ps of skew: the routed trunk lay on M4 rather
  than on the double-width M6 and M7 that the tree stage's estimate assumed,
  so the slice pins came at about 405 to 460 ps, and the register tree
  alone spread 245 ps. Holding the trunk to M6 and M7 in routing and a
  designed register tree are the next steps; neither has been made.
- Placement bounds for the strip (C3): three region plans from the data
  flow placed far worse than the top without them (best -1,088.7 ps
  against -125.3 ps), because the global placer keeps every non-member out
  of every region (r22). Not taken.
- The gathered-vector port (C4): at the late budgets only the `gv` link
  misses, at 590 ps (captures -53.3 ps, outputs -127.3 ps on r31's
  placement). Its distribution is left to the late change's ECO, which
  rebuilds the enable tree and upsizes the output drivers, with 58 spare
  cells at the north-east end and the centre.
- The late change's ECO stage (`make top-eco-late`) is written and was
  tried on the routed top of r16 (late paths from -205.5 to -129.0 ps
  before routing, 0.29% of the cells touched). It has not run on a top of
  the RTL of record, so its sign-off, `eco-checks`, `pin-order` and
  `handoff` fail on its missing base.
- One mutant of the slice survived on the frozen RTL: the lane FIFO's write
  pointer 0 stepping instead of clearing at a reset edge with an insert. It
  shows only under a reset of one edge, below the specification's 16
  cycles, and the design review record proves that no input within the
  interface reveals it. Mutants of the top left open on r32's RTL: a lane
  FIFO kill flag of slice 0 (no test and no proof), one lane of the
  emitter's landed bit of row 78 (the case needs about 8,000 cycles) and
  the store-hit counter's carry (at least 12,300 cycles).
- The `bank_phase` case bounds the wait of an element refused by a
  periodically ready bank at 600 cycles for one element, 1,800 for three
  and 1,200 for a refused element that a store marks, bounds of the
  bench's own (the interface gives none). Over seeds 5 to 53 of its run on
  the RTL of record the longest waits were 269 to 581 cycles for one
  element, 953 to 1,505 for three and 405 to 659 for a marked one, so the
  one-element bound is close. The retry delay comes from an LFSR that
  resets with `rst_n`, so every seed of a case sees the same delays, and a
  change to the LFSR or to a case's start could cross a bound without a
  fault. Which store delays hang a faulty RTL depends on that LFSR's
  state, so each seed catches a different subset. The marked-element cases
  set their phase from the request latency of an idle block (18 cycles);
  a change of latency would make cases uncounted, not failed. They also
  pass on a variant that keeps only r35's check of a refused head and a
  window after its grant, so no case shows the count of refused entries
  deciding an outcome. By reasoning, not by a run: the allocator takes a
  slice's pick report (`mk_*`) in place of a dropped head report, so a
  store can still set the time of one retry of a refused element. The
  `ring_reset_copies` check of the reset values after power-up has force
  only in gate-level runs from random starts, since an RTL simulation
  starts from zeros.
- The `dead head` case judges from port timing alone whether a round met
  the refusal, on two delays measured on the RTL of record (a pick reaches
  the head 6 cycles after its store, a transferred vector's elements stop
  being live 4 cycles after the transfer), and allows 16 attempts a bank,
  of which 6 were used. The `dead refetch` case passes with the refetch
  queue's kill disabled: since a store no longer marks a transferred way,
  a dead entry is dropped as idle one cycle after it is written, before
  its vid can be admitted again, so no stimulus found shows the kill
  (`entry_killed`) deciding an outcome, and its mutants may survive.
- The bench's twelve runs take about 42 s in the tool on the RTL of record
  (r36, beside a layout run), against the 40 s that the design file gives
  them, which the tool notes as slowing gatesim and mutants.
- The message model takes 235 s of its 300 s limit on three threads when
  the machine is busy.
- Synthesis of the top merges the eight slice reset registers
  (`slice_reset_n`) into one flop that drives all eight slices.
- The slice's north edge holds 534 of its 599 pins, and the cells under it
  fill up to 99% of 5 um bins, which costs the router's later passes
  (r21).

## Tools

The project needs the machine's `signoff` command, which is the sign-off
(only `SIGNOFF PASS` counts), Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Python 3, and `rumur` for the protocol models.

## Commands

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-test, the four-state Icarus run,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice flow through placement with its constraint checks, the floorplan and
scan check on the placed slice, `signoff run --early` on the placed slice,
and `signoff run --early` on the top's synthesized netlist timed against the
placed slice's views (`make early-top`). While the workload run fails its
7.0 elements-per-cycle check, the tool runs neither coverage nor mutants
(both need every run to pass), and both stand in `signoff/pending`; the
whole of `make ci` took 30 min on a clean clone beside the slice's sign-off run (r36).
When the top's mutants can run they take about 24 min (1,456 s in r32),
over the 20 minutes that CI aims at, so CI would then take about 50 min.

`make signoff` takes the slice to GDS through its ECO round and runs
`signoff` on it first, then takes the top to GDS through its ECO round
(`top-finish`, `slice-abstract-eco`, `top-eco`) and runs `signoff` on it,
runs the own checks (`scan-sim`, `vt-check`, `routed-check`,
`clock-check`, `flat-timing`), and then builds the late-change revision
(`top-eco-late`) and runs its sign-off and `eco-checks`. A verdict of
`SIGNOFF FAIL` exits 1 and stops make there; `make -k signoff` goes on to
every target whose prerequisites were made. It takes many hours and runs outside
CI: in series, the stage times of r39 add up to about 2 h 15 min for the slice
to its ECO round and its sign-off, and 5 h for the top from synthesis to its
finished base, on a machine where r40's stages took 1.3 to 2.1 times as
long.
What of it has run on the RTL of record is in section Status. `make bumps`
writes `signoff/sge_top_bumps.toml`, the top's supply feed points, from its
routed database, and `make picture-slice` and `make picture-top` draw the
layout pictures. The top's synthesis and placement read the placed slice's
timing views; its tree, routing and finish read the globally routed
slice's (`TOP_VIEWS=grt`, the default), and its ECO round, the late change
and the sign-off the views of the routed slice after its ECO round.
`TOP_VIEWS=routed` builds the tree and routing on those instead; on the
RTL of record its first global route left a total overflow of 65, above
the stage's limit of 10 (a run of commit 8de1f3d from a clean checkout),
and the stage fails. Other entry points are `make model` (Murphi models), `make
perf` (throughput model) and the stage targets `slice-place`, `slice-cts`,
`slice-grt`, `slice-route`, `slice-eco`, `slice-eco-report`,
`slice-abstract-eco`, `top-place`, `top-report`, `top-cts`, `top-grt`,
`top-route`, `top-finish`, `top-eco` and `top-eco-report`. `make top-eco
TOP_ECO_BASE=X.odb` (X.spef beside it) runs the top's ECO round on a routed
top built on earlier slice views whose LEF is unchanged, as r35 to r37 did with the
routed top of r34. The round repairs in one session and routes in another;
`TOP_ECO_ROUTE_ONLY=1` runs the route session alone from the round's
legalized database. `make
strip-crossings [CROSS_ODB=...]` counts the nets across each vertical cut
line of the placed top, the demand on the strip's horizontal tracks. The top's
detailed route peaked at 24.4 GB (r31), so it should have the machine to
itself: a sign-off run beside it (about 25 GB) had it killed for memory.

The late change has its own entry points. `make whatif-top TOP_ODB=...
[TOP_SPEF=...]` times a top database at the late budgets with its store
pins moved to the north edge. `make eco-checks` holds the late-change
revision (`eco_late`) to the base for cells added or moved, store pin
places, and clock insertion and skew at every corner, and
`signoff/sge_top_eco.toml` is its sign-off configuration. `make pin-order`
writes the pin order of the slice and of both top revisions into
`doc/pins/`, and `make handoff` writes the hand-off views of both
revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner
and the SDC of each mode) into `build/handoff/`. The ECO stage that
builds `eco_late` (`make top-eco-late`) has not run on a base of the
frozen RTL, so `eco-checks`, `pin-order` and
`handoff` fail on its missing database until it is run.

## Integration

The integration guide ([doc/integration.rst](doc/integration.rst)) gives
the clocks and resets, the port budgets and pins of both revisions, the
supply pins and bump feed points, the figures that rest on the register
files' typical-only model, the listed misses, and the command that rebuilds
each hand-off view.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the register files and the clock-gate cell |
| `tb/` | self-checking top-level testbench and the four-state check |
| `model/` | reference model, throughput model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification and floorplans (reStructuredText) |
| `runs/` | run table and run records |
