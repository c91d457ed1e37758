# ---------------------------------------------------------------------------
# unbalanced_test_clock.tcl    Layout whose ring mux takes test_clk unbuffered
# ---------------------------------------------------------------------------

# The test_clk input of the ring's clock mux is moved from the end of its
# buffer chain to the port net, so that the ring registers see test_clk well
# ahead of the core registers. clk_core and clk_ring keep their paths. The
# clock check must fail on the skew of test_clk alone.

read_db $::env(DB)

set block [ord::get_db_block]
set mux   ""
foreach inst [$block getInsts] {
    if {[regexp {u_clk_ring_mux\M} [$inst getName]] && [$inst findITerm A1] ne "NULL"} { set mux $inst }
}
if {$mux eq ""} { error "unbalanced_test_clock: no ring clock mux" }

set port [$block findBTerm test_clk]
if {$port eq "NULL"} { error "unbalanced_test_clock: no port test_clk" }

set pin [$mux findITerm A1]
puts "unbalanced_test_clock: [$mux getName]/A1 moved from [[$pin getNet] getName] to [[$port getNet] getName]"
$pin disconnect
$pin connect [$port getNet]

write_db $::env(OUTPUT)
