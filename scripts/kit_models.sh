# ==============================================================================
# kit_models.sh    Kit simulation models of cells, pads and SRAMs
# ==============================================================================

# Sourced by the simulation scripts after they have checked PDK_ROOT.

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
kit_models=(
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_io/verilog/sg13g2_io.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
