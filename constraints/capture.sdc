# ---------------------------------------------------------------------------
# capture.sdc    Scan capture mode
# ---------------------------------------------------------------------------

# Capture runs both clock trees from test_clk with the functional data path
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
