# ==============================================================================
# results.tcl    Pass and fail lines of the own checks
# ==============================================================================

set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# A few names of a list, in parentheses
proc named {names} {
    if {[llength $names] == 0} { return "" }
    return " ([join [lrange $names 0 4] {, }])"
}
