# ==============================================================================
# lane_gate_no_take.sed    Lane array gate closed in the take-up cycle
# ==============================================================================

s/assign array_enable = job_take | (state != S_IDLE)/assign array_enable = (state != S_IDLE)/
