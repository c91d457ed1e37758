# ---------------------------------------------------------------------------
# liberty_readback.tcl    Port slack of the block's Liberty view
# ---------------------------------------------------------------------------

# The harness places the block's view beside kit registers, as the chip
# would, in functional mode. Each register is clocked with the latency that
# puts its data at the block's pin at the port budget, counted from the mean
# clock arrival inside the block (REF_clk_core, REF_clk_ring), so the slack
# at each pin is that of the budget.

foreach name {CORNER CELL_LIB MODEL_LIB HARNESS RESULT REF_clk_core REF_clk_ring} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "readback: FAIL, $name is not given"
        exit 1
    }
}
foreach file [list $::env(CELL_LIB) $::env(MODEL_LIB)] {
    if {![file readable $file]} {
        puts "readback: FAIL, $file cannot be read"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Budgets and environment of functional mode
# ---------------------------------------------------------------------------

set period(clk_core) 7.142
set period(clk_ring) 50.0
set setup_uncertainty 0.21
set hold_uncertainty  0.05
set early_derate      0.95
set late_derate       1.05

# group         ports                                   clock     budget  load (pF)
set groups {
    hit_in      {hit_valid hit_data}                    clk_core  2.9     -
    seed_in     {seed_valid seed_data}                  clk_core  2.9     -
    seg_ready   {seg_ready}                             clk_core  3.6     -
    ring_in     {ring_in_valid ring_in_data}            clk_ring  22.5    -
    scan_in     {scan_in}                               clk_core  3.2139  -
    ready_out   {hit_ready seed_ready}                  clk_core  2.9     0.020
    seg_out     {seg_valid seg_data}                    clk_core  3.6     0.050
    ring_out    {ring_out_valid ring_out_data}          clk_ring  22.5    0.020
    scan_out    {scan_out}                              clk_core  3.2139  0.020
}

set clock_ports {clk_core clk_ring test_clk}
set tied_high   {rst_core_n rst_ring_n}
set tied_low    {test_mode scan_en}

set driver   sg13g2_buf_4
set register sg13g2_dfrbpq_1
set block    segment_fitter

# ---------------------------------------------------------------------------
# Harness netlist from the view's ports
# ---------------------------------------------------------------------------

read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)

set lib_cell [get_lib_cells */$block]
if {[llength $lib_cell] != 1} {
    puts "readback: FAIL, $::env(MODEL_LIB) holds no single cell $block"
    exit 1
}

# Scalar pins and bus bits; a bus also stands as a pin of its own name
set names {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    lappend names [get_name $pin]
    set direction([get_name $pin]) [get_property $pin direction]
}
set bits {}
foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        lappend bus_bits($base) $index
        lappend bits $name
    } elseif {[lsearch -glob $names "$name\\\[*"] < 0} {
        lappend bits $name
    }
}

foreach {group members clock budget load} $groups {
    foreach member $members {
        foreach bit $bits {
            if {$bit eq $member || [string match "$member\\\[*" $bit]} {
                set group_of($bit) $group
            }
        }
    }
}

proc net_name {bit} {
    return "n_[string map {[ _ ] {}} $bit]"
}

set verilog {}
set instances {}
set block_clocks {}
foreach bit $bits {
    set net [net_name $bit]
    lappend verilog "  wire $net;"
    if {[lsearch $clock_ports $bit] >= 0} {
        lappend block_clocks $bit
        continue
    }
    if {[lsearch $tied_high $bit] >= 0} {
        lappend instances "  sg13g2_tiehi t_$net (.L_HI($net));"
    } elseif {[lsearch $tied_low $bit] >= 0} {
        lappend instances "  sg13g2_tielo t_$net (.L_LO($net));"
    } elseif {![info exists group_of($bit)]} {
        puts "readback: FAIL, port $bit of the view is in no group"
        exit 1
    } else {
        set clock [lindex $groups [expr {[lsearch -exact $groups $group_of($bit)] + 2}]]
        set clock_net chip_$clock
        if {$direction($bit) eq "input"} {
            lappend verilog "  wire q_$net;"
            lappend instances "  $register launch_$net (.CLK($clock_net), .D(low), .RESET_B(high), .Q(q_$net));"
            lappend instances "  $driver drive_$net (.A(q_$net), .X($net));"
        } else {
            lappend verilog "  wire open_$net;"
            lappend instances "  $register capture_$net (.CLK($clock_net), .D($net), .RESET_B(high), .Q(open_$net));"
        }
    }
}

