# ---------------------------------------------------------------------------
# liberty_readback.tcl    Port slack of the block's Liberty view
# ---------------------------------------------------------------------------

# The harness places the block's view in functional mode with the port
# constraints of sign-off. Each input arrives at its budget after the mean
# clock arrival inside the block (REF_clk_core, REF_clk_ring) and each output
# is required at its budget before the next one, so the slack at each pin is
# that of the budget.

foreach name {CORNER CELL_LIB MODEL_LIB HARNESS RESULT REF_clk_core REF_clk_ring CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "readback: FAIL, $name is not given"
        exit 1
    }
}
if {![string is double -strict $::env(CORE_PERIOD)] || $::env(CORE_PERIOD) <= 0} {
    puts "readback: FAIL, core period '$::env(CORE_PERIOD)' is no positive number"
    exit 1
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

set period(clk_core) $::env(CORE_PERIOD)
set period(clk_ring) 50.0
set setup_uncertainty 0.21
set hold_uncertainty  0.05
set early_derate      0.95
set late_derate       1.05

# The scan ports have 45% of the core period, as in the constraints
set scan_budget [expr {0.45 * $period(clk_core)}]

# group         ports                                   clock     budget        load (pF)
set groups [subst {
    hit_in      {hit_valid hit_data}                    clk_core  2.9           -
    seed_in     {seed_valid seed_data}                  clk_core  2.9           -
    seg_ready   {seg_ready}                             clk_core  3.6           -
    ring_in     {ring_in_valid ring_in_data}            clk_ring  22.5          -
    scan_in     {scan_in}                               clk_core  $scan_budget  -
    ready_out   {hit_ready seed_ready}                  clk_core  2.9           0.020
    seg_out     {seg_valid seg_data}                    clk_core  3.6           0.050
    ring_out    {ring_out_valid ring_out_data}          clk_ring  22.5          0.020
    scan_out    {scan_out}                              clk_core  $scan_budget  0.020
}]
puts "readback: clk_core at $period(clk_core) ns, scan budget $scan_budget ns"

set clock_ports {clk_core clk_ring test_clk}
set tied_high   {rst_core_n rst_ring_n}
set tied_low    {test_mode scan_en}

set driver   sg13g2_buf_4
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
set data_ports {}
foreach bit $bits {
    set net [net_name $bit]
    if {[lsearch $clock_ports $bit] >= 0} {
        lappend block_clocks $bit
        continue
    }
    if {[lsearch $tied_high $bit] >= 0} {
        lappend verilog "  wire $net;"
        lappend instances "  sg13g2_tiehi t_$net (.L_HI($net));"
    } elseif {[lsearch $tied_low $bit] >= 0} {
        lappend verilog "  wire $net;"
        lappend instances "  sg13g2_tielo t_$net (.L_LO($net));"
    } elseif {![info exists group_of($bit)]} {
        puts "readback: FAIL, port $bit of the view is in no group"
        exit 1
    } else {
        lappend data_ports $net
        lappend verilog "  $direction($bit) $net;"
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

set ports [concat $block_clocks $data_ports]
set file [open $::env(HARNESS) w]
puts $file "module liberty_harness ([join $ports {, }]);"
puts $file "  input [join $block_clocks {, }];"
puts $file [join $verilog "\n"]
puts $file [join $instances "\n"]
puts $file "  $block u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $::env(HARNESS)
link_design liberty_harness

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The block's clocks are propagated from their drivers, so that the view's
# arcs count from its clock pins
foreach clock {clk_core clk_ring} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks $clock]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring}]

# On-chip variation as the chip's own constraints give it, on the view's
# delay arcs too. Its check arcs already hold the block's own variation.
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late  -cell_delay $late_derate
set_timing_derate -early -net_delay  $early_derate
set_timing_derate -late  -net_delay  $late_derate

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Sign-off counts each budget from the arrival at its reference register on
# the side of the path: the late arrival for setup and the early one for
# hold, at inputs and outputs alike, with no reconvergence credit. The mean
# arrival stands for that register, scaled by the derates. An input's driver
# adds only its delay into the pin's load, as set_driving_cell does there.
foreach bit $bits {
    if {![info exists group_of($bit)]} {
        continue
    }
    set index  [lsearch -exact $groups $group_of($bit)]
    set clock  [lindex $groups [expr {$index + 2}]]
    set budget [lindex $groups [expr {$index + 3}]]
    set load   [lindex $groups [expr {$index + 4}]]
    set late   [expr {$late_derate * $::env(REF_$clock)}]
    set early  [expr {$early_derate * $::env(REF_$clock)}]
    set port   [get_ports [net_name $bit]]
    if {$direction($bit) eq "input"} {
        set_driving_cell -lib_cell $driver -pin X $port
        set_input_delay -clock $clock -max [expr {$late + $budget}] $port
        set_input_delay -clock $clock -min $early $port
    } else {
        set_load $load $port
        set_output_delay -clock $clock -max [expr {$budget - $late}] $port
        set_output_delay -clock $clock -min [expr {-$early}] $port
    }
}

# ---------------------------------------------------------------------------
# Slack at each pin of the block
# ---------------------------------------------------------------------------

# The lower slack of both edges
proc worst {pin kind} {
    set values {}
    foreach edge {rise fall} {
        lappend values [get_property $pin ${kind}_$edge]
    }
    return [tcl::mathfunc::min {*}$values]
}

report_checks -path_delay min_max > /dev/null
set file [open $::env(RESULT) w]
puts $file "corner\tgroup\tport\tdirection\tsetup_ns\thold_ns"
foreach bit $bits {
    if {![info exists group_of($bit)]} {
        continue
    }
    if {$direction($bit) eq "input"} {
        set pin [get_pins u_block/$bit]
    } else {
        set pin [get_ports [net_name $bit]]
    }
    set setup [worst $pin slack_max]
    set hold  [worst $pin slack_min]
    puts $file "$::env(CORNER)\t$group_of($bit)\t$bit\t$direction($bit)\t$setup\t$hold"
}
close $file

puts "readback: $::env(CORNER) harness timed, [llength [array names group_of]] ports"
