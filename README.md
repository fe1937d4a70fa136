# Embayment-SGE

Embayment-SGE is the scatter-gather engine of one DSP core of an imaging-radar
processor. It takes gather descriptors and 256-bit index vectors, loads one
32-bit word per index from eight vector-memory banks, checks every element in
flight against the core's store addresses, loads again any element that a
store has overwritten, and returns gathered vectors in index order. It is
built in ASAP7 for 850 MHz as eight hardened `sge_slice` partitions in a row
along the south edge and the `sge_top` level, whose own logic fills the north
strip.

![Routed slice](doc/slice_layout.png)

The picture is the routed slice after its ECO round (r14), drawn from its
GDS by `make picture-slice`: the six register files stand in two columns at
the side edges, pins facing the logic between them, under the M5 and M6
supply straps. The top has no routed picture yet.

## Targets and results

The design is **not signed off**. The slice is routed to GDS, repaired by
its scripted ECO round, and its whole `signoff run` on that layout with
the RTL of commit fa428fa ends SIGNOFF OPEN: 26 groups pass, and only
electrical (3 slew pins) and ir (static drop) are open, on the pending
list (r14). The top was placed, its tree built and its global routing ended
clean (r12) on the RTL of commit c195033, but its detailed route was ended
by the machine's memory limit after 1 h 35 min, so it has no routed
database, GDS or full sign-off run. Since then the top's RTL has changed
(r13), and the top was placed, its tree built and its global routing
ended clean again on it, with the slice views of the ECO round and the
project's own slice trunk and register-tree balance (r12, sections 5 and
6). Figures come from the runs named in the last column and the flow of
the commit that carries this README unless stated. Every SRAM timing figure rests on the register
files' typical-only model and is an estimate.

The targets and the measured figures are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 7.118 on the bench seed (6.572 before r13); 7.085 mean over seeds 1 to 20, with seeds 6 and 38 under 7.0 | bench `workload`, r13 |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.965 | bench `peak` |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup and hold, routed and extracted | met | setup +0.9 ps at SS, hold +5.7 ps at FF in both modes (-34.0 and -1.1 ps before the ECO round) | `signoff run`, r14 |
| Slice slew | 0.32 ns | 3 pins over, worst 0.3223 ns (48 before the round) | `signoff run`, r14 |
| Top setup at SS, functional mode | met | placed on the RTL of r13: -220.3 ps, TNS -6.93 ns (emitter release decision, allocator report capture); after the tree on c195033 with placement parasitics: -245 ps (store broadcast to `u_slice0`) | r13, r12 |
| Top global routing | no overflow | 0 in the tenth round, 1,775 mm, on the RTL of r13 with the own clock balance (1,984 mm on c195033) | r12 |
| Slice size | 22,000 cells planned (44,000 locked) | 51,409 cells at synthesis, 55,369 signal nets routed | `signoff run`, r14 |
| Top size | 15,000 cells planned (30,000 locked, bar 45,000) | 46,829 cells at synthesis with the early release, over the bar (44,204 on RTL c195033) | synthesis report, r13 |
| Outline | about 3.5:1 | die 923.616 x 265.14 um (3.48:1), slice 110.592 x 185.76 um | floorplans |
| Slice utilization | 52% routed | 48.0% | `scripts/check_routed.tcl`, r14 |
| Insertion delay, skew | 595 ps, 100 ps | top tree on the RTL of r13 with placement parasitics at SS: latest flop 686.0 ps, skew 74.0 ps over the top registers and slice flops (864 and 249 ps with the builder's tree; 637.4 and 73.2 ps with the clock held to M6 and M7, which overflowed in global routing); routed slice alone (r09): 405.9 and 63.5 ps | r12, r09 |
| Static IR drop | top 2.0%, slice 1.0% | slice 1.22% on VSS and 1.08% on VDD with the workload's power (51.673 mW); top not run | `signoff run`, r14 |
| SLVT share | at most 32% | 0% on the routed slice; the top was last counted placed (r05), at 0% | `scripts/check_vt_share.py` |
| Scan | full scan, ICG gating | both chains of the slice flushed on its layout after the ECO round (r14); 19 of 19 chains on the placed levels | `scripts/scan_shift_sim.sh` |
| Coverage | 90% of lines and branches | slice 100% of 482 lines and 137 branches; top not run | `signoff run`, r14 |
| Mutants | as `signoff` bars | slice 27 of 30 caught (90%), control 18 of 20; 5 survivors listed below | `signoff run`, r14 |

## Status

Closed: the specification (`doc/`), the Murphi models of the hazard protocol,
the reference and throughput models, the RTL of both levels with the early
release (r13), the testbench (every run passes on both levels), the
constraints of both levels and modes, both levels synthesized at full size
and placed, the slice routed to GDS and repaired by its ECO round
(`make slice-eco`) with its timing views at three corners
(`make slice-abstract-eco`), a clean global route of the top on the RTL
of r13, and the project's own checks (scan shift simulation, clock
insertion and skew, flat timing, SLVT share, routed utilization and
channels, bump feed points, layout picture), each seen to fail on a
doctored input.

