# ---------------------------------------------------------------------------
# views_timing.tcl    Worst slack of the hand-off netlist at one corner
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The mode's port budgets count from the clock arrival of the built tree,
# so the parasitics are read ahead of the SDC
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

# The SDC's port loads reach nets that the clock arrival has already timed
# only when the parasitics are read again
read_spef $::env(SPEF)

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "views_timing: FAIL, report_parasitic_annotation gave no driver counts"
    exit 1
}
puts $annotation

# An output that drives nothing, such as a spare cell's, has no parasitics
# to annotate and times nothing, so it is counted apart
set open_outputs 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {![llength $loads] && ($net eq "" || ![llength [get_ports -quiet -of_objects $net]])} {
        incr open_outputs
    }
}
set unannotated [expr {$unannotated - $open_outputs}]
puts "views_timing: $open_outputs unannotated drivers drive nothing and are left out"

puts [format "views_timing: mode %s corner %s setup %.4f hold %.4f unannotated %d partial %d" \
    $::env(MODE) $::env(CORNER) [worst_slack -max] [worst_slack -min] $unannotated $partial]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4
