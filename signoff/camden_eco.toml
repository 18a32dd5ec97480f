# ==============================================================================
# camden_eco.toml    Camden-MRC sign-off of the timing ECO's chip
# ==============================================================================

include = ["signoff/camden_eco.limits.toml", "signoff/camden_chip.toml"]

# Paths of the kit's installed views
[vars]
sram  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
pads  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

# The SRAMs are timed with the kit's installed Liberty, which the command
# would otherwise take from the flow platform's copy for the 512x64 type.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[macro.lib]
slow    = "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The ECO starts from release 1.2's final database and may change cell
# sizes, clock and hold buffers and the wires they touch. The ports, the
# logic, the pad pins and their order and the outline stay the release's.
[frozen]
start = "build/flow/final.odb"
keep  = ["ports", "logic", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The timer prices each SRAM clock edge from the enables taken one at a time.
# Each macro adds the power of its clock edges counted by the enable state at
# each edge over the virus window, less the timer's own price of those edges,
# at the instance of the type with the largest difference, so that no
# instance is carried short. The figures are release 1.2's.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.542
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.324

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's corners, each with the kit's installed Liberty (revision 0.1.4)
# for the standard cells and the pads' Liberty beside it.
[[corner]]
name      = "slow_1p08V_125C"
lib       = ["$cells/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$pads/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = ["$cells/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$pads/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = ["$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$pads/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The ECO's own aims: setup at the slow corner and hold at the fast corner
# in every mode, and the clock-pin slew at the typical corner.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.100

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

[[goal]]
figure = "clock_slew_ps"
max    = 150.0
