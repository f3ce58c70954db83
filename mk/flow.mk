# Implementation flow to a placed database

include flow/config.mk

FLOW_BUILD ?= $(BUILD)/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULT_DIR := $(FLOW_BUILD)/results
REPORT_DIR := $(FLOW_BUILD)/reports
LOG_DIR := $(FLOW_BUILD)/logs
FINAL_DIR := $(FLOW_BUILD)/final
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := flow/constraints/timd_func.sdc
FLOW_SCRIPTS := flow/load.tcl flow/config.mk $(SDC_FILE)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS FLOP_LIB
export LANES SYNTH_PERIOD_PS CLOCK_GATE_CELL TIE_LOW_CELL TIE_HIGH_CELL BUFFER_CELL DONT_USE
export CORE_UTILIZATION CELL_GROWTH CORE_WIDTH CORE_HEIGHT ROUTE_END_ITERATION TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_LAYERS PLACE_DENSITY PLACE_DRIVEN
export SYNTH_DIR RESULT_DIR REPORT_DIR FINAL_DIR SDC_FILE RTL_FILES FAST_LIBS THREADS
export FLOW_DIR := flow

OPENROAD = set -o pipefail; openroad -threads $(THREADS) -no_init -no_splash -exit
STAGE_DIRS = mkdir -p $(SYNTH_DIR) $(RESULT_DIR) $(REPORT_DIR) $(LOG_DIR)

.PHONY: synth synth-units floorplan scan pdn global-place stitch place timing cts repair global-route global-route-unrepaired detail-route-first detail-route-middle detail-route finish gds flow-ci flow-check flow-clean

synth: $(SYNTH_DIR)/timd.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
scan: $(RESULT_DIR)/3_scan.odb
pdn: $(RESULT_DIR)/4_pdn.odb
global-place: $(RESULT_DIR)/5_global_place.odb
stitch: $(RESULT_DIR)/6_stitch.odb
place: $(RESULT_DIR)/7_place.odb
timing: $(REPORT_DIR)/place_timing.txt
cts: $(RESULT_DIR)/8_cts.odb
repair: $(RESULT_DIR)/9_repair.odb
global-route: $(RESULT_DIR)/10_global_route.odb
global-route-unrepaired: $(RESULT_DIR)/10_global_route_unrepaired.odb
detail-route: $(RESULT_DIR)/11_detail_route.odb
detail-route-first: $(RESULT_DIR)/11_detail_route_first.odb
detail-route-middle: $(RESULT_DIR)/11_detail_route_middle.odb
finish: $(FINAL_DIR)/timd.odb
gds: $(FINAL_DIR)/timd.gds

