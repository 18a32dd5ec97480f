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
$(eval $(call stage,12_eco_test,$(FLOW_DIR)/12_eco.odb))
$(eval $(call stage,13_finish,$(FLOW_DIR)/12_eco_test.odb))

# Each ECO reads the extraction of the routed chip before it, made in a
# session of its own.
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl $(SETTINGS)
	EXTRACT_STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/$*_extract.log; \
	test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_detail_route.spef $(SDC)
$(FLOW_DIR)/12_eco_test.odb: $(FLOW_DIR)/12_eco.spef $(SDC)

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
eco:          $(FLOW_DIR)/12_eco_test.odb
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

# The views, the own checks on the final chip and the sign-off read the
# flow's chip.
CHIP_DIR     := $(FLOW_DIR)
SIGNOFF_NAME := camden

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
	grep -E "FAIL  .*1 are not: u_core/u_burst_det/stage1_valid" $(FLOW_DIR)/check_floorplan_fault.log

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

# The bench's MBIST run through the TAP on a netlist, with the kit's cell and
# SRAM models. The netlist is read as a plain file and never starts the flow.
MBIST_NETLIST ?= $(CHIP_DIR)/final.v
MBIST_DIR     ?= $(OWN_DIR)/mbist_final

.PHONY: mbist-final mbist-final-fault

mbist-final:
	@mkdir -p $(MBIST_DIR)
	scripts/mbist_final.sh $(MBIST_NETLIST) $(MBIST_DIR)/final 2>&1 | tee $(MBIST_DIR)/final.log; \
	test $${PIPESTATUS[0]} -eq 0

# Read data bit 5 of u_dly1 stuck at 0 must fail on u_dly1 alone.
mbist-final-fault:
	@mkdir -p $(MBIST_DIR)
	! scripts/mbist_final.sh $(MBIST_NETLIST) $(MBIST_DIR)/fault --fault tests/cases/mbist_stuck_bit.sed u_dly1 \
	    > $(MBIST_DIR)/fault.log 2>&1
	grep "^BENCH FAIL mbist: MBIST fails on u_dly1 (" $(MBIST_DIR)/fault/mbist.log
	test $$(grep -cE "^mbist: u_(snap[0-3]|dly0|hist[01]) +pass$$" $(MBIST_DIR)/fault/mbist.log) -eq 7

# The lane array gate against a copy with a free-running array clock, on
# seeds 1 to 3 of random jobs, mid-job resets and scan pulses.
LANE_GATE_DIR ?= $(OWN_DIR)/lane_gate

.PHONY: lane-gate lane-gate-fault

lane-gate:
	scripts/lane_gate.sh --work $(LANE_GATE_DIR)/rtl

