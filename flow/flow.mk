# Illinois-BDM physical flow, included from the top-level Makefile

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= r3
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bdm/$(FLOW_VARIANT)

# The platform adds sg13g2_slgcp_1 to its dont-use list, but the RTL's clock
# gates are that cell, so the list is given here without it.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The flow's own makefile runs its steps one at a time: under a parallel
# parent it asks for a floorplan SDC before the rule that writes it exists.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=4 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-check flow-check-bad flow-check-spare-bad flow-report flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place
	cp $(FLOW_RESULTS)/bdm_pin_order.txt $(FLOW_WORK)/bdm_pin_order.txt

flow-cts: flow-place
	$(ORFS) cts

flow-check:
	RESULTS_DIR=$(FLOW_RESULTS) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	openroad -no_init -exit -threads 4 tests/check_floorplan.tcl

# The check must fail on a floorplan with one macro moved off its column.
flow-check-bad:
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb BAD_DB=$(FLOW_WORK)/misplaced_macro.odb \
	openroad -no_init -exit tests/misplace_macro.tcl
	! RESULTS_DIR=$(FLOW_RESULTS) PLACED_DB=$(FLOW_WORK)/misplaced_macro.odb \
	FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	openroad -no_init -exit -threads 4 tests/check_floorplan.tcl

# The check must fail on a spare flop that lost its name and on a spare
# input left floating, each for that reason.
SPARE_FAULTS = rename:"every register is a scan flop or a spare flop" float:"every spare input tied"

flow-check-spare-bad:
	@set -o pipefail; for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; \
	  PLACED_DB=$(FLOW_RESULTS)/3_place.odb BAD_DB=$(FLOW_WORK)/spare_$$fault.odb SPARE_FAULT=$$fault \
	  openroad -no_init -exit tests/spare_fault.tcl || exit 1; \
	  ! RESULTS_DIR=$(FLOW_RESULTS) PLACED_DB=$(FLOW_WORK)/spare_$$fault.odb \
	  FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -no_init -exit -threads 2 tests/check_floorplan.tcl | tee $(FLOW_WORK)/spare_$$fault.log || exit 1; \
	  grep -q "MISS $$expected" $(FLOW_WORK)/spare_$$fault.log \
	    || { echo "flow-check-spare-bad: FAIL the check missed the $$fault fault"; exit 1; }; \
	  echo "flow-check-spare-bad: the check failed on the $$fault fault, as it must"; \
	done

flow-report:
	RESULTS_DIR=$(FLOW_RESULTS) BDM_ROOT=$(CURDIR) PICTURE=$(FLOW_WORK)/bdm_place_$(FLOW_VARIANT).png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 \
		-log $(FLOW_WORK)/bdm_place_$(FLOW_VARIANT).rpt flow/report_place.tcl

# Failing setup endpoints of the placed design, by unit, kind and logic depth
PATHS_OUT ?= $(FLOW_WORK)/paths_$(FLOW_VARIANT)

.PHONY: flow-paths
flow-paths:
	RESULTS_DIR=$(FLOW_RESULTS) BDM_ROOT=$(CURDIR) BDM_TRIAL_OUT=$(PATHS_OUT) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -exit -threads 4 -log $(PATHS_OUT).log scripts/trial_paths.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/bdm/$(FLOW_VARIANT)
