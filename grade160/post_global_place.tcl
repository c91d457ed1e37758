# ---------------------------------------------------------------------------
# post_global_place.tcl    Read registers and port buffers after placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
