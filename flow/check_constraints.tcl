# ---------------------------------------------------------------------------
# check_constraints.tcl    One mode's constraints on the placed layout
# ---------------------------------------------------------------------------

read_db $::env(DB)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Queries that find nothing are recorded, unless -quiet marks the miss
namespace eval query_check { variable empty {} }
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename ::$command ::query_check::$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set found [uplevel 1 [list ::query_check::@COMMAND@ {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::query_check::empty "@COMMAND@ $args"
        }
        return $found
    }]
}

read_sdc $::env(SDC)

set mode   [file rootname [file tail $::env(SDC)]]
set report [file join [file dirname $::env(DB)] check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report

set failures 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
    if {[regexp {There (?:is|are) (\d+) (.*)\.} $line -> count what]} {
        puts "constraints: $mode: $count $what"
        incr failures $count
    } elseif {[string match "  *" $line]} {
        puts "    [string trim $line]"
    }
}
close $channel
foreach query $::query_check::empty {
    puts "constraints: $mode: matches nothing: $query"
    incr failures
}

if {$failures} {
    puts "constraints: $mode: FAIL, $failures findings"
    exit 1
}
puts "constraints: $mode: PASS, every endpoint constrained and every query matched"
