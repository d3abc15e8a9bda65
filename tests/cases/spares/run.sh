#!/bin/bash
# check_spares.tcl on a database with spares and on four bad copies of it
set -uo pipefail
cd "$(dirname "$0")/../../.."

odb=${ODB:-}
openroad=${OPENROAD:-openroad}
out=${CASES_DIR:-build/spares_cases}
[ -f "$odb" ] || { echo "spares-cases: FAIL, no database with spares (ODB=$odb)"; exit 1; }
mkdir -p "$out" || { echo "spares-cases: FAIL, cannot create $out"; exit 1; }

# The database itself must pass, or a failing copy shows nothing.
ODB=$odb "$openroad" -exit -no_init -threads 1 scripts/check_spares.tcl > "$out/clean.log" 2>&1
status=$?
verdict=$(grep "^check_spares:" "$out/clean.log")
if [ $status -ne 0 ] || [[ "$verdict" != "check_spares: PASS"* ]]; then
    echo "spares-cases: FAIL, the check does not pass on $odb: ${verdict:-no verdict, log $out/clean.log}"
    exit 1
fi
echo "pass clean: $verdict"

# case and the item that must fail on it
cases="swapped:masters
moved:regions
untied:ties
unstitched:spare_flops"

failed=0
while IFS=: read -r name item; do
    copy=$out/$name.odb
    rm -f "$copy"
    ODB=$odb OUT=$copy CASE=$name "$openroad" -exit -no_init -threads 1 tests/cases/spares/break.tcl \
        > "$out/$name.break.log" 2>&1
    if [ ! -f "$copy" ]; then
        echo "FAIL $name: the copy was not made, log $out/$name.break.log"
        failed=1
        continue
    fi
    ODB=$copy "$openroad" -exit -no_init -threads 1 scripts/check_spares.tcl > "$out/$name.log" 2>&1
    status=$?
    caught=$(grep "^FAIL $item:" "$out/$name.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$caught" ] && grep -q "^check_spares: FAIL" "$out/$name.log"; then
        echo "pass $name: caught, $caught"
    else
        echo "FAIL $name: not caught (exit $status), $(grep "^check_spares:" "$out/$name.log")"
        failed=1
    fi
done <<< "$cases"

if [ $failed -ne 0 ]; then
    echo "spares-cases: FAIL"
    exit 1
fi
echo "spares-cases: pass, the check failed on all four bad copies"
