# Illinois-BDM routing, sign-off and hand-off

ROUTE_CORES ?= 4
ORFS_ROUTE   = $(ORFS) NUM_CORES=$(ROUTE_CORES)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(FLOW_VARIANT)
ROUTED_ODB   = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff/bdm-$(FLOW_VARIANT)
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
# The hand-off run writes its figures to runs/signoff.csv: make signoff SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=
HANDOFF     ?= build/handoff/$(FLOW_VARIANT)
OWN_CHECKS   = skew-schedule clock-targets hold-buffers topmetal2 four-state flow-check scan-shift

.PHONY: flow-route flow-final flow-gds flow-eco signoff own-checks handoff handoff-views $(OWN_CHECKS)

# Clock tree, global and detailed route, fill
flow-route: flow-cts
	$(ORFS_ROUTE) route

# Final report, netlist, parasitics and GDS
flow-final: flow-route
	$(ORFS_ROUTE) finish

flow-gds: flow-final

# ECO on the routed database
# The routed layout is extracted by sign-off, and the ECO mends the last
# hold and slew misses on those parasitics. The result is a variant of its
# own, whose final report and GDS the flow then writes.
ECO_VARIANT  = $(FLOW_VARIANT)_eco
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_EXTRACT  = build/signoff/bdm-$(FLOW_VARIANT)-extracted
ECO_THREADS ?= 8
ORFS_ECO     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

flow-eco: flow-final
	@if [ -f $(ECO_RESULTS)/6_final.gds ] && [ $(ECO_RESULTS)/6_final.gds -nt $(ROUTED_ODB) ]; then \
	  echo "flow-eco: $(ECO_RESULTS)/6_final.gds is newer than the routed database"; \
	else \
	  $(MAKE) --no-print-directory eco-run; \
	fi

.PHONY: eco-run
eco-run:
	$(SIGNOFF) run signoff/bdm.toml -j $(SIGNOFF_CORES) -D results=$(FLOW_RESULTS) --only parasitics --out $(ECO_EXTRACT)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cd $(FLOW_RESULTS) && cp 1_2_yosys.v bdm_pin_order.txt bdm_scan_chains.txt $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_SOURCE_ODB=$(ROUTED_ODB) ECO_RESULT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_SPEF_DIR=$(ECO_EXTRACT)/parasitics ECO_THREADS=$(ECO_THREADS) \
	ECO_FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO_REPORTS) ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
	ECO_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib" \
	BDM_FUNC_SDC=$(CURDIR)/constraints/bdm_func.sdc BDM_SHIFT_SDC=$(CURDIR)/constraints/bdm_shift.sdc DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_LOGS)/6_0_eco.log flow/eco.tcl
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

# The database that sign-off and the hand-off take
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB     = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS     = $(FINAL_RESULTS)/6_final.gds

