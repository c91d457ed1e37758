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

# Smaller buffers and larger sink clusters than the block's, since the
# tree's own cells draw about 30% of the 1.4 base's power at the virus
# workload and the period leaves room for slower edges
export CLOCK_TRUNK_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE   = 24
export CTS_BUFFERS        = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3 -apply_ndr none \
                            -buf_list "$(CTS_BUFFERS)" -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_4
