# Late change: right-edge padding

ECO_DIR     := $(abspath $(BUILD))/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_WORK    := $(ECO_DIR)/work
ECO_FROZEN  := $(ECO_DIR)/frozen
ECO_PATCHES := eco/rtl.patch eco/model.patch
ECO_CASES   := eco_review eco_edge
ECO_JOBS    ?= 4
ECO_RUNS    := "+test=split +case=eco_review" "+test=stalls +seed=3 +case=eco_review" \
               "+test=split +case=eco_edge" "+test=stalls +seed=4 +case=eco_edge"

.PHONY: eco-src eco-model eco-bench eco-bench-frozen eco eco-synth eco-layout eco-finish eco-design

# Layout ECO
# The ECO starts from the routed database as the frozen flow's detailed routing leaves it, ahead of route repair
# and fill, so that the frozen flow's later stages run on the result unchanged and no fill has to be taken out.
ECO_FLOW           ?= $(abspath $(BUILD))/eco_flow
ECO_START          ?= $(abspath $(BUILD))/flow/results/11_detail_route.odb
ECO_FROZEN_NETLIST ?= $(abspath $(BUILD))/flow/synth/timd.v
ECO_NETLIST        ?= $(ECO_FLOW)/synth/timd.v
ECO_DESIGN         ?= $(BUILD)/eco/design.json
# ECO_PLACE_ONLY = 1 stops the script once the edits are placed (a trial, for example on a globally routed database)
ECO_PLACE_ONLY     ?=

ECO_DESIGN_SRC     ?= $(BUILD)/eco/src

# Patch a fresh copy and regenerate its vectors under the new rule. Sync the result so that
# unchanged files keep their dates and builds stay valid. The copy's build folder links to
# ECO_WORK, because the store unit bench reads build/ns itself.
eco-src:
	@rm -rf $(ECO_DIR)/stage
	@mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	@rsync -a --exclude=/build --exclude=/.git --exclude=__pycache__ ./ $(ECO_DIR)/stage/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --silent -d $(ECO_DIR)/stage -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "eco: regenerating the vectors with the patched model"
	@cd $(ECO_DIR)/stage && $(PYTHON) model/gen_vectors.py --out tests/cases > $(ECO_DIR)/vectors.log 2>&1 \
		|| { tail -n 5 $(ECO_DIR)/vectors.log; exit 1; }
	@grep -e '^eco_' -e FAIL $(ECO_DIR)/vectors.log | sed 's/^/eco:   /'
	@rsync -rlc --delete --exclude=/build $(ECO_DIR)/stage/ $(ECO_SRC)/
	@mkdir -p $(ECO_WORK)
	@ln -sfn $(ECO_WORK) $(ECO_SRC)/build
	@echo "eco: patched sources in $(ECO_SRC)"

# Model self-tests and the store model under the new rule, and the committed padding cases
# against the patched generator
eco-model: eco-src
	$(MAKE) -C $(ECO_SRC) BUILD=build model-test
	$(MAKE) -C $(ECO_SRC) BUILD=build NS_THREADS=$(ECO_JOBS) ns-model
	@for case in $(ECO_CASES); do \
		diff -r -q tests/cases/$$case $(ECO_SRC)/tests/cases/$$case || exit 1; \
	done
	@echo "eco: tests/cases holds the padding cases as the patched model writes them"

