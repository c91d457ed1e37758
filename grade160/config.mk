# ---------------------------------------------------------------------------
# config.mk    Layout settings of the 160 MHz grade
# ---------------------------------------------------------------------------

# The block's settings, with the footprint of release 1.1 and the grade's
# own constraints, placement and repair in place of the derived ones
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

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Every pin at its place in the layout of release 1.1
export PRE_IO_PLACEMENT_TCL = $(GRADE_SCRIPTS)/pins.tcl
export GRADE_START_DEF      = $(WORK_HOME)/../../eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def

# Scan swap, then local tie cells for the tied SRAM pins
export POST_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/post_floorplan.tcl

# The block's macro plan, and a placement region for each engine and the solver
export MACRO_PLACEMENT_TCL = $(GRADE_SCRIPTS)/macros.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SRAM clocks a level up the tree, then the block's repair
export POST_CTS_TCL = $(GRADE_SCRIPTS)/cts_repair.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The routed layout read 0.26 ns below the global route's estimate on the
# engines' datapaths, so the repairs after the tree and at global route aim
# at that much in hand
export SETUP_SLACK_MARGIN = 0.15
