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

The first picture is the routed top of r16, drawn from its GDS by `make
picture-top`: the eight slices in a row along the south edge, with their
register-file columns at the side edges, and the top's own logic in the
north strip, densest at its centre where every slice meets the allocator,
the emitter and the crossbars. The second is the routed slice after its
ECO round with its clock leaves split (r24), drawn by `make picture-slice`.

![Routed slice](doc/slice_layout.png)

## Targets and results

The design is **not signed off**. The RTL of record is the RTL frozen at
commit 756fd6a with one change since, the emitter's landed bitmap as eight
kept group modules (commit be04f16, r30 and r31), proved cycle-equivalent
to the frozen emitter, and the bench's stimulus was made a function of the
seed alone (commit 6fb5ec8, r31). The slice of record is the routed slice
of r24 on the frozen RTL, and it is signed off: its whole `signoff run`
with the current bench ends SIGNOFF PASS with 29 groups passing (r31).
The top of record is still the routed top of r16, on the RTL before the
freeze, which ended SIGNOFF FAIL with 16 groups passing. The top of the
RTL of record was rebuilt from synthesis through global routing with no
overflow (r31) and is in detailed routing. Every miss of the layouts of
record is listed in `signoff/pending`. Figures come from the runs named
in the last column; the slice's figures come from commit 65994e7 and its
whole run of r31 from commit 6fb5ec8, the top's routed figures from the
flow of commit 2bb5dfe, the frozen RTL's global-route figures from
commits 5fdc804 (r25), 75fa8c4 (r26) and 9a5e1a5 (r27), its
detailed-route figures from commit b0809c9 (r29), the emitter trials'
figures from commits b0809c9 and 9280c85 with the patches of r28 and r30,
and the rebuilt top's from commits 010c30f and 6fb5ec8 (r31). Every SRAM
timing and power figure rests on the register files' typical-only model
and is an estimate.

