# ---------------------------------------------------------------------------
# clock_report.tcl    Insertion delay and skew of each clock and corner
# ---------------------------------------------------------------------------

# Every clock pin of a register, latch or macro that a clock reaches counts,
# both SRAM clock pins included. Insertion is the latest arrival, with the
# late derate. Skew is the spread of the arrivals midway between early and
# late, as sign-off takes them. A pin without an arrival fails the check, and
# so does a register clock pin that the clock reaches outside its sinks.

set limit(insertion) 3.0
set limit(skew)      0.6

set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "clock: FAIL $text"
    incr failures
}

foreach name {DB SDC SLOW_LIBS FAST_LIBS RC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
        exit 1
    }
}
foreach file [concat $::env(DB) $::env(SDC) $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    if {![file readable $file]} {
        fail "$file cannot be read"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Layout and parasitics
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

# Extracted parasitics of each corner where given, else the extraction of
# the routed wires, else estimates from the placement
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "extracted, per corner"
} elseif {[info exists ::env(RCX_RULES)]} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set parasitics "extracted, nominal"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock: clk_core on [file tail $::env(DB)], parasitics $parasitics"
puts "clock: clk_ring and test_clk on the same layout, test_clk with test_mode at 1"

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

set registers [all_registers -clock_pins]

proc judge {clock} {
    global limit registers

    # clk_core's lines carry no clock name, as in the earlier run records
    set label [expr {$clock eq "clk_core" ? "" : "$clock "}]

    set sinks [all_registers -clock $clock -clock_pins]
    set macro_pins 0
    foreach pin $sinks {
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} { incr macro_pins }
        set sink([get_full_name $pin]) 1
    }
    if {![llength $sinks]} {
        fail "$clock reaches no register"
        return
    }
    # The SRAMs are clocked from clk_core alone
    if {$clock eq "clk_core" && !$macro_pins} {
        fail "$clock reaches no macro clock pin"
    }

    # A register outside the sinks must see no edge of the clock
    set strays {}
    foreach pin $registers {
        if {[info exists sink([get_full_name $pin])]} { continue }
        with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {[regexp "\\($clock \[\\^v\]\\)\[^\\n\]*\[0-9\]" $text]} { lappend strays [get_full_name $pin] }
    }
    if {[llength $strays]} {
        fail "${label}[llength $strays] clock pins see $clock but are not among its sinks, such as [lindex $strays 0]"
    }

    foreach corner {slow fast} {
        set latest  {}
        set first   {}
        set last    {}
        set missing 0
        foreach pin $sinks {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                incr missing
                continue
            }
            set name   [get_full_name $pin]
            set middle [expr {($early + $late) / 2.0}]
            if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late $name] }
            if {![llength $first] || $middle < [lindex $first 0]} { set first [list $middle $name] }
            if {![llength $last] || $middle > [lindex $last 0]} { set last [list $middle $name] }
        }
        if {$missing} {
            fail "$label$corner: $missing of [llength $sinks] clock pins have no arrival of $clock"
            continue
        }

        lassign $latest insertion insertion_pin
        set skew [expr {[lindex $last 0] - [lindex $first 0]}]
        puts [format "clock: %s%-4s %d pins, %d on macros, insertion %.3f ns at %s, limit %.1f" \
            $label $corner [llength $sinks] $macro_pins $insertion $insertion_pin $limit(insertion)]
        puts [format "clock: %s%-4s skew %.3f ns, from %.3f at %s to %.3f at %s, limit %.1f" \
            $label $corner $skew {*}$first {*}$last $limit(skew)]
        if {$insertion >= $limit(insertion)} { fail [format "%s%s: insertion %.3f ns, limit %.1f" $label $corner $insertion $limit(insertion)] }
        if {$skew >= $limit(skew)} { fail [format "%s%s: skew %.3f ns, limit %.1f" $label $corner $skew $limit(skew)] }
    }
}

# The functional clocks under the constraints as read
judge clk_core
judge clk_ring

# test_clk in test mode. With test_mode free, the select pin of each clock
# mux carries test_mode's input delay into the tree, and the timer shows it
# as test_clk arriving some 20 ns late at every register. The case is set
# after the functional clocks, whose figures stay those of the constraints.
set_case_analysis 1 [get_ports test_mode]
judge test_clk

if {$failures} {
    puts "clock: FAIL, $failures findings"
    exit 1
}
puts "clock: PASS, insertion and skew within their limits at both corners"
