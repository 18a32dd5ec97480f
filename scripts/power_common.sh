# ==============================================================================
# power_common.sh    Inputs, dump copies and window checks of power runs
# ==============================================================================

# Sourced by a script that defines fail. The readers average over the span
# of a dump's time stamps, so a dump must start and end with its window.

# Netlist, SPEF, SDC, work folder and an optional fault filter
power_arguments() {
    local usage="usage: $0 NETLIST SPEF SDC WORK_DIR [--fault FILTER]"
    [ $# -eq 4 ] || [ $# -eq 6 ] || fail "$usage"
    netlist=$1
    spef=$2
    sdc=$3
    output=$4
    filter=""
    if [ $# -eq 6 ]; then
        [ "$5" = "--fault" ] || fail "$usage"
        filter=$6
    fi
    for file in "$netlist" "$spef" "$sdc"; do
        [ -f "$file" ] || fail "$file missing"
    done
}

# A bench run must end in BENCH PASS alone
bench_verdict() {
    grep -q "^BENCH FAIL" "$1" && fail "$(grep -m1 '^BENCH FAIL' "$1")"
    [ "$2" -eq 0 ] || fail "bench exit $2, see $1"
    [ "$(grep -E '^BENCH ' "$1" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS in $1"
}

# Broken copy of a dump in a folder, left in vcd_broken
vcd_fault_copy() {
    local filter=$1 vcd=$2 folder=$3
    [ -f "$filter" ] || fail "$filter missing"
    [ -s "$vcd" ] || fail "$vcd missing or empty"
    mkdir -p "$folder"
    vcd_broken=$folder/$(basename "$vcd")
    case $filter in
        *.awk) awk -f "$filter" "$vcd" > "$vcd_broken" ;;
        *.sed) sed -f "$filter" "$vcd" > "$vcd_broken" ;;
        *)     fail "$filter is neither awk nor sed" ;;
    esac
}

# Span of a dump against its window in ns, named by an optional label
vcd_span() {
    local label=${1:+$1 } vcd=$2 first last open_ns close_ns
    open_ns=$(awk -v t="$3" 'BEGIN { printf "%.3f", t }')
    close_ns=$(awk -v t="$4" 'BEGIN { printf "%.3f", t }')
    [ -s "$vcd" ] || fail "$vcd missing or empty"
    grep -m1 -q '^\$timescale 1ps \$end' "$vcd" || fail "$vcd is not in picoseconds"
    first=$(grep -m1 "^#" "$vcd" | tr -d '#')
    last=$(tac "$vcd" | grep -m1 "^#" | tr -d '#')
    vcd_first_ns=$(awk -v t="$first" 'BEGIN { printf "%.3f", t / 1000 }')
    vcd_last_ns=$(awk -v t="$last" 'BEGIN { printf "%.3f", t / 1000 }')
    [ "$vcd_first_ns" = "$open_ns" ] || fail "${label}dump starts at $vcd_first_ns ns, window at $open_ns ns"
    [ "$vcd_last_ns" = "$close_ns" ] || fail "${label}dump ends at $vcd_last_ns ns, window at $close_ns ns"
    vcd_megabytes=$(du -m "$vcd" | cut -f1)
}