# Every design run and the padding runs on the patched RTL, then the store unit bench
eco-bench: eco-src
	@failed=0; \
	$(MAKE) -s -C $(ECO_SRC) BUILD=build BENCH_JOBS=$(ECO_JOBS) bench || failed=1; \
	for run in $(ECO_RUNS); do \
		test=$${run%% *}; \
		$(MAKE) -s -C $(ECO_SRC) BUILD=build BENCH_JOBS=$(ECO_JOBS) bench-one \
			TEST=$${test#+test=} ARGS="$${run#* }" || failed=1; \
	done; \
	$(MAKE) -s -C $(ECO_SRC) BUILD=build NS_THREADS=$(ECO_JOBS) NS_CASES="$(NS_CASES) $(ECO_CASES)" ns-bench || failed=1; \
	if [ $$failed -eq 0 ]; then echo "eco: bench PASS on the patched RTL"; else echo "eco: bench FAIL on the patched RTL"; fi; \
	exit $$failed

# The padding runs on the frozen RTL must fail, on exactly the results that the rule changes
eco-bench-frozen: eco-src
	@wrong=0; \
	for run in $(ECO_RUNS); do \
		test=$${run%% *}; \
		case=$${run##*+case=}; \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO_FROZEN)/bench/run.$$name.log; \
		rm -f $$log; \
		$(MAKE) -s BUILD=$(ECO_FROZEN) BENCH_JOBS=$(ECO_JOBS) bench-one TEST=$${test#+test=} ARGS="$${run#* }"; \
		if [ ! -f $$log ]; then echo "eco: $$name has no log, so it did not run"; wrong=1; continue; fi; \
		expected=$$($(PYTHON) $(ECO_SRC)/model/timd_model.py changes $$case $(ECO_SRC)/tests/cases); \
		failing=$$(grep -o 'ERROR at [0-9.]* ns: result [0-9]*: got' $$log | awk '{print $$6}' | tr -d ':' | sort -n | uniq | xargs); \
		others=$$(grep '^ERROR' $$log | grep -c -v 'ERROR at [0-9.]* ns: result [0-9]*: got'); \
		grep '^ERROR' $$log | sed 's/^/eco:     /'; \
		if grep -q '^BENCH FAIL' $$log && [ -n "$$expected" ] && [ "$$failing" = "$$expected" ] && [ "$$others" -eq 0 ]; then \
			echo "eco: $$name fails as expected on results $$failing"; \
		else \
			echo "eco: $$name does not fail as expected: results '$$failing' against '$$expected', $$others other errors"; \
			wrong=1; \
		fi; \
	done; \
	if [ $$wrong -eq 0 ]; then echo "eco: frozen RTL fails every padding run as expected"; fi; \
	exit $$wrong

# Synthesize the patched copy with the frozen flow's own script and settings
eco-synth: eco-src
	$(MAKE) -C $(ECO_SRC) BUILD=build FLOW_BUILD=$(ECO_FLOW) synth

# Patch the frozen routed database. Its result takes the place of the routed database in the ECO's own build, and
# the later stages' results are removed so that make builds them again from it.
eco-layout: $(ECO_FLOW)/results/11_detail_route.odb
$(ECO_FLOW)/results/11_detail_route.odb: flow/eco.tcl flow/route_layers.tcl flow/route_attempt.tcl flow/route_retry.tcl flow/padding.tcl $(ECO_START) $(ECO_FROZEN_NETLIST) $(ECO_NETLIST)
	@mkdir -p $(ECO_FLOW)/results $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	rm -f $(ECO_FLOW)/results/12_route_repair.odb $(ECO_FLOW)/final/timd.odb $(ECO_FLOW)/final/timd.gds
	export ECO_START=$(ECO_START) ECO_FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) ECO_NETLIST=$(ECO_NETLIST) \
	  ECO_OUTPUT=$@ ECO_REPORT_DIR=$(ECO_FLOW)/reports ECO_PLACE_ONLY=$(ECO_PLACE_ONLY); \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/11_eco.log
	$(eco_route)

# The detailed route of the changed nets, in sessions of their own as in the routed repair
# Its marker report stands for the detailed route's, whose last markers the routed repair clears cells from.
ifeq ($(ECO_PLACE_ONLY),1)
eco_route = @echo "eco: placed only, as ECO_PLACE_ONLY is 1; not routed"
else
eco_route = $(call route_attempts,$(ECO_FLOW)/results/11_detail_route_unrouted.odb,$@.part,$(ECO_FLOW)/reports/eco_route,$(ECO_FLOW)/logs/11_eco.log) \
  && cp $(ECO_FLOW)/reports/eco_route_drc.rpt $(ECO_FLOW)/reports/route_drc.rpt && mv $@.part $@
endif

# Route repair, fill, extraction and GDS of the frozen flow, on the ECO database
eco-finish: eco-layout
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/results/11_detail_route.odb gds

eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-finish eco-design

# Design description of the patched copy for sign-off, with every path moved into the copy
eco-design:
	@mkdir -p $(dir $(ECO_DESIGN))
	@$(PYTHON) -c 'import json, sys; \
	  source, target = sys.argv[1:]; \
	  design = json.load(open(source + "/design.json")); \
	  move = lambda paths: [source + "/" + path for path in paths]; \
	  design["files"] = move(design["files"]); \
	  design["inc"] = move(design["inc"]); \
	  bench = design["bench"]; \
	  bench["files"], bench["inc"], bench["data"] = move(bench["files"]), move(bench["inc"]), move(bench["data"]); \
	  design["spec"], design["model"] = source + "/" + design["spec"], source + "/" + design["model"]; \
	  design["flow"]["config"] = source + "/" + design["flow"]["config"]; \
	  design["flow"]["sdc"] = move(design["flow"]["sdc"]); \
	  json.dump(design, open(target, "w"), indent=2)' $(ECO_DESIGN_SRC) $(ECO_DESIGN)
	@echo "eco: design description in $(ECO_DESIGN)"
