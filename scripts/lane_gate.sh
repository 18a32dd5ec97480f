#!/usr/bin/env bash
# ==============================================================================
# lane_gate.sh    Icarus check of the lane array clock gate
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

fail() { echo "lane_gate: FAIL $*"; exit 1; }

usage="usage: $0 [--work DIR] [--fault RTL_FILE SED_SCRIPT]"
work=""
fault_file=""
fault_script=""
while [ $# -gt 0 ]; do
    case "$1" in
        --work)
            [ $# -ge 2 ] || fail "$usage"
            work=$2
            shift 2
            ;;
        --fault)
            [ $# -ge 3 ] || fail "$usage"
            fault_file=$2
            fault_script=$3
            shift 3
            ;;
        *)
            fail "$usage"
            ;;
    esac
done

seeds="1 2 3"

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

source scripts/icarus_common.sh
icarus_tools
source scripts/kit_models.sh
models=($kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit_cells)
bench=tests/lane_gate_tb.sv

all_rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
    || fail "design.json unreadable"
rtl=()
for name in lane_seq.v lane_array.v lane.v camden_clock_gate.v; do
    file=$(printf '%s\n' "${all_rtl[@]}" | grep -m 1 "/$name$")
    [ -n "$file" ] || fail "$name is not in design.json"
    rtl+=($file)
done
for file in "${rtl[@]}" "${models[@]}" $bench; do
    [ -f "$file" ] || fail "$file missing"
done

# ------------------------------------------------------------------------------
# Bench coverage of the array registers and outputs
# ------------------------------------------------------------------------------

lane_seq=$(printf '%s\n' "${rtl[@]}" | grep "/lane_seq.v$")
array_files=$(printf '%s\n' "${rtl[@]}" | grep -E "/lane(_array)?.v$")

registers=$(grep -hE '^[[:space:]]*(output[[:space:]]+)?reg\b' $array_files \
    | sed -nE 's/.*[[:space:]]([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*([;,].*)?$/\1/p')
registers+=" "$(awk '/always @\(posedge array_clk\)/ { inside = 1; next }
                     inside && /^    end/            { inside = 0 }
                     inside && $2 == "<="             { print $1 }' $lane_seq | sort -u)
outputs=$(sed -nE 's/^[[:space:]]*output[[:space:]]+wire[^a-z]*([a-z_][a-z0-9_]*),?$/\1/p' $lane_seq)

register_count=$(echo $registers | wc -w)
output_count=$(echo $outputs | wc -w)
[ $register_count -gt 30 ] || fail "only $register_count registers found in the lane RTL"
[ $output_count -gt 20 ] || fail "only $output_count outputs found in $lane_seq"
for name in $registers; do
    grep -qE "[(.]$name\)" $bench || fail "register $name is not compared in $bench"
done
for name in $outputs; do
    grep -q "SAME_OUTPUT($name)" $bench || fail "output $name is not compared in $bench"
done
echo "lane_gate: $register_count register names and $output_count outputs of the RTL compared in $bench"

# ------------------------------------------------------------------------------
# Fault copy
# ------------------------------------------------------------------------------

if [ -z "$work" ]; then
    work=build/owncheck/lane_gate
    [ -n "$fault_file" ] && work=build/owncheck/lane_gate_fault
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

[ -n "$fault_file" ] && apply_rtl_fault lane_gate "$fault_file" "$fault_script" "$work"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

icarus_build lane_gate_tb $work/lane_gate.vvp $work $bench "${rtl[@]}" "${models[@]}"

# ------------------------------------------------------------------------------
# Runs and verdict
# ------------------------------------------------------------------------------

known='^(count |ok    |FAIL  |LANE GATE (PASS|FAIL)$)|\$finish called at|^FATAL: .* failed checks$|^ +Time: '

for seed in $seeds; do
    log=$work/seed_$seed.log
    start=$SECONDS
    timeout 300 vvp -n $work/lane_gate.vvp +seed=$seed > $log 2>&1
    status=$?
    cat $log
    [ $status -ne 124 ] || fail "seed $seed timed out after 300 s"
    unparsed=$(grep -Ev "$known" $log)
    [ -z "$unparsed" ] || fail "seed $seed unparsed line: $(echo "$unparsed" | head -1)"
    grep -q '^FAIL  ' $log && fail "seed $seed, $(grep -c '^FAIL  ' $log) FAIL lines, see above"
    [ $status -eq 0 ] || fail "seed $seed vvp exit $status"
    grep -qx 'LANE GATE PASS' $log || fail "seed $seed no pass line"
    echo "lane_gate: seed $seed passed in $((SECONDS - start)) s"
done

echo "lane_gate: PASS seeds $seeds"
