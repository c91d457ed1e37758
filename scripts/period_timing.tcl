# ---------------------------------------------------------------------------
# period_timing.tcl    Slack of a layout by unit and port group
# ---------------------------------------------------------------------------

proc fail {text} {
    puts "period_timing: FAIL $text"
    if {[info exists ::report]} {
        close $::report
        file delete $::env(OUTPUT).new
    }
    exit 1
}

foreach name {DB SDC LIBERTY RC_FILE PERIOD OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
foreach file [concat $::env(DB) $::env(SDC) $::env(RC_FILE) $::env(LIBERTY) $spef] {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}
if {![string is double -strict $::env(PERIOD)]} {
    fail "PERIOD is not a number: $::env(PERIOD)"
}

# Setup at the slow corner, or hold at the fast one with CORNER=fast
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
switch $corner {
    slow    { set delay max; set check setup }
    fast    { set delay min; set check hold }
    default { fail "CORNER is slow or fast, not $corner" }
}

set clock_name clk_core
set path_fields {slew cap input_pins fanout}
set top_names 5

# A net that reaches more register clock pins than this has no clock tree
# yet, so its clocks stay ideal, as the flow times them before the tree
set tree_fanout 100

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(RC_FILE)

# The mode's port budgets count from the clock arrival at the registers, so
# the parasitics come ahead of the SDC, and again after it for the port loads
if {$spef ne ""} {
    set parasitics "extracted, [file tail $spef]"
    set load_parasitics [list read_spef $spef]
} elseif {[grt::have_routes]} {
    set parasitics "estimated from the global route"
    set load_parasitics {estimate_parasitics -global_routing}
} else {
    set parasitics "estimated from the placement"
    set load_parasitics {estimate_parasitics -placement}
}
{*}$load_parasitics

set widest 0
foreach pin [all_registers -clock_pins] {
    set widest [expr {max($widest, [llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1)}]
}
set ::clock_tree_built [expr {$widest <= $tree_fanout}]

read_sdc $::env(SDC)

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    fail "the SDC defines no clock $clock_name"
}
set period [get_property $clock period]
if {abs($period - $::env(PERIOD)) > 0.0005} {
    fail [format "%s has a period of %.3f ns in %s, but PERIOD is %s ns" \
        $clock_name $period $::env(SDC) $::env(PERIOD)]
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal, a clock net reaches $widest register clock pins"
}

# The derates of the environment's constraints again, so that a mode file
# without them is timed as sign-off times it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
set_operating_conditions -analysis_type on_chip_variation

{*}$load_parasitics

if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no driver counts"
    }
    if {$unannotated || $partial} {
        fail "$spef leaves $unannotated drivers unannotated and $partial partially annotated"
    }
}

set report [open $::env(OUTPUT).new w]
proc out {{text ""}} {
    puts $::report $text
}
proc title {text} {
    out
    out [string repeat - 79]
    out $text
    out [string repeat - 79]
    out
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Every endpoint's worst path over the path groups, by endpoint name
proc path_ends {args} {
    set ends {}
    foreach path [find_timing_paths -path_delay $::delay -group_path_count 1000000 \
                      -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        set pin   [get_property $path endpoint]
        set name  [get_full_name $pin]
        if {[dict exists $ends $name] && [dict get $ends $name slack] <= $slack} continue
        set capture [get_property $path endpoint_clock]
        dict set ends $name [dict create pin $pin slack $slack \
            clock [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}] \
            start [get_full_name [get_property $path startpoint]]]
    }
    return $ends
}

proc failing {ends} {
    dict filter $ends script {name end} { expr {[dict get $end slack] < 0} }
}

