# ==============================================================================
# power_vcd_scope.sed    Activity dump with the chip's scope renamed
# ==============================================================================

1i $comment scope renamed by tests/cases/power_vcd_scope.sed $end
s/^\( *\$scope module \)dut \$end$/\1chip $end/