# Without its drain the gate stops the array through every reset, so later
# jobs start from stale lane registers and freeze other weights. Without
# job_take the take-up edge is lost, which no output or array register shows,
# so only the clock check can catch it. A drain loaded with 5 holds the gate
# open in F + 5, a cycle in which it must be closed. With bit 2 of its
# decrement inverted the drain counts 4, 7, 2, 5 and closes the gate on time,
# so only the drain count check catches it.
lane-gate-fault:
	@mkdir -p $(LANE_GATE_DIR)
	! scripts/lane_gate.sh --work $(LANE_GATE_DIR)/no_drain \
	    --fault rtl/lane_seq.v tests/cases/lane_gate_no_drain.sed > $(LANE_GATE_DIR)/no_drain.log 2>&1
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* array clock 0 in a reset cycle" $(LANE_GATE_DIR)/no_drain.log
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* take-up [0-9]* register " $(LANE_GATE_DIR)/no_drain.log
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* output " $(LANE_GATE_DIR)/no_drain.log
	! scripts/lane_gate.sh --work $(LANE_GATE_DIR)/no_take \
	    --fault rtl/lane_seq.v tests/cases/lane_gate_no_take.sed > $(LANE_GATE_DIR)/no_take.log 2>&1
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* array clock 0 in a take-up cycle" $(LANE_GATE_DIR)/no_take.log
	grep "^lane_gate: FAIL seed 1, " $(LANE_GATE_DIR)/no_take.log
	! scripts/lane_gate.sh --work $(LANE_GATE_DIR)/long_drain \
	    --fault rtl/lane_seq.v tests/cases/lane_gate_long_drain.sed > $(LANE_GATE_DIR)/long_drain.log 2>&1
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* array clock 1 in a closed cycle, state 0, enable 1$$" $(LANE_GATE_DIR)/long_drain.log
	grep "^lane_gate: FAIL seed 1, " $(LANE_GATE_DIR)/long_drain.log
	! scripts/lane_gate.sh --work $(LANE_GATE_DIR)/drain_bit \
	    --fault rtl/lane_seq.v tests/cases/lane_gate_drain_bit.sed > $(LANE_GATE_DIR)/drain_bit.log 2>&1
	grep -m 1 "^FAIL  seed 1 cycle [0-9]* drain count 7, 3 expected, state 0$$" $(LANE_GATE_DIR)/drain_bit.log
	grep "^lane_gate: FAIL seed 1, " $(LANE_GATE_DIR)/drain_bit.log

# The locked bench on the RTL of COMPARE_BASE and on this tree, compared by
# the output ports of every time step and by the printed lines. COMPARE_BASE
# is a release's rtl/, tb/, tests/ and design.json and has no default.
COMPARE_BASE ?=
COMPARE_DIR  ?= $(OWN_DIR)/bench_compare
COMPARE_TREE := $(COMPARE_DIR)/fault_tree

.PHONY: bench-compare bench-compare-fault

