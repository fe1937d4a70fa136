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

The picture is the routed slice of run r09, drawn from its GDS by
`make picture-slice`: the six register files stand in two columns at the
side edges, pins facing the logic between them, under the M5 and M6 supply
straps. The top has no routed picture yet.

## Targets and results

The design is **not signed off**. The slice is routed to GDS and has had a
whole `signoff run` (SIGNOFF FAIL: 19 groups pass, gatesim, power and ir
fail on the workload's throughput, and slack and electrical on the misses
listed below); its ECO round is scripted but has not yet produced a routed
result. The top is placed at a density of 0.40. Its global routing ended
clean on the first tree of r11 and with 3 overflows on the second, and it
has no detailed route, GDS or full sign-off run. Figures come from the runs named in the last column, on the RTL of commit c195033,
and the flow of the commit that carries this README unless stated. Every
SRAM timing figure rests on the register files' typical-only model and is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 7.118 on the bench seed (6.572 before r13); 7.085 mean over seeds 1 to 20, with seeds 6 and 38 under 7.0 | bench `workload`, r13 |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.97 | bench `peak` |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup at SS, placed, 5% OCV, 35 ps uncertainty | within about 59 ps of 1.176 ns | WNS +0.5 ps, TNS 0 (+0.46 ps after global routing) | r06, r09 |
| Slice setup and hold, routed and extracted | met | setup -34.0 ps at SS (27 endpoints, hazard loop), hold -1.1 ps at FF (one input port); shift mode: setup met, hold -2.5 ps at FF (own script) and -1.1 ps (sign-off); TT met | `signoff run` and `make flat-timing` on the slice, r09 |
| Top setup at SS, placed, functional mode | within about 59 ps of 1.176 ns | WNS -311.0 ps, TNS -28.1 ns at density 0.40 (index unit slot select); -25.9 ps at 0.55, which did not route | r11, r10 |
| Top global routing | no overflow | 0 after 30 rounds at density 0.40 on the first tree (7,979 at 0.55), whose flow-SDC setup was -378.3 ps after repair, with 3,520 hold endpoints failing; 3 after 30 rounds on the tree with the clock gates moved | r11 |
| Slice size | 22,000 cells planned (44,000 locked) | 51,409 cells at synthesis, 55,213 routed | `signoff run`, r09 |
| Top size | 15,000 cells planned (30,000 locked, bar 45,000) | 44,204 cells at synthesis (39,319 logic cells, 7,231 flops) | r08 |
| Outline | about 3.5:1 | die 923.616 x 265.14 um (3.48:1), slice 110.592 x 185.76 um | floorplans |
| Slice utilization | 52% routed | 47.9% | `scripts/check_routed.tcl`, r09 |
| Insertion delay, skew | 595 ps, 100 ps | routed slice alone: 405.9 and 63.5 ps at SS, 304.2 and 49.7 at TT, 250.5 and 44.9 at FF; top tree at SS with placement parasitics: slice clock pins 415 to 445 ps, top registers and slice flops balanced at about 740 ps mean, so the cap is missed by the top's trunk (not measured across the levels on a routed top) | `scripts/clock_tree_check.tcl`, r09, r11 |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | not judged: sign-off's drop needs the workload's power, which cannot run while `workload` fails; the flow's vectorless estimate on the routed slice is 1.15% on VDD at SS | r09 |
| SLVT share | at most 32% | 0% on the routed slice; the top was last counted placed (r05), at 0% | `scripts/check_vt_share.py` |
| Scan | full scan, ICG gating | both chains of the routed slice flushed (4,953 flops each); 19 of 19 chains on the placed levels | `scripts/scan_shift_sim.sh` |
| Coverage | 90% of lines and branches | cannot run while `workload` fails; 100% and 100% on both levels with only the throughput comparison turned off in a scratch copy | pending |

## Status

Closed: the specification (`doc/`), the Murphi models of the hazard protocol,
the reference and throughput models, the RTL of both levels, the testbench
(eleven of its twelve runs pass), the constraints of both levels and modes,
both levels synthesized at full size and placed (the slice within the
stage target of -59 ps at +0.5 ps, the top at -311.0 ps on the density that
routes), the top globally routed without overflow, the slice routed to GDS with its
timing views at three corners, and the project's own checks (scan shift
simulation, clock insertion and skew, flat timing, SLVT share, routed
utilization and channels, bump feed points, layout picture), each seen to
fail on a doctored input.

Open, and listed in `signoff/pending` where `signoff` judges them:

- The routed slice misses setup by 34.0 ps at SS on 27 hazard-loop
  endpoints after extraction (+0.46 ps at global routing), hold by 1.1 ps
  at FF on one input port, and the 0.32 ns slew limit on 48 pins. Its scan
  outputs have no port buffer since the stitch was changed, and its routed
  utilization is 47.9% against 50 to 54%. The ECO round (`make slice-eco`,
  `flow/sge_slice/eco.tcl`) adds the two port buffers and repairs slew,
  setup and hold on the routed database; before its incremental route it
  read +5.6 ps setup at SS, +5.1 ps hold at FF and 5 slew pins in the flow
  SDC, but its detailed route has not yet finished (one run stopped on
  DRT-1231 in the third pass), so no ECO'd slice has been signed off.
- The top routes globally only at a placement density of 0.40, where the
  index unit's slot select from the command queue misses by 311 ps after
  placement, and the store address broadcast to `u_slice0` by about 300 ps
  after the tree (r11). The top has no detailed routing, GDS, routed timing,
  bump feed points or sign-off run beyond `--early`.
- The top's clock trunk reaches the slice clock pins at 415 to 445 ps at SS
  against the 200 ps planned, so every flop of the block lies above the
  595 ps insertion cap (about 740 ps mean at SS). The tree builder's own
  trunk cannot meet it; an own balanced trunk along the strip is the next
  step. The clock gates are now moved onto the register tree, and the
  register tree's root is balanced to the slice flops (r11).
- The uniform workload passes at 7.118 elements per cycle on the bench's
  seed since the early refetch request and early release of r13 (6.572
  before), but the margin is thin: 7.085 on average over seeds 1 to 20, and
  seeds 6 and 38 give 6.955 and 6.870. The change is in the top's RTL only,
  and the top's layout figures in this README are still those of the RTL of
  commit c195033. The mutant, coverage, gate-level, power and drop checks,
  which the failing run blocked, have not yet been run on it.
- A refetch can be accepted before its element's first load, and the free
  then kills that load, so the REFETCHES register counts a refetch for an
  element loaded once. It was seen only in a trial schedule (r07) and is not
  yet a failing test.
- The top's own scan chains are not reordered by clock leaf after the tree,
  because placement repair puts buffers on their long hops. Most of the
  top's hold misses after the tree lie on their scan inputs.
- The RTL is not frozen: the top has not been routed in detail, and its
  broadcasts from the centre may still call for a pipeline stage.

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

`make signoff` takes both levels to GDS (`slice-finish`, `slice-abstract`,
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
