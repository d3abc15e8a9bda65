#!/bin/bash
# Bench runs on the RTL at several replay-queue depths
set -uo pipefail
cd "$(dirname "$0")/.."

out=${DEPTHS_DIR:-build/bench-depths}
depths=${BENCH_DEPTHS:-24 32 41 48}
top=${DEPTHS_TOP:-rtl/rbu.sv}
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_JOBS:-6}
python=${PYTHON:-python3}
failed=0

for tool in "$signoff" "$python" sed; do
    command -v "$tool" > /dev/null || { echo "bench-depths: FAIL, $tool not found"; exit 1; }
done
[ -f "$top" ] || { echo "bench-depths: FAIL, missing $top"; exit 1; }

for depth in $depths; do
    dir=$out/$depth
    start=$SECONDS
    rm -rf "$dir"
    mkdir -p "$dir"

    # The copy changes only the default of REPLAY_DEPTH, because the bench may not override
    # parameters. design.json and the configuration are copied to name it.
    sed "s/^\( *parameter int REPLAY_DEPTH = \)[0-9][0-9]*$/\1$depth/" "$top" > "$dir/rbu.sv"
    sed "s|\"rtl/rbu.sv\"|\"$dir/rbu.sv\"|" design.json > "$dir/design.json"
    sed "s|^design = \"design.json\"$|design = \"$dir/design.json\"|" signoff/rbu.toml > "$dir/rbu.toml"

    "$signoff" run "$dir/rbu.toml" -j "$jobs" --only design,bench --out "$PWD/$dir/signoff" > "$dir/signoff.log" 2>&1
    status=$?

    # run counts, and the depth that the full-queue run finds through the ports
    read -r passed runs failing < <("$python" -c '
import json, sys
items = [i for i in json.load(open(sys.argv[1]))["checks"]["bench"]["items"] if i["name"].startswith("run/")]
failing = [i["name"][4:] for i in items if i["status"] != "pass"]
print(len(items) - len(failing), len(items), " ".join(failing) or "-")' "$dir/signoff/report.json" 2> /dev/null) \
        || { passed=0; runs=0; failing="no bench report"; }
    found=$(sed -n 's/^full queue: .* so REPLAY_DEPTH is \([0-9]*\)$/\1/p' "$dir/signoff/bench/run.test=fullqueue.log" 2> /dev/null)
    verdict=$(grep "^SIGNOFF" "$dir/signoff.log" | tail -1)
    verdict=${verdict%%; not run:*}

    line="REPLAY_DEPTH $depth, $passed of $runs runs pass, full queue found ${found:-no depth}, $((SECONDS - start)) s"
    if [ $status -eq 0 ] && [ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ] && [ "$found" = "$depth" ]; then
        echo "bench-depths: PASS, $line"
    else
        [ "$failing" = "-" ] || line="$line, failing: $failing"
        echo "bench-depths: FAIL, $line, ${verdict:-no verdict} (log $dir/signoff.log)"
        failed=1
    fi
done
exit $failed