# Worst path end of a search, or empty where it finds none
proc worst_end {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [dict get $worst slack]} {
            set worst [dict create slack $slack pin [get_property $path endpoint] \
                start [get_full_name [get_property $path startpoint]] \
                end [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc total {ends} {
    set sum 0.0
    dict for {name end} $ends {
        set sum [expr {$sum + [dict get $end slack]}]
    }
    return $sum
}

set ends [path_ends]
if {![dict size $ends]} {
    fail "no timed endpoint"
}
set core [dict filter $ends script {name end} { expr {[dict get $end clock] eq $clock_name} }]
if {![dict size $core]} {
    fail "no endpoint is captured by $clock_name"
}
set core_failing [failing $core]
set ranked [lsort -real -index 1 [lmap {name end} $core {list $name [dict get $end slack]}]]

title "Summary"
out [format "Layout       %s" $::env(DB)]
out [format "Constraints  %s, %s at %.3f ns" $::env(SDC) $clock_name $period]
out [format "Parasitics   %s" $parasitics]
out [format "Clocks       %s" $clocks]
out [format "Corner       %s, %s, derates 0.95 early and 1.05 late" $corner $check]
out
set summary [format "%s %s at %.3f ns: WNS %.3f ns, TNS %.1f ns, %d failing of %d endpoints" \
    $clock_name $check $period [lindex $ranked 0 1] [total $core_failing] [dict size $core_failing] [dict size $core]]
out $summary
out [format "All clocks and exceptions: WNS %.3f ns, TNS %.1f ns, %d failing of %d endpoints" \
    [worst_slack -$delay] [total_negative_slack -$delay] [dict size [failing $ends]] [dict size $ends]]
puts "period_timing: $summary"

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Endpoint instance names by unit, first match wins. Each rule's match is
# cut from the register name, and so is its bit index.
set units {
    {engine datapaths}          {^gen_engine\[\d+\]\.u_engine\.}
    {hit-bank read registers}   {^gen_engine\[\d+\]\.u_bank\.(?=u_bank_[ab]\.dout_q)}
    {hit banks}                 {^gen_engine\[\d+\]\.u_bank\.}
    {solver}                    {^u_solver\.}
    {seed-queue read registers} {^u_seed_queue\.(?=u_seed_mem\.dout_q)}
    {seed queue}                {^u_seed_queue\.}
    {converter}                 {^u_converter\.}
    {sequencer}                 {^u_sequencer\.}
    {config}                    {^u_config\.}
    {segment output}            {^u_segment_output\.}
    {ring}                      {^u_ring_(node|bridge)\.}
    {BIST}                      {^u_mbist\.}
    {clocks and resets}         {^u_(clk|rst)_}
    {output ports}              {}
    {top level}                 {}
}

# {unit, name below the unit}. A register keeps its base name, a macro its
# pin name.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return [list {output ports} [regsub {\[\d+\]$} [get_full_name $pin] {}]]
    }
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {$name in $::macro_names} {
        append name "/" [regsub {\[\d+\]$} [get_name $pin] {}]
    } else {
        regsub {\$_.*$} $name {} name
        regsub {\[\d+\]$} $name {} name
    }
    foreach {unit rule} $::units {
        if {$rule ne "" && [regexp -- $rule $name match]} {
            return [list $unit [string range $name [string length $match] end]]
        }
    }
    return [list {top level} $name]
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [sta::find_instance [$inst getName]]
        if {$cell in {"" NULL}} {
            fail "macro [$inst getName] is not in the timing netlist"
        }
        lappend macro_names [get_full_name $cell]
    }
}
if {![llength $macro_names]} {
    fail "the layout holds no macro"
}
set macro_names [lsort $macro_names]

set by_unit {}
foreach {name slack} [concat {*}$ranked] {
    lassign [unit_of [dict get $core $name pin]] unit register
    dict lappend by_unit $unit [list $name $register]
}

