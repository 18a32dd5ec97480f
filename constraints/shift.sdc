# ==============================================================================
# shift.sdc    Scan shift mode timing constraints
# ==============================================================================

set camden_mode shift
source constraints/camden.sdc
