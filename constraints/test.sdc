# ---------------------------------------------------------------------------
# test.sdc    Test clock and ports of shift and capture
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set test_period 40.0

create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.21 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks test_clk]
}

source [file join [file dirname [info script]] environment.sdc]

# Port budgets count from the mean arrival of test_clk at its registers
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set test_budget  [expr {0.45 * $test_period}]

# ---------------------------------------------------------------------------
# test_clk: every data port
# ---------------------------------------------------------------------------

set test_inputs  [get_ports {hit_valid hit_data[*] seed_valid seed_data[*] seg_ready ring_in_valid ring_in_data[*] scan_in[*]}]
set test_outputs [get_ports {hit_ready seed_ready seg_valid seg_data[*] ring_out_valid ring_out_data[*] scan_out[*]}]

set_input_delay  {*}$test_outside -max $test_budget $test_inputs
set_input_delay  {*}$test_outside -min 0.0          $test_inputs
set_output_delay {*}$test_outside -max $test_budget $test_outputs
set_output_delay {*}$test_outside -min 0.0          $test_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set reset_bound 7.142

set_input_delay {*}$test_outside 0.0 [get_ports {rst_core_n rst_ring_n}]

# Both resets stay asynchronous at the pins, and test_clk clocks their
# reset_sync here. They keep the functional bound of one core period up to
# the synchronizer, with no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
