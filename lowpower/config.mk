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

# The block's tree and trunk. Smaller cells saved 1.5 to 3.0 mW at the
# virus workload (trials T3, T4 and T7), but behind the group gates the
# test clock then reached its last register 2.97 to 3.05 ns late, at or
# over the 3.0 ns limit (T5, T7), against 2.77 ns with the block's cells
# (T6).
