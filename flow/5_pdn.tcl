# ==============================================================================
# 5_pdn.tcl    Core ring, straps, rails and SRAM grids
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 4_scan]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Ring lines are 10 um wide, so the two TopMetal2 rings keep 6 um apart to
# stay clear of the 5 um rule for wide parallel TopMetal2 lines. The rings
# sit 12 um off the core, because a strap that ends on the core edge came
# within 4.8 um of the inner ring for a core of 2,084 um.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths 10.0 -spacings 6.0 -core_offsets 12.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Straps of 8 um at 100 um left the Metal1 rails 100 um between stacks of
# one net, and most of the drop in the lane channel lay along the rails
# (OpenROAD's own analysis on run 12's placement). Half the width at half
# the pitch keeps the metal and the routing taken by the stacks, and
# halves the rail pieces.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $core_strap_width_tm1 -pitch $core_strap_pitch_tm1 \
    -offset 30.0 -extend_to_core_ring
# TopMetal2 carries no vias down to the rails, so its straps are widened at
# no cost to routing. At 8 um, clock buffers in the middle of the lane
# channel saw 12.31 mV over both rails at 1.25 times the virus power (run
# 10), against the hot-spot bar of 12 mV, and about 40% of that was the
# mesh from the ring inwards.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $core_strap_width_tm2 -pitch $core_strap_pitch \
    -offset 30.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them and
# join the TopMetal1 straps, leaving most of the Metal5 tracks over the
# macros to signals.
set srams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
define_pdn_grid -name sram_grid -macro -instances $srams -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

write_db [stage_db 5_pdn]
