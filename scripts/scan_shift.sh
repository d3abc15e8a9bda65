#!/bin/bash
# Scan shift simulation of a placed database in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-}
out=${SCAN_DIR:-build/scan}
openroad=${OPENROAD:-openroad}
scan_break=${SCAN_BREAK:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

[ -n "$odb" ] || fail "no stitched database (3_place, 4_cts, 5_route or 6_final) to read"
[ -f "$odb" ] || fail "$odb does not exist"
for tool in iverilog vvp "$openroad"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/chains.txt "$out"/rbu_scan.v "$out"/broken.v "$out"/broken.odb "$out"/sim.vvp

# Chains and netlist
ODB=$odb SCAN_DIR=$out SCAN_BREAK=$scan_break "$openroad" -exit -no_init scripts/scan_netlist.tcl \
    > "$out"/netlist.log 2>&1 || { grep "^scan:" "$out"/netlist.log; fail "tracing or netlist failed, log $out/netlist.log"; }
grep "^scan:" "$out"/netlist.log
netlist=$out/rbu_scan.v
[ -n "$scan_break" ] && netlist=$out/broken.v
[ -s "$netlist" ] && [ -s "$out"/chains.txt ] || fail "no netlist or chain table in $out"

# Cell models
# The kit has RVT models only. LVT and SLVT cells have the same functions, so each file is
# copied once per flavour under the flavour's names. Flop outputs get 100 ps of delay, so
# that no result depends on the order of zero-delay events in the clock tree and gates.
cells=$out/asap7_cells.v
: > "$cells"
for flavour in R L SL; do
    for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
        [ -f "$kit/$file" ] || fail "missing cell model $kit/$file"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.1 (\2, \3);/' \
            "$kit/$file" >> "$cells"
    done
done
delayed=$(grep -c "buf #0.1 (QN\?, int_fwire_IQ" "$cells")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"

# Compile and run
iverilog -g2012 -o "$out"/sim.vvp -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" "$cells" \
    sim/fakeram7_64x28.v sim/fakeram_256x128.v > "$out"/compile.log 2>&1 \
    || { tail -20 "$out"/compile.log; fail "iverilog failed, log $out/compile.log"; }
vvp -n "$out"/sim.vvp +chains="$out"/chains.txt > "$out"/sim.log 2>&1
status=$?
grep -E "^(chain|SCAN SHIFT)" "$out"/sim.log

verdict=$(grep "^SCAN SHIFT" "$out"/sim.log | tail -1)
lengths=$(grep -v "^#" "$out"/chains.txt | awk '{print $2}' | paste -sd/)
label="$(basename "$odb")${scan_break:+ broken at $scan_break}, chains $lengths, $((SECONDS - start)) s"
if [ $status -ne 0 ] || [[ "$verdict" != "SCAN SHIFT PASS"* ]]; then
    [ -z "$verdict" ] && tail -5 "$out"/sim.log
    fail "$label: ${verdict:-no verdict from the simulation}"
fi
echo "scan-shift: PASS, $label: ${verdict#SCAN SHIFT PASS: }"