title "Endpoints of $clock_name by unit"
out "Rules, in order:"
foreach {unit rule} $units {
    switch $unit {
        {output ports} { set rule "an output port" }
        {top level}    { set rule "any other instance" }
    }
    out [format "  %-26s %s" $unit $rule]
}
out
out [format "%-26s %9s %7s %9s %9s  %s" Unit Endpoints Failing "WNS (ns)" "TNS (ns)" "Most common failing registers"]
foreach {unit rule} $units {
    if {![dict exists $by_unit $unit]} continue
    set members [dict get $by_unit $unit]
    set count   0
    set sum     0.0
    set registers {}
    set copies  {}
    foreach member $members {
        lassign $member name register
        set slack [dict get $core $name slack]
        if {$slack >= 0} break
        incr count
        set sum [expr {$sum + $slack}]
        dict incr registers $register
        if {[regexp {^gen_engine\[(\d+)\]} $name -> copy]} {
            dict incr copies "gen_engine\[$copy\]"
        }
    }
    set worst  [dict get $core [lindex $members 0 0] slack]
    set common [lrange [lsort -integer -decreasing -index 1 -stride 2 $registers] 0 [expr {2 * $top_names - 1}]]
    out [format "%-26s %9d %7d %9.3f %9.1f  %s" $unit [llength $members] $count $worst $sum \
        [join [lmap {register number} $common {string cat $register " " $number}] ", "]]
    if {[dict size $copies] > 1} {
        out [format "%-26s %9s %7s %9s %9s  %s" "" "" "" "" "" \
            "by copy: [join [lmap {copy number} [lsort -stride 2 $copies] {string cat $copy " " $number}] {, }]"]
    }
    puts [format "period_timing: unit %-26s %4d failing of %5d, WNS %7.3f ns, TNS %7.1f ns" \
        $unit $count [llength $members] $worst $sum]
}

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set port_groups {
    {hit and seed inputs}   from {hit_valid hit_data[*] seed_valid seed_data[*]}
    {seg_ready}             from {seg_ready}
    {ring inputs}           from {ring_in_valid ring_in_data[*]}
    {hit_ready, seed_ready} to   {hit_ready seed_ready}
    {segment outputs}       to   {seg_valid seg_data[*]}
    {ring outputs}          to   {ring_out_valid ring_out_data[*]}
}

title "Port groups"
out "The external delays of each group are those of the mode's constraints."
out
out [format "%-24s %9s %7s  %s" Group "WNS (ns)" Failing "Worst path"]
foreach {group direction names} $port_groups {
    set ports [get_ports -quiet $names]
    if {![llength $ports]} {
        fail "port group $group: no port matches $names"
    }
    set worst [worst_end -$direction $ports]
    if {$worst eq ""} {
        fail "port group $group: no timed path $direction $names"
    }
    set count [dict size [failing [path_ends -$direction $ports]]]
    out [format "%-24s %9.3f %7d  %s to %s" $group [dict get $worst slack] $count \
        [dict get $worst start] [dict get $worst end]]
    puts [format "period_timing: ports %-24s WNS %7.3f ns, %d failing" $group [dict get $worst slack] $count]
}

# ---------------------------------------------------------------------------
# Macro read paths
# ---------------------------------------------------------------------------

# Register pins by name
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] $pin
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}

proc arrival {pin} {
    if {!$::clock_tree_built} {
        return {0.0 0.0}
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "[get_full_name $pin] has no rising arrival of $::clock_name"
    }
    return [list $early $late]
}

# {data pin, buffers on the way} of the read registers behind one output
proc read_registers {pin} {
    set found {}
    set front [list [list $pin {}]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item driver buffers
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $::data_pins $name]} {
                lappend found [list $load $buffers]
                continue
            }
            set cell [get_property $load instance]
            set master [get_property $cell liberty_cell]
            if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend front [list $output [concat $buffers [list $cell]]]
                }
            }
        }
    }
    return $found
}

title "Macro read paths"
out "A read register takes a macro output directly or through buffers and inverters"
out "alone. Clock arrivals are derated. The macro's late arrival is compared with the"
out "mean late arrival at its read registers, and the earliest early arrival there is"
out "the capture edge of a setup check. The next stage starts at the read registers."
if {!$::clock_tree_built} {
    out "The clocks are ideal, so every arrival is zero."
}
out
set row "%-48s %7s %7s %7s %7s %7s %7s %9s %9s"
out [format $row Macro "Macro" "Regs" "Regs" "Regs" "Macro" "Bits" "Read" "Next"]
out [format $row "" "late" "early" "late" "late" "later" "behind" "WNS (ns)" "WNS (ns)"]
out [format $row "" "(ns)" "first" "first" "last" "(ns)" "buffers" "" ""]

