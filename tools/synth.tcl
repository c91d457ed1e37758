# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of the block to the slow corner
# ---------------------------------------------------------------------------

# Settings come as key=value words from tools.mk
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set setting $key $value
}
foreach key {top rtl sdc sdc_dir tech_lef cell_lef cell_lib macro_libs netlist reports threads} {
    if {![dict exists $setting $key]} { error "synth.tcl: $key= is missing" }
}
file mkdir [dict get $setting reports]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cells' Liberty comes first, since it sets the units
read_liberty [dict get $setting cell_lib]
foreach lib [dict get $setting macro_libs] {
    read_liberty $lib
}

# Wire loads come from the technology, not from the Liberty wire load model
read_lef [dict get $setting tech_lef]
read_lef [dict get $setting cell_lef]

set_thread_count [dict get $setting threads]

# Clock gates and scan flops are placed by hand or by the scan swap, delay
# cells are left to hold repair, and the block has no internal tristates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL stays, under its own name and with its own
# polarity, so that sign-off's RTL check and equivalence can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

# Optional parameter overrides of the top, as NAME=VALUE words
set overrides {}
if {[dict exists $setting parameters]} {
    foreach pair [dict get $setting parameters] {
        lappend overrides -parameter $pair
    }
}

read_rtl -top [dict get $setting top] {*}$overrides {*}[dict get $setting rtl]
read_sdc -read_dir [dict get $setting sdc_dir] [dict get $setting sdc]

synthesize

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set reports [dict get $setting reports]
report_results                      > $reports/synth_results.txt
report_cell_usage                   > $reports/synth_cells.txt
report_design_area                  > $reports/synth_area.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
report_checks -path_count 1         > $reports/synth_worst_path.txt

write_netlist [dict get $setting netlist]
