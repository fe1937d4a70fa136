# Embayment-SGE

Embayment-SGE is the scatter-gather engine of one DSP core of an imaging-radar
processor. It takes gather descriptors and 256-bit index vectors, loads one
32-bit word per index from eight vector-memory banks, checks every element in
flight against the core's store addresses, loads again any element that a
store has overwritten, and returns gathered vectors in index order. It is
built in ASAP7 for 850 MHz as eight hardened `sge_slice` partitions in a row
along the south edge and the `sge_top` level, whose own logic fills the north
strip.

![Placed slice](doc/slice_placed.png)

The picture is the placed slice of run r04 (RTL of commit f05e37b), drawn by
`make picture`: the six register files stand in two
columns at the side edges, pins facing the logic between them.

## Targets and results

The design is **not signed off**: no level has been routed and no full
`signoff run` has been made. The figures below come from the RTL of commit f05e37b
and the runs named in the last column, except r02 and r05, which are on
earlier RTL as their records say. Every SRAM timing figure rests
on the register files' typical-only model and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform banks, 2% conflicting | at least 7.0 elements per cycle | 6.57 (7.54 with no stores) | bench `workload`, r03 |
| Peak throughput, permutation traffic | 8 elements per cycle | 7.97 | bench `peak` |
| Store bound | 7 cycles | held in every bench run | bench `hazard`, `same_bank_stores`, `model_cases` |
| Slice setup at SS, placed, 5% OCV, 35 ps uncertainty | within about 59 ps of 1.176 ns at this stage | WNS -60.7 ps, TNS -0.62 ns (grant fan-out); -14.1 ps before the two-tag free | r04, r02 |
| Top setup at SS, placed | within about 59 ps of 1.176 ns at this stage | WNS -928 ps in the one run that placed; later runs stopped in placement | r05 |
| Slice size | 22,000 cells planned | 51,406 cells, 9,906 flops, 8,301 um2 with SRAMs | slice synthesis, r04 |
| Top size | 15,000 cells planned (30,000 locked) | 44,995 cells at synthesis | r05 |
| Slice utilization | 52% routed | 45.3% placed (pre-CTS) | r04 |
| Insertion delay, skew | 595 ps, 100 ps | no clock tree built yet | |
| Static IR drop | 3% (top 2.0%, slice 1.0%) | not run | |
| SLVT share | at most 32% | 0% (SLVT not used in synthesis) | slice synthesis |
| Scan, clock gating | full scan, ICG gating | 232 ICG per slice; slice scan flops stitched into two chains of 4,953; top chains not checked | r04 |

## Status

Closed: the specification (`doc/`), the Murphi models of the hazard protocol,
the reference and throughput models, the RTL of both levels, the testbench
(eleven of its twelve runs pass), the constraints of both levels and modes,
and the slice flow to detailed placement with its floorplan, pins, grid and stitched scan chains.

Open, and listed in `signoff/pending` where `signoff` judges them:

- The uniform workload gives 6.57 elements per cycle against 7.0. A store
  that hits an element near the head of in-order release holds `gv` for the
  refetch round trip (runs r01, r03). The mutant check cannot run while that
  run fails.
- The top level is synthesized but not placed within the stage target (r05), and the slice misses it by 1.7 ps on the grant fan-out (r04).
- Clock trees, routing, GDS, scan stitching, the slice's timing views from a
  routed slice, power and IR analysis, and every sign-off group beyond
  `lock`, `design` and `bench` have not been run.
- The RTL is not frozen.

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
placed slice, and `signoff run --early` on the placed slice. The early run
on the top's synthesized netlist (`make early-top`) is not in CI yet: it
stops because the slice abstract has no typical view for the TT corner. Other entry points are `make model` (Murphi models,
outside CI), `make perf` (throughput model), `make slice-place`,
`make slice-abstract` and `make top-place`.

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
