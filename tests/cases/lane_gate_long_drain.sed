# ==============================================================================
# lane_gate_long_drain.sed    Lane array gate held open five cycles after a job
# ==============================================================================

# Only the load in the busy branch changes, the reset value stays 4.
/end else if (state != S_IDLE) begin/{
n
s/array_drain <= 3'd4;/array_drain <= 3'd5;/
}
