# Illinois-BDM flow settings

export DESIGN_NAME     = bdm
export DESIGN_NICKNAME = bdm
export PLATFORM        = ihp-sg13g2

BDM_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))..)
BDM_FLOW  := $(BDM_ROOT)/flow
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis
# The source list is the one that design.json gives to sign-off.
BDM_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(BDM_ROOT)/design.json'))['files']))")
export VERILOG_FILES      ?= $(addprefix $(BDM_ROOT)/,$(BDM_SOURCES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(BDM_FLOW)/clocks.sdc
export BDM_FUNC_SDC        = $(BDM_ROOT)/constraints/bdm_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6667
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1
# Booth-encoded multipliers take 4,000 fewer cells and 4% less area than the
# default map, and place faster.
export SYNTH_ARGS          = -booth
# The sine tables (512 x 9 bits) are constant arrays, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Libraries for both corners, macros included
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# Map for the slow corner, where the design is timed.
export LIB_FILES      = $(SLOW_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL   = $(BDM_FLOW)/floorplan.tcl
export MAKE_TRACKS         = $(BDM_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(BDM_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(BDM_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS      = $(BDM_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BDM_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(BDM_FLOW)/rows.tcl
export PDN_TCL             = $(BDM_FLOW)/pdn.tcl
# Keep the netlist's one tie cell of each kind and let repair buffer its net. A
# tie for every constant pin (mostly the macros' BIST and mask pins) costs
# about 2,100 cells, which the cell ceiling can't spare.
export SKIP_REPAIR_TIE_FANOUT = 1
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Placement
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(BDM_FLOW)/place_global_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(BDM_FLOW)/place_detail_pre.tcl
# Setup is repaired before the tree, against the planned clock offsets.
export POST_DETAIL_PLACE_TCL  = $(BDM_FLOW)/place_repair.tcl
export PLACE_SETUP_MARGIN     = 0.1

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the
# flow's own cluster and distance settings, so they are given as flags.
export PRE_CTS_TCL  = $(BDM_FLOW)/pre_cts.tcl
# Leaf buffers are sg13g2_buf_4: a leaf drives at most eight registers, and
# sg13g2_buf_16 there took 19 mW of internal power in release 1.1 (run 23).
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_size 8 \
                      -distance_between_buffers 200 -repair_clock_nets \
                      -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                      -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export POST_CTS_TCL = $(BDM_FLOW)/post_cts.tcl
export BDM_SHIFT_SDC = $(BDM_ROOT)/constraints/bdm_shift.sdc

# Repair after the tree
# The flow's own repair runs before the clock schedule exists, so it is
# skipped and the repair is done in the post-tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
# Placement parasitics put register hold within 0.03 ns of extraction
# (median, run 10), so the base margin is small. The SRAM pins get more in
# the post-tree step, and the repair after global routing tops up the rest.
export HOLD_SLACK_MARGIN  = 0.05

# Fill with decoupling cells
# The kit's decoupling cells fill the rows wherever they fit, and plain fill
# cells the rest. On release 1.0's layout this passed sign-off's DRC and
# gave about 3.4 nF for 20 uW more leakage (run 20).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# Routing and finishing settings
-include $(BDM_FLOW)/route.mk
