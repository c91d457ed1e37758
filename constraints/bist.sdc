# ---------------------------------------------------------------------------
# bist.sdc    Memory BIST mode
# ---------------------------------------------------------------------------

# BIST runs with both test straps low, as in func
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The register that drives every macro's A_BIST_EN
set bist_select_net u_mbist.bist_en_q
set bist_select_pin [get_pins -of_objects [get_nets $bist_select_net] -filter "direction == output"]

# The BIST select register is held at one, which hands every macro to the
# BIST controller and times the macros' BIST pins in place of the others
set_case_analysis 1 $bist_select_pin

source [file join [file dirname [info script]] functional.sdc]
