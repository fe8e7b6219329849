# Release 1.1, a functional ECO on release 1.0's routed database
#
# The release's RTL, scripts and database stay as they are. The patch in
# eco/ is applied to a copy of the sources, the copy is synthesized with the
# release's settings, and only the connections that differ are carried into
# the routed database.

ECO1_PATCH    = eco/eco1.patch
ECO1_WORK     = build/eco1
ECO1_SOURCES  = $(ECO1_WORK)/src
ECO1_DESIGN   = $(ECO1_WORK)/design.json
ECO1_PROBE_DESIGN = $(ECO1_WORK)/design_release_rtl.json
ECO1_CHANGES  = $(ECO1_WORK)/changes.txt
ECO1_VARIANT  = $(FLOW_VARIANT)_eco1
ECO1_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bdm/$(ECO1_VARIANT)
ECO1_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(ECO1_VARIANT)
ECO1_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/bdm/$(ECO1_VARIANT)
ECO1_START    = $(ECO_RESULTS)/6_final.odb
ECO1_EXTRACT  = build/signoff/bdm-$(FLOW_VARIANT)-release-extracted
ECO1_SIGNOFF  = build/signoff/bdm-eco1-$(FLOW_VARIANT)
ECO1_HANDOFF  = build/handoff/$(ECO1_VARIANT)
ECO1_STAMPS   = build/stamps/$(ECO1_VARIANT)
ECO1_FILES    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_ECO1     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=4 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO1_SOURCES)/,$(ECO1_FILES))"

.PHONY: eco1-sources eco1-synth flow-eco1 eco1-run signoff-eco1 eco1-probe-release eco1-bench \
	own-checks-eco1 handoff-eco1

# Patched copy of the sources
eco1-sources:
	@$(STAMP) eco1-sources $(ECO1_STAMPS)/eco1-sources.sha256 $(ECO1_PATCH) rtl tb design.json \
	  scripts/eco_design.py flow/eco1.mk --output $(ECO1_DESIGN) -- \
	  $(MAKE) --no-print-directory eco1-sources-run

.PHONY: eco1-sources-run
eco1-sources-run:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb design.json $(ECO1_SOURCES)/
	patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SOURCES)/design.json $(ECO1_SOURCES) > $(ECO1_DESIGN)
	$(PYTHON) scripts/eco_design.py $(ECO1_SOURCES)/design.json $(ECO1_SOURCES) --rtl rtl > $(ECO1_PROBE_DESIGN)

# Synthesis of the patched copy with the release's settings
eco1-synth: eco1-sources
	@$(STAMP) eco1-synth $(ECO1_STAMPS)/eco1-synth.sha256 $(ECO1_SOURCES)/rtl flow/config.mk flow/eco1.mk \
	  --output $(ECO1_RESULTS)/1_2_yosys.v -- \
	  bash -c 'rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) && $(ORFS_ECO1) synth'