set connections {}
foreach bit $bits {
    if {![regexp {\[} $bit]} {
        if {[lsearch $block_clocks $bit] >= 0} {
            lappend connections "    .${bit}($bit)"
        } else {
            lappend connections "    .${bit}([net_name $bit])"
        }
    }
}
foreach base [lsort [array names bus_bits]] {
    set nets {}
    foreach index [lsort -integer -decreasing $bus_bits($base)] {
        lappend nets [net_name "$base\[$index\]"]
    }
    lappend connections "    .$base\({[join $nets {, }]})"
}

set ports [concat $block_clocks chip_clk_core chip_clk_ring]
set file [open $::env(HARNESS) w]
puts $file "module liberty_harness ([join $ports {, }]);"
puts $file "  input [join $ports {, }];"
puts $file "  wire high, low;"
puts $file [join $verilog "\n"]
puts $file "  sg13g2_tiehi t_high (.L_HI(high));"
puts $file "  sg13g2_tielo t_low (.L_LO(low));"
puts $file [join $instances "\n"]
puts $file "  $block u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $::env(HARNESS)
link_design liberty_harness

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The block's clocks are propagated from the spine's driver, so that the
# view's arcs count from its clock pins. The chip's registers hang on clocks
# of their own, ideal and in step with them, which take a latency per
# register.
foreach clock {clk_core clk_ring} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    create_clock -name chip_$clock -period $period($clock) [get_ports chip_$clock]
    set_propagated_clock [get_clocks $clock]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks [list $clock chip_$clock]]
    set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks [list $clock chip_$clock]]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring}]

# Loads outside the block, less the capturing register's own pin
foreach {group members clock budget load} $groups {
    if {$load eq "-"} {
        continue
    }
    foreach bit $bits {
        if {[info exists group_of($bit)] && $group_of($bit) eq $group} {
            set pin_load [get_property [get_lib_pins */$register/D] capacitance]
            set_load [expr {$load - $pin_load}] [get_nets [net_name $bit]]
        }
    }
}

# On-chip variation as the chip's own constraints give it, on the block's
# arcs too
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late  -cell_delay $late_derate
set_timing_derate -early -net_delay  $early_derate
set_timing_derate -late  -net_delay  $late_derate

# ---------------------------------------------------------------------------
# Latency of the chip's registers at the budgets
# ---------------------------------------------------------------------------

# The later arrival of both edges for a maximum, else the lower value
proc worst {pin kind} {
    set values {}
    foreach edge {rise fall} {
        lappend values [get_property [get_pins $pin] ${kind}_$edge]
    }
    if {$kind eq "arrival_max"} {
        return [tcl::mathfunc::max {*}$values]
    }
    return [tcl::mathfunc::min {*}$values]
}

# The time at which the check of a pin is met, from its worst path of each
# edge. The view's outputs carry arrivals of several clocks, so the pin's
# own arrival need not be that of its worst path.
proc required {pin path} {
    set values {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to [get_pins $pin] -path_delay $path -group_path_count 1] {
            set slack   [get_property $path_end slack]
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            if {$path eq "max"} {
                lappend values [expr {$arrival + $slack}]
            } else {
                lappend values [expr {$arrival - $slack}]
            }
        }
    }
    if {![llength $values]} {
        puts "readback: FAIL, $pin has no $path check"
        exit 1
    }
    if {$path eq "max"} {
        return [tcl::mathfunc::min {*}$values]
    }
    return [tcl::mathfunc::max {*}$values]
}

# Launch: the data reaches the driver's input at the budget after the late
# mean arrival (setup) and with it, after the early one (hold). Capture: the
# pin is required by the budget before the next early mean arrival (setup)
# and not before the late one (hold).
report_checks -path_delay min_max > /dev/null
foreach bit $bits {
    if {![info exists group_of($bit)]} {
        continue
    }
    set index  [lsearch -exact $groups $group_of($bit)]
    set clock  [lindex $groups [expr {$index + 2}]]
    set budget [lindex $groups [expr {$index + 3}]]
    set mean   $::env(REF_$clock)
    set net    [net_name $bit]
    if {$direction($bit) eq "input"} {
        set late  [expr {$late_derate * $mean + $budget - [worst drive_$net/A arrival_max]}]
        set early [expr {$early_derate * $mean - [worst drive_$net/A arrival_min]}]
        set_clock_latency -max $late  [get_pins launch_$net/CLK]
        set_clock_latency -min $early [get_pins launch_$net/CLK]
    } else {
        set setup_required [required capture_$net/D max]
        set hold_required  [required capture_$net/D min]
        set early [expr {$period($clock) + $early_derate * $mean - $budget - $setup_uncertainty - $setup_required}]
        set late  [expr {$late_derate * $mean + $hold_uncertainty - $hold_required}]
        set_clock_latency -min $early [get_pins capture_$net/CLK]
        set_clock_latency -max $late  [get_pins capture_$net/CLK]
    }
}

# ---------------------------------------------------------------------------
# Slack at each pin of the block
# ---------------------------------------------------------------------------

report_checks -path_delay min_max > /dev/null
set file [open $::env(RESULT) w]
puts $file "corner\tgroup\tport\tdirection\tsetup_ns\thold_ns"
foreach bit $bits {
    if {![info exists group_of($bit)]} {
        continue
    }
    if {$direction($bit) eq "input"} {
        set pin u_block/$bit
    } else {
        set pin capture_[net_name $bit]/D
    }
    set setup [worst $pin slack_max]
    set hold  [worst $pin slack_min]
    puts $file "$::env(CORNER)\t$group_of($bit)\t$bit\t$direction($bit)\t$setup\t$hold"
}
close $file

puts "readback: $::env(CORNER) harness timed, [llength [array names group_of]] ports"
