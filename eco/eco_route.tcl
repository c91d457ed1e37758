# ---------------------------------------------------------------------------
# eco_route.tcl    Incremental route of the release 1.1 cells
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
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "eco_route: %s %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    puts "eco_route: $stage [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limits missed"
}

# ---------------------------------------------------------------------------
# Nets whose pins changed
# ---------------------------------------------------------------------------

# The placement wrote the names. Each pin is joined again inside the
# incremental session, so that the global router sees the net as changed,
# and the old wire goes.
global_route -start_incremental

set channel [open $::env(TOUCHED)]
set names [split [string trim [read $channel]] \n]
close $channel
set routed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr routed
}
puts "eco_route: $routed nets routed again"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------

set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc [file join $::env(REPORTS) eco_route_drc.rpt] -verbose 1

set antennas [check_antennas]
puts "eco_route: $antennas antenna nets after the first route"
if {$antennas} {
    repair_antennas
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
        -output_drc [file join $::env(REPORTS) eco_route_drc.rpt] -verbose 1
    puts "eco_route: [check_antennas] antenna nets after the repair"
}

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------

set channel [open $::env(FILL)]
filler_placement [string trim [read $channel]]
close $channel
global_connect
check_placement

# One extraction, with capacitance scaled for each corner as sign-off
# scales it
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
report_slack routed
write_db $::env(OUTPUT)
write_verilog [file rootname $::env(OUTPUT)].v