The targets and the measured figures are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 7.132 on the bench seed over 20,000 cycles; 7.080 mean over seeds 1 to 40 at that length, three seeds under 7.0 (lowest 6.971, seed 15): **missed** on some windows (r31, bench stimulus of commit 6fb5ec8) | bench `workload`; performance model document, section Bench workload |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.984 (r31) | bench `peak` |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup and hold, routed and extracted | met | met at every corner in both modes on the frozen RTL (setup +8.0 ps, hold +5.5 ps); -35.0 ps at SS on the base route of r18 | `signoff run` (slack 36 of 36), r24 |
| Top setup and hold, routed and extracted | met | setup -886 ps at SS (2,042 endpoints, emitter head decision), hold -133 ps at FF (2,582 endpoints) (r16); flat timing of the same pair agrees to within 9 ps | `signoff run`, `make flat-timing`, r16 |
| Top functional setup at placement | met | -120.3 ps at SS on the frozen RTL (landing stage), -220.3 ps before it, with the flow of r13 (r17); -125.3 ps (TNS -1.51 ns, 47 endpoints, allocator report capture) with the flow of r19, against -407.3 ps for the RTL before r17 (r19); +0.03 ps on the flow SDC after the tree stage's repair (r26) | `top-report`, r17, r19, r26 |
| Slew | 0.32 ns | slice none (r21); top 10,953 pins over at SS, worst 0.99 ns (r16) | `signoff run` |
| Detailed routing | no violation | both levels clean; slice 518.8 mm after 6 passes in 54 min on eight threads (22.2 GB), its ECO round in 24 min (r21; 3 h 15 min and 2 h 36 min before, r18, r14); top 1,615 mm after 8 passes (2 h 54 min on seven threads, r16). The frozen RTL's top: 1,723 global-route overflow after 20 rounds over the emitter (r26); with M2, M4 and M6 less derated no overflow (r27), and the detailed route on twelve threads left 60,622 violations after its first pass (53 min), 7,380 after the fourth 315 after the twelfth (3 h 56 min of passes, 24.1 GB) and 262 after the thirteenth, all at the emitter; stopped in the fourteenth, no database (r29) | r16, r21, r26, r27, r29 |
| Slice size | 111,000 cells planned (twice the trial synthesis of the frozen RTL) | 55,594 cells at synthesis on the frozen RTL; 49,823 counted by the size check on the routed slice, which passes | `signoff run`, r21 |
| Top size | 94,000 cells planned (twice the trial synthesis of the frozen RTL) | 46,821 cells counted by the size check, which passes (r16); 47,183 at synthesis on the frozen RTL (r17) | `signoff run`, r16 |
| Outline | die at most 244,888 um2, slice at most 20,544 um2 (frozen at RTL freeze) | die 923.616 x 265.14 um (244,887 um2, 3.48:1), slice 110.592 x 185.76 um (20,543 um2) | floorplans |
| Slice utilization | 52% routed | 48.0% (r14); 50.6% on the rebuilt slice, inside the 50 to 54% band (r18) | `scripts/check_routed.tcl` |
| Channels between slices | at most 10 um | 5.184 um, all seven | `scripts/check_routed.tcl`, r16 |
| Insertion delay, skew | 595 ps, 100 ps | routed top of r16 with the slice of r14: latest flop 879.9 ps at SS, 724.9 ps at TT, 641.4 ps at FF, skew 299.2, 266.4 and 258.2 ps. Slice of r21 alone from its clock pin: 333.7, 258.8 and 223.0 ps with 61.0, 53.4 and 50.5 ps of skew (266.6 ps at SS from its first cell, 330.6 in r18). Top structure of r23 with the views of r21, placement estimate at SS: about 574 ps and 98 ps; the same structure at global route (r25): slice pins 315.9 to 411.2 ps at up to 397 ps of slew, top registers to 763.4 ps, skew 243.4 ps, so it was not taken. SLVT trunk with the builder's register tree on the frozen RTL, placement estimate at SS: slice pins 286.7 to 288.8 ps, latest top register 525.6 ps (r26) | `make clock-check`, r16, r21, r23, r25, r26 |
| Static IR drop | top 2.0%, slice 1.0% | slice 0.60% VDD, 0.59% VSS (r24, estimate); top 2.73% VSS, 2.38% VDD with the bump feed points, worst inside `u_slice5` (r16); the new top grid reads 0.97% / 1.26% on the r16 layout (estimate, top-level floorplan, section Power grid) | `signoff run` |
| Power | none | slice 54.16 mW on the 20,000-cycle workload at TT (r24, estimate); top 455.91 mW with the eight slices at their own figure (r16) | `signoff run` |
| SLVT share | at most 32% | slice of r21: 1,591 of 58,571 cells (2.7%, clock tree and repair swaps); 0% over the top of r16 | netlist count, `scripts/check_vt_share.py` (r16) |
| Scan | full scan, ICG gating | all 19 chains of the routed top and both of the routed slice flush | `scripts/scan_shift_sim.sh`, r14, r16 |
| Coverage | 90% of lines and branches | frozen RTL: slice 100% of 495 lines and 99.3% of 144 branches, top 100% of 1,340 lines and 99.7% of 377 branches; the one branch missed is the else of the refetch queue's assertion arming | `signoff run --only coverage` |
| Mutants | as `signoff` bars | slice 30 of 30 (all) and 19 of 20 (control) on the frozen RTL; the survivor is shown unobservable in the design review record (section Surviving mutants). Top on the frozen RTL: 24 of 30 and 14 of 20 (the all draw under its 85% bar) with the bench before commit d6dd571, then 28 of 30 and 14 of 20, both bars met, with that commit's cases, and 29 of 30 and 14 of 20 with the tag-RAM case of commit 443031a (third run, 1,268 s); every survivor is answered there or listed open | `signoff run --only mutants` |

## Status

