# ==============================================================================
# capture.sdc    Scan capture mode timing constraints
# ==============================================================================

set camden_mode capture
source constraints/camden.sdc
