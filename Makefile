# ==============================================================================
# Makefile    Camden-MRC build from synthesis to GDS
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

.PHONY: all test cases synth floorplan macros scan pdn global_place scan_chains place repair cts global_route route eco finish gds units \
        check-constraints check-floorplan check-floorplan-fault early images ci-flow clean-flow

all: place

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# The project's test command: lock, design, every bench run on the RTL,
# coverage and the mutants.
test:
	signoff run signoff/camden.toml --only lock,design,bench,coverage,mutants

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
$(eval $(call stage,10_cts,$(FLOW_DIR)/9_repair_timing.odb))
$(eval $(call stage,10_test_hold,$(FLOW_DIR)/10_cts.odb))
$(eval $(call stage,11_global_route,$(FLOW_DIR)/10_test_hold.odb))
$(eval $(call stage,12_detail_route,$(FLOW_DIR)/11_global_route.odb))
$(eval $(call stage,12_eco,$(FLOW_DIR)/12_detail_route.odb))
$(eval $(call stage,13_finish,$(FLOW_DIR)/12_eco.odb))

# The ECO reads the extraction of the routed chip, made in a session of its own.
$(FLOW_DIR)/12_detail_route.spef: $(FLOW_DIR)/12_detail_route.odb flow/extract.tcl $(SETTINGS)
	EXTRACT_STAGE=12_detail_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/12_extract.log; \
	test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_detail_route.spef $(SDC)

$(FLOW_DIR)/6_global_place.odb $(FLOW_DIR)/8_place.odb $(FLOW_DIR)/9_repair_timing.odb: $(SDC) flow/report_timing.tcl
$(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/10_test_hold.odb $(FLOW_DIR)/11_global_route.odb $(FLOW_DIR)/13_finish.odb: $(SDC) flow/report_timing.tcl
$(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/13_finish.odb: flow/clock_report.tcl

floorplan:    $(FLOW_DIR)/2_floorplan.odb
macros:       $(FLOW_DIR)/3_macros.odb
scan:         $(FLOW_DIR)/4_scan.odb
pdn:          $(FLOW_DIR)/5_pdn.odb
global_place: $(FLOW_DIR)/6_global_place.odb
scan_chains:  $(FLOW_DIR)/7_scan_chains.odb
place:        $(FLOW_DIR)/8_place.odb
repair:       $(FLOW_DIR)/9_repair_timing.odb
cts:          $(FLOW_DIR)/10_cts.odb
route:        $(FLOW_DIR)/12_detail_route.odb
eco:          $(FLOW_DIR)/12_eco.odb
finish:       $(FLOW_DIR)/13_finish.odb
gds:          $(FLOW_DIR)/final.gds

global_route: $(FLOW_DIR)/11_global_route.odb

# The stream step writes final.gds beside final.def, whose folder the
# technology file's LEF paths count from.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/13_finish.odb flow/14_gds.py
	klayout -n sg13g2 -zz -rd flow_dir=$(FLOW_DIR) -r flow/14_gds.py 2>&1 | tee $(FLOW_DIR)/14_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

MODES := func mbist shift capture

# The flow's own hold mode is checked with the sign-off modes.
CHECK_MODES := $(MODES) scan

# A name that matches nothing only warns in OpenSTA, so the log is searched.
check-constraints: $(FLOW_DIR)/8_place.odb
	@for mode in $(CHECK_MODES); do \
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

# ------------------------------------------------------------------------------
# Own simulation checks
# ------------------------------------------------------------------------------

OWN_DIR := build/owncheck

.PHONY: four-state four-state-fault scan-shift scan-shift-fault

four-state:
	scripts/four_state.sh

# Without its reset, tx_valid is unknown while the resets are held, and
# tx_data stays unknown after release because it loads only on a send.
four-state-fault:
	@mkdir -p $(OWN_DIR)
	! scripts/four_state.sh --fault rtl/link_tx.v tests/cases/four_state_tx_valid.sed \
	    > $(OWN_DIR)/four_state_tx_valid.log 2>&1
	grep "^FAIL  tx_valid X or Z during reset" $(OWN_DIR)/four_state_tx_valid.log
	! scripts/four_state.sh --fault rtl/link_tx.v tests/cases/four_state_tx_data.sed \
	    > $(OWN_DIR)/four_state_tx_data.log 2>&1
	grep "^FAIL  tx_data X or Z after release" $(OWN_DIR)/four_state_tx_data.log

# The database is a file, not a prerequisite, so a missing one fails the check
# and never starts the flow.
scan-shift:
	python3 scripts/scan_shift.py $(FLOW_DIR)/8_place.odb

# Chain 5 cut at its 200th flop must fail on chain 5 alone.
scan-shift-fault:
	@mkdir -p $(OWN_DIR)
	! python3 scripts/scan_shift.py $(FLOW_DIR)/8_place.odb --fault tests/cases/scan_shift_fault.tcl \
	    --work $(OWN_DIR)/scan_shift_fault > $(OWN_DIR)/scan_shift_fault.log 2>&1
	grep "^FAIL  chain 5 trace" $(OWN_DIR)/scan_shift_fault.log
	grep "^FAIL  chain 5 pattern never reaches tx_data" $(OWN_DIR)/scan_shift_fault.log
	! grep -E "^FAIL  chain ([0-46-9]|1[0-5]) " $(OWN_DIR)/scan_shift_fault.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR := build/views
FINAL_DB  := $(FLOW_DIR)/final.odb
CORNERS   := slow typ fast

NETLISTS     := $(VIEWS_DIR)/camden.v $(VIEWS_DIR)/camden_power.v
CORNER_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/camden_$(corner).spef)
CORNER_LIBS  := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/camden_$(corner).lib)
MODE_SDCS    := $(foreach mode,$(MODES),$(VIEWS_DIR)/camden_$(mode).sdc)

