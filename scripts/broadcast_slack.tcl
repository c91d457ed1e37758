# ---------------------------------------------------------------------------
# broadcast_slack.tcl    Slack of the solver's line broadcast by engine
# ---------------------------------------------------------------------------

# The final layout with its slow hand-off parasitics and the func
# constraints, 5% OCV as at sign-off. Prints the worst setup slack from the
# solver's line registers to each engine's, and fails where either set of
# registers or a path between them is missing.

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05

# Line registers by name, wherever the hierarchy separator is
set block [ord::get_db_block]
set solver {}
set engines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_solver\.line_[ab]\\?\[} $name]} {
        lappend solver [get_pins "$name/CLK"]
    } elseif {[regexp {^gen_engine\\?\[(\d+)\\?\]\.u_engine\.line_[ab]\\?\[} $name -> engine]} {
        dict lappend engines $engine $name
    }
}
if {![llength $solver] || [dict size $engines] != 2} {
    puts "broadcast: FAIL, [llength $solver] solver line registers and [dict size $engines] engines found"
    exit 1
}

set failed 0
foreach engine [lsort [dict keys $engines]] {
    set worst ""
    foreach name [dict get $engines $engine] {
        foreach path [find_timing_paths -from $solver -to [get_pins "$name/D"] -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end $name
            }
        }
    }
    if {$worst eq ""} {
        puts "broadcast: FAIL, no path from the solver to engine $engine's line registers"
        set failed 1
        continue
    }
    puts [format "broadcast: engine %s, %d line registers, worst slack %.3f ns from %s to %s" \
        $engine [llength [dict get $engines $engine]] $worst $start $end]
}
exit $failed
