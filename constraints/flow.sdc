# ---------------------------------------------------------------------------
# flow.sdc    Implementation constraints over all modes
# ---------------------------------------------------------------------------

# Synthesis and layout read this file, in which test_mode and scan_en are
# free. The functional clocks and test_clk then reach every register
# together, so one run repairs the shift and capture paths with the
# functional ones. Sign-off reads the four mode files instead.

source [file join [file dirname [info script]] functional.sdc]

# ---------------------------------------------------------------------------
# test_clk
# ---------------------------------------------------------------------------

set test_period 40.0

create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.21 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks test_clk]
}

# Each clock_mux passes either test_clk or a functional clock, never both,
# so no path between the two families is timed
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk_core clk_ring}]

# ---------------------------------------------------------------------------
# test_clk: straps and scan ports
# ---------------------------------------------------------------------------

set test_outside [at_mean_arrival test_clk]
set test_budget  [expr {0.45 * $test_period}]

set_input_delay  {*}$test_outside -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay  {*}$test_outside -min 0.0          [get_ports {test_mode scan_en}]
set_input_delay  {*}$test_outside -max $test_budget -add_delay [get_ports scan_in[*]]
set_input_delay  {*}$test_outside -min 0.0          -add_delay [get_ports scan_in[*]]
set_output_delay {*}$test_outside -max $test_budget -add_delay [get_ports scan_out[*]]
set_output_delay {*}$test_outside -min 0.0          -add_delay [get_ports scan_out[*]]

# ---------------------------------------------------------------------------
# test_clk: data ports
# ---------------------------------------------------------------------------

# In shift and capture test_clk also clocks every data port, whose hold at
# the ring and core registers then differs from the functional one, so the
# layout repairs it here too
set test_inputs  [get_ports {hit_valid hit_data[*] seed_valid seed_data[*] seg_ready ring_in_valid ring_in_data[*]}]
set test_outputs [get_ports {hit_ready seed_ready seg_valid seg_data[*] ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$test_outside -max $test_budget -add_delay $test_inputs
set_input_delay  {*}$test_outside -min 0.0          -add_delay $test_inputs
set_output_delay {*}$test_outside -max $test_budget -add_delay $test_outputs
set_output_delay {*}$test_outside -min 0.0          -add_delay $test_outputs
