# Illinois-BDM routing, sign-off and hand-off

ROUTE_CORES ?= 4
ORFS_ROUTE   = $(ORFS) NUM_CORES=$(ROUTE_CORES)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(FLOW_VARIANT)
FINAL_ODB    = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS    = $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT ?= build/signoff/bdm-$(FLOW_VARIANT)
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
# The hand-off run writes its figures to runs/signoff.csv: make signoff SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=
HANDOFF     ?= build/handoff/$(FLOW_VARIANT)
OWN_CHECKS   = skew-schedule clock-targets hold-buffers topmetal2 four-state flow-check scan-shift

.PHONY: flow-route flow-final flow-gds signoff own-checks handoff handoff-views $(OWN_CHECKS)

# Clock tree, global and detailed route, fill
flow-route: flow-cts
	$(ORFS_ROUTE) route

# Final report, netlist, parasitics and GDS
flow-final: flow-route
	$(ORFS_ROUTE) finish

flow-gds: flow-final

# Sign-off of the routed design, then the project's own checks and views
# Every step runs even when an earlier one fails, so that one run lists
# every open item. The later steps take the layout as built, so that an
# edit made while sign-off runs does not start the flow again.
signoff: flow-final
	@status=0; \
	$(SIGNOFF) run signoff/bdm.toml -j $(SIGNOFF_CORES) -D results=$(FLOW_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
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
	BDM_ODB=$(FINAL_ODB) BDM_HOLD_LOGS="$(FLOW_LOGS)/4_1_cts.log $(FLOW_LOGS)/5_1_grt.log" \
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
	bash tests/scan_shift/run.sh

# Hand-off views, each corner's Liberty in a session of its own
handoff: flow-final
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/bdm.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/bdm.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/bdm.spef
	cp $(FLOW_RESULTS)/bdm_pin_order.txt $(HANDOFF)/bdm_pin_order.txt
	for view in abstract func shift slow typ fast; do \
	  BDM_VIEW=$$view BDM_RESULTS=$(FLOW_RESULTS) BDM_HANDOFF=$(HANDOFF) \
	  openroad -no_init -exit -threads 4 -log $(HANDOFF)/views_$$view.log flow/route_views.tcl || exit 1; \
	done
	test -f $(HANDOFF)/skew_schedule.csv || $(MAKE) --no-print-directory skew-schedule
