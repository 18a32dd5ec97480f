#!/usr/bin/env bash
# ==============================================================================
# four_state.sh    Icarus power-up check of outputs from an all-X start
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() { echo "four_state: FAIL $*"; exit 1; }

fault_file=""
fault_script=""
if [ $# -gt 0 ]; then
    [ "$1" = "--fault" ] && [ $# -eq 3 ] || fail "usage: $0 [--fault RTL_FILE SED_SCRIPT]"
    fault_file=$2
    fault_script=$3
fi

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

source scripts/icarus_common.sh
icarus_tools
source scripts/kit_models.sh
models=("${kit_models[@]}" $kit_cells)
bench=tests/four_state_tb.v

rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
    || fail "design.json unreadable"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
for file in "${rtl[@]}" "${models[@]}" $bench; do
    [ -f "$file" ] || fail "$file missing"
done

# ------------------------------------------------------------------------------
# Fault copy
# ------------------------------------------------------------------------------

work=build/owncheck/four_state
if [ -n "$fault_file" ]; then
    work=build/owncheck/four_state_fault
fi
rm -rf $work
mkdir -p $work

[ -n "$fault_file" ] && apply_rtl_fault four_state "$fault_file" "$fault_script" "$work"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

icarus_build four_state_tb $work/four_state.vvp $work $bench "${rtl[@]}" "${models[@]}"

timeout 300 vvp -n $work/four_state.vvp > $work/run.log 2>&1
status=$?
cat $work/run.log
[ $status -eq 0 ] || fail "vvp exit $status"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

unparsed=$(grep -Ev '^(state |ok    |FAIL  |FOUR STATE (PASS|FAIL))|\$finish called at' $work/run.log)
[ -z "$unparsed" ] || fail "unparsed line: $(echo "$unparsed" | head -1)"
grep -q '^FAIL  ' $work/run.log && fail "$(grep -c '^FAIL  ' $work/run.log) checks, see above"
for window in "during reset" "after release"; do
    for port in rx_credit tx_valid tx_last tdo tx_data; do
        grep -q "^ok    $port known $window" $work/run.log || fail "no verdict on $port $window"
    done
done
grep -qx 'FOUR STATE PASS' $work/run.log || fail "no pass line"
echo "four_state: PASS"
