#!/bin/bash
# Each check of the hand-off views must fail on its bad input here, with its own message.
set -u
cases=$CASES_DIR
views=$VIEWS_DIR
rm -rf "$cases"
mkdir -p "$cases"
status=0

# expect NAME MESSAGE LOG: the case's run failed and printed MESSAGE
expect() {
  if [ "$4" -eq 0 ]; then
    echo "case $1: the check passed on its bad input"; status=1
  elif ! grep -qF -- "$2" "$3"; then
    echo "case $1: failed without '$2', see $3"; status=1
  else
    echo "case $1: failed as expected: $(grep -F -- "$2" "$3" | head -1)"
  fi
}

# abstract: an M7 wire beside the first band
$PYTHON_EXE tests/cases/views/m7_near_band.py "$cases/m7_near_band.gds" > /dev/null || exit 1
$PYTHON_EXE scripts/views_lef.py "$views/rbu.raw.lef" "$cases/m7_near_band.gds" "$cases/rbu.lef" \
  --first-line "# case" > "$cases/m7_near_band.log" 2>&1
expect m7_near_band "M7 shapes where the abstract leaves the bands open" "$cases/m7_near_band.log" $?

# models: one setup arc edited
mkdir -p "$cases/edited_arc"
ln -s "$(realpath "$views/rbu.v")" "$cases/edited_arc/rbu.v"
cp "$views/rbu_ss_early.lib" "$cases/edited_arc/"
$PYTHON tests/cases/views/edited_arc.py "$views/rbu_ss.lib" "$cases/edited_arc/rbu_ss.lib" || exit 1
$PYTHON scripts/views_check.py --views "$cases/edited_arc" --spef "$VIEWS_SPEF" --out "$cases/edited_arc/check" \
  --corners SS --sta "$STA" > "$cases/edited_arc.log" 2>&1
expect edited_arc "finding SS ld_value[17] setup rise" "$cases/edited_arc.log" $?

# models: the setup arcs as write_timing_model leaves them, without OCV
mkdir -p "$cases/no_ocv"
ln -s "$(realpath "$views/rbu.v")" "$cases/no_ocv/rbu.v"
cp "$views/rbu_ss.lib.raw" "$cases/no_ocv/rbu_ss.lib"
cp "$views/rbu_ss_early.lib" "$cases/no_ocv/"
$PYTHON scripts/views_check.py --views "$cases/no_ocv" --spef "$VIEWS_SPEF" --out "$cases/no_ocv/check" \
  --corners SS --sta "$STA" > "$cases/no_ocv.log" 2>&1
expect no_ocv "setup rise: +" "$cases/no_ocv.log" $?

# constraints: the source SDC, which still calls the sign-off helper
mkdir -p "$cases/sdc_unresolved"
ln -s "$(realpath "$views/rbu.v")" "$cases/sdc_unresolved/rbu.v"
cp constraints/rbu.func.sdc "$cases/sdc_unresolved/rbu.func.sdc"
cp "$views/rbu.func.sdc.slack" "$cases/sdc_unresolved/"
VIEWS_DIR="$cases/sdc_unresolved" VIEWS_MODE=func $STA -no_init -no_splash -exit flow/scripts/views_sdc_check.tcl \
  > "$cases/sdc_unresolved.log" 2>&1
expect sdc_unresolved "still refers to source" "$cases/sdc_unresolved.log" $?

# constraints: the hand-off SDC without the output delays of one port
mkdir -p "$cases/sdc_dropped_delay"
ln -s "$(realpath "$views/rbu.v")" "$cases/sdc_dropped_delay/rbu.v"
$PYTHON tests/cases/views/sdc_dropped_delay.py "$views/rbu.func.sdc" "$cases/sdc_dropped_delay/rbu.func.sdc" > /dev/null || exit 1
cp "$views/rbu.func.sdc.slack" "$cases/sdc_dropped_delay/"
VIEWS_DIR="$cases/sdc_dropped_delay" VIEWS_MODE=func $STA -no_init -no_splash -exit flow/scripts/views_sdc_check.tcl \
  > "$cases/sdc_dropped_delay.log" 2>&1
expect sdc_dropped_delay "ports without a delay: byp_kill[0]" "$cases/sdc_dropped_delay.log" $?

exit $status
