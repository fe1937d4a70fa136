#!/usr/bin/env bash
# ============================================================================
# emit_rows_equiv.sh: emitter with bitmap groups against the frozen emitter
# ============================================================================
#
# Usage: scripts/emit_rows_equiv.sh OUT_DIR [--wrong-clear]
#
# --wrong-clear swaps two low lines of slice 0's clear in group 3 only,
# and the proof must then fail.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${1:?output folder}
VARIANT=${2:-}
GOLD_COMMIT=756fd6a
ROWS=128

mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

# Sources
git -C "$ROOT" show "$GOLD_COMMIT:rtl/sge_emit.sv" > "$OUT/gold_sge_emit.sv"
cp "$ROOT/rtl/sge_emit.sv" "$OUT/gate_sge_emit.sv"
cp "$ROOT/rtl/sge_emit_rows.sv" "$OUT/gate_sge_emit_rows.sv"

case "$VARIANT" in
  "")
    ;;
  --wrong-clear)
    sed -i 's/^      \.mark_low     (mark_low_lines),$/      .mark_low     (high == 3 ? {mark_low_lines[127:2], mark_low_lines[0], mark_low_lines[1]} : mark_low_lines),/' \
      "$OUT/gate_sge_emit.sv"
    if ! grep -q 'high == 3 ?' "$OUT/gate_sge_emit.sv"; then
      echo "emit_rows_equiv: the wrong variant was not applied" >&2
      exit 2
    fi
    ;;
  *)
    echo "emit_rows_equiv: unknown option $VARIANT" >&2
    exit 2
    ;;
esac

# The bitmap is read as memories and mapped to one register per group. The
# frozen emitter's register (row 16 x high + low at bits 8 x row + lane)
# is cut into the groups' slices under the groups' names, so equiv_make
# pairs the two states and the induction can assume them equal.
cat > "$OUT/equiv.ys" <<EOF
read_slang -G ROWS=$ROWS --top sge_emit $OUT/gold_sge_emit.sv
proc
memory
opt_clean
cd sge_emit
rename landed[0] landed_rows
$(for high in 0 1 2 3 4 5 6 7; do echo "add -wire landed_group$high 128"; echo "connect -set landed_group$high landed_rows[$((128 * high + 127)):$((128 * high))]"; done)
cd ..
design -stash gold

read_slang -G ROWS=$ROWS --top sge_emit $OUT/gate_sge_emit.sv $OUT/gate_sge_emit_rows.sv
hierarchy -top sge_emit
proc
flatten
memory
opt_clean
cd sge_emit
$(for high in 0 1 2 3 4 5 6 7; do echo "rename g_high[$high].u_rows.landed[0] landed_group$high"; done)
cd ..
design -stash gate

design -copy-from gold -as gold sge_emit
design -copy-from gate -as gate sge_emit
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status
equiv_status -assert
EOF

set +e
bash -c 'echo 1000 > /proc/self/oom_score_adj; exec yosys -q -l "$1" "$2"' _ "$OUT/equiv.log" "$OUT/equiv.ys" > /dev/null
status=$?
set -e

summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$OUT/equiv.log" | tail -n 2 || true)
if [ -z "$summary" ]; then
  echo "emit_rows_equiv: no equiv_status summary in $OUT/equiv.log (yosys exit $status)" >&2
  exit 2
fi
echo "$summary"

if [ "$status" -eq 0 ] && grep -q 'Equivalence successfully proven!' "$OUT/equiv.log"; then
  echo "emit_rows_equiv: PASS"
  exit 0
fi
echo "emit_rows_equiv: FAIL (yosys exit $status)"
exit 1
