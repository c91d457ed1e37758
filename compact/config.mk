# ---------------------------------------------------------------------------
# config.mk    Layout settings of the compact derivative
# ---------------------------------------------------------------------------

# The block's settings, with the outline at 65% utilization, the compact
# macro plan and halo, the pins in the order of release 1.1 and the grade's
# fixes that hold for any fresh layout of the 1.1 netlist
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

COMPACT_SCRIPTS := $(PROJECT_ROOT)/compact
GRADE_SCRIPTS   := $(PROJECT_ROOT)/grade160

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The block's outline derivation at 65% (specification, section 14.1)
export OUTLINE_UTILIZATION = 65

# Halo of every macro, from the SRAM pin access and the channels
# (specification, section 14.3). The rows stop at the halo.
export MACRO_PLACE_HALO    = 12 12
export MACRO_PLACEMENT_TCL = $(COMPACT_SCRIPTS)/macros.tcl

# Rows of the pipeline band between the tables at mid-height, which the
# west pins face; of the channel between the tables and engine 0's and 1's
# A banks; and east of the segment memory, for the segment output
export COMPACT_PIPELINE_BAND = 80
export COMPACT_WEST_ROWS     = 40
export COMPACT_OUTPUT_ROWS   = 40

# The block's grid, with the tap bands at the derivative's taps
export PDN_TCL = $(COMPACT_SCRIPTS)/pdn.tcl

# Scan swap, then tie cells of their own for the tied SRAM pins
export POST_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/post_floorplan.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Signal pins in the order that release 1.1 has on each edge, over the
# spans of the smaller die
export PRE_IO_PLACEMENT_TCL = $(COMPACT_SCRIPTS)/pins.tcl
export COMPACT_START_DEF    = $(WORK_HOME)/../../eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def

# Spare cell clusters on the rows, placed and fixed before the main global
# placement, after the scan chains are stitched (specification, section 15.2)
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_SCRIPTS)/spares.tcl
export SPARE_CLUSTERS       = 76
export SPARE_CLUSTERS_MAX   = 78
export SPARE_CONTROL_WEIGHT = 3

# The rows after halos are about 60% full after repair
export PLACE_DENSITY = 0.68

# SRAM read registers at their output pins and port buffers beside their
# pins after global placement
export POST_GLOBAL_PLACE_TCL = $(GRADE_SCRIPTS)/post_global_place.tcl
export GRADE_MACRO_HALO      = $(firstword $(MACRO_PLACE_HALO))

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The block's layers and capacity, and antenna repair with margin after
# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_SCRIPTS)/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMPACT_SCRIPTS)/antenna_margin.tcl
