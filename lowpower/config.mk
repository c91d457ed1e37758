# ---------------------------------------------------------------------------
# config.mk    Layout settings of the low-power revision
# ---------------------------------------------------------------------------

# The compact base's settings of release 1.4, with its spare plan, on the
# outline and pins of the 1.4 base's final layout
include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

LOWPOWER_SCRIPTS := $(PROJECT_ROOT)/lowpower

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die, core and pins of the 1.4 base, read from its placed DEF. They are set
# at the base's floorplan and placement and stay so in its final DEF, which
# the sign-off's frozen table compares against.
export LOWPOWER_START_DEF = $(WORK_HOME)/../../compact/flow/results/ihp-sg13g2/segment_fitter/base/3_place.def
export PRE_FLOORPLAN_TCL  = $(LOWPOWER_SCRIPTS)/outline.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Every signal pin where the 1.4 base has it
export PRE_IO_PLACEMENT_TCL = $(LOWPOWER_SCRIPTS)/pins.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Smaller cells and larger sink clusters than the block's buffers of 8 and
# 16: in the 1.4 base the tree's own cells drew 17.6 of its 58.0 mW at the
# virus workload. Leaves of buf_2 cut that to 11.1 mW on the 1.4 netlist (T3),
# but with the group gates the tree was 17 levels deep and 3.10 ns late, so
# the tree keeps buf_8 and the root buf_16 (2.74 ns at most, 4.7 against
# 5.9 mW at the virus workload in trials T4 and T5).
export CLOCK_TRUNK_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE   = 16
export CTS_BUFFERS        = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3 -apply_ndr none \
                            -buf_list "$(CTS_BUFFERS)" -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8