export VIEWS_DIR

.PHONY: views

# final.odb and final.gds are read as plain files, so the views never start the
# flow. The GDS copy keeps the stream's time stamp and is renewed whenever
# final.gds is newer.
views: $(VIEWS_DIR)/camden.lef $(NETLISTS) $(CORNER_SPEFS) $(CORNER_LIBS) $(MODE_SDCS)
	cp --preserve=timestamps --update $(FLOW_DIR)/final.gds $(VIEWS_DIR)/camden.gds

$(VIEWS_DIR)/camden.lef $(NETLISTS) &: $(FINAL_DB) scripts/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/write_views.log; \
	test $${PIPESTATUS[0]} -eq 0

$(CORNER_SPEFS) &: $(FINAL_DB) scripts/write_spef.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(OPENROAD) scripts/write_spef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/write_spef.log; \
	test $${PIPESTATUS[0]} -eq 0

# Each corner's model is written in an OpenROAD session of its own.
$(CORNER_LIBS): $(VIEWS_DIR)/camden_%.lib: $(VIEWS_DIR)/camden_%.spef $(FINAL_DB) scripts/write_timing_model.tcl $(SDC)
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* PARASITICS=$< $(OPENROAD) scripts/write_timing_model.tcl 2>&1 | \
	    tee $(VIEWS_DIR)/logs/timing_model_$*.log; \
	test $${PIPESTATUS[0]} -eq 0

$(MODE_SDCS): $(VIEWS_DIR)/camden_%.sdc: $(FINAL_DB) scripts/write_mode_sdc.tcl $(SDC)
	@mkdir -p $(VIEWS_DIR)/logs
	MODE=$* $(OPENROAD) scripts/write_mode_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$*.log; \
	test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-run check-floorplan-final scan-shift-final check-layers check-layers-fault

# The second make keeps going past a failed goal and exits non-zero at the end,
# so every own check runs even after the sign-off command has failed.
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory --keep-going signoff-run four-state check-floorplan \
	    check-floorplan-final scan-shift-final check-layers check-layers-fault views

signoff-run:
	signoff run signoff/camden.toml

check-floorplan-final:
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(FLOW_DIR)/check_floorplan_final.log | grep -E "^(ok|FAIL|note|check_)"; \
	test $${PIPESTATUS[0]} -eq 0

scan-shift-final:
	python3 scripts/scan_shift.py $(FINAL_DB) --work $(OWN_DIR)/scan_shift_final

# Routed signal wires and vias stay on Metal1 to Metal5. The fault input has a
# net lifted to TopMetal1 through a generated via and must fail.
check-layers:
	python3 scripts/check_signal_layers.py $(FLOW_DIR)/final.def

check-layers-fault:
	@mkdir -p $(OWN_DIR)
	! python3 scripts/check_signal_layers.py tests/cases/signal_layers_fault.def \
	    > $(OWN_DIR)/signal_layers_fault.log 2>&1
	grep "^FAIL  2 signal segments above Metal5 on 1 nets, first lifted on TopMetal1" \
	    $(OWN_DIR)/signal_layers_fault.log
