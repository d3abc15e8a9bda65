#!/bin/bash
# Bad inputs of the margins scripts, each of which must make them fail
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-build/rbu/6_final.odb}
spef=${SPEF:-build/signoff/rbu/parasitics/SS.spef}
out=${CASES_DIR:-build/margins_cases}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
failed=0
mkdir -p "$out/no_mended_libs" || exit 1

expect() {
    local name=$1 status=$2 pattern=$3 log=$4
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
        echo "ok   $name: $(grep -m1 "$pattern" "$log")"
    else
        echo "FAIL $name: exit $status, no '$pattern' in $log"
        failed=$((failed + 1))
    fi
}

# A report of another database must not be compared with this one.
"$python" scripts/margins.py --odb "$odb" --parasitics build/signoff/rbu/parasitics --spef "$spef" \
    --report tests/cases/margins/report_of_other_database.json --out "$out/other_report" --openroad "$openroad" \
    > "$out/other_report.log" 2>&1
expect report_of_other_database $? "made from another database" "$out/other_report.log"

# With the kit's own clock gate view, the gated registers that take the forwarding-cache read
# have no clock in shift mode, so that group finds no path and the script must fail rather than
# print a blank.
ODB=$odb SPEF=$spef MODE=shift CORNER=SS SDC=constraints/rbu.shift.sdc OUT=$out/no_mended_libs/shift.SS.tsv \
    MENDED_LIBS=$out/no_mended_libs "$openroad" -no_splash -no_init -threads 1 -exit scripts/margins.tcl \
    > "$out/no_mended_libs.log" 2>&1
expect kit_clock_gate_view $? "^FAIL forward max: no timed path" "$out/no_mended_libs.log"

echo "margins-cases: $((2 - failed)) of 2 failed as they must"
[ "$failed" -eq 0 ]
