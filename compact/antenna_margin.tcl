# ---------------------------------------------------------------------------
# antenna_margin.tcl    Antenna repair with margin
# ---------------------------------------------------------------------------

# The sign-off adds the SRAM pins' own partial metal areas to a net's
# antenna ratio, which the router's check leaves out: the first trial's
# write address into the segment memory passed the router's check and read
# 227.7 against 200 at sign-off. Every repair after global and detailed
# routing therefore aims 30% under the rule.
if {[info commands block_repair_antennas] eq ""} {
    rename repair_antennas block_repair_antennas
    proc repair_antennas {args} {
        block_repair_antennas -ratio_margin 30 {*}$args
    }
}