Open, and listed in `signoff/pending` where `signoff` judges them:

- The slice keeps 3 pins over the slew limit (worst 0.3223 ns) and a static
  drop of 1.22% on VSS and 1.08% on VDD against 1.0%, worst between the
  register file columns, where the supplies enter only through its M6 pin
  shapes. Its routed utilization is 48.0% against 50 to 54%.
- Five mutants survive on the slice: two in the refetch queue
  (`killed_unless_refused` of one slot, the `live` term of `head_dead`),
  one bit each of the bucket table's valid and marked flops, and the lane
  FIFO's reset of `write_pointer`. They have no better test yet.
- The top has no detailed route, GDS, routed timing, bump feed points or
  whole sign-off run. Its first detailed route (r12, RTL c195033) was ended
  by the memory limit in its second pass while the slice's sign-off and a
  trial of CI ran beside it. On the RTL of r13 the top is placed and its
  tree built, with 11,680 hold buffers (384 on the builder's tree). The
  balance step aligns the slices and the top's registers at SS only, and
  at FF the slice flops come about 45 ps after the top's registers, since
  the trunk, the slices' own trees and the register tree scale
  differently (r12). Flow-SDC setup after repair is -166.1 ps. Its global
  route ended clean (1,775 mm).
- The top misses setup in its functional mode on paths across the die.
  Placed on the RTL of r13 it reads -220.3 ps (TNS -6.93 ns) at the
  emitter's release decision and the allocator's report capture, both
  changed by the early release. After the tree on c195033 the store
  broadcast from the north-east corner to `u_slice0` read -245 ps, and the
  slices' reports into the allocator, the output crossbar's landing
  registers, the index unit and the emitter -150 to -211 ps. These paths call for pipeline stages or
  floorplan changes before the RTL can be frozen.
- Clock insertion: the balance step meets the skew target (74.0 ps) but
  not the 595 ps cap (686.0 ps at SS), since the slice's own tree takes
  270 to 342 ps and the trunk reaches the slice pins at 342 ps. Held to M6
  and M7 the trunk reached them at 294 ps (637.4 ps latest flop), but the
  clock's leaf nets then overflowed those layers in global routing (r12).
- The throughput margin is thin (7.085 on average over 20 seeds, seeds 6
  and 38 under 7.0), and a refetch can be accepted before its element's
  first load, so the REFETCHES register can count a refetch for an element
  loaded once (r07, r13: `reset_clk` seed 26 and `backpressure` seed 35
  show it in private runs). It is not yet a failing test of the bench.
- The pipeline model runs 376 s with the early release on a shared
  machine, over the 300 s limit of `make model`; it was not run again on an
  idle machine.
- The top synthesizes to 46,829 cells with the early release, above 1.5
  times the 30,000 of its locked limits (44,204 before), so its size check
  will fail. The locked figure is the specification's, and the plan's
  15,000 was already far below the synthesized top.
- The top's own scan chains are not reordered by clock leaf after the tree.
- The RTL is not frozen, for the reasons above.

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
3 h 26 min on eight threads in r09) and runs outside CI. `make bumps` writes
the top's supply feed points from its routed database, and `make
picture-slice` and `make picture-top` draw the layout pictures. The top's
synthesis and placement read the placed slice's timing views; its tree and
routing read the routed slice's, or the globally routed slice's with
`TOP_VIEWS=grt`. Other entry points are `make model` (Murphi models), `make
perf` (throughput model) and the stage targets `slice-place`, `slice-cts`,
`slice-grt`, `slice-route`, `slice-eco`, `slice-eco-report`,
`slice-abstract-eco`, `top-place`, `top-report`, `top-cts` and `top-grt`.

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
