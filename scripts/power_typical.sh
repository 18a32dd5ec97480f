#!/usr/bin/env bash
# ==============================================================================
# power_typical.sh    Real-time traffic power on the final netlist
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() { echo "power_typical: FAIL $*"; exit 1; }

source scripts/power_common.sh
power_arguments "$@"

for tool in sta awk; do
    command -v $tool > /dev/null || fail "$tool not found"
done
# ------------------------------------------------------------------------------
# Case and windows
# ------------------------------------------------------------------------------

# Every burst of the workload case is taken up in instant 123 and frozen by
# instant 131 at the real-time rate, 16 trainings back to back, and in
# instants 132 to 135 (one symbol) the 16 channels combine live. Instants 122
# to 135 are paced and the rest go at the link rate, which keeps the netlist
# run to minutes. No burst is taken up before instant 123, so the chip enters
# the windows in the state that a fully paced run gives.
test_case=workload
pace_from=122
pace_to=136
names=(training combining)
bounds=(123 132 136)
instant_ns=23808.96
scope=camden_tb/dut

sim=$output/sim
mkdir -p "$output"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

if [ -z "$filter" ]; then
    work=$sim
    source scripts/netlist_bench.sh
    netlist_bench_setup
    [ -f tests/power_dump.sv ] || fail "tests/power_dump.sv missing"
    netlist_bench_build --trace --trace-underscore tests/power_dump.sv

    start=$SECONDS
    timeout 1800 $sim/obj/bench +test=$test_case +period_ns=$period \
        +realtime_from=$pace_from +realtime_to=$pace_to \
        +dump_instants=$(IFS=,; echo "${bounds[*]}") +dump_prefix=$sim/window \
        +verilator+rand+reset+2 +verilator+seed+1 > $sim/bench.log 2>&1
    status=$?
    echo "power_typical: ran in $((SECONDS - start)) s, exit $status"
    grep -E "^(power_dump: |BENCH |FIGURE (cycles|burst_(start|end)_ns) )|real-time|trainings" $sim/bench.log

    bench_verdict $sim/bench.log $status
    grep -q "instants $pace_from to $((pace_to - 1)) at the real-time rate" $sim/bench.log \
        || fail "the bench did not pace instants $pace_from to $((pace_to - 1))"
fi

# ------------------------------------------------------------------------------
# Dumps
# ------------------------------------------------------------------------------

# A fault run breaks the dump of the last window, the smallest, alone.
windows=(${!names[@]})
if [ -n "$filter" ]; then
    windows=(${windows[-1]})
fi

vcds=()
opens=()
closes=()
for index in "${windows[@]}"; do
    name=${names[$index]}
    line=$(grep "^power_dump: window $((index + 1))," $sim/bench.log) || fail "no dump of the $name window"
    read -r open_ns close_ns vcd < <(echo "$line" | \
        awk '{ for (i = 1; i <= NF; i++) if ($i == "to" && $(i + 2) == "ns,") print $(i - 1), $(i + 1), $(i + 3) }')
    instants=$((bounds[index + 1] - bounds[index]))
    length=$(awk -v a="$open_ns" -v b="$close_ns" 'BEGIN { printf "%.3f", b - a }')
    expected=$(awk -v n=$instants -v t=$instant_ns 'BEGIN { printf "%.3f", n * t }')
    [ "$length" = "$expected" ] || fail "$name window lasts $length ns, not $instants instants ($expected ns)"

    if [ -n "$filter" ]; then
        vcd_fault_copy "$filter" "$vcd" $output/fault
        echo "power_typical: $name dump $vcd_broken made by $filter"
        vcd=$vcd_broken
    fi

    vcd_span $name "$vcd" $open_ns $close_ns
    echo "power_typical: $name dump $vcd_first_ns to $vcd_last_ns ns, $vcd_megabytes MB"

    vcds[$index]=$vcd
    opens[$index]=$open_ns
    closes[$index]=$close_ns
done

# The bench's burst window runs from the first take-up to the last freeze,
# and it must lie within the training window.
if [ -z "$filter" ]; then
    burst_start=$(awk '/^FIGURE burst_start_ns / { print $3 }' $sim/bench.log)
    burst_end=$(awk '/^FIGURE burst_end_ns / { print $3 }' $sim/bench.log)
    [ -n "$burst_start" ] && [ -n "$burst_end" ] || fail "the bench printed no burst window"
    awk -v s="$burst_start" -v e="$burst_end" -v a="${opens[0]}" -v b="${closes[0]}" \
        'BEGIN { exit !(s >= a && e <= b) }' \
        || fail "burst window $burst_start to $burst_end ns lies outside the training window"
fi

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each window is read in a session of its own, so that no activity is left
# over from another dump.
figures=(total_mw clock_mw sequential_mw combinational_mw macro_mw pad_mw total_timer_mw macro_timer_mw
         annotated_pct)
for index in "${windows[@]}"; do
    name=${names[$index]}
    log=$output/power_$name.log
    [ -n "$filter" ] && log=$output/fault/power_$name.log
    start=$SECONDS
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SDC=$sdc POWER_SCOPE=$scope \
        POWER_WINDOW=$name POWER_VCD=${vcds[$index]} POWER_CLOCK_PREFIX=${log%.log}_clock \
        timeout 3600 sta -no_init -no_splash -exit scripts/power_typical.tcl > $log 2>&1
    status=$?
    echo "power_typical: $name power in $((SECONDS - start)) s, exit $status"
    grep -E "^(ok|FAIL|FIGURE|CLOCKPOWER|UNIT|sram_clock_power:) " $log
    grep -E "^Error" $log | head -5

    grep -q "^FAIL" $log && fail "$(grep -c '^FAIL' $log) power checks failed in the $name window"
    [ $status -eq 0 ] || fail "sta exit $status, see $log"
    for figure in "${figures[@]}"; do
        grep -Eq "^FIGURE ${name}_$figure [0-9.]+$" $log || fail "no figure ${name}_$figure"
    done
done

echo "power_typical: PASS, ${names[*]} windows on $netlist"
