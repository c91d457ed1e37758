# ---------------------------------------------------------------------------
# config.mk    Layout settings of the 160 MHz grade
# ---------------------------------------------------------------------------

# The block's settings, with the footprint of release 1.1 and the grade's
# own constraints, ties, clock tree and repair margin
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

GRADE_SCRIPTS := $(PROJECT_ROOT)/grade160

export SDC_FILE        = $(WORK_HOME)/../constraints/flow.sdc
export CONSTRAINTS_SDC = $(WORK_HOME)/../constraints/flow.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die and core of release 1.1, set and not derived from the cell area
export DIE_AREA          = 0 0 1551.36 2014.74
export CORE_AREA         = 10.08 11.34 1541.28 2003.40
export PRE_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/outline.tcl

# Scan swap, then tie cells of their own for the tied SRAM pins
export POST_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/post_floorplan.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Every signal pin at its place in the routed layout of release 1.1
export PRE_IO_PLACEMENT_TCL = $(GRADE_SCRIPTS)/pins.tcl
export GRADE_START_DEF      = $(WORK_HOME)/../../eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def

# SRAM read registers at their output pins and port buffers beside their
# pins after global placement, the registers beyond the macros' halo, which
# the placement stage does not see
export POST_GLOBAL_PLACE_TCL = $(GRADE_SCRIPTS)/post_global_place.tcl
export GRADE_MACRO_HALO      = $(firstword $(MACRO_PLACE_HALO))

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SRAM clocks a level up the tree, then the block's repair
export POST_CTS_TCL = $(GRADE_SCRIPTS)/cts_repair.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The routed layout of the first trial read up to 0.26 ns below the global
# route's estimate, so the repairs after the tree and at global route keep
# 0.15 ns in hand and the routed layout's ECO repairs the rest
export SETUP_SLACK_MARGIN = 0.15