# Content stamps
# A stage reruns when the content of its scripts, settings or RTL changes, not their dates.
STAMP_DIR := $(FLOW_BUILD)/stamps
STAGES := synth floorplan scan pdn global_place stitch place cts repair global_route global_route_repair detail_route_first detail_route_middle detail_route route_repair finish
stage_inputs_synth := $(RTL_FILES) flow/synth.tcl flow/config.mk design.json
stage_inputs_floorplan := flow/floorplan.tcl doc/pins.csv $(FLOW_SCRIPTS)
stage_inputs_scan := flow/scan_replace.tcl $(FLOW_SCRIPTS)
stage_inputs_pdn := flow/pdn.tcl $(FLOW_SCRIPTS)
stage_inputs_global_place := flow/global_place.tcl flow/place_boundary.tcl $(FLOW_SCRIPTS)
stage_inputs_stitch := flow/scan_stitch.tcl $(FLOW_SCRIPTS)
stage_inputs_place := flow/detail_place.tcl $(FLOW_SCRIPTS)
stage_inputs_cts := flow/cts.tcl flow/padding.tcl flow/macro_clocks.tcl flow/balance_gates.tcl flow/load_corners.tcl $(FLOW_SCRIPTS)
stage_inputs_repair := flow/cts_repair.tcl flow/padding.tcl flow/constraints/timd_shift.sdc $(FLOW_SCRIPTS)
stage_inputs_global_route := flow/global_route.tcl flow/route_layers.tcl flow/load_corners.tcl $(FLOW_SCRIPTS)
stage_inputs_global_route_repair := flow/global_route_repair.tcl flow/padding.tcl flow/route_layers.tcl flow/route_modes.tcl $(FLOW_SCRIPTS)
stage_inputs_detail_route_first := flow/detail_route.tcl $(FLOW_SCRIPTS)
stage_inputs_detail_route_middle := flow/route_steps.tcl $(FLOW_SCRIPTS)
stage_inputs_detail_route := flow/route_steps.tcl flow/clear_access.tcl $(FLOW_SCRIPTS)
stage_inputs_route_repair := flow/route_repair.tcl flow/clock_leaves.tcl flow/route_modes.tcl flow/route_attempt.tcl flow/route_repair_report.tcl flow/padding.tcl flow/route_retry.tcl flow/constraints/timd_shift.sdc $(FLOW_SCRIPTS)
stage_inputs_finish := flow/finish.tcl flow/load_corners.tcl $(FLOW_SCRIPTS)
stage_settings = $(LANES) $(PLACE_DRIVEN) $(THREADS)
# The detailed route has a thread count of its own, pinned, since its result follows the count. Its memory (47.5 GB
# at 8 threads on route-3, 45 GB at 14 on route-2) hardly grows with threads, and it is most of a build's time.
# 14 since route-10: the route of the final RTL ran 2.4 times slower than route-8 on this build machine, and no other
# run goes beside a route.
ROUTE_THREADS ?= 14
# The detailed route runs in three parts, each a stage with its database, so that a stop keeps the earlier ones. The
# first runs iterations 0 and 1 (route-13: 48 and 82 min; route-16: 24 and 34 min on a faster build machine). A route
# that starts from wires counts from 0 again, and the router's iterations 0 to 2 then leave every net that has wires
# alone (their rip-up mode skips nets with an initial route): on route-14 and route-15 they took 46, 46 and 31 min and
# left route-13's markers as they were. So the later parts (flow/route_steps.tcl) run the router one iteration a step:
# that incremental pass once, which finds the markers, then rows of the router's schedule. The middle part runs rows
# 3 to ROUTE_END_ITERATION, the repair iterations of route-15; route-17 ended them at 355 markers, all in one spot at
# the south edge under frontier 0, above the 200 that the routed repair takes. The last part runs the schedule's next
# rows, 19 to 32, whose costs rise further.
ROUTE_FIRST_END_ITERATION := 1
ROUTE_MIDDLE_END_ITERATION := $(ROUTE_END_ITERATION)
ROUTE_LAST_FIRST_ROW := 19
ROUTE_LAST_END_ITERATION := 32
stage_settings_detail_route_first = $(ROUTE_THREADS) $(ROUTE_FIRST_END_ITERATION)
stage_settings_detail_route_middle = $(ROUTE_THREADS) $(ROUTE_MIDDLE_END_ITERATION)
stage_settings_detail_route = $(ROUTE_THREADS) $(ROUTE_LAST_FIRST_ROW) $(ROUTE_LAST_END_ITERATION)
# The routed repair stage routes the nets that its repairs changed. Its first three iterations route only nets
# without wires; later ones repair markers, and the markers that the route leaves do not clear in them (route-5).
export ROUTE_REPAIR_END_ITERATION := 10
stage_settings_route_repair = $(ROUTE_REPAIR_END_ITERATION) $(ROUTE_THREADS)
empty :=
space := $(empty) $(empty)
STAMPS := $(foreach stage,$(STAGES),$(STAMP_DIR)/$(stage).sha)

.PHONY: FORCE
$(STAMPS): $(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(stage_inputs_$*); echo "$(stage_settings)$(addprefix $(space),$(stage_settings_$*))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of stage $* changed"; fi

$(SYNTH_DIR)/timd.v: $(STAMP_DIR)/synth.sha
	@$(STAGE_DIRS)
	@echo "Synthesizing timd with LANES=$(LANES)"
	set -o pipefail; yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/summary.txt

synth-units: $(RTL_FILES) flow/synth.tcl flow/config.mk
	@mkdir -p $(FLOW_BUILD)/units $(LOG_DIR)
	@echo "Mapping each unit on its own"
	set -o pipefail; SYNTH_UNITS=1 SYNTH_DIR=$(FLOW_BUILD)/units yosys -q -l $(LOG_DIR)/1_units.log -c flow/synth.tcl
	@cat $(FLOW_BUILD)/units/units_area.txt

$(RESULT_DIR)/2_floorplan.odb: $(SYNTH_DIR)/timd.v $(STAMP_DIR)/floorplan.sha
	@$(STAGE_DIRS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(RESULT_DIR)/3_scan.odb: $(RESULT_DIR)/2_floorplan.odb $(STAMP_DIR)/scan.sha
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

$(RESULT_DIR)/4_pdn.odb: $(RESULT_DIR)/3_scan.odb $(STAMP_DIR)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

$(RESULT_DIR)/5_global_place.odb: $(RESULT_DIR)/4_pdn.odb $(STAMP_DIR)/global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_global_place.log

$(RESULT_DIR)/6_stitch.odb: $(RESULT_DIR)/5_global_place.odb $(STAMP_DIR)/stitch.sha
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/6_stitch.log

$(RESULT_DIR)/7_place.odb: $(RESULT_DIR)/6_stitch.odb $(STAMP_DIR)/place.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/7_place.log

$(REPORT_DIR)/place_timing.txt: $(RESULT_DIR)/7_place.odb flow/report_timing.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/8_timing.log

$(RESULT_DIR)/8_cts.odb: $(RESULT_DIR)/7_place.odb $(STAMP_DIR)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/9_cts.log

$(RESULT_DIR)/9_repair.odb: $(RESULT_DIR)/8_cts.odb $(STAMP_DIR)/repair.sha
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/10_repair.log

$(RESULT_DIR)/10_global_route_unrepaired.odb: $(RESULT_DIR)/9_repair.odb $(STAMP_DIR)/global_route.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/11_global_route.log

$(RESULT_DIR)/10_global_route.odb: $(RESULT_DIR)/10_global_route_unrepaired.odb $(STAMP_DIR)/global_route_repair.sha
	$(OPENROAD) flow/global_route_repair.tcl 2>&1 | tee $(LOG_DIR)/11_global_route_repair.log

$(RESULT_DIR)/11_detail_route_first.odb: $(RESULT_DIR)/10_global_route.odb $(STAMP_DIR)/detail_route_first.sha
	set -o pipefail; THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_FIRST_END_ITERATION) \
	  ROUTE_OUT_ODB=$@ ROUTE_DRC_REPORT=$(REPORT_DIR)/route_drc_first.rpt \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/12_detail_route_first.log

$(RESULT_DIR)/11_detail_route_middle.odb: $(RESULT_DIR)/11_detail_route_first.odb $(STAMP_DIR)/detail_route_middle.sha
	set -o pipefail; THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_MIDDLE_END_ITERATION) ROUTE_IN_ODB=$< \
	  ROUTE_OUT_ODB=$@ ROUTE_DRC_REPORT=$(REPORT_DIR)/route_drc_middle.rpt \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route_steps.tcl 2>&1 | tee $(LOG_DIR)/12_detail_route_middle.log

# The last part starts from a copy of the middle part's database. A stop on DRT-1231 clears the named cells' wires in
# the copy (flow/clear_access.tcl) and starts again; route-18 stopped so after 8 minutes on two flops' SE pins.
$(RESULT_DIR)/11_detail_route.odb: $(RESULT_DIR)/11_detail_route_middle.odb $(STAMP_DIR)/detail_route.sha
	cp $< $(RESULT_DIR)/11_detail_route_last_input.odb
	@status=1; \
	for attempt in 1 2 3 4; do \
	  log=$(LOG_DIR)/12_detail_route.attempt$$attempt.log; \
	  THREADS=$(ROUTE_THREADS) ROUTE_STEP_FIRST_ROW=$(ROUTE_LAST_FIRST_ROW) ROUTE_END_ITERATION=$(ROUTE_LAST_END_ITERATION) \
	    ROUTE_IN_ODB=$(RESULT_DIR)/11_detail_route_last_input.odb \
	    openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route_steps.tcl > $$log 2>&1; \
	  code=$$?; tail -n 3 $$log; \
	  if [ $$code -eq 0 ] && [ -f $@ ]; then status=0; cp $$log $(LOG_DIR)/12_detail_route.log; break; fi; \
	  if ! grep -q 'DRT-1231' $$log; then echo "Route attempt $$attempt ended with code $$code"; break; fi; \
	  export CLEAR_ODB=$(RESULT_DIR)/11_detail_route_last_input.odb CLEAR_LOG=$$log; \
	  $(OPENROAD) flow/clear_access.tcl 2>&1 | tee -a $$log || break; \
	done; \
	rm -f $(RESULT_DIR)/11_detail_route_last_input.odb; \
	test $$status -eq 0

