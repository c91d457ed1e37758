# ---------------------------------------------------------------------------
# cts_repair.tcl    Port budgets from the tree, then setup and hold repair
# ---------------------------------------------------------------------------

# The flow has dropped SDC_FILE by now, so the constraints come from a path
# of their own. Read again with the tree built, the port delays count from
# the mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
