# ==============================================================================
# func.sdc    Functional mode timing constraints
# ==============================================================================

set camden_mode func
source constraints/camden.sdc