# Sign-off of the routed design, then the project's own checks and views
# Every step runs even when an earlier one fails, so that one run lists
# every open item. The later steps take the layout as built, so that an
# edit made while sign-off runs does not start the flow again.
signoff: flow-eco
	@status=0; \
	$(SIGNOFF) run signoff/bdm.toml -j $(SIGNOFF_CORES) -D results=$(FINAL_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff: PASS"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Clock checks on the sign-off parasitics
CLOCK_SESSION = BDM_ODB=$(FINAL_ODB) \
	BDM_SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	BDM_SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef

skew-schedule:
	mkdir -p $(HANDOFF)
	$(CLOCK_SESSION) BDM_SCHEDULE_TABLE=$(HANDOFF)/skew_schedule.csv \
	openroad -no_init -exit -threads 4 scripts/skew_schedule.tcl

clock-targets:
	$(CLOCK_SESSION) openroad -no_init -exit -threads 4 scripts/clock_targets.tcl

# Hold buffers on the routed database, from the steps that repair hold
hold-buffers:
	BDM_ODB=$(FINAL_ODB) BDM_HOLD_LOGS="$(FLOW_LOGS)/4_1_cts.log $(FLOW_LOGS)/5_1_grt.log $(ECO_LOGS)/6_0_eco.log" \
	openroad -no_init -exit -threads 4 scripts/hold_buffers.tcl

topmetal2:
	$(PYTHON) scripts/topmetal2.py $(FINAL_GDS)

# Scan shift through every chain
# The simulation is the project's own. Until it exists this step fails, so
# that no run passes without it.
scan-shift:
	@if [ ! -f tests/scan_shift/run.sh ]; then \
	  echo "scan-shift: FAIL no scan shift simulation (tests/scan_shift/run.sh)"; exit 1; \
	fi
	SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v bash tests/scan_shift/run.sh

# Supply feed points for sign-off's IR drop, from the floorplan's grid
.PHONY: feed-points
feed-points:
	BDM_ODB=$(FLOW_RESULTS)/2_floorplan.odb BDM_FEED_POINTS=signoff/feed_points.toml \
	openroad -no_init -exit -threads 2 scripts/feed_points.tcl

# Hand-off views, each corner's Liberty in a session of its own
handoff: flow-eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/bdm.gds
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/bdm.spef
	cp $(FLOW_RESULTS)/bdm_pin_order.txt $(HANDOFF)/bdm_pin_order.txt
	for view in abstract slow typ fast; do \
	  BDM_VIEW=$$view BDM_RESULTS=$(FINAL_RESULTS) BDM_HANDOFF=$(HANDOFF) \
	  openroad -no_init -exit -threads 4 -log $(HANDOFF)/views_$$view.log flow/route_views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory netlist-view
	$(MAKE) --no-print-directory lef-pins
	$(MAKE) --no-print-directory sdc-views
	test -f $(HANDOFF)/skew_schedule.csv || $(MAKE) --no-print-directory skew-schedule
	$(MAKE) --no-print-directory view-checks

# Netlist, constraints and abstract pins
# The netlist keeps the antenna diodes, which the SPEF names. The constraints
# are resolved on sign-off's parasitics, and the abstract gets the antenna
# areas of its pins and its TopMetal1 straps opened.
VIEW_WORK ?= build/view-work/$(FLOW_VARIANT)
CELL_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
VIEW_CHECKS = check-lef check-sdc-views scan-enable-arrival

.PHONY: netlist-view lef-pins sdc-views view-checks $(VIEW_CHECKS)

netlist-view:
	mkdir -p $(HANDOFF)
	BDM_ODB=$(FINAL_ODB) BDM_NETLIST=$(HANDOFF)/bdm.v \
	openroad -no_init -exit -threads 4 scripts/netlist_view.tcl

lef-pins:
	BDM_ODB=$(FINAL_ODB) BDM_LEF=$(HANDOFF)/bdm.lef BDM_CELL_LEFS="$(CELL_LEFS)" \
	openroad -no_init -exit -threads 4 scripts/lef_pins.tcl

sdc-views:
	mkdir -p $(HANDOFF)
	BDM_ODB=$(FINAL_ODB) BDM_SPEF_DIR=$(SIGNOFF_SPEF) BDM_SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing \
	BDM_HANDOFF=$(HANDOFF) BDM_SDC_WORK=$(VIEW_WORK)/sdc_views \
	openroad -no_init -exit -threads 4 scripts/sdc_views.tcl

# Checks of the views
view-checks:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  echo "view-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view-checks: FAIL$$failed"; exit 1; fi; \
	echo "view-checks: PASS"

check-lef:
	BDM_ODB=$(FINAL_ODB) BDM_LEF=$(HANDOFF)/bdm.lef \
	openroad -no_init -exit -threads 4 scripts/check_lef.tcl

# The constraint views in a plain timer, with only the kit's libraries
check-sdc-views:
	BDM_VIEWS=$(HANDOFF) BDM_SPEF_DIR=$(SIGNOFF_SPEF) BDM_SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing \
	BDM_CHECK_WORK=$(VIEW_WORK)/check_sdc_views \
	sta -no_init -no_splash -threads 4 -exit scripts/check_sdc_views.tcl

scan-enable-arrival:
	$(CLOCK_SESSION) BDM_SCAN_ENABLE_TABLE=$(HANDOFF)/scan_enable_arrival.csv \
	openroad -no_init -exit -threads 4 scripts/scan_enable_arrival.tcl
