# ==============================================================================
# 4_scan.tcl    Swap flip-flops for scan flip-flops
# ==============================================================================

# Flops are swapped before the power grid is built, because scan_replace
# crashes on IHP once the grid exists. TAP registers and first synchronizer
# stages keep their plain flops.

source flow/settings.tcl

read_db [stage_db 3_macros]

set swap [dict create {*}$scan_swap]
set scan_enable [[[block] findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]

proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [[block] getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $swap [$old_master getName]]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }

    set scan_master [[ord::get_db] findMaster [dict get $swap [$old_master getName]]]
    set scan_inst [odb::dbInst_create [block] $scan_master ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan flops $swapped, flops left out $kept"

write_db [stage_db 4_scan]
