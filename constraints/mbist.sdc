# ==============================================================================
# mbist.sdc    MBIST mode timing constraints
# ==============================================================================

set camden_mode mbist
source constraints/camden.sdc
