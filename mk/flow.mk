# Implementation flow to a placed database

include flow/config.mk

FLOW_BUILD ?= $(BUILD)/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULT_DIR := $(FLOW_BUILD)/results
REPORT_DIR := $(FLOW_BUILD)/reports
LOG_DIR := $(FLOW_BUILD)/logs
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := flow/constraints/timd_func.sdc
FLOW_SCRIPTS := flow/load.tcl flow/config.mk $(SDC_FILE)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS FLOP_LIB
export LANES SYNTH_PERIOD_PS CLOCK_GATE_CELL TIE_LOW_CELL TIE_HIGH_CELL BUFFER_CELL DONT_USE
export CORE_UTILIZATION CELL_GROWTH TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_LAYERS PLACE_DENSITY PLACE_DRIVEN
export SYNTH_DIR RESULT_DIR REPORT_DIR SDC_FILE RTL_FILES
export FLOW_DIR := flow

OPENROAD = set -o pipefail; openroad -threads $(THREADS) -no_init -no_splash -exit
STAGE_DIRS = mkdir -p $(SYNTH_DIR) $(RESULT_DIR) $(REPORT_DIR) $(LOG_DIR)

.PHONY: synth synth-units floorplan scan pdn global-place stitch place timing flow-ci flow-check flow-clean

synth: $(SYNTH_DIR)/timd.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
scan: $(RESULT_DIR)/3_scan.odb
pdn: $(RESULT_DIR)/4_pdn.odb
global-place: $(RESULT_DIR)/5_global_place.odb
stitch: $(RESULT_DIR)/6_stitch.odb
place: $(RESULT_DIR)/7_place.odb
timing: $(REPORT_DIR)/place_timing.txt

$(SYNTH_DIR)/timd.v: $(RTL_FILES) flow/synth.tcl flow/config.mk design.json
	@$(STAGE_DIRS)
	@echo "Synthesizing timd with LANES=$(LANES)"
	set -o pipefail; yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/summary.txt

synth-units: $(RTL_FILES) flow/synth.tcl flow/config.mk
	@mkdir -p $(FLOW_BUILD)/units $(LOG_DIR)
	@echo "Mapping each unit on its own"
	set -o pipefail; SYNTH_UNITS=1 SYNTH_DIR=$(FLOW_BUILD)/units yosys -q -l $(LOG_DIR)/1_units.log -c flow/synth.tcl
	@cat $(FLOW_BUILD)/units/units_area.txt

$(RESULT_DIR)/2_floorplan.odb: $(SYNTH_DIR)/timd.v flow/floorplan.tcl $(FLOW_SCRIPTS)
	@$(STAGE_DIRS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(RESULT_DIR)/3_scan.odb: $(RESULT_DIR)/2_floorplan.odb flow/scan_replace.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

$(RESULT_DIR)/4_pdn.odb: $(RESULT_DIR)/3_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

$(RESULT_DIR)/5_global_place.odb: $(RESULT_DIR)/4_pdn.odb flow/global_place.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_global_place.log

$(RESULT_DIR)/6_stitch.odb: $(RESULT_DIR)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/6_stitch.log

$(RESULT_DIR)/7_place.odb: $(RESULT_DIR)/6_stitch.odb flow/detail_place.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/7_place.log

$(REPORT_DIR)/place_timing.txt: $(RESULT_DIR)/7_place.odb flow/report_timing.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/8_timing.log

# Floorplan and scan targets on a placed database, as it stands
export CHECK_ODB ?= $(RESULT_DIR)/6_stitch.odb
flow-check:
	$(OPENROAD) flow/checks/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# CI places without timing or routability driving, which cost about half an hour and change nothing checked here
CI_BUILD := $(BUILD)/flow/ci
flow-ci:
	$(MAKE) --no-print-directory stitch FLOW_BUILD=$(CI_BUILD) PLACE_DRIVEN=
	signoff run signoff/timd.toml --early $(CI_BUILD)/results/6_stitch.odb
	$(MAKE) --no-print-directory flow-check FLOW_BUILD=$(CI_BUILD) CHECK_ODB=$(CI_BUILD)/results/6_stitch.odb

flow-clean:
	rm -rf $(SYNTH_DIR) $(RESULT_DIR) $(REPORT_DIR) $(LOG_DIR) $(FLOW_BUILD)/units $(CI_BUILD)
