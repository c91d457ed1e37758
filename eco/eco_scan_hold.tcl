# ---------------------------------------------------------------------------
# eco_scan_hold.tcl    Shift hold on the new scan hops
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(MODE_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set block [ord::get_db_block]
set channel [open $::env(NEW_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel

# The scan data pin of every new flop, and the hop into the element behind
# it, through the buffers and inverters of the repairs
set pins {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    lappend pins "[$inst getName]/SCD"
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            switch -glob -- "$master/[[$iterm getMTerm] getName]" {
                */SCD              { lappend pins "[$load getName]/SCD" }
                sg13g2_dllrq_1/D   { lappend pins "[$load getName]/D" }
                sg13g2_buf_*/A     -
                sg13g2_dlygate*/A  { lappend pending [[$load findITerm X] getNet] }
                sg13g2_inv_*/A     { lappend pending [[$load findITerm Y] getNet] }
            }
        }
    }
}
if {![llength $pins]} { error "scan_hold: no new scan flops in $::env(NEW_CELLS)" }

set worst ""
set low 0
foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack eq "" || $slack eq "INF"} { error "scan_hold: $pin is not timed" }
    if {$slack < $::env(MARGIN)} {
        incr low
        puts [format "scan_hold: %s %.3f ns" $pin $slack]
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "scan_hold: %d scan hops of the new flops, worst hold slack %.3f ns at both corners, %d under %.3f ns" \
    [llength $pins] $worst $low $::env(MARGIN)]
if {$low} { exit 1 }
