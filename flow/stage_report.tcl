# ---------------------------------------------------------------------------
# stage_report.tcl    Slack, area and utilization of a saved stage
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)

# Parasitics as the stage has them
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract        { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
    extracted {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
    }
    default { error "stage_report: PARASITICS is placement, global_routing, extract or extracted" }
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set stage $::env(STAGE)
foreach corner {slow fast} {
    puts [format "stage %-6s %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $stage $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Area and utilization
# ---------------------------------------------------------------------------

# Fill and antenna cells are physical only, and count in neither figure
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "stage %-6s cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f %%" $stage $cells \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