set macro_rows {}
set worst_read ""
foreach name $macro_names {
    set inst [sta::find_instance $name]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    if {$clock_pin in {"" NULL}} {
        fail "macro $name has no pin A_CLK"
    }
    lassign [arrival $clock_pin] -> macro_late

    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set registers {}
    set buffered 0
    set buffer_cells {}
    foreach output $outputs {
        set behind 0
        foreach item [read_registers $output] {
            lassign $item data buffers
            dict set registers [get_full_name $data] [list $data $buffers]
            if {[llength $buffers]} {
                set behind 1
                foreach cell $buffers {
                    dict incr buffer_cells [get_property $cell ref_name]
                }
            }
        }
        incr buffered $behind
    }
    if {![dict size $registers]} {
        fail "macro $name: no read register behind its outputs"
    }

    set earlies {}
    set lates {}
    set data_pins_read {}
    set register_cells {}
    dict for {data_name item} $registers {
        set data [lindex $item 0]
        set cell_name [get_full_name [get_property $data instance]]
        if {![dict exists $clock_pins $cell_name]} {
            fail "read register $cell_name has no clock pin"
        }
        lassign [arrival [dict get $clock_pins $cell_name]] early late
        lappend earlies $early
        lappend lates $late
        lappend data_pins_read $data
        lappend register_cells [get_property $data instance]
    }
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]

    set read [worst_end -through $outputs -to $data_pins_read]
    set next [worst_end -from $register_cells]
    if {$read eq "" || $next eq ""} {
        fail "macro $name: no timed read path or next stage"
    }
    set read_buffers [lindex [dict get $registers [dict get $read end]] 1]
    dict set read through [lmap cell $read_buffers {get_property $cell ref_name}]
    if {$worst_read eq "" || [dict get $read slack] < [dict get $worst_read slack]} {
        set worst_read $read
    }

    out [format "%-48s %7.3f %7.3f %7.3f %7.3f %7.3f %3d/%-3d %9.3f %9.3f" $name $macro_late \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        [expr {$macro_late - $mean}] $buffered [llength $outputs] [dict get $read slack] [dict get $next slack]]
    lappend macro_rows [list $name $buffer_cells $read $next]
    puts [format "period_timing: macro %-48s clock %.3f, registers early %.3f late %.3f to %.3f, %d of %d bits buffered, read %.3f %s, next %.3f" \
        $name $macro_late [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        $buffered [llength $outputs] [dict get $read slack] \
        [expr {[llength [dict get $read through]] ? "through [join [dict get $read through] {, }]" : "direct"}] \
        [dict get $next slack]]
}

out
out "Buffers between each macro and its read registers, and the worst read and"
out "next-stage paths:"
foreach row $macro_rows {
    lassign $row name buffer_cells read next
    set cells [join [lmap {cell count} $buffer_cells {string cat $cell " x" $count}] ", "]
    set through [dict get $read through]
    out "  $name"
    out "    buffers    [expr {$cells eq "" ? "none" : $cells}]"
    out "    read       [dict get $read end], [expr {[llength $through] ? "through [join $through {, }]" : "direct"}]"
    out "    next stage [dict get $next start] to [dict get $next end]"
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

proc full_path {heading pin} {
    title $heading
    with_output_to_variable text [list report_checks -path_delay $::delay -to $pin \
        -fields $::path_fields -digits 3]
    out [string trim $text "\n"]
}

full_path "Worst path of $clock_name" [dict get $core [lindex $ranked 0 0] pin]
full_path "Worst macro read path" [dict get $worst_read pin]
foreach {unit rule} $units {
    if {[dict exists $by_unit $unit]} {
        full_path "Worst path of the unit $unit" [dict get $core [lindex [dict get $by_unit $unit] 0 0] pin]
    }
}

close $report
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "period_timing: report in $::env(OUTPUT)"
