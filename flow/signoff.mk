# Illinois-BDM routing, sign-off and hand-off

ROUTE_CORES ?= 12
ORFS_ROUTE   = $(ORFS) NUM_CORES=$(ROUTE_CORES)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(FLOW_VARIANT)
ROUTED_ODB   = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff/bdm-$(FLOW_VARIANT)
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
# The hand-off run writes its figures to runs/signoff.csv: make signoff SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=
HANDOFF     ?= build/handoff/$(FLOW_VARIANT)
OWN_CHECKS   = skew-schedule clock-targets hold-buffers topmetal2 four-state flow-check scan-shift pin-outline proof proof-survivors

.PHONY: flow-route flow-final flow-gds flow-eco signoff own-checks handoff handoff-views stamps $(OWN_CHECKS)

# Clock tree, global and detailed route, fill
flow-route: flow-cts
	$(ORFS_ROUTE) route

# Final report, netlist, parasitics and GDS
flow-final: flow-route
	$(ORFS_ROUTE) finish

flow-gds: flow-final

# ECO on the routed database
# Four stages, each timed on sign-off's extraction of the database that the
# stage before it routed: slow clock edges, slew and fanout
# (flow/eco_clock.tcl), the delays of early gated branches
# (flow/eco_branches.tcl), hold repair in the shift mode (flow/eco_shift.tcl),
# and setup and hold repair in the functional mode, antennas and fill
# (flow/eco.tcl). The result is a variant of its own, whose final report and
# GDS the flow then writes.
ECO_VARIANT  = $(FLOW_VARIANT)_eco
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/bdm/$(ECO_VARIANT)
ECO_EXTRACT  = build/signoff/bdm-$(FLOW_VARIANT)-extracted
ECO_STAGE1   = $(ECO_RESULTS)/6_0_1_eco_clock
ECO_STAGE2   = $(ECO_RESULTS)/6_0_2_eco_branches
ECO_STAGE3   = $(ECO_RESULTS)/6_0_3_eco_shift
ECO_THREADS ?= 12
# The fill of flow/config.mk, decoupling cells first
ECO_FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
ORFS_ECO     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
ECO_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

# Stages redone by content
# The ECO, the own checks and the views run again when a file that they read
# differs from the hash in their stamp, and never because of a date alone.
# The makefiles count as inputs, since their recipes set what a stage does.
# Remove build/stamps to redo them all.
STAMP  = $(PYTHON) scripts/stamp.py
STAMPS = build/stamps/$(FLOW_VARIANT)
LIBERTY_FILES = $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib

# Inputs of the ECO
# Sign-off's extraction reads bdm.toml, every file that it includes and the
# design file, so every TOML file in signoff/ counts.
ECO_INPUTS = flow/eco_common.tcl flow/eco_clock.tcl flow/eco_branches.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_fanout.tcl flow/fastroute.tcl flow/config.mk flow/route.mk flow/flow.mk flow/signoff.mk \
	constraints/bdm_func.sdc constraints/bdm_shift.sdc $(wildcard signoff/*.toml) design.json \
	$(ROUTED_ODB) $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 6_final.sdc bdm_pin_order.txt bdm_scan_chains.txt) \
	$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(PLATFORM_DIR)/setRC.tcl
ECO_STAMP  = $(STAMPS)/flow-eco.sha256 $(ECO_INPUTS) \
	$(addprefix --output $(ECO_RESULTS)/,6_final.odb 6_final.gds 6_final.v)

flow-eco: flow-final
	@$(STAMP) flow-eco $(ECO_STAMP) -- $(MAKE) --no-print-directory eco-run

.PHONY: eco-run
eco-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D results=$(FLOW_RESULTS) --only parasitics --out $(ECO_EXTRACT)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(STAMPS)/flow-eco.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cd $(FLOW_RESULTS) && cp 1_2_yosys.v bdm_pin_order.txt bdm_scan_chains.txt $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_OPENROAD) ECO_SOURCE_ODB=$(ROUTED_ODB) ECO_SPEF_DIR=$(ECO_EXTRACT)/parasitics ECO_RESULT_ODB=$(ECO_STAGE1).odb \
	  openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_LOGS)/6_0_1_eco_clock.log flow/eco_clock.tcl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D results=$(ECO_RESULTS) -D final=$(notdir $(ECO_STAGE1)) \
	  --only parasitics --out $(ECO_EXTRACT)-1
	$(ECO_OPENROAD) ECO_SOURCE_ODB=$(ECO_STAGE1).odb ECO_SPEF_DIR=$(ECO_EXTRACT)-1/parasitics ECO_RESULT_ODB=$(ECO_STAGE2).odb \
	  openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_LOGS)/6_0_2_eco_branches.log flow/eco_branches.tcl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D results=$(ECO_RESULTS) -D final=$(notdir $(ECO_STAGE2)) \
	  --only parasitics --out $(ECO_EXTRACT)-2
	$(ECO_OPENROAD) ECO_SOURCE_ODB=$(ECO_STAGE2).odb ECO_SPEF_DIR=$(ECO_EXTRACT)-2/parasitics ECO_RESULT_ODB=$(ECO_STAGE3).odb \
	  openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_LOGS)/6_0_3_eco_shift.log flow/eco_shift.tcl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D results=$(ECO_RESULTS) -D final=$(notdir $(ECO_STAGE3)) \
	  --only parasitics --out $(ECO_EXTRACT)-3
	$(ECO_OPENROAD) ECO_SOURCE_ODB=$(ECO_STAGE3).odb ECO_SPEF_DIR=$(ECO_EXTRACT)-3/parasitics ECO_RESULT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_LOGS)/6_0_eco.log flow/eco.tcl
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

# The settings that every stage of the ECO reads
ECO_OPENROAD = ECO_THREADS=$(ECO_THREADS) \
	ECO_FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO_REPORTS) ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	BDM_FUNC_SDC=$(CURDIR)/constraints/bdm_func.sdc BDM_SHIFT_SDC=$(CURDIR)/constraints/bdm_shift.sdc DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	FILL_CELLS="$(ECO_FILL_CELLS)"

# The database that sign-off and the hand-off take
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB     = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS     = $(FINAL_RESULTS)/6_final.gds

# Sign-off of the routed design, then the project's own checks and views
# Every step runs even when an earlier one fails, so that one run lists
# every open item. The later steps take the layout as built, so that an
# edit made while sign-off runs does not start the flow again.
# Releases 1.0 and 1.1 have targets of their own (flow/releases.mk).
.PHONY: signoff-release
signoff:
	@$(MAKE) --no-print-directory signoff-release \
	  || { echo "signoff: FAIL, see the lines above"; exit 1; }
	@echo "signoff: PASS"

signoff-release: flow-eco
	@status=0; \
	$(MAKE) --no-print-directory base-list || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D results=$(FINAL_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json 2>/dev/null || echo unread); \
	if [ "$$verdict" != PASS ]; then echo "signoff-release: the verdict is $$verdict, not PASS"; status=1; fi; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-stamped || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-release: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff-release: PASS"

# Inputs of the own checks
# The checks share one list, so that an edited script or a new layout redoes
# them all, while a check that failed is redone alone.
OWN_CHECK_INPUTS = Makefile flow/flow.mk flow/signoff.mk flow/config.mk flow/route.mk \
	scripts tests/check_floorplan.tcl tests/four_state tests/scan_shift tests/proof $(FOUR_STATE_RTL) design.json \
	constraints $(wildcard signoff/*.toml) $(LIBERTY_FILES) \
	$(FINAL_ODB) $(FINAL_GDS) $(addprefix $(FINAL_RESULTS)/,6_final.v bdm_scan_chains.txt) \
	$(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb) \
	$(FLOW_LOGS) $(ECO_LOGS) \
	$(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef $(PIN_OUTLINE_REFERENCE) $(OWN_CHECK_EXTRA)
OWN_CHECK_EXTRA ?=

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(STAMP) $$check $(STAMPS)/$$check.sha256 $(OWN_CHECK_INPUTS) -- \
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

# Hold buffers on the routed database, traced through every stage database
# and the logs of the steps that repair hold
HOLD_SESSION = BDM_PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BDM_TREE_ODB=$(FLOW_RESULTS)/4_cts.odb \
	BDM_GLOBAL_ROUTE_ODB=$(FLOW_RESULTS)/5_1_grt.odb BDM_ROUTED_ODB=$(ROUTED_ODB) BDM_ODB=$(ECO_RESULTS)/6_final.odb \
	BDM_TREE_LOG=$(FLOW_LOGS)/4_1_cts.log BDM_GLOBAL_ROUTE_LOG=$(FLOW_LOGS)/5_1_grt.log \
	BDM_ECO_SHIFT_ODB=$(ECO_STAGE3).odb BDM_ECO_SHIFT_LOG=$(ECO_LOGS)/6_0_3_eco_shift.log \
	BDM_ECO_LOG=$(ECO_LOGS)/6_0_eco.log $(HOLD_LATER_ECO)
HOLD_LATER_ECO ?=
HOLD_BAD_ODB ?= $(FLOW_WORK)/extra_hold_buffer.odb

hold-buffers:
	$(HOLD_SESSION) openroad -no_init -exit -threads 4 scripts/hold_buffers.tcl

# The check must fail on a layout with one hold cell that no log reports.
.PHONY: hold-buffers-bad
hold-buffers-bad:
	BDM_ODB=$(FINAL_ODB) BAD_DB=$(HOLD_BAD_ODB) openroad -no_init -exit tests/extra_hold_buffer.tcl
	set -o pipefail; ! $(HOLD_SESSION) BDM_ODB=$(HOLD_BAD_ODB) \
	openroad -no_init -exit -threads 4 scripts/hold_buffers.tcl | tee $(HOLD_BAD_ODB:.odb=.log)
	grep "that no repair in its log reports" $(HOLD_BAD_ODB:.odb=.log)

SCAN_SHIFT_WORK ?= build/scan_shift

topmetal2:
	$(PYTHON) scripts/topmetal2.py $(FINAL_GDS)

# Scan shift through every chain
# The simulation is the project's own. Until it exists this step fails, so
# that no run passes without it.
scan-shift:
	@if [ ! -f tests/scan_shift/run.sh ]; then \
	  echo "scan-shift: FAIL no scan shift simulation (tests/scan_shift/run.sh)"; exit 1; \
	fi
	SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v SCAN_SHIFT_WORK=$(SCAN_SHIFT_WORK) bash tests/scan_shift/run.sh

# Pins and outline against release 1.1
# Later releases keep release 1.1's outline, ports and pins, so the list
# written from the layout must equal the committed one line for line.
PIN_OUTLINE_REFERENCE = flow/release_1_1_pins.txt
PIN_OUTLINE_WORK     ?= build/pin_outline
PIN_OUTLINE_LIST     ?= $(PIN_OUTLINE_WORK)/$(FLOW_VARIANT).txt
PIN_OUTLINE_BAD_ODB  ?= $(FLOW_WORK)/moved_pin.odb
RELEASE1_1_ODB       ?= $(RELEASE1_TREE)/build/flow/results/ihp-sg13g2/bdm/base_eco1/6_final.odb

.PHONY: pin-outline pin-outline-bad pin-outline-reference
pin-outline:
	BDM_ODB=$(FINAL_ODB) BDM_PIN_LIST=$(PIN_OUTLINE_LIST) BDM_PIN_SOURCE="$(FINAL_ODB)" \
	openroad -no_init -exit -threads 2 scripts/pin_outline.tcl
	@if ! diff <(grep -v '^#' $(PIN_OUTLINE_REFERENCE)) <(grep -v '^#' $(PIN_OUTLINE_LIST)) > $(PIN_OUTLINE_LIST:.txt=.diff); then \
	  echo "pin-outline: FAIL $(FINAL_ODB) differs from release 1.1 in $$(grep -c '^[<>]' $(PIN_OUTLINE_LIST:.txt=.diff)) lines (< release 1.1, > layout):"; \
	  grep '^[<>]' $(PIN_OUTLINE_LIST:.txt=.diff) | head -40; \
	  exit 1; \
	fi
	@echo "pin-outline: PASS $$(grep -vc '^#' $(PIN_OUTLINE_LIST)) lines equal to release 1.1"

# The check must fail on a layout with one pin moved.
pin-outline-bad:
	mkdir -p $(PIN_OUTLINE_WORK)
	BDM_ODB=$(FINAL_ODB) BAD_DB=$(PIN_OUTLINE_BAD_ODB) openroad -no_init -exit -threads 2 tests/move_pin.tcl
	set -o pipefail; ! $(MAKE) --no-print-directory pin-outline FINAL_ODB=$(PIN_OUTLINE_BAD_ODB) \
	  PIN_OUTLINE_LIST=$(PIN_OUTLINE_WORK)/moved_pin.txt | tee $(PIN_OUTLINE_WORK)/moved_pin.log
	grep -q "^> pin dec_valid " $(PIN_OUTLINE_WORK)/moved_pin.log
	@echo "pin-outline-bad: the check failed on the moved pin, as it must"

# Write the committed list again from release 1.1's own build (make release-1.1)
pin-outline-reference:
	BDM_ODB=$(RELEASE1_1_ODB) BDM_PIN_LIST=$(PIN_OUTLINE_REFERENCE) \
	BDM_PIN_SOURCE="the final layout of release 1.1 (flow variant base_eco1)" \
	openroad -no_init -exit -threads 2 scripts/pin_outline.tcl

# Spare cell groups of the built layout, for metal-only ECOs
.PHONY: spare-locations
spare-locations:
	BDM_ODB=$(FINAL_ODB) BDM_SPARE_CSV=$(HANDOFF)/spare_locations.csv \
	openroad -no_init -exit -threads 2 scripts/spare_locations.tcl

# Supply feed points for sign-off's IR drop, from the floorplan's grid
.PHONY: feed-points
feed-points:
	BDM_ODB=$(FLOW_RESULTS)/2_floorplan.odb BDM_FEED_POINTS=signoff/feed_points.toml \
	openroad -no_init -exit -threads 2 scripts/feed_points.tcl

# Hand-off views, each corner's Liberty in a session of its own
VIEW_INPUTS = flow/signoff.mk flow/route_views.tcl scripts constraints $(LIBERTY_FILES) $(SIGNOFF_OUT)/timing \
	$(FINAL_ODB) $(FINAL_GDS) $(FINAL_RESULTS)/6_final.v \
	$(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(SIGNOFF_SPEF)/typ_1p20V_25C.spef $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	$(FLOW_RESULTS)/bdm_pin_order.txt
VIEW_STAMP  = $(STAMPS)/handoff-views.sha256 $(VIEW_INPUTS) \
	$(addprefix --output $(HANDOFF)/,bdm.gds bdm.v bdm_slow.spef bdm_typ.spef bdm_fast.spef bdm.lef \
	bdm_slow.lib bdm_typ.lib bdm_fast.lib skew_schedule.csv scan_enable_arrival.csv \
	bdm_capture_mask.csv \
	$(foreach mode,func shift capture,$(foreach corner,$(LIBERTY_CORNERS),bdm_$(mode)_$(corner).sdc)))

handoff: flow-eco
	@$(MAKE) --no-print-directory handoff-stamped

.PHONY: handoff-stamped
handoff-stamped:
	@$(STAMP) handoff-views $(VIEW_STAMP) -- $(MAKE) --no-print-directory handoff-views

# Liberty corners and sign-off's extraction of each
LIBERTY_CORNERS = slow typ fast
EXTRACTED_slow  = slow_1p08V_125C
EXTRACTED_typ   = typ_1p20V_25C
EXTRACTED_fast  = fast_1p32V_m40C
CELL_LIBS_slow  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
CELL_LIBS_typ   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
CELL_LIBS_fast  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
VIEW_SPEFS      = $(foreach corner,$(LIBERTY_CORNERS),$(corner):$(SIGNOFF_SPEF)/$(EXTRACTED_$(corner)).spef)
VIEW_WORK      ?= $(HANDOFF)-work
VIEW_SDC        = $(VIEW_WORK)/bdm_func_views.sdc

handoff-views:
	@missing=0; \
	for pair in $(VIEW_SPEFS); do \
	  if [ ! -f $${pair#*:} ]; then echo "handoff-views: FAIL no $${pair#*:} from sign-off's extraction"; missing=1; fi; \
	done; \
	exit $$missing
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/bdm.gds
	rm -f $(HANDOFF)/bdm.spef
	for pair in $(VIEW_SPEFS); do \
	  cp $${pair#*:} $(HANDOFF)/bdm_$${pair%%:*}.spef || exit 1; \
	done
	cp $(FLOW_RESULTS)/bdm_pin_order.txt $(HANDOFF)/bdm_pin_order.txt
	BDM_VIEW=abstract BDM_RESULTS=$(FINAL_RESULTS) BDM_HANDOFF=$(HANDOFF) \
	openroad -no_init -exit -threads 4 -log $(HANDOFF)/views_abstract.log flow/route_views.tcl
	for corner in $(LIBERTY_CORNERS); do \
	  BDM_VIEW=$$corner BDM_RESULTS=$(FINAL_RESULTS) BDM_HANDOFF=$(HANDOFF) \
	  BDM_SPEF=$(HANDOFF)/bdm_$$corner.spef BDM_VIEW_SDC=$(VIEW_SDC) \
	  openroad -no_init -exit -threads 4 -log $(HANDOFF)/views_$$corner.log flow/route_views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory netlist-view
	$(MAKE) --no-print-directory lef-pins
	$(MAKE) --no-print-directory sdc-views
	test -f $(HANDOFF)/skew_schedule.csv || $(MAKE) --no-print-directory skew-schedule
	$(MAKE) --no-print-directory check-liberty
	$(MAKE) --no-print-directory view-checks

# Each Liberty view against flat timing of the hand-off netlist and SPEF
.PHONY: check-liberty
check-liberty:
	@failed=""; \
	$(foreach corner,$(LIBERTY_CORNERS),\
	BDM_CORNER=$(corner) BDM_LIBS="$(CELL_LIBS_$(corner))" BDM_VIEW_LIB=$(HANDOFF)/bdm_$(corner).lib \
	BDM_NETLIST=$(HANDOFF)/bdm.v BDM_SPEF=$(HANDOFF)/bdm_$(corner).spef BDM_VIEW_SDC=$(VIEW_SDC) \
	BDM_CHECK_WORK=$(VIEW_WORK) sta -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl \
	|| failed="$$failed $(corner)"; ) \
	if [ -n "$$failed" ]; then echo "check-liberty: FAIL$$failed"; exit 1; fi; \
	echo "check-liberty: PASS $(LIBERTY_CORNERS)"

# Print which stamped stages make signoff would redo, running nothing
stamps:
	@$(STAMP) --check flow-eco $(ECO_STAMP)
	@for check in $(OWN_CHECKS); do \
	  $(STAMP) --check $$check $(STAMPS)/$$check.sha256 $(OWN_CHECK_INPUTS) || exit 1; \
	done
	@$(STAMP) --check handoff-views $(VIEW_STAMP)

# Netlist, constraints and abstract pins
# The netlist keeps the antenna diodes, which the SPEF names. The constraints
# are resolved on sign-off's parasitics, and the abstract gets the antenna
# areas of its pins and its TopMetal1 straps opened.
CELL_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
VIEW_CHECKS = check-lef check-sdc-views scan-enable-arrival capture-mask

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

# Capture-mode slack by pair of clocks at each corner
CAPTURE_PAIRS ?= $(HANDOFF)-work/capture_pairs.csv
.PHONY: capture-pairs

capture-pairs:
	mkdir -p $(dir $(CAPTURE_PAIRS))
	echo "corner,launch,capture,check,worst_ns,endpoints_within_1ns,failing" > $(CAPTURE_PAIRS)
	for corner in slow typ fast; do \
	  $(CLOCK_SESSION) BDM_SPEF_TYP=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef BDM_CORNER=$$corner \
	  BDM_CAPTURE_PAIRS=$(CAPTURE_PAIRS) openroad -no_init -exit -threads 4 scripts/capture_pairs.tcl || exit 1; \
	done

# Scan flops that a capture test must mask, each with its capture exception
CAPTURE_MASK_BAD ?= build/capture_mask_bad
.PHONY: capture-mask-bad

capture-mask:
	mkdir -p $(HANDOFF)
	$(CLOCK_SESSION) BDM_SCAN_CHAINS=$(FINAL_RESULTS)/bdm_scan_chains.txt BDM_CAPTURE_MASK=$(HANDOFF)/bdm_capture_mask.csv \
	openroad -no_init -exit -threads 4 scripts/capture_mask.tcl

# The check must fail on capture constraints that leave the reset and enable
# synchronizers out of the mask.
capture-mask-bad:
	rm -rf $(CAPTURE_MASK_BAD) && mkdir -p $(CAPTURE_MASK_BAD)/constraints
	sed 's/\*u_sync_\*\.stage\*/*u_sync_*pointer.stage*/' constraints/bdm_capture.sdc > $(CAPTURE_MASK_BAD)/constraints/bdm_capture.sdc
	! grep -q 'u_sync_\*\.stage' $(CAPTURE_MASK_BAD)/constraints/bdm_capture.sdc
	set -o pipefail; ! $(CLOCK_SESSION) BDM_CONSTRAINTS=$(CAPTURE_MASK_BAD)/constraints \
	BDM_SCAN_CHAINS=$(FINAL_RESULTS)/bdm_scan_chains.txt BDM_CAPTURE_MASK=$(CAPTURE_MASK_BAD)/mask.csv \
	openroad -no_init -exit -threads 4 scripts/capture_mask.tcl | tee $(CAPTURE_MASK_BAD)/mask.log
	grep -q "MISS first stage u_sync_core_from_smp" $(CAPTURE_MASK_BAD)/mask.log
	@echo "capture-mask-bad: the check failed on the missing exceptions, as it must"

# Base list of the routed layout, which sign-off holds to the committed one
BASE_LIST       ?= build/base/$(FLOW_VARIANT).txt
BASE_LIST_TITLE ?= Release 3.0 base list
.PHONY: base-list

base-list:
	mkdir -p $(dir $(BASE_LIST))
	$(PYTHON) scripts/base_list.py --def $(FINAL_RESULTS)/6_final.def --gds $(FINAL_GDS) \
	  --title "$(BASE_LIST_TITLE)" --out $(BASE_LIST)

# Power of a sign-off run by group, unit and clock region
POWER_RUN ?= build/signoff/bdm-$(FLOW_VARIANT)
POWER_OUT ?= build/power/$(FLOW_VARIANT)

.PHONY: power-groups
power-groups:
	BDM_SIGNOFF_RUN=$(POWER_RUN) BDM_POWER_OUT=$(POWER_OUT) \
	openroad -no_init -exit -threads 2 scripts/power_groups.tcl
	$(PYTHON) scripts/power_groups.py $(POWER_RUN) $(POWER_OUT)