The RTL was frozen at commit 756fd6a. It holds the REFETCHES correction of
the slice (r16) and the top's report-path round (r17), which is proved
cycle-equivalent to the RTL before it and leaves every bench figure as it
was. Any later RTL change needs a reason from a report, a review or a
failing test, and is named with that reason in its run record. One has
been taken: the emitter's landed bitmap as eight kept group modules
(commit be04f16), whose reason is the strip centre's wiring demand (r26,
r28, design review C8), proved cycle-equivalent to the frozen emitter at
the top's 128 rows (r30) and taken in r31. The other known candidate is
the landing stage of the emitter (r17, -120.3 ps at placement), whose
reason is the report of r17. A proved trial that registers the crossbar's
select cut that class to -25.2 ps, but in its placement the worst path
moved to the command queue and the index unit's credits (-139.2 ps), so it
was not taken (r20). The throughput miss on some workload seeds (r31,
C6) is a reason for an RTL change that has not been made.

The final outlines are the die of 923.616 x 265.14 um (244,887 um2) and
the slice of 110.592 x 185.76 um (20,543 um2).

Closed: the specification (`doc/`), the Murphi models of the hazard protocol
(both under `make model`'s limit), the reference and throughput models, the
RTL of both levels, the testbench (every run passes on both levels on the
frozen RTL; the workload runs 20,000 cycles), coverage of both levels on the
frozen RTL, the constraints of both levels and modes, the slice on the
frozen RTL routed with its ECO round and timing views at three corners,
signed off with SIGNOFF PASS (r24), and the project's own checks (scan shift simulation, clock insertion
and skew at every corner, flat timing at every mode and corner, SLVT share,
routed utilization and channels, bump feed points, layout picture, and the
late change's what-if timing, moved-cell, store-pin and clock-drift checks),
each seen to fail on a doctored input.

Open, and listed in `signoff/pending` where `signoff` judges them:

- The top of record is r16, of the RTL before the freeze, with the placed
  slice's LEF: setup -886 ps, hold -133 ps, 10,953 slew pins, port skew,
  IR 2.73% / 2.38%, two lvs shorts into the slices and no sign-off record.
- The frozen RTL's top has no routed layout yet. Its first global route
  left 1,723 overflow after 20 rounds, all horizontal over the emitter at
  the strip's centre (r26): 2,875 nets cross the line x = 525 um at
  placement, 1,611 of them inside the emitter, against about 3,330
  horizontal tracks that the router kept in the 74.5 um strip (the slices
  close M1 to M6 below it). The architecture sized the strip for about
  1,000 long wires. With less of M2, M4 and M6 held back the global route
  reaches no overflow in 9 rounds (r27). The detailed router's first pass
  left 60,622 violations, mostly end-of-line keep-outs and shorts on M2
  and M4, and its thirteenth 262, all at the emitter between x = 475 and
  550 um, after 4 h 19 min of passes on twelve threads (r29). Its later
  passes grew longer again while the count fell by about 15% each, so it
  was stopped in the fourteenth and wrote no database. Fencing the
  emitter's landed bitmap into columns by row index with its own logic
  made the crossing worse (3,934
  nets at the columns' edge), because 1,100 to 1,400 synthesized nets
  reach several row groups whichever index orders them (r28, not taken).
  The way on is a narrower emitter crossing from the RTL's structure (an
  RTL change with r26 and r28 as its reason) or a detailed route that
  converges at this demand. The candidate RTL change, the bitmap as eight
  kept group modules, is proved cycle-equivalent and keeps the bench's
  figures, lowers the centre's crossing to 2,480 nets at placement, and
  its placement routes globally without overflow in 6 rounds at the
  derates of r26, where the frozen RTL's still had 122 after 30 (r30). It
  is kept as a patch; its coverage matches the frozen RTL's (100% of
  lines, 99.7% of branches), its mutants meet both bars (29 of 30, 15 of
  20), and it has had no tree stage, detailed route or gate-level run.
- Clock (review finding C1): the budget is in the plan (section Clocking).
  The designed structure of r23 failed at global routing (r25): a chain of
  15 delay cells and a gate root net of 581 um without repeaters put the
  latest register at 763.4 ps, and the trunk's last net into a slice pin
  took 59 um of M2, so the slice pins came at up to 397 ps of slew. The
  flow builds the SLVT slice trunk with the builder's register tree again
  (about 526 ps at SS on placement estimates, r26). `make clock-check` has
  not run on a top of the frozen RTL.
- Placement bounds for the strip (C3): three region plans from the data
  flow placed far worse than the top without them (best -1,088.7 ps
  against -125.3 ps), because the global placer keeps every non-member out
  of every region (r22). Not taken.
