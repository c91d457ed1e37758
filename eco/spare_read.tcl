# ---------------------------------------------------------------------------
# spare_read.tcl    Spliced DEF of the ECO as the fill stage's database
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# The DEF carries no dont_touch, so the free spares and their ties get it
# again, as in the base
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z]+)\d*$} [$inst getName] - type] || $type in {dff diode}} continue
    set bound 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_low* [$net getName]]} { set bound 1 }
    }
    if {!$bound} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "spare_read: dont_touch on $kept free spares and ties"

check_antennas -report_file $::env(ANTENNA_REPORT)
check_placement
write_db $::env(OUTPUT)
write_sdc [file rootname $::env(OUTPUT)].sdc
