# ==============================================================================
# config.mk    ORFS synthesis settings for the camden chip
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME     = camden
export DESIGN_NICKNAME = camden
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

DESIGN_FILES = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Macros and pads
# ------------------------------------------------------------------------------

KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
IO_DIR   = $(KIT_DIR)/sg13g2_io
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(IO_DIR)/lef/sg13g2_io.lef \
                              $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                              $(IO_DIR)/gds/sg13g2_io.gds \
                              $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Map at the slow corner, where the design is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never used as buffers.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                        sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                        sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                        sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog sg13g2_IOPadIOVss \
                        sg13g2_IOPadIOVdd sg13g2_IOPadVss sg13g2_IOPadVdd

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HIERARCHICAL   = 1
export SYNTH_HIER_SEPARATOR = /

# The area script maps for delay on this kit and is faster than the speed script.
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 8267

# Booth encoding with a Kogge-Stone final adder took the 16 by 8 lane
# multiplier from 6.59 to 4.94 ns at the slow corner before placement, with
# 2,226 fewer cells.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

export NUM_CORES = 8
