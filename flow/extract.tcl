# ---------------------------------------------------------------------------
# extract.tcl    Parasitics of the final layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The cuts keep the technology LEF's resistance, since setRC.tcl is not
# read here
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
