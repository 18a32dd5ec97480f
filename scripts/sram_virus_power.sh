#!/usr/bin/env bash
# ==============================================================================
# sram_virus_power.sh    SRAM power over the power-virus window
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() { echo "sram_virus_power: FAIL $*"; exit 1; }

source scripts/power_common.sh
power_arguments "$@"

for tool in sta awk python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in signoff/camden_chip.toml design.json; do
    [ -f "$file" ] || fail "$file missing"
done

# ------------------------------------------------------------------------------
# Workload and window
# ------------------------------------------------------------------------------

# The sign-off takes the bench run named after the workload, with its seed,
# and its [power] section names the figures that bound the window.
workload=($(python3 -c '
import json
runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] if "workload" in run]
if len(runs) == 1:
    print(runs[0])
')) || fail "design.json unreadable"
[ ${#workload[@]} -gt 0 ] || fail "design.json has no single bench run named workload"

read -r from_figure to_figure < <(python3 -c '
import tomllib
power = tomllib.load(open("signoff/camden_chip.toml", "rb")).get("power", {})
if "workload" not in power and isinstance(power.get("from_ns"), str) and isinstance(power.get("to_ns"), str):
    print(power["from_ns"], power["to_ns"])
')
[ -n "${to_figure:-}" ] || fail "signoff/camden_chip.toml [power] names no window figures, or names its own workload"

scope=camden_tb/dut
sim=$output/sim
vcd=$sim/virus.vcd
mkdir -p "$output"

# A figure line must read exactly FIGURE NAME NUMBER, once.
figure() {
    local value
    value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$3")
    [ -n "$value" ] || fail "no figure $2 in $3"
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "figure $2 reads '$value' in $3"
    printf -v "$1" "%s" "$value"
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The window is known only at the end of the run, so the first run finds it
# and the second dumps it. Both take the sign-off's seed and no random start.
if [ -z "$filter" ]; then
    work=$sim
    source scripts/netlist_bench.sh
    netlist_bench_setup
    [ -f tests/window_dump.sv ] || fail "tests/window_dump.sv missing"
    netlist_bench_build --trace --trace-underscore tests/window_dump.sv

    start=$SECONDS
    timeout 1800 $sim/obj/bench +verilator+seed+1 "${workload[@]}" +period_ns=$period \
        > $sim/find.log 2>&1
    status=$?
    echo "sram_virus_power: ${workload[*]} ran in $((SECONDS - start)) s, exit $status"
    bench_verdict $sim/find.log $status
    figure from_ns $from_figure $sim/find.log
    figure to_ns $to_figure $sim/find.log
    grep "power-virus window" $sim/find.log

    start=$SECONDS
    timeout 1800 $sim/obj/bench +verilator+seed+1 "${workload[@]}" +period_ns=$period \
        +dump_from_ns=$from_ns +dump_to_ns=$to_ns +dump_file=$vcd > $sim/dump.log 2>&1
    status=$?
    echo "sram_virus_power: dumped run in $((SECONDS - start)) s, exit $status"
    bench_verdict $sim/dump.log $status
    grep "^window_dump: " $sim/dump.log || fail "the dumped run wrote no window"
    figure dump_from_ns $from_figure $sim/dump.log
    figure dump_to_ns $to_figure $sim/dump.log
    [ "$dump_from_ns" = "$from_ns" ] && [ "$dump_to_ns" = "$to_ns" ] \
        || fail "the dumped run moved the window from $from_ns to $to_ns ns"
else
    [ -f $sim/dump.log ] || fail "no dumped run in $sim"
    figure from_ns $from_figure $sim/dump.log
    figure to_ns $to_figure $sim/dump.log
fi

# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------

# A fault run breaks a copy of the last dump.
if [ -n "$filter" ]; then
    vcd_fault_copy "$filter" "$vcd" $output/fault
    echo "sram_virus_power: dump $vcd_broken made by $filter"
    vcd=$vcd_broken
fi

vcd_span "" "$vcd" $from_ns $to_ns
from_ns=$vcd_first_ns
to_ns=$vcd_last_ns
echo "sram_virus_power: dump $from_ns to $to_ns ns, $vcd_megabytes MB"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

log=$output/power.log
[ -n "$filter" ] && log=$output/fault/power.log
start=$SECONDS
SRAM_NETLIST=$netlist SRAM_SPEF=$spef SRAM_SDC=$sdc SRAM_SCOPE=$scope SRAM_VCD=$vcd \
    SRAM_WINDOW_NS=$(awk -v a="$from_ns" -v b="$to_ns" 'BEGIN { printf "%.3f", b - a }') \
    timeout 3600 sta -no_init -no_splash -exit scripts/sram_virus_power.tcl > $log 2>&1
status=$?
echo "sram_virus_power: power in $((SECONDS - start)) s, exit $status"
grep -E "^(ok|FAIL|FIGURE|sram|sram_clock_power:|macro) " $log
grep -E "^Error" $log | head -5

grep -q "^FAIL" $log && fail "$(grep -c '^FAIL' $log) power checks failed in the virus window"
[ $status -eq 0 ] || fail "sta exit $status, see $log"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))' | while read -r macro; do
    grep -Eq "^FIGURE macro_mw\.$macro -?[0-9.]+$" $log || fail "no figure macro_mw.$macro"
done || exit 1

echo "sram_virus_power: PASS, $from_ns to $to_ns ns on $netlist"
