# ==============================================================================
# mbist_stuck_bit.sed    512x64 SRAM model with read data bit 5 stuck at 0
# ==============================================================================

s/^module RM_IHPSG13_1P_512x64_c2_bm_bist (/module RM_IHPSG13_1P_512x64_c2_bm_bist_stuck (/
s/\.A_DOUT(A_DOUT)/.A_DOUT(array_dout)/
/^`ifdef FUNCTIONAL/i\    wire [63:0] array_dout;\
    assign A_DOUT = array_dout & ~64'h20;\

