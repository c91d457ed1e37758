# ---------------------------------------------------------------------------
# synth_grade.tcl    Block synthesis at the grade's effort
# ---------------------------------------------------------------------------

# The block's own script runs unchanged, with its synthesize call at the
# effort given as effort= and that word taken off the list it reads
set grade_words {}
foreach word $argv {
    if {[regexp {^effort=(.*)$} $word -> ::grade_effort]} continue
    lappend grade_words $word
}
if {![info exists ::grade_effort]} { error "synth_grade.tcl: effort= is missing" }
set argv $grade_words

rename synthesize block_synthesize
proc synthesize {args} {
    block_synthesize -effort $::grade_effort {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
