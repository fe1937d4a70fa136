#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh: scan shift flush through every chain of a level
# =============================================================================
set -uo pipefail

# scripts/scan_shift_sim.sh slice SLICE
# scripts/scan_shift_sim.sh top TOP SLICE
# Each design is a netlist (.v) or a database (.odb). SCAN_SIM_DIR sets the
# work folder, SCAN_SIM_EXTRA the cycles shifted past the longest chain.

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

level=${1:-}
case "$level" in
  slice) [ $# -eq 2 ] || fail "usage: $0 slice SLICE" ; sources=("$2") ; top=sge_slice ;;
  top)   [ $# -eq 3 ] || fail "usage: $0 top TOP SLICE" ; sources=("$2" "$3") ; top=sge_top ;;
  *)     fail "usage: $0 slice SLICE | top TOP SLICE" ;;
esac
for index in "${!sources[@]}"; do
  sources[$index]=$(realpath -m "${sources[$index]}")
done

cd "$(dirname "$0")/.."
root=$(pwd)

work=${SCAN_SIM_DIR:-build/scancheck/$level}
extra=${SCAN_SIM_EXTRA:-200}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/shift_* "$work"/netlist_* "$work"/*.log

for tool in python3 verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
models=()
for file in "$cells"/asap7sc7p5t_*.v; do
  [ -f "$file" ] && models+=(--models "$file")
done
[ ${#models[@]} -gt 0 ] || fail "no ASAP7 cell models in $cells"
for file in models/fakeregfile_64x64.v models/fakeregfile_128x64.v; do
  models+=(--models "$root/$file")
done

elapsed() {
  echo "scan_shift_sim: $1 took $(( $(date +%s) - $2 )) s"
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

netlists=()
index=0
for source in "${sources[@]}"; do
  [ -r "$source" ] || fail "$source is not readable"
  case "$source" in
    *.v)
      netlists+=(--netlist "$source")
      ;;
    *.odb)
      command -v openroad >/dev/null || fail "openroad not found"
      netlist=$work/netlist_$index.v
      start=$(date +%s)
      echo "read_db $source; write_verilog $netlist" > "$work/write_netlist_$index.tcl"
      timeout 600 openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist_$index.tcl" \
        > "$work/write_netlist_$index.log" 2>&1 || fail "write_verilog from $source (see $work/write_netlist_$index.log)"
      [ -s "$netlist" ] || fail "no netlist written from $source"
      elapsed "netlist from $source" "$start"
      netlists+=(--netlist "$netlist")
      ;;
    *)
      fail "$source is neither a netlist nor a database"
      ;;
  esac
  index=$((index + 1))
done

# -----------------------------------------------------------------------------
# Chain trace and testbench
# -----------------------------------------------------------------------------

start=$(date +%s)
timeout 600 python3 scripts/scan_shift_tb.py --top $top "${netlists[@]}" "${models[@]}" \
  --gate-model "$root/models/ICGx1_ASAP7_75t_R.v" --out "$work" --extra "$extra" \
  | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace"
elapsed "trace" "$start"

chains=$(cat "$work/shift_chains.txt")
[ "$chains" -gt 0 ] || fail "no chain traced"
mapfile -t libraries < "$work/shift_files.txt"

# -----------------------------------------------------------------------------
# Verilator build and run
# -----------------------------------------------------------------------------

# Cell models are library files, so only the cells in the netlist are
# elaborated. Their specify blocks carry no delay that the shift needs.
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module scan_shift_tb -Mdir "$work/obj" -o shift_sim \
  "$work/shift_tb.v" "$work/shift_netlist.v" "$work/shift_cells.v" \
  $(printf -- '-v %s ' "${libraries[@]}") > "$work/build.log" 2>&1 \
  || fail "Verilator build (see $work/build.log)"
elapsed "Verilator build" "$start"

start=$(date +%s)
timeout 600 "$work/obj/shift_sim" > "$work/run.log" 2>&1
status=$?
grep '^scan_shift_tb:' "$work/run.log"
elapsed "shift run" "$start"
[ $status -eq 0 ] || fail "simulation exited with $status (see $work/run.log)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

passed=$(grep -c '^scan_shift_tb: pass chain' "$work/run.log")
failed=$(grep -c '^scan_shift_tb: FAIL' "$work/run.log")
grep -q '^scan_shift_tb: finished' "$work/run.log" || fail "simulation did not finish"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  fail "$top: $passed of $chains chains shift correctly"
fi
echo "scan_shift_sim: PASS $top: all $chains chains shift correctly"
