#!/bin/bash
# CI checks, each run to its end; the last line counts them.
#
# Two lanes run side by side, since they share no build files: the flow lane (synthesis to
# placement and the checks on the placed database) and the RTL lane (benches, mutants,
# coverage, abstract pins and four-state reset). The flow lane prints as it goes; the RTL
# lane writes build/ci/rtl.log, which is printed when both have ended. A step that did not
# report, for example because its lane was killed, counts as failed.
cd "$(dirname "$0")/.."
CI_DIR=build/ci
mkdir -p "$CI_DIR"
rm -f "$CI_DIR"/*.passed "$CI_DIR"/*.failed "$CI_DIR"/rtl.log

FLOW_STEPS="flow place spares-scan early floorplan vt-mix scan-shift"
RTL_STEPS="bench revb-bench revc-bench bench-depths abstract-pins mutants coverage xcheck"

step() {
    local lane=$1 name=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "$name" >> "$CI_DIR/$lane.passed"
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        echo "$name" >> "$CI_DIR/$lane.failed"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

rtl_lane() {
    step rtl bench make bench
    step rtl revb-bench make revb-bench
    step rtl revc-bench make revc-bench
    step rtl bench-depths make bench-depths
    step rtl abstract-pins make abstract-pins abstract-pins-cases
    step rtl mutants make mutants
    step rtl coverage make coverage
    step rtl xcheck make xcheck
}

flow_lane() {
    step flow flow make ci-flow
    step flow place make place
    step flow spares-scan make spares-scan
    step flow early make early
    step flow floorplan make check-floorplan
    step flow vt-mix make vt-mix
    step flow scan-shift make scan-shift
}

start=$SECONDS
rtl_lane > "$CI_DIR/rtl.log" 2>&1 &
rtl_pid=$!
flow_lane
wait "$rtl_pid"
echo "=== RTL lane, from $CI_DIR/rtl.log"
cat "$CI_DIR/rtl.log"

passed=0
failed=0
failures=""
for name in $FLOW_STEPS $RTL_STEPS; do
    if grep -qx -- "$name" "$CI_DIR"/*.failed 2>/dev/null; then
        failed=$((failed + 1)); failures="$failures $name"
    elif grep -qx -- "$name" "$CI_DIR"/*.passed 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1)); failures="$failures $name(no report)"
    fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed, in $(( (SECONDS - start) / 60 )) min"
[ "$failed" -eq 0 ]
