#!/bin/sh
# Bad copies of revision C's RTL against its bench: each must fail at least one run.
# Run from the project root after make revc-src.
set -u

SRC=${SRC:-build/revc/src}
OUT=${OUT:-build/revc/bad}
CASES=${CASES:-tests/cases/revc}
DESIGN=${DESIGN:-eco/revc_design.json}
THREADS=${THREADS:-4}
PERIOD_NS=${PERIOD_NS:-1.111}

test -f "$SRC/tb/rbu_tb.sv" || { echo "replay: FAIL, no patched sources in $SRC"; exit 1; }
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN") \
  || { echo "replay: FAIL, cannot read the runs of $DESIGN"; exit 1; }
set -- "$CASES"/*.patch
test -f "$1" || { echo "replay: FAIL, no cases in $CASES"; exit 1; }

status=0
for case in "$@"; do
  name=$(basename "$case" .patch)
  work=$OUT/$name
  rm -rf "$work"
  mkdir -p "$work/logs"
  cp -r "$SRC/rtl" "$SRC/tb" "$SRC/model" "$SRC/sim" "$work/"
  if ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d "$work" < "$case"; then
    echo "$name: FAIL, the case does not apply"
    status=1
    continue
  fi

  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal --top-module rbu_tb --Mdir "$work/obj" \
      "$work"/rtl/*.sv "$work/sim/fakeram7_64x28.v" "$work/sim/fakeram_256x128.v" \
      "$work/model/rbu_model_pkg.sv" "$work/tb/rbu_tb.sv" > "$work/logs/build.txt" 2>&1; then
    echo "$name: FAIL, the bench did not build (logs in $work/logs)"
    status=1
    continue
  fi

  # a run passes as the sign-off reads it: BENCH PASS, and no BENCH FAIL, error or crash
  caught=""
  while read -r plusargs; do
    label=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$work/logs/$label.txt
    timeout 600 "$work/obj/Vrbu_tb" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL\|^%Error\|Assertion failed' "$log"; then
      caught="$caught $label"
    fi
  done <<RUNS
$runs
RUNS

  if [ -z "$caught" ]; then
    echo "$name: FAIL, every run passed"
    status=1
  else
    echo "$name: caught by$caught"
  fi
done
exit $status
