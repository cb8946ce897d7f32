# ORFS settings for hamal_cht on IHP SG13G2

export DESIGN_NAME = hamal_cht
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints

export NUM_CORES = 12

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/hamal_pkg.sv \
                       $(filter-out %/hamal_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8330
export ABC_AREA = 1
# Yosys's generic ABC pass inside synth ran for over half an hour on the flat design, and the
# area script maps the logic afterwards anyway. State machines keep the RTL's encoding, and each
# word of an unpacked array stays on its own flops under the RTL's name, so that the final netlist
# pairs register by register with the RTL (runs/rtl_names.rst).
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_placement.tcl
# Capture flops to the SRAM pin rows, then the scan chains in placement order
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_timing.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
export SCAN_CHAINS = 8

# Clock tree
# CTS_ARGS replaces the flow's own flags, so they are repeated here. Liberty's fanout limit of 8
# binds the clock nets too, at the leaves and along the trunk. Macro clusters of at most 200 um
# give the clock gates leaf buffers near them instead of one net across the die.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 200 \
                  -distance_between_buffers 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The flow drops SDC_FILE before the clock tree step, so the hook reads the constraints under its own name.
export CTS_SDC_FILE = $(SDC_FILE)
# Margins over the sign-off extraction, from the differences that the sign-off runs measured
# against the flow's last estimate: setup 0.06 ns (signoff2), hold 0.09 ns at the fast corner
# (signoff2), slew 33% at an SRAM address pin (0.614 ns signed off, 0.460 ns estimated) and
# capacitance up to 70% on a few nets (signoff1).
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 30
export SLEW_MARGIN = 35

# Routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Decap cells are left out of the fill: the supply is checked for static drop only, and the
# fill cells alone keep the rows continuous.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Repair round on the extracted routed block, as the fill step's hook
export POST_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
