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
ECO round (r14), drawn by `make picture-slice`.

![Routed slice](doc/slice_layout.png)

## Targets and results

The design is **not signed off**. Both levels are routed to GDS and have
been judged by `signoff run` in both modes, as a first pass of the trial
netlist (RTL of commit fa428fa): the slice after its ECO round ends SIGNOFF
OPEN with 26 groups passing (r14), and the top ends SIGNOFF FAIL with 16
groups passing (r16). Every miss that still stands on the committed
sources is listed in `signoff/pending`. The top run's misses in bench,
coverage, gatesim, structure and crossings were cleared after it by an RTL
correction, an assertion armed by the first reset and entries in the
sign-off configuration: bench, coverage and gatesim of the top pass on the
current RTL with the routed top's netlist, and so do structure and
crossings (r16). Its mutants group, which failed only because a bench run
failed, was not run to its end again. Since the pass, the slice's RTL and the top's clock
balance and scan order have changed, so both levels are to be rebuilt. Figures come from the runs named
in the last column, and layout figures from the flow of commit 2bb5dfe
unless stated. Every SRAM timing figure rests on the register files'
typical-only model and is an estimate.

The targets and the measured figures are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 7.118 on the bench seed; 7.085 mean over seeds 1 to 20, with seeds 6 and 38 under 7.0 | bench `workload`, r13 |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.965 | bench `peak` |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup and hold, routed and extracted | met | setup +0.9 ps at SS, hold +5.7 ps at FF in both modes | `signoff run`, r14 |
| Top setup and hold, routed and extracted | met | setup -886 ps at SS (2,042 endpoints, emitter head decision), hold -133 ps at FF (2,582 endpoints) | `signoff run`, r16 |
| Slew | 0.32 ns | slice 3 pins over, worst 0.3223 ns (r14); top 10,953 pins over at SS, worst 0.99 ns (r16) | `signoff run` |
| Detailed routing | no violation | both levels clean; top 1,615 mm after 8 passes (2 h 54 min on seven threads) | r14, r16 |
| Slice size | 22,000 cells planned (44,000 locked) | 51,409 cells at synthesis on RTL fa428fa; the REFETCHES correction adds about 3,000 (estimate from a separate synthesis of the bank port) | r14 |
| Top size | 15,000 cells planned (30,000 locked, bar 45,000) | 46,821 cells counted by the size check, which passes | `signoff run`, r16 |
| Outline | about 3.5:1 | die 923.616 x 265.14 um (3.48:1), slice 110.592 x 185.76 um | floorplans |
| Slice utilization | 52% routed | 48.0% | `scripts/check_routed.tcl`, r14 |
| Channels between slices | at most 10 um | 5.184 um, all seven | `scripts/check_routed.tcl`, r16 |
| Insertion delay, skew | 595 ps, 100 ps | routed levels: latest flop 879.9 ps at SS and 641.4 ps at FF, skew 299.2 and 258.2 ps (top registers alone 262.5 and 219.3 ps), typical not read (r16); with placement parasitics 686.0 and 74.0 ps on the same tree (r12), and 671.8 and 78.9 ps with the trunk and balance of commit 14a336c, not yet built in the flow | `make clock-check`, r16 |
| Static IR drop | top 2.0%, slice 1.0% | slice 1.22% VSS, 1.08% VDD (r14); top 2.73% VSS, 2.38% VDD with the bump feed points, worst inside `u_slice5` (r16) | `signoff run` |
| Power | none | slice 51.673 mW (r14); top 455.91 mW with the eight slices at their own figure (r16) | `signoff run` |
| SLVT share | at most 32% | 0% over the top with its slices (514,465 cells, 32.2% LVT) | `scripts/check_vt_share.py`, r16 |
| Scan | full scan, ICG gating | all 19 chains of the routed top and both of the routed slice flush | `scripts/scan_shift_sim.sh`, r14, r16 |
| Coverage | 90% of lines and branches | slice 100% of 482 lines and 137 branches (r14); top passes on the current RTL (r16) | `signoff run` |
| Mutants | as `signoff` bars | slice 29 of 30 (all) and 19 of 20 (control) with the new bench tests; 2 survivors listed below | `signoff run --only mutants`, r16 |

## Status

Closed: the specification (`doc/`), the Murphi models of the hazard protocol,
the reference and throughput models, the RTL of both levels, the testbench
(every run passes on both levels on the current RTL), the constraints of
both levels and modes, both levels synthesized, placed, routed to GDS and
judged by `signoff run` in both modes (slice r14, top r16), the slice's ECO
round (`make slice-eco`) with its timing views at three corners, and the
project's own checks (scan shift simulation, clock insertion and skew, flat
timing, SLVT share, routed utilization and channels, bump feed points,
layout picture), each seen to fail on a doctored input.