# Detailed route attempts on a routed database (flow/route_attempt.tcl), each a session of its own
# A session that stopped on DRT-1231 has cleared the named cell's wires, written its input again and exited with code
# 3; six such stops end the run. Arguments: input database, routed database, report prefix, log.
define route_attempts
@status=1; \
	for attempt in 1 2 3 4 5 6 7; do \
	  echo "Route attempt $$attempt" | tee -a $(4); \
	  ROUTE_ATTEMPT_IN=$(1) ROUTE_ATTEMPT_OUT=$(2) ROUTE_ATTEMPT_REPORTS=$(3) THREADS=$(ROUTE_THREADS) \
	    openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route_attempt.tcl 2>&1 | tee -a $(4); \
	  code=$${PIPESTATUS[0]}; \
	  if [ $$code -eq 0 ] && [ -f $(2) ]; then status=0; break; fi; \
	  if [ $$code -ne 3 ]; then echo "Route attempt $$attempt ended with code $$code"; break; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "The detailed route of $(1) did not end"; fi; \
	test $$status -eq 0
endef

# Repair slew, capacitance and hold on the routed design
# The repair writes the changed database, the route takes it in sessions of its own, and the report extracts it.
.PHONY: route-repair
route-repair: $(RESULT_DIR)/12_route_repair.odb
$(RESULT_DIR)/12_route_repair.odb: $(RESULT_DIR)/11_detail_route.odb $(STAMP_DIR)/route_repair.sha
	rm -f $(RESULT_DIR)/12_route_repair_routed.odb
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOG_DIR)/13_route_repair.log
	$(call route_attempts,$(RESULT_DIR)/12_route_repair_unrouted.odb,$(RESULT_DIR)/12_route_repair_routed.odb,$(REPORT_DIR)/route_repair,$(LOG_DIR)/13_route_repair.log)
	$(OPENROAD) flow/route_repair_report.tcl 2>&1 | tee -a $(LOG_DIR)/13_route_repair.log

# Route the routed repair's database again without repeating the repair, after a stopped or failed route
# It takes the repaired database as the repair left it (with the wires that a DRT-1231 stop removed), and writes
# the routed database that the report stage reads; make route-repair-report then extracts and reports it. Neither
# target writes a stamp, so make route-repair still runs the whole stage when its inputs have changed.
.PHONY: route-repair-route route-repair-report
route-repair-route:
	rm -f $(RESULT_DIR)/12_route_repair_routed.odb
	$(call route_attempts,$(RESULT_DIR)/12_route_repair_unrouted.odb,$(RESULT_DIR)/12_route_repair_routed.odb,$(REPORT_DIR)/route_repair,$(LOG_DIR)/13_route_repair.log)

route-repair-report:
	$(OPENROAD) flow/route_repair_report.tcl 2>&1 | tee -a $(LOG_DIR)/13_route_repair.log

