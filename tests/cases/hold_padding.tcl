# ---------------------------------------------------------------------------
# hold_padding.tcl    Layout with a hold delay cell at every flop
# ---------------------------------------------------------------------------

# A delay cell named as hold repair names its cells goes in front of the D
# pin of every flop, some 90,000 um2 in all. The hold buffer check must
# fail on the share of the cell area.

read_db $::env(DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set index 0
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$data getNet] eq "NULL"} continue
    set source [$data getNet]
    $data disconnect
    set cell [odb::dbInst_create $block $master "hold_padding_$index"]
    set net  [odb::dbNet_create $block "hold_padding_$index"]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $data connect $net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
}
puts "hold_padding: $index delay cells"

write_db $::env(OUTPUT)
