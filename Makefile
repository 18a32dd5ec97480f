# ==============================================================================
# Makefile    Camden-MRC build from synthesis to placement
# ==============================================================================

SHELL    := /bin/bash
FLOW_DIR := build/flow
ORFS_DIR := $(FLOW_DIR)/orfs
RESULTS  := $(ORFS_DIR)/results/ihp-sg13g2/camden/base
THREADS  := 8

export TMPDIR     := /tmp
export FLOW_DIR
export THREADS

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
           NUM_CORES=$(THREADS) $(ORFS_ARGS)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC      := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: all test cases synth floorplan macros scan pdn global_place scan_chains place repair units \
        check-constraints check-floorplan check-floorplan-fault early images ci-flow clean-flow

all: place

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# The project's test command: lock, design and every bench run on the RTL.
test:
	signoff run signoff/camden.toml --only lock,design,bench

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/1_synth.odb: $(RTL) flow/config.mk
	@mkdir -p $(FLOW_DIR)
	rm -rf $(ORFS_DIR)
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_DIR)/reports/ihp-sg13g2/camden/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	cp $(RESULTS)/1_synth.odb $@

# ------------------------------------------------------------------------------
# Own OpenROAD stages
# ------------------------------------------------------------------------------

define stage
$(FLOW_DIR)/$(1).odb: $(2) flow/$(1).tcl $(SETTINGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call stage,2_floorplan,$(FLOW_DIR)/1_synth.odb))
$(eval $(call stage,3_macros,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stage,4_scan,$(FLOW_DIR)/3_macros.odb))
$(eval $(call stage,5_pdn,$(FLOW_DIR)/4_scan.odb))
$(eval $(call stage,6_global_place,$(FLOW_DIR)/5_pdn.odb))
$(eval $(call stage,7_scan_chains,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call stage,8_place,$(FLOW_DIR)/7_scan_chains.odb))
$(eval $(call stage,9_repair_timing,$(FLOW_DIR)/8_place.odb))

$(FLOW_DIR)/6_global_place.odb $(FLOW_DIR)/8_place.odb $(FLOW_DIR)/9_repair_timing.odb: $(SDC) flow/report_timing.tcl

floorplan:    $(FLOW_DIR)/2_floorplan.odb
macros:       $(FLOW_DIR)/3_macros.odb
scan:         $(FLOW_DIR)/4_scan.odb
pdn:          $(FLOW_DIR)/5_pdn.odb
global_place: $(FLOW_DIR)/6_global_place.odb
scan_chains:  $(FLOW_DIR)/7_scan_chains.odb
place:        $(FLOW_DIR)/8_place.odb
repair:       $(FLOW_DIR)/9_repair_timing.odb

clean-flow:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

MODES := func mbist shift capture

# A name that matches nothing only warns in OpenSTA, so the log is searched.
check-constraints: $(FLOW_DIR)/8_place.odb
	@for mode in $(MODES); do \
	    MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl > $(FLOW_DIR)/check_$$mode.log 2>&1; \
	    status=$$?; \
	    grep -E "check_constraints|not found|STA-03[0-9][0-9]" $(FLOW_DIR)/check_$$mode.log; \
	    if [ $$status -ne 0 ] || grep -q "not found" $(FLOW_DIR)/check_$$mode.log; then exit 1; fi; \
	done

check-floorplan: $(FLOW_DIR)/8_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log | grep -E "^(ok|FAIL|check_)"; \
	test $${PIPESTATUS[0]} -eq 0

# A placed design with one macro turned and a cell pushed into a halo must fail.
check-floorplan-fault: $(FLOW_DIR)/8_place.odb
	$(OPENROAD) tests/cases/floorplan_fault.tcl > $(FLOW_DIR)/floorplan_fault.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_fault.log 2>&1
	grep "FAIL  u_core/u_snap0/u_macro orientation" $(FLOW_DIR)/check_floorplan_fault.log
	grep -E "FAIL  [1-9][0-9]* cells within" $(FLOW_DIR)/check_floorplan_fault.log

early: $(FLOW_DIR)/8_place.odb
	signoff run signoff/camden.toml --early $(FLOW_DIR)/8_place.odb

images: $(FLOW_DIR)/8_place.odb
	IMAGE_DB=$(FLOW_DIR)/8_place.odb $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	python3 scripts/save_images.py $(FLOW_DIR)/8_place_boxes.txt $(FLOW_DIR)/8_place.png

units: $(FLOW_DIR)/2_floorplan.odb
	UNITS_DB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) scripts/report_units.tcl 2>&1 | \
	    sed -n '/^unit /,$$p' | tee $(FLOW_DIR)/units.txt

ci-flow: place check-constraints check-floorplan check-floorplan-fault early