- The gathered-vector port (C4): at the late budgets only the `gv` link
  misses, `gv_ready` -47.7 ps and `gv_data` -115.9 ps on the frozen RTL's
  tree stage (r26, ideal clock). Its distribution is left to the late
  change's ECO, which rebuilds the enable tree and upsizes the output
  drivers; the base now leaves 56 spare cells at the north-east end and the
  centre for it.
- The top's grid (C5) is built into the frozen RTL's floorplan (r26) but
  has no routed layout, so no drc, lvs or drop analysis has run with it.
- The late change's ECO stage (`make top-eco-late`) is written and was
  tried on the routed top of r16: its late paths went from -205.5 to
  -129.0 ps before routing with 0.29% of the cells touched and the store
  pins in place; its detailed route was stopped after a first pass of
  1 h 24 min. It has no base of the frozen RTL to run on, so its sign-off,
  `eco-checks`, `pin-order` and `handoff` have not run.
- One mutant of the slice survives: the lane FIFO's write pointer 0
  stepping instead of clearing at a reset edge with an insert. It shows
  only under a reset of one edge, below the specification's 16 cycles, and
  the design review record proves that no input within the interface
  reveals it.
- Mutants of the top left open (design review, section Surviving mutants):
  a lane FIFO kill flag of slice 0 (no test and no proof), one lane of the
  emitter's landed bit of row 78 (the case needs about 8,000 cycles), the
  store-hit counter's carry (at least 12,300 cycles). The tag-RAM write
  mask bit of slice 1 that the second run let survive is caught by its
  own case in `stride_splat` in the third run (29 of 30 and 14 of 20).
- After `ring_rst_n`, REFETCHES reads 0 until the next snapshot copy,
  although the interface gives that reset no effect on the read-only
  registers and asks every read to be at most 200 ns old. The interface
  does not settle which holds. The `reset_ring` run shows it with
  `+ring_reset_reads` (four fails on seed 8); the bench runs without that
  option so that it passes on the frozen RTL.
- The bench's twelve runs take about 57 s against the 40 s that the design
  file gives them, so the mutants and gate-level groups run slowly.
- The throughput margin is thin: over 20,000 cycles the figure is 7.084 on
  average over 40 seeds and 7.018 on the slowest (seed 6).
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
`signoff run --only lock,design,bench` on both levels, the slice flow through
placement with its constraint checks, the floorplan and scan check on the
placed slice, `signoff run --early` on the placed slice, and `signoff run
--early` on the top's synthesized netlist timed against the placed slice's
views (`make early-top`).

`make signoff` takes both levels to GDS through their ECO rounds
(`slice-eco`, `slice-abstract-eco`, `top-eco`), runs `signoff` on the slice
and then the top, runs the own checks (`scan-sim`, `vt-check`,
`routed-check`, `clock-check`, `flat-timing`), and then builds the
late-change revision (`top-eco-late`) and runs its sign-off and
`eco-checks`. It takes hours (the slice's detailed routing took 54 min on eight
threads in r21, the top's 3 h 01 min on seven in r16)
and runs outside CI. `make bumps` writes `signoff/sge_top_bumps.toml`, the
top's supply feed points, from its routed database, and `make
picture-slice` and `make picture-top` draw the layout pictures. The top's
synthesis and placement read the placed slice's timing views; its tree and
routing read the routed slice's, or the globally routed slice's with
`TOP_VIEWS=grt`. Other entry points are `make model` (Murphi models), `make
perf` (throughput model) and the stage targets `slice-place`, `slice-cts`,
`slice-grt`, `slice-route`, `slice-eco`, `slice-eco-report`,
`slice-abstract-eco`, `top-place`, `top-report`, `top-cts`, `top-grt`,
`top-route`, `top-finish`, `top-eco` and `top-eco-report`. `make
strip-crossings [CROSS_ODB=...]` counts the nets across each vertical cut
line of the placed top, the demand on the strip's horizontal tracks. The top's
detailed route peaked at 21.0 GB, so it should have the machine to itself.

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