# The routed repair again, on its own routed result (a second pass)
# On route-8 the first pass cleared the router's last markers, but rerouting 2,803 nets cost setup: -1.6 ps at SS
# before its route, -242.6 ps after it, with 73 slew violators where 94 nets gained over 5 fF each (rr-7). This pass
# reads the first pass's routed database and marker report in a folder of its own, repairs slew, capacitance, setup
# and hold on its extracted wires with the same script, and routes what it changed. Its database is not yet the
# finish stage's input.
ROUTE_ECO_DIR := $(FLOW_BUILD)/route_eco
.PHONY: route-eco
route-eco: $(ROUTE_ECO_DIR)/results/12_route_repair.odb
$(ROUTE_ECO_DIR)/results/12_route_repair.odb: $(RESULT_DIR)/12_route_repair.odb $(STAMP_DIR)/route_repair.sha
	mkdir -p $(ROUTE_ECO_DIR)/results $(ROUTE_ECO_DIR)/reports $(ROUTE_ECO_DIR)/logs
	rm -f $(ROUTE_ECO_DIR)/results/12_route_repair_routed.odb
	ln -sfn $(abspath $(RESULT_DIR)/12_route_repair.odb) $(ROUTE_ECO_DIR)/results/11_detail_route.odb
	cp $(REPORT_DIR)/route_repair_drc.rpt $(ROUTE_ECO_DIR)/reports/route_drc.rpt
	export RESULT_DIR=$(ROUTE_ECO_DIR)/results REPORT_DIR=$(ROUTE_ECO_DIR)/reports; \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(ROUTE_ECO_DIR)/logs/13_route_repair.log
	$(call route_attempts,$(ROUTE_ECO_DIR)/results/12_route_repair_unrouted.odb,$(ROUTE_ECO_DIR)/results/12_route_repair_routed.odb,$(ROUTE_ECO_DIR)/reports/route_repair,$(ROUTE_ECO_DIR)/logs/13_route_repair.log)
	export RESULT_DIR=$(ROUTE_ECO_DIR)/results REPORT_DIR=$(ROUTE_ECO_DIR)/reports; \
	  $(OPENROAD) flow/route_repair_report.tcl 2>&1 | tee -a $(ROUTE_ECO_DIR)/logs/13_route_repair.log

$(FINAL_DIR)/timd.odb: $(RESULT_DIR)/12_route_repair.odb $(STAMP_DIR)/finish.sha
	@mkdir -p $(FINAL_DIR)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/13_finish.log

# Stream the GDS with the platform's layer map
# The technology file names the LEFs relative to the DEF's folder, so it is written there. The macros have no layout.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(FINAL_DIR)/timd.lyt: $(FINAL_DIR)/timd.odb flow/config.mk
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FINAL_DIR) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*.map)

$(FINAL_DIR)/timd.gds: $(FINAL_DIR)/timd.odb $(FINAL_DIR)/timd.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=timd -rd in_def=$(FINAL_DIR)/timd.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/timd_partial.gds -rd tech_file=$(FINAL_DIR)/timd.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/14_gds.log
	mv $(FINAL_DIR)/timd_partial.gds $@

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

# Bump feed points for static IR drop, from the M9 straps of the power grid
# The grid is built at the pdn stage and no later stage changes it, so its database gives the straps.
.PHONY: bumps
bumps: $(RESULT_DIR)/4_pdn.odb flow/bump_sources.py
	@mkdir -p $(REPORT_DIR)
	echo "read_db $(RESULT_DIR)/4_pdn.odb; write_def $(REPORT_DIR)/grid.def" > $(REPORT_DIR)/grid_def.tcl
	$(OPENROAD) $(REPORT_DIR)/grid_def.tcl
	$(PYTHON) flow/bump_sources.py $(REPORT_DIR)/grid.def signoff/timd.bumps.toml

# Static drop of the grid on a placed database, by OpenROAD's own analysis
# Power comes from the flow's default activity with the assumed SRAM power added, and the feed points from the
# committed bump file; a judge of grid changes before a route is spent on them, not a sign-off figure.
GRID_DB ?= $(RESULT_DIR)/7_place.odb
GRID_OUT ?= $(REPORT_DIR)/grid_drop
GRID_BUMPS ?= signoff/timd.bumps.toml
.PHONY: grid-drop
grid-drop:
	@mkdir -p $(GRID_OUT) $(LOG_DIR)
	export GRID_DB=$(GRID_DB) GRID_OUT=$(GRID_OUT) GRID_BUMPS=$(GRID_BUMPS); \
	  $(OPENROAD) flow/grid_drop.tcl 2>&1 | tee $(LOG_DIR)/grid_drop.log

