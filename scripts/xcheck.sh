#!/bin/bash
# Four-state reset simulation of the RTL in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_DIR:-build/xcheck}
python=${PYTHON:-python3}
xcheck_break=${XCHECK_BREAK:-}
start=$SECONDS

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

for tool in iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out"/rtl "$out"/sim.vvp "$out"/sim.log

design=${XCHECK_DESIGN:-design.json}
files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the file list of $design"
[ -n "$files" ] || fail "$design lists no files"
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done

# A broken copy on purpose: s_axi_bvalid loses its reset.
label="RTL of $design"
if [ -n "$xcheck_break" ]; then
    mkdir -p "$out"/rtl
    copied=""
    for file in $files; do
        cp "$file" "$out"/rtl/ || fail "cannot copy $file"
        copied="$copied $out/rtl/$(basename "$file")"
    done
    slave=$out/rtl/rbu_axi_slave.sv
    sed -i '/if (axi_reset) begin/,/end else begin/{/^\s*bvalid <= 1'"'"'b0;$/d}' "$slave"
    removed=$(diff rtl/rbu_axi_slave.sv "$slave" | grep -c "^<")
    [ "$removed" -eq 1 ] || fail "the break removed $removed lines, not 1"
    diff rtl/rbu_axi_slave.sv "$slave"
    files=$copied
    label="RTL broken on purpose (bvalid without reset)"
fi

iverilog -g2012 -o "$out"/sim.vvp -s xcheck_tb tb/xcheck_tb.sv $files sim/fakeram7_64x28.v sim/fakeram_256x128.v \
    > "$out"/compile.log 2>&1 || { grep -v "sorry: constant selects" "$out"/compile.log | tail -20; fail "iverilog failed, log $out/compile.log"; }
vvp -n "$out"/sim.vvp > "$out"/sim.log 2>&1
status=$?
grep -vE "^(VCD|\S+\.sv:[0-9]+: \\\$finish)" "$out"/sim.log

verdict=$(grep "^XCHECK" "$out"/sim.log | tail -1)
errors=$(grep -ciE "^(ERROR|FATAL)|assert" "$out"/sim.log)
if [ $status -ne 0 ] || [[ "$verdict" != "XCHECK PASS"* ]] || [ "$errors" -ne 0 ]; then
    fail "$label, ${verdict:-no verdict from the simulation}, $errors error lines, $((SECONDS - start)) s"
fi
echo "xcheck: PASS, $label, ${verdict#XCHECK PASS: }, $((SECONDS - start)) s"
