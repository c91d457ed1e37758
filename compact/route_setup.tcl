# ---------------------------------------------------------------------------
# route_setup.tcl    Global routing setup of the compact derivative
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow route_setup.tcl]

# Antenna repair with margin
#
# The sign-off adds the SRAM pins' own partial metal areas to a net's
# antenna ratio, which the router's check leaves out: the first trial's
# write address into the segment memory passed the router at under 200 and
# read 227.7 at sign-off. The repair after global routing therefore aims
# 30% under the rule.
rename repair_antennas block_repair_antennas
proc repair_antennas {args} {
    block_repair_antennas -ratio_margin 30 {*}$args
}