# The ECO on the release database
# Sign-off's extraction of the release layout gives the parasitics of every
# net that the ECO leaves alone.
ECO1_INPUTS = flow/eco_functional.tcl flow/fastroute.tcl flow/config.mk flow/route.mk flow/flow.mk \
	flow/signoff.mk flow/eco1.mk scripts/eco_changes.py constraints/bdm_func.sdc constraints/bdm_shift.sdc \
	$(wildcard signoff/*.toml) design.json $(ECO1_START) $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
	$(ECO_RESULTS)/6_final.sdc $(addprefix $(FLOW_RESULTS)/,bdm_pin_order.txt bdm_scan_chains.txt) \
	$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(PLATFORM_DIR)/setRC.tcl

flow-eco1: flow-eco eco1-synth
	@$(STAMP) flow-eco1 $(ECO1_STAMPS)/flow-eco1.sha256 $(ECO1_INPUTS) \
	  $(addprefix --output $(ECO1_RESULTS)/,6_final.odb 6_final.gds 6_final.v) -- \
	  $(MAKE) --no-print-directory eco1-run

eco1-run:
	$(PYTHON) scripts/eco_changes.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v --out $(ECO1_CHANGES)
	$(SIGNOFF) run signoff/bdm.toml -j $(SIGNOFF_CORES) -D results=$(ECO_RESULTS) --only parasitics --out $(ECO1_EXTRACT)
	rm -rf $(ECO1_LOGS)/6_* $(ECO1_REPORTS) $(addprefix $(ECO1_RESULTS)/,6_* bdm_*)
	mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	cd $(FLOW_RESULTS) && cp bdm_pin_order.txt bdm_scan_chains.txt $(ECO1_RESULTS)/
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	ECO_SOURCE_ODB=$(ECO1_START) ECO_RESULT_ODB=$(ECO1_RESULTS)/6_1_fill.odb ECO_CHANGES=$(ECO1_CHANGES) \
	ECO_SPEF_DIR=$(ECO1_EXTRACT)/parasitics ECO_THREADS=$(ECO_THREADS) \
	ECO_FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO1_REPORTS) ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	BDM_FUNC_SDC=$(CURDIR)/constraints/bdm_func.sdc BDM_SHIFT_SDC=$(CURDIR)/constraints/bdm_shift.sdc \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO1_LOGS)/6_0_eco.log flow/eco_functional.tcl
	$(ORFS_ECO1) NUM_CORES=$(ROUTE_CORES) do-6_report
	$(ORFS_ECO1) NUM_CORES=$(ROUTE_CORES) do-gds

# The patched bench, which is the function that ships
eco1-bench: eco1-sources
	$(SIGNOFF) run signoff/bdm_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-eco1-bench

# The patched bench on the release RTL
# Its reset-window probe must fail there, and every other bench run pass.
ECO1_PROBE_OUT  = build/signoff-eco1-probe-release
ECO1_PROBE_RUNS = run/test=window*

eco1-probe-release: eco1-sources
	-$(SIGNOFF) run signoff/bdm_eco1.toml -j $(SIGNOFF_CORES) -D design=$(ECO1_PROBE_DESIGN) \
	  --only design,bench --out $(ECO1_PROBE_OUT)
	$(PYTHON) scripts/bench_misses.py $(ECO1_PROBE_OUT)/report.json --expect "$(ECO1_PROBE_RUNS)"

# Sign-off of both releases
# Each release's checks run even when the other's fail, side by side.
ECO1_OVERRIDES = FINAL_RESULTS=$(ECO1_RESULTS) SIGNOFF_OUT=$(ECO1_SIGNOFF) HANDOFF=$(ECO1_HANDOFF) \
	STAMPS=$(ECO1_STAMPS) FOUR_STATE_RTL=$(ECO1_SOURCES)/rtl FOUR_STATE_WORK=build/four_state_eco1 \
	SCAN_SHIFT_WORK=build/scan_shift_eco1 \
	HOLD_LATER_ECO="BDM_FUNCTIONAL_ECO_ODB=$(ECO1_RESULTS)/6_final.odb BDM_FUNCTIONAL_ECO_LOG=$(ECO1_LOGS)/6_0_eco.log" \
	OWN_CHECK_EXTRA="$(ECO1_LOGS) $(ECO1_SOURCES)"

signoff-eco1: flow-eco1
	@status=0; \
	$(SIGNOFF) run signoff/bdm_eco1.toml -j $(SIGNOFF_CORES) -D results=$(ECO1_RESULTS) -D release=$(ECO_RESULTS) \
	  --out $(ECO1_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-probe-release || status=1; \
	$(MAKE) --no-print-directory handoff-eco1 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-eco1: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff-eco1: PASS"

# The own checks and the views of release 1.1 alone
own-checks-eco1:
	@$(MAKE) --no-print-directory own-checks $(ECO1_OVERRIDES)

handoff-eco1:
	@$(MAKE) --no-print-directory handoff-stamped $(ECO1_OVERRIDES)
