# ---------------------------------------------------------------------------
# eco.tcl    Incremental repair of the routed layout
# ---------------------------------------------------------------------------

# Setup, hold, slew and load misses that the routed layout still shows are
# repaired in place: only new, resized and moved cells are placed, and only
# their nets are routed again. A layout without misses passes unchanged.

set setup_margin 0.0
set hold_margin  0.05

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
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $::env(REPORTS)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# One extraction, with capacitance scaled for each corner as sign-off scales
# it. The copies are written beside the reports.
proc read_corner_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $::env(REPORTS) eco_nominal.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner spread} {slow 1.12 fast 0.88} {
        set file [file join $::env(REPORTS) eco_$corner.spef]
        set channel [open $file w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $spread PF"]
        close $channel
        read_spef -corner $corner $file
    }
}

proc misses {} {
    set counts {}
    foreach corner {slow fast} {
        lappend counts [expr {[worst_slack -max -scene $corner] < 0}] [expr {[worst_slack -min -scene $corner] < 0}]
        puts [format "eco: %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $limits slew and load limits missed"
    expr {[tcl::mathop::+ {*}$counts] + $limits}
}

read_corner_parasitics
if {![misses]} {
    puts "eco: nothing to repair"
    write_db $::env(OUTPUT)
    write_sdc [file rootname $::env(OUTPUT)].sdc
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells as they stand, to find the nets that the repair touches
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    [$inst getMaster] getName
}]]

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# New cells and those that changed size, place or orientation lose the
# wires of all their nets, which the incremental routes then replace
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc [file join $::env(REPORTS) 5_4_eco_drc.rpt] -verbose 1

filler_placement $fill_masters
global_connect
check_placement

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

read_corner_parasitics
misses
write_db $::env(OUTPUT)
write_sdc [file rootname $::env(OUTPUT)].sdc