bench-compare:
	@test -n "$(COMPARE_BASE)" || { echo "bench-compare: FAIL COMPARE_BASE not set"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	scripts/compare_bench.sh $(COMPARE_BASE) . $(COMPARE_DIR)/run 2>&1 | tee $(COMPARE_DIR)/run.log; \
	test $${PIPESTATUS[0]} -eq 0

# A copy of this tree with the low bit of soft0 inverted must differ on
# tx_data in the seven cases that send soft bits, config and testmode
# included although their benches pass. The resets, mbist and jtag cases
# send none and must stay the same.
bench-compare-fault:
	rm -rf $(COMPARE_TREE)
	mkdir -p $(COMPARE_TREE)
	cp -r rtl tb tests design.json $(COMPARE_TREE)/
	sed -f tests/cases/compare_fault.sed rtl/d8psk_det.v > $(COMPARE_TREE)/rtl/d8psk_det.v
	! cmp -s rtl/d8psk_det.v $(COMPARE_TREE)/rtl/d8psk_det.v
	! scripts/compare_bench.sh . $(COMPARE_TREE) $(COMPARE_DIR)/fault > $(COMPARE_DIR)/fault.log 2>&1
	test $$(grep -cE "^DIFFERENT  test=[a-z]+  first at [0-9.]+ ns on tx_data " $(COMPARE_DIR)/fault.log) -eq 7
	grep -E "^DIFFERENT  test=config  first at [0-9.]+ ns on tx_data " $(COMPARE_DIR)/fault.log
	grep -E "^DIFFERENT  test=testmode  first at [0-9.]+ ns on tx_data " $(COMPARE_DIR)/fault.log
	test $$(grep -cE "^same       test=(resets|mbist|jtag) " $(COMPARE_DIR)/fault.log) -eq 3
	grep "^compare_bench: FAIL 7 of 10 cases DIFFERENT" $(COMPARE_DIR)/fault.log

# ------------------------------------------------------------------------------
# IR drop report
# ------------------------------------------------------------------------------

IR_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
IR_REPORT_DIR  ?= build/ir_report
IR_FAULT_DIR   := $(IR_REPORT_DIR)/fault
IR_INPUTS      := report.json ir/VDD.log ir/VSS.log ir/VSS.voltage.csv power/instances.tsv power/clocks.log

.PHONY: ir-report ir-report-fault

ir-report:
	python3 scripts/ir_report.py $(IR_SIGNOFF_DIR) $(IR_REPORT_DIR)

# The VDD pins of one 50 um tile, lowered 10 mV, must fail as that tile and as
# the clock buffers in it, and as nothing else. The other inputs are links.
ir-report-fault:
	rm -rf $(IR_FAULT_DIR)
	mkdir -p $(IR_FAULT_DIR)/signoff/ir $(IR_FAULT_DIR)/signoff/power
	for file in $(IR_INPUTS); do \
	    ln -s $(abspath $(IR_SIGNOFF_DIR))/$$file $(IR_FAULT_DIR)/signoff/$$file || exit 1; \
	done
	awk -f tests/cases/ir_hot_spot.awk $(IR_SIGNOFF_DIR)/ir/VDD.voltage.csv \
	    > $(IR_FAULT_DIR)/signoff/ir/VDD.voltage.csv
	! python3 scripts/ir_report.py $(IR_FAULT_DIR)/signoff $(IR_FAULT_DIR)/report \
	    > $(IR_FAULT_DIR)/ir_report.log 2>&1
	grep "^FAIL  hot spot VDD tile 1000,1300 to 1050,1350 um" $(IR_FAULT_DIR)/ir_report.log
	grep "^FAIL  hot spot clock cell clkbuf_" $(IR_FAULT_DIR)/ir_report.log
	! grep -v "^FAIL  hot spot" $(IR_FAULT_DIR)/ir_report.log | grep "^FAIL"
	! grep "^FAIL  hot spot VSS" $(IR_FAULT_DIR)/ir_report.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR := build/views
VIEW_LOGS  = $(VIEWS_DIR)/logs
FINAL_DB  := $(CHIP_DIR)/final.odb
CORNERS   := slow typ fast
DIE_SIDE  := 2802
STA        = sta -no_init -no_splash -exit

NETLISTS     := $(VIEWS_DIR)/camden.v $(VIEWS_DIR)/camden_power.v
CORNER_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/camden_$(corner).spef)
CORNER_LIBS  := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/camden_$(corner).lib)
MODE_SDCS    := $(foreach mode,$(MODES),$(VIEWS_DIR)/camden_$(mode).sdc)
CORNER_READS := $(foreach corner,$(CORNERS),views-read-$(corner))
MODEL_READS  := $(foreach corner,$(CORNERS),views-read-model-$(corner))
VIEW_READS   := $(CORNER_READS) $(MODEL_READS) views-read-models views-read-power views-read-sdc views-read-gds

export VIEWS_DIR DIE_SIDE

.PHONY: views views-fault $(VIEW_READS)

