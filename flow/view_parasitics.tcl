# ---------------------------------------------------------------------------
# view_parasitics.tcl    Nominal extraction of the final layout for the views
# ---------------------------------------------------------------------------

read_db $::env(DB)

# The layout keeps the via resistances that the platform's RC settings gave
# it for the repairs, a tenth of the kit's. Each cut layer gets its value from
# the technology LEF again before extraction, as in sign-off, or the clock
# tree reads about 45 ps short at the slow corner.
set tech    [ord::get_db_tech]
set channel [open $::env(TECH_LEF)]
set layer   ""
set cut     0
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "view_parasitics: $layer $ohms ohm a cut"
    }
}
close $channel

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
