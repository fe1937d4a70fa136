# Embayment-SGE

Embayment-SGE is the scatter-gather engine of one DSP core of an imaging-radar
processor. It takes gather descriptors and 256-bit index vectors, loads one
32-bit word per index from eight vector-memory banks, checks every element in
flight against the core's store addresses, loads again any element that a
store has overwritten, and returns gathered vectors in index order. It is
built in ASAP7 for 850 MHz as eight hardened `sge_slice` partitions in a row
along the south edge and the `sge_top` level, whose own logic fills the north
strip.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the register-file macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, throughput model and Murphi models of the hazard protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification (reStructuredText) |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, KLayout, and `rumur` for the protocol
models. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

The test command, which CI runs on every landing, is

    make ci

Other entry points are `make model` (Murphi models, outside CI), `make perf`
(throughput model), `make slice-place` and `make top-place`.
