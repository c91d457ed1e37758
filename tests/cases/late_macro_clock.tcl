# ---------------------------------------------------------------------------
# late_macro_clock.tcl    Layout whose segment memory is clocked late
# ---------------------------------------------------------------------------

# Six delay cells go between the clock tree and the segment memory's A_CLK,
# which puts that pin some nanoseconds behind the registers. The clock check
# must fail on both insertion delay and skew.

read_db $::env(DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set memory ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_segment_mem\M} [$inst getName]]} { set memory $inst }
}
if {$memory eq ""} { error "late_macro_clock: no segment memory" }

set pin    [$memory findITerm A_CLK]
set source [$pin getNet]
$pin disconnect
lassign [$pin getAvgXY] found x y
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $master "late_macro_clock_$index"]
    set net  [odb::dbNet_create $block "late_macro_clock_$index"]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set source $net
}
$pin connect $source

write_db $::env(OUTPUT)
