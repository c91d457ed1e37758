# ---------------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by mux-scan flops
# ---------------------------------------------------------------------------

# The layout tool has no scan commands, so each flop is rebuilt in place as
# its scan twin under the same name, with its pins on the same nets and its
# scan enable on scan_en. Scan data stays open until the chains are stitched
# after the first global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    set scan_master($plain) [$db findMaster $scan]
    if {$scan_master($plain) eq "NULL"} { error "scan_swap: no master $scan" }
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { error "scan_swap: the block has no scan_en port" }
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_master($plain)]} continue

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master($plain) $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL"
        && [$inst findITerm GCLK] eq "NULL"} {
        incr left
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_swap: $swapped flops replaced by scan flops, $left sequential cells left without scan"