# Grid variants on a placed database
# grid-rebuild removes the grid of REBUILD_DB and builds PDN_SCRIPT's grid over the placed cells, for grid-drop to
# judge; grid-cost counts the grid's via arrays and the signal tracks its shapes take. Neither names a stage.
REBUILD_DB ?= $(RESULT_DIR)/7_place.odb
REBUILD_OUT ?= $(FLOW_BUILD)/grid_rebuild/7_place.odb
PDN_SCRIPT ?= flow/pdn.tcl
COST_DB ?= $(REBUILD_OUT)
.PHONY: grid-rebuild grid-cost
grid-rebuild:
	@mkdir -p $(dir $(REBUILD_OUT)) $(LOG_DIR)
	export REBUILD_DB=$(REBUILD_DB) REBUILD_OUT=$(REBUILD_OUT) PDN_SCRIPT=$(PDN_SCRIPT); \
	  $(OPENROAD) flow/grid_rebuild.tcl 2>&1 | tee $(LOG_DIR)/grid_rebuild.log
grid-cost:
	@mkdir -p $(LOG_DIR)
	export COST_DB=$(COST_DB); $(OPENROAD) flow/grid_cost.tcl 2>&1 | tee $(LOG_DIR)/grid_cost.log

# Global-route diagnosis
# route-first routes the repaired tree database once with the stage's layer adjustments and no congestion iterations,
# and maps where the overflow lies before any net moves. route-detour tables every net's guides against its pins'
# box on a global-routed database and maps where the routes run long. Neither names a stage as prerequisite, so that
# a diagnosis at another thread count never rebuilds a stage whose stamp holds the count.
export DIAG_DIR ?= $(REPORT_DIR)/route_diagnosis
export DIAG_ODB ?= $(RESULT_DIR)/10_global_route_unrepaired.odb
.PHONY: route-first route-detour route-initial route-continue
route-first:
	@mkdir -p $(DIAG_DIR) $(LOG_DIR)
	$(OPENROAD) flow/route_first.tcl 2>&1 | tee $(LOG_DIR)/route_first.log
	$(PYTHON) flow/route_maps.py overflow $(DIAG_DIR)/congestion_first.rpt | tee $(DIAG_DIR)/overflow_map.txt
route-detour:
	@mkdir -p $(DIAG_DIR) $(LOG_DIR)
	$(OPENROAD) flow/route_detour.tcl 2>&1 | tee $(LOG_DIR)/route_detour.log
	$(PYTHON) flow/route_maps.py detour $(DIAG_DIR)/detour.tsv | tee $(DIAG_DIR)/detour_map.txt

# A detailed route of the initial iteration only, for diagnosis
# It writes its database and marker report to DIAG_DIR, so the stage's own result is left alone. The full route
# had 18,068 markers left after three iterations and three hours on 12 threads (route-4); this one ends in about an
# hour with the markers and wires in place.
route-initial:
	@mkdir -p $(DIAG_DIR) $(LOG_DIR)
	set -o pipefail; THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=0 ROUTE_OUT_DIR=$(DIAG_DIR) REPORT_DIR=$(DIAG_DIR) \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/route_initial.log

# Repair iterations on a routed database, for diagnosis
# Whether a route can go on from a database that an earlier run wrote, so that a long route can be made in parts.
# The router starts its iteration count again at 0 and keeps the wires that it finds.
ROUTE_CONTINUE_ODB ?= $(REPORT_DIR)/route_initial/11_detail_route.odb
ROUTE_CONTINUE_ITERATION ?= 4
route-continue:
	@mkdir -p $(DIAG_DIR) $(LOG_DIR)
	set -o pipefail; THREADS=$(ROUTE_THREADS) ROUTE_IN_ODB=$(ROUTE_CONTINUE_ODB) ROUTE_END_ITERATION=$(ROUTE_CONTINUE_ITERATION) \
	  ROUTE_REPORT_STEP=1 ROUTE_OUT_DIR=$(DIAG_DIR) REPORT_DIR=$(DIAG_DIR) \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/route_continue.log
