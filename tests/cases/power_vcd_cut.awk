# ==============================================================================
# power_vcd_cut.awk    Activity dump cut short after 1,000 time steps
# ==============================================================================

NR == 1 { print "$comment cut by tests/cases/power_vcd_cut.awk $end" }

/^#/ && ++steps > 1000 { exit }

{ print }
