# ==============================================================================
# lane_gate_drain_bit.sed    Drain count decrement with bit 2 inverted
# ==============================================================================

s/array_drain <= array_drain - 3'd1;/array_drain <= (array_drain - 3'd1) ^ 3'b100;/
