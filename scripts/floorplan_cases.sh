#!/bin/bash
# Bad-input cases of check_floorplan.tcl, each of which must fail the checks that it names
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BLOCK_BUILD:-build/rbu}
out=${CASES_DIR:-build/floorplan_cases}
openroad=${OPENROAD:-openroad}
cases=${CASES:-tests/cases/check_floorplan/*.tcl}
defaults="CORE_UTILIZATION=53 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7"
failed=0
passed=0

mkdir -p "$out" || { echo "floorplan-cases: FAIL, cannot create $out"; exit 1; }
command -v "$openroad" > /dev/null || { echo "floorplan-cases: FAIL, $openroad not found"; exit 1; }

# A case file starts with three comment lines:
#   # Breaks CHECK [CHECK ...]: what is broken
#   # Input: DATABASE            the build's database that the case edits
#   # Run: NAME=VALUE ...        settings of the check; @ is the edited database, a bare NAME.odb is the build's
field() { sed -n "s/^# $1: *//p" "$2" | head -1; }

resolve() {
    local value=$1 edited=$2
    if [ "$value" = "@" ]; then
        echo "$edited"
    elif [[ "$value" == *.odb && "$value" != */* ]]; then
        echo "$build/$value"
    else
        echo "$value"
    fi
}

run_check() {
    local log=$1
    shift
    env $defaults "$@" "$openroad" -exit -no_init -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1
}

# Every named check must pass on each unedited input with the flow's settings, or a case proves nothing.
declare -A control_done
for case in $cases; do
    name=$(basename "$case" .tcl)
    checks=$(sed -n '1s/^# Breaks \([^:]*\):.*/\1/p' "$case")
    input=$(field Input "$case")
    run=$(field Run "$case")
    if [ -z "$checks" ] || [ -z "$input" ] || [ -z "$run" ]; then
        echo "FAIL $name: no Breaks, Input or Run line"
        failed=$((failed + 1))
        continue
    fi

    # the check's database when nothing is edited
    settings=()
    control=()
    for pair in $run; do
        settings+=("${pair%%=*}=$(resolve "${pair#*=}" "$out/$name.odb")")
        case ${pair#*=} in
            @|*.odb) control+=("${pair%%=*}=$(resolve "${pair#*=}" "$build/$input")") ;;
        esac
    done
    key=${control[*]}
    if [ -z "${control_done[$key]:-}" ]; then
        run_check "$out/control.$(echo "$key" | md5sum | cut -c1-8).log" "${control[@]}"
        control_done[$key]=$out/control.$(echo "$key" | md5sum | cut -c1-8).log
    fi
    for check in $checks; do
        if ! grep -q "^PASS $check:" "${control_done[$key]}"; then
            echo "FAIL $name: $check does not pass on the unedited input (${control[*]}), log ${control_done[$key]}"
            failed=$((failed + 1))
            continue 2
        fi
    done

    # edited database, then the check on it
    rm -f "$out/$name.odb"
    if ! ODB_IN=$build/$input ODB_OUT=$out/$name.odb "$openroad" -exit -no_init -threads 1 "$case" > "$out/$name.edit.log" 2>&1 \
        || [ ! -f "$out/$name.odb" ]; then
        echo "FAIL $name: the edit did not run, log $out/$name.edit.log"
        failed=$((failed + 1))
        continue
    fi
    run_check "$out/$name.log" "${settings[@]}"
    status=$?
    missed=""
    for check in $checks; do
        grep -q "^FAIL $check:" "$out/$name.log" || missed="$missed $check"
    done
    if [ "$status" -ne 0 ] && [ -z "$missed" ]; then
        echo "ok   $name: fails $checks"
        grep -h "^FAIL" "$out/$name.log" | sed 's/^/       /' | cut -c1-200
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, not failed:${missed:- none}, log $out/$name.log"
        failed=$((failed + 1))
    fi
done

echo "floorplan-cases: $passed caught, $failed not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