Open, and listed in `signoff/pending` where `signoff` judges them:

- The routed top misses setup (-886 ps at SS), hold (-133 ps at FF), slew
  (10,953 pins) and port skew. Its routed wires carry two to three times
  the capacitance that the placement estimate gave, and the top has no
  repair after global routing, so the repair after the tree was made on
  figures far from the routed ones (r16). The next top pass needs repair
  on global-route parasitics and an estimate checked against extraction.
- The top's database holds the placed slice's LEF, narrower than the
  routed slice's, and lvs finds two supply shorts into the slices there
  (r16). The top's floorplan must read the routed slice's LEF.
- The top's static drop is 2.73% on VSS and 2.38% on VDD against 2.0%,
  worst inside `u_slice5`, where the slice's own drop adds to the top
  grid's. The slice's drop (1.22%) comes from rows beside its register-file
  columns, fed over their rails from a core M5 strap up to 5 um away,
  since the next strap stops at the macro grid's halo. Its grid needs a
  strap pair at each column's inner edge.
- The slice keeps 3 pins over the slew limit (worst 0.3223 ns), and its
  routed utilization is 48.0% against 50 to 54%.
- The top's functional setup misses across the die call for RTL work: the
  emitter's head decision and the allocator's report capture. A trial that
  removed the emitter lookup's fan-outs (r15, proved cycle-equivalent)
  moved the worst path to the allocator (-268.4 ps placed) and was not
  taken into the RTL.
- The top's tree of commit 14a336c (BUFx12f trunk, balance at SS and FF,
  the top's chains regrouped by clock leaf) cut the hold repair from
  11,680 to 4,439 buffers with placement parasitics, but has not been run
  in the flow. The insertion cap of 595 ps is still missed (671.8 ps),
  since the slice's own tree takes 341 ps.
- The ECO round of the top (`make top-eco`) is written but has not run to
  the end: its first run was ended by the memory limit, and the second
  was stopped because its setup repair spent itself on `u_slice7/scan_en`,
  which the flow SDC times at the functional period (r16).
- Two mutants of the slice survive: slot 6's `killed_unless_refused` in the
  refetch queue (the flag only matters if a vid is reused while its entry
  waits, which the 128-entry limit appears to prevent; not proved) and the
  lane FIFO's reset of write pointer 0 in a cycle with an insert (shows
  only under a one-cycle reset, below the specification's 16 cycles).
- The throughput margin is thin: 7.085 on average over 20 seeds, seeds 6
  and 38 under 7.0, and four of seeds 21 to 40 between 6.951 and 6.995.
- The pipeline model runs 376 s with the early release on a shared
  machine, over the 300 s limit of `make model`; it was not run again on an
  idle machine.
- The top's planned size is too small: the locked 30,000 cells are below
  the top that the requirements call for (46,821 cells counted), although
  the size check passes.
- The routed clock misses both targets: at SS 879.9 ps of insertion and
  299.2 ps of skew over both levels, the top's registers alone spreading
  over 262.5 ps (r16). At FF the figures are 641.4 and 258.2 ps; the
  typical corner was not read.
- Flat timing of both levels was not run on the routed levels, and the
  top's mutants group was stopped before its end on the current RTL to
  leave memory to CI. The top's drc group passed in a run of its own
  (503 of the die's 2,511 windows drawn by the command, 4,370 s), so 16
  groups of the top pass in all (r16).
- The RTL is not frozen: the routed top calls for the RTL work above.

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

`make signoff` takes both levels to GDS (`slice-eco`, `slice-abstract-eco`,
`top-finish`), runs `signoff` on the slice and then the top, and runs the
own checks (`scan-sim`, `vt-check`, `routed-check`, `clock-check`,
`flat-timing`). It takes hours (the slice's detailed routing alone took
3 h 26 min on eight threads in r09, the top's 3 h 01 min on seven in r16)
and runs outside CI. `make bumps` writes `signoff/sge_top_bumps.toml`, the
top's supply feed points, from its routed database, and `make
picture-slice` and `make picture-top` draw the layout pictures. The top's
synthesis and placement read the placed slice's timing views; its tree and
routing read the routed slice's, or the globally routed slice's with
`TOP_VIEWS=grt`. Other entry points are `make model` (Murphi models), `make
perf` (throughput model) and the stage targets `slice-place`, `slice-cts`,
`slice-grt`, `slice-route`, `slice-eco`, `slice-eco-report`,
`slice-abstract-eco`, `top-place`, `top-report`, `top-cts`, `top-grt`,
`top-route`, `top-finish`, `top-eco` and `top-eco-report`. The top's
detailed route peaked at 21.0 GB, so it should have the machine to itself.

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
