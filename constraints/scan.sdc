# ==============================================================================
# scan.sdc    Test mode with scan_en free, for hold repair in the flow
# ==============================================================================

set camden_mode scan
source constraints/camden.sdc
