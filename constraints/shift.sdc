# ---------------------------------------------------------------------------
# shift.sdc    Scan shift mode
# ---------------------------------------------------------------------------

# Shift selects test_clk at both clock muxes and the scan path of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
