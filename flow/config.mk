# ---------------------------------------------------------------------------
# config.mk    Layout settings of segment_fitter, by stage
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

include $(PROJECT_ROOT)/tools/tools.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM            = ihp-sg13g2
export DESIGN_NAME         = segment_fitter
export DESIGN_NICKNAME     = segment_fitter
export OPENROAD_EXE        = $(LAYOUT_EXE)
export NUM_CORES          ?= 8
export WORK_HOME          ?= $(PROJECT_ROOT)/build/flow
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Macros and corners
# ---------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_1P_256x16_c2_bm_bist \
            RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x48_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export OUTLINE_UTILIZATION = 53
export OUTLINE_ASPECT      = 1.3
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/outline.tcl

# The placer shares tie cells by place, so the floorplan keeps the
# synthesized ones rather than giving every tied pin its own
export SKIP_REPAIR_TIE_FANOUT = 1

# Plain flops and the scan flops that replace them
export SCAN_FLOP_MAP       = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                             sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                             sg13g2_dfrbp_1  sg13g2_sdfrbp_1  \
                             sg13g2_dfrbp_2  sg13g2_sdfrbp_2
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACE_HALO    = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/supply_taps.tcl

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_PLACER_V         = Metal2
export IO_PLACER_H         = Metal3

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY                 = 0.60

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The scan enable tree and the clk_core trunk to the die centre come first,
# and the tree builder branches from the trunk's end
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_prepare.tcl
export SCAN_ENABLE_FANOUT      = 8
export SCAN_ENABLE_LEAF_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_BUFFER      = sg13g2_buf_8
export CLOCK_TRUNK_BUFFER      = sg13g2_buf_16
export CLOCK_TRUNK_SPACING     = 300

# The cells' fanout limit of 8 holds on clock nets too. The tree is built
# of the two largest buffers alone: with every size and a 200 um buffer
# distance it took 25 levels and 2.8 ns, and with these 15 levels and 2.4 ns
# against the 3.0 ns insertion limit.
export CTS_CLUSTER_SIZE        = 8
export CTS_BUFFERS             = sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS                = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3 -apply_ndr none \
                                 -buf_list "$(CTS_BUFFERS)" -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16

# Repair runs after the port budgets are read again from the built tree
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_repair.tcl
export CONSTRAINTS_SDC         = $(PROJECT_ROOT)/constraints/flow.sdc

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold into the SRAMs needs the margin. Sign-off's extraction gave the
# tied mask pins of the SRAMs 15% more slew than the layout's estimate, so
# slew and load are repaired to 80% of their limits.
export SETUP_SLACK_MARGIN      = 0
export HOLD_SLACK_MARGIN       = 0.1
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20

# ---------------------------------------------------------------------------
# Global and detailed routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/route_setup.tcl
export CLOCK_MIN_ROUTING_LAYER = Metal4
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export DETAILED_ROUTE_ARGS     = -bottom_routing_layer $(MIN_ROUTING_LAYER) \
                                 -top_routing_layer $(MAX_ROUTING_LAYER) \
                                 -droute_end_iter 64 -verbose 1

# Decap cells break rule M1.b, so the rows are filled with plain fill cells
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

# Static IR drop is analysed at sign-off from the power-virus workload
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =
