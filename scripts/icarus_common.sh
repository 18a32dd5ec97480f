# ==============================================================================
# icarus_common.sh    Fault copies and Icarus builds of own checks
# ==============================================================================

# Sourced by a script that defines fail and holds its sources in rtl.

icarus_tools() {
    local tool
    for tool in iverilog vvp python3 timeout; do
        command -v $tool > /dev/null || fail "$tool not found"
    done
    [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
}

# A copy of one RTL file with a sed fault takes its place in rtl
apply_rtl_fault() {
    local name=$1 fault_file=$2 fault_script=$3 work=$4
    [ -f "$fault_file" ] && [ -f "$fault_script" ] || fail "fault input missing"
    printf '%s\n' "${rtl[@]}" | grep -qx "$fault_file" || fail "$fault_file is not a source of the check"
    local broken=$work/$(basename "$fault_file")
    sed -f "$fault_script" "$fault_file" > "$broken" || fail "sed step failed"
    cmp -s "$fault_file" "$broken" && fail "$fault_script changes nothing in $fault_file"
    echo "$name: fault $fault_script on $fault_file"
    diff "$fault_file" "$broken" | sed 's/^/    /'
    local index
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$fault_file" ] && rtl[$index]=$broken
    done
}

# The kit models' specify blocks draw one "sorry" line each from Icarus and
# are otherwise ignored, because the checks need no cell delays.
icarus_build() {
    local top=$1 image=$2 work=$3
    shift 3
    timeout 300 iverilog -g2012 -DFUNCTIONAL -s $top -o $image "$@" > $work/build.log 2>&1
    local status=$?
    grep -v "sorry: ifnone with an edge-sensitive path" $work/build.log
    [ $status -eq 0 ] || fail "iverilog exit $status"

    # Icarus 12 leaves the delayed nets of the timing checks undriven, which
    # turns every clock gate output into X.
    grep -q "delayed signal .* will not be driven" $work/build.log \
        && fail "$(command -v iverilog) leaves the kit models' delayed signals undriven"
    return 0
}
