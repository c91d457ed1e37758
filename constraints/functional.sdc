# ---------------------------------------------------------------------------
# functional.sdc    Clocks, ports and crossings of func and bist
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 7.142
set ring_period 50.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.21 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_ring}]
}

source [file join [file dirname [info script]] environment.sdc]

# Port budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# ---------------------------------------------------------------------------
# clk_core: hits and seeds
# ---------------------------------------------------------------------------

set seeder_inputs  [get_ports {hit_valid hit_data[*] seed_valid seed_data[*]}]
set seeder_outputs [get_ports {hit_ready seed_ready}]

set_input_delay  {*}$core_outside -max 2.9 $seeder_inputs
set_input_delay  {*}$core_outside -min 0.0 $seeder_inputs
set_output_delay {*}$core_outside -max 2.9 $seeder_outputs
set_output_delay {*}$core_outside -min 0.0 $seeder_outputs

# ---------------------------------------------------------------------------
# clk_core: segments
# ---------------------------------------------------------------------------

set segment_outputs [get_ports {seg_valid seg_data[*]}]

set_input_delay  {*}$core_outside -max 3.6 [get_ports seg_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports seg_ready]
set_output_delay {*}$core_outside -max 3.6 $segment_outputs
set_output_delay {*}$core_outside -min 0.0 $segment_outputs

# ---------------------------------------------------------------------------
# clk_core: scan ports
# ---------------------------------------------------------------------------

set core_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core_outside -max $core_budget [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0.0          [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max $core_budget [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0          [get_ports scan_out[*]]

# ---------------------------------------------------------------------------
# clk_ring: register ring
# ---------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 22.5 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 22.5 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0.0 [get_ports rst_ring_n]

# Both resets are asynchronous at the pins and enter through reset_sync. The
# delays above only give them a clock, and each is bounded to one core period
# up to the synchronizer instead, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ---------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# ---------------------------------------------------------------------------

# The ring bridge passes its request and acknowledge through bit_sync and
# holds its command and response words while they cross. These paths are
# bounded to one core period, which keeps the words well ahead of the two
# synchronizer stages, and their hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
