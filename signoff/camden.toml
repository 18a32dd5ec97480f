# ==============================================================================
# camden.toml    Camden-MRC sign-off of release 1.2's chip
# ==============================================================================

include = ["signoff/camden.limits.toml", "signoff/camden_chip.toml"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The chip's folder: release 1.2's by default, or the ECO's (-D
# chip=build/eco) to time the ECO's chip with the platform's Liberty.
[vars]
chip = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb   = "$chip/final.odb"
gds   = "$chip/final.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The timer prices each SRAM clock edge from the enables taken one at a time.
# Each macro adds the power of its clock edges counted by the enable state at
# each edge over the virus window, less the timer's own price of those edges,
# at the instance of the type with the largest difference (u_dly0 and
# u_hist0), so that no instance is carried short. The figures come from make
# sram-power on the final netlists of releases 1.0 and 1.1.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.542
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.324

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's corners, with the pads' Liberty beside the cells'.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
