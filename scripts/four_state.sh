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

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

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

if [ -n "$fault_file" ]; then
    [ -f "$fault_file" ] && [ -f "$fault_script" ] || fail "fault input missing"
    printf '%s\n' "${rtl[@]}" | grep -qx "$fault_file" || fail "$fault_file is not in design.json"
    broken=$work/$(basename "$fault_file")
    sed -f "$fault_script" "$fault_file" > "$broken" || fail "sed step failed"
    cmp -s "$fault_file" "$broken" && fail "$fault_script changes nothing in $fault_file"
    echo "four_state: fault $fault_script on $fault_file"
    diff "$fault_file" "$broken" | sed 's/^/    /'
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$fault_file" ] && rtl[$index]=$broken
    done
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The kit models' specify blocks draw one "sorry" line each from Icarus and
# are otherwise ignored, because the check needs no cell delays.
timeout 300 iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $work/four_state.vvp \
    $bench "${rtl[@]}" "${models[@]}" > $work/build.log 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" $work/build.log
[ $status -eq 0 ] || fail "iverilog exit $status"

# Icarus 12 leaves the delayed nets of the timing checks undriven, which
# turns every clock gate output into X.
grep -q "delayed signal .* will not be driven" $work/build.log \
    && fail "$(command -v iverilog) leaves the kit models' delayed signals undriven"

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