# The bond pads, corners and fillers of the pad ring have no Liberty. OpenROAD
# notes them and OpenSTA links them as black boxes, which changes nothing.
# Every other error, warning or name not found in a log fails the views.
VIEW_FAULTS  := \[ERROR|\[WARNING|^Error|^Warning|not found|(^|: )FAIL
VIEW_NOTICES := (ORD-2011\] LEF master|Warning 198: .* module) (bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+)

views: $(VIEW_READS)
	@if grep -HE "$(VIEW_FAULTS)" $(VIEW_LOGS)/*.log | grep -vE "$(VIEW_NOTICES)"; then \
	    echo "FAIL  errors or warnings in $(VIEW_LOGS)"; exit 1; \
	fi
	@echo "ok    no error or warning in $(words $(wildcard $(VIEW_LOGS)/*.log)) view logs beyond the pad-ring notes"

# final.odb and final.gds are read as plain files, so the views never start the
# flow.
$(VIEWS_DIR)/camden.lef $(NETLISTS) &: $(FINAL_DB) scripts/write_views.tcl
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(CHIP_DIR) $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEW_LOGS)/write_views.log; \
	test $${PIPESTATUS[0]} -eq 0

$(CORNER_SPEFS) &: $(FINAL_DB) scripts/write_spef.tcl
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(CHIP_DIR) $(OPENROAD) scripts/write_spef.tcl 2>&1 | tee $(VIEW_LOGS)/write_spef.log; \
	test $${PIPESTATUS[0]} -eq 0

# Each corner's model is written in an OpenROAD session of its own.
$(CORNER_LIBS): $(VIEWS_DIR)/camden_%.lib: $(VIEWS_DIR)/camden_%.spef $(VIEWS_DIR)/camden.v \
        scripts/write_timing_model.tcl scripts/view_libraries.tcl $(SDC)
	@mkdir -p $(VIEW_LOGS)
	CORNER=$* PARASITICS=$< $(OPENROAD) scripts/write_timing_model.tcl 2>&1 | \
	    tee $(VIEW_LOGS)/timing_model_$*.log; \
	test $${PIPESTATUS[0]} -eq 0

$(MODE_SDCS): $(VIEWS_DIR)/camden_%.sdc: $(FINAL_DB) scripts/write_mode_sdc.tcl $(SDC)
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(CHIP_DIR) MODE=$* $(OPENROAD) scripts/write_mode_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log; \
	test $${PIPESTATUS[0]} -eq 0

# Each read runs on every make views, and only its results reach the terminal.
$(CORNER_READS): views-read-%: $(VIEWS_DIR)/camden.lef $(NETLISTS) $(VIEWS_DIR)/camden_%.spef \
        $(VIEWS_DIR)/camden_func.sdc
	CORNER=$* $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $(VIEW_LOGS)/read_views_$*.log | \
	    grep -E "^(ok|FAIL|note|read_views)"; \
	test $${PIPESTATUS[0]} -eq 0

views-read-power: $(VIEWS_DIR)/camden.lef $(NETLISTS)
	$(OPENROAD) scripts/read_power_netlist.tcl 2>&1 | tee $(VIEW_LOGS)/read_power_netlist.log | \
	    grep -E "^(ok|FAIL|note|read_power_netlist)"; \
	test $${PIPESTATUS[0]} -eq 0

$(MODEL_READS): views-read-model-%: $(VIEWS_DIR)/camden.v $(VIEWS_DIR)/camden_%.lib
	CORNER=$* $(STA) scripts/read_models.tcl 2>&1 | tee $(VIEW_LOGS)/read_model_$*.log | \
	    grep -E "^(ok|FAIL|note|read_models)"; \
	test $${PIPESTATUS[0]} -eq 0

# Clock to output must fall from the slow to the fast model. A session with
# several corners loaded once wrote the slow delays into the fast model.
views-read-models: $(MODEL_READS)
	@awk '/clock to output/ { delay[$$2] = $$6 } END { \
	    slow = delay["camden_slow"]; typ = delay["camden_typ"]; fast = delay["camden_fast"]; \
	    result = (fast != "" && fast < typ && typ < slow) ? "ok  " : "FAIL"; \
	    printf "%s  clock to output slow %s ns, typ %s ns, fast %s ns\n", result, slow, typ, fast; \
	    exit result == "FAIL" }' $(VIEW_LOGS)/read_model_*.log | tee $(VIEW_LOGS)/read_models.log; \
	test $${PIPESTATUS[0]} -eq 0

views-read-sdc: $(NETLISTS) $(MODE_SDCS)
	$(STA) scripts/read_mode_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/read_mode_sdc.log | \
	    grep -E "^(ok|FAIL|note|read_mode_sdc)"; \
	test $${PIPESTATUS[0]} -eq 0

# The GDS copy keeps the stream's time stamp and is renewed whenever final.gds
# is newer.
views-read-gds:
	@mkdir -p $(VIEW_LOGS)
	cp --preserve=timestamps --update $(CHIP_DIR)/final.gds $(VIEWS_DIR)/camden.gds
	klayout -b -r scripts/read_gds.py -rd gds_file=$(VIEWS_DIR)/camden.gds -rd die_side=$(DIE_SIDE) \
	    2>&1 | tee $(VIEW_LOGS)/read_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

# The slow SPEF with the clock pad's net renamed must leave that pad's output
# without parasitics.
views-fault: $(VIEWS_DIR)/camden.lef $(NETLISTS) $(VIEWS_DIR)/camden_slow.spef $(VIEWS_DIR)/camden_func.sdc
	@mkdir -p $(VIEWS_DIR)/fault
	sed -f tests/cases/views_spef_fault.sed $(VIEWS_DIR)/camden_slow.spef > $(VIEWS_DIR)/fault/camden_slow.spef
	! CORNER=slow SPEF=$(VIEWS_DIR)/fault/camden_slow.spef $(OPENROAD) scripts/read_views.tcl \
	    > $(VIEWS_DIR)/fault/read_views_slow.log 2>&1
	grep "^FAIL  slow: .* 1 elsewhere (u_pad_clk_link/p2c)" $(VIEWS_DIR)/fault/read_views_slow.log
	grep -m 1 "STA-1650.* net clk_link_pad not found" $(VIEWS_DIR)/fault/read_views_slow.log
	rm $(VIEWS_DIR)/fault/camden_slow.spef

# The clk_core register clock spread, each corner in a session of its own.
# The views are read as plain files and never start the flow.
SPREAD_DIR       ?= build/clock_spread
SPREAD_CORNERS   := slow fast
SPREAD_FAULT_NET := clknet_leaf_0_core_trunk_lane_tap_clock_regs

.PHONY: clock-spread clock-spread-fault

clock-spread clock-spread-fault: THREADS = 2

clock-spread:
	@mkdir -p $(SPREAD_DIR)
	@status=0; for corner in $(SPREAD_CORNERS); do \
	    CORNER=$$corner $(OPENROAD) scripts/clock_spread.tcl 2>&1 | tee $(SPREAD_DIR)/clock_spread_$$corner.log | \
	        grep -E "^(ok|FAIL|note|clock_spread)"; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# One leaf net of the lane tap's register tree, its capacitance made a
# hundredfold, must fail the slow spread by 0.5 ns more than the views give.
# The views may miss the limit on their own, so their run is not judged here.
clock-spread-fault:
	@mkdir -p $(SPREAD_DIR)/fault
	awk -v net=$(SPREAD_FAULT_NET) -f tests/cases/clock_spread_fault.awk $(VIEWS_DIR)/camden_slow.spef \
	    > $(SPREAD_DIR)/fault/camden_slow.spef
	CORNER=slow $(OPENROAD) scripts/clock_spread.tcl > $(SPREAD_DIR)/fault/clock_spread_views.log 2>&1 || true
	! CORNER=slow SPEF=$(SPREAD_DIR)/fault/camden_slow.spef $(OPENROAD) scripts/clock_spread.tcl \
	    > $(SPREAD_DIR)/fault/clock_spread_slow.log 2>&1
	grep -E "^FAIL  slow: clk_core spread [0-9.]+ ns" $(SPREAD_DIR)/fault/clock_spread_slow.log
	grep -E "^note  slow  latest 1 .*  $(SPREAD_FAULT_NET)$$" $(SPREAD_DIR)/fault/clock_spread_slow.log
	@awk '/^(ok|FAIL)  slow: clk_core spread / { spread[FILENAME] = $$5 + 0; judged[FILENAME] = $$1 } END { \
	    views = ARGV[1]; fault = ARGV[2]; \
	    good = (views in spread) && judged[fault] == "FAIL" && spread[fault] >= spread[views] + 0.5; \
	    printf "%s  slow spread %.3f ns with the fault, %.3f ns without\n", good ? "ok  " : "FAIL", spread[fault], spread[views]; \
	    exit !good }' $(SPREAD_DIR)/fault/clock_spread_views.log $(SPREAD_DIR)/fault/clock_spread_slow.log
	rm $(SPREAD_DIR)/fault/camden_slow.spef

# ------------------------------------------------------------------------------
# Power in real-time traffic
# ------------------------------------------------------------------------------

# The workload case at the real-time sample rate on the final netlist, with
# the activity of two windows read at the typical corner. The inputs are read
# as plain files and never start the flow.
POWER_NETLIST ?= $(VIEWS_DIR)/camden.v
POWER_SPEF    ?= $(VIEWS_DIR)/camden_typ.spef
POWER_SDC     ?= $(VIEWS_DIR)/camden_func.sdc
POWER_DIR     ?= build/power_typical
POWER_INPUTS   = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(POWER_DIR)

.PHONY: power-typical power-typical-fault

power-typical:
	@mkdir -p $(POWER_DIR)
	scripts/power_typical.sh $(POWER_INPUTS) 2>&1 | tee $(POWER_DIR)/power_typical.log; \
	test $${PIPESTATUS[0]} -eq 0

# Both faults break the combining dump of the last power-typical run. A dump
# cut short must fail on its end time, and one whose chip scope is renamed
# must fail on the pins that it leaves without activity.
power-typical-fault:
	@mkdir -p $(POWER_DIR)
	! scripts/power_typical.sh $(POWER_INPUTS) --fault tests/cases/power_vcd_cut.awk \
	    > $(POWER_DIR)/fault_cut.log 2>&1
	grep "^power_typical: FAIL combining dump ends at [0-9.]* ns, window at [0-9.]* ns" \
	    $(POWER_DIR)/fault_cut.log
	! scripts/power_typical.sh $(POWER_INPUTS) --fault tests/cases/power_vcd_scope.sed \
	    > $(POWER_DIR)/fault_scope.log 2>&1
	grep "^FAIL  combining: 0 of [0-9]* pins annotated" $(POWER_DIR)/fault_scope.log
	grep "^power_typical: FAIL [0-9]* power checks failed in the combining window" \
	    $(POWER_DIR)/fault_scope.log

# ------------------------------------------------------------------------------
# SRAM power over the power-virus window
# ------------------------------------------------------------------------------

# The sign-off's workload on a final netlist, with each SRAM clock edge
# counted by its enable state over the virus window and set against the
# timer's price of the same edges.
SRAM_POWER_NETLIST ?= $(VIEWS_DIR)/camden.v
SRAM_POWER_SPEF    ?= $(VIEWS_DIR)/camden_typ.spef
SRAM_POWER_SDC     ?= $(VIEWS_DIR)/camden_func.sdc
SRAM_POWER_DIR     ?= build/sram_power
SRAM_POWER_INPUTS   = $(SRAM_POWER_NETLIST) $(SRAM_POWER_SPEF) $(SRAM_POWER_SDC) $(SRAM_POWER_DIR)

.PHONY: sram-power sram-power-fault

sram-power:
	@mkdir -p $(SRAM_POWER_DIR)
	scripts/sram_virus_power.sh $(SRAM_POWER_INPUTS) 2>&1 | tee $(SRAM_POWER_DIR)/sram_power.log; \
	test $${PIPESTATUS[0]} -eq 0

# Both faults break a copy of the dump of the last sram-power run. A dump cut
# short must fail on its end time, and one whose chip scope is renamed must
# fail on the pins that it leaves without activity. Each copy is as large as
# the dump, so it is removed at the end.
sram-power-fault:
	@mkdir -p $(SRAM_POWER_DIR)
	! scripts/sram_virus_power.sh $(SRAM_POWER_INPUTS) --fault tests/cases/power_vcd_cut.awk \
	    > $(SRAM_POWER_DIR)/fault_cut.log 2>&1
	grep "^sram_virus_power: FAIL dump ends at [0-9.]* ns, window at [0-9.]* ns" \
	    $(SRAM_POWER_DIR)/fault_cut.log
	! scripts/sram_virus_power.sh $(SRAM_POWER_INPUTS) --fault tests/cases/power_vcd_scope.sed \
	    > $(SRAM_POWER_DIR)/fault_scope.log 2>&1
	grep "^FAIL  virus: 0 of [0-9]* pins annotated" $(SRAM_POWER_DIR)/fault_scope.log
	grep "^sram_clock_power: FAIL [0-9]* SRAM pins not in" $(SRAM_POWER_DIR)/fault_scope.log
	grep "^sram_virus_power: FAIL [0-9]* power checks failed in the virus window" \
	    $(SRAM_POWER_DIR)/fault_scope.log
	rm -f $(SRAM_POWER_DIR)/fault/virus.vcd

# ------------------------------------------------------------------------------
# Clock tree estimate
# ------------------------------------------------------------------------------

# A clock tree database judged before routing: register spread, SRAM
# crossings and slack at the slow and fast corners, then clock-pin slew and
# clock power by class at the typical corner from a dump of the final
# netlist (by default the combining window of the last power-typical run).
TREE_DB  ?= $(FLOW_DIR)/10_cts.odb
TREE_VCD ?= $(POWER_DIR)/sim/window_2.vcd
TREE_DIR ?= build/tree_estimate

.PHONY: tree-estimate

tree-estimate:
	@mkdir -p $(TREE_DIR)
	TREE_PART=timing TREE_DB=$(TREE_DB) $(OPENROAD) scripts/tree_estimate.tcl 2>&1 | \
	    tee $(TREE_DIR)/timing.log; test $${PIPESTATUS[0]} -eq 0
	TREE_PART=power TREE_DB=$(TREE_DB) TREE_VCD=$(TREE_VCD) TREE_SCOPE=camden_tb/dut \
	    TREE_WINDOW=combining TREE_PREFIX=$(TREE_DIR)/combining_clock \
	    $(OPENROAD) scripts/tree_estimate.tcl 2>&1 | tee $(TREE_DIR)/power.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-run check-floorplan-final scan-shift-final check-layers check-layers-fault

# The second make keeps going past a failed goal and exits non-zero at the end,
# so every own check runs even after the sign-off command has failed. Goals run
# in the order given, so the IR report reads this run's sign-off results.
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory --keep-going signoff-run four-state check-floorplan \
	    check-floorplan-final scan-shift-final check-layers check-layers-fault mbist-final \
	    mbist-final-fault views views-fault clock-spread clock-spread-fault ir-report ir-report-fault \
	    lane-gate lane-gate-fault

# SIGNOFF_ARGS takes the command's own options, such as -j 8 --record.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_ARGS)

check-floorplan-final:
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(FLOW_DIR)/check_floorplan_final.log | grep -E "^(ok|FAIL|note|check_)"; \
	test $${PIPESTATUS[0]} -eq 0

scan-shift-final:
	python3 scripts/scan_shift.py $(FINAL_DB) --report $(FLOW_DIR)/7_scan_chains.log --work $(OWN_DIR)/scan_shift_final

# Routed signal wires and vias stay on Metal1 to Metal5. The fault input has a
# net lifted to TopMetal1 through a generated via and must fail.
check-layers:
	python3 scripts/check_signal_layers.py $(CHIP_DIR)/final.def

check-layers-fault:
	@mkdir -p $(OWN_DIR)
	! python3 scripts/check_signal_layers.py tests/cases/signal_layers_fault.def \
	    > $(OWN_DIR)/signal_layers_fault.log 2>&1
	grep "^FAIL  2 signal segments above Metal5 on 1 nets, first lifted on TopMetal1" \
	    $(OWN_DIR)/signal_layers_fault.log
