# ---------------------------------------------------------------------------
# clock_trunk.tcl    Buffered clk_core trunk from the corner mux to the centre
# ---------------------------------------------------------------------------

# The core clock leaves its mux at the south-west corner, runs east along
# the south band and then north up the centre column to the die centre,
# where the tree builder takes over. The trunk's buffers and nets are kept
# out of the tree builder's reach, and its nets get a double width and
# spacing rule on the upper routing layers.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Root: the mux that the clk_core port feeds
# ---------------------------------------------------------------------------

set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock_trunk: no connected clk_core port" }
set port_loads [[$port getNet] getITerms]
if {[llength $port_loads] != 1} {
    error "clock_trunk: clk_core feeds [llength $port_loads] pins, expected the clock mux alone"
}
set mux [[lindex $port_loads 0] getInst]
set root_net [[$mux getFirstOutput] getNet]
set loads [lmap iterm [$root_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
puts "clock_trunk: [$mux getName] drives [llength $loads] clock pins on [$root_net getName]"

# ---------------------------------------------------------------------------
# Path and buffer places
# ---------------------------------------------------------------------------

# East along the mux's row to the centre column, then north to the centre
set start_x [expr {[[$mux getBBox] xMax] / double($dbu)}]
set start_y [expr {[[$mux getBBox] yMin] / double($dbu)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set east_length  [expr {$centre_x - $start_x}]
set north_length [expr {$centre_y - $start_y}]
set length       [expr {$east_length + $north_length}]

set spacing $::env(CLOCK_TRUNK_SPACING)
set count   [expr {int(ceil($length / $spacing))}]
set step    [expr {$length / $count}]

set places {}
for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $east_length} {
        lappend places [list [expr {$start_x + $along}] $start_y]
    } else {
        lappend places [list $centre_x [expr {$start_y + $along - $east_length}]]
    }
}

# ---------------------------------------------------------------------------
# Buffers and nets
# ---------------------------------------------------------------------------

set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$master eq "NULL"} { error "clock_trunk: no master $::env(CLOCK_TRUNK_BUFFER)" }

set input_net $root_net
set trunk_nets [list $root_net]
set index 0
foreach place $places {
    lassign $place x y
    set buffer [odb::dbInst_create $block $master "clk_core_trunk_buf_$index"]
    set net    [odb::dbNet_create $block "clk_core_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set input_net $net
    lappend trunk_nets $net
    incr index
}
set tap_net $input_net

# Every clock pin of the mux moves to the trunk's end at the centre
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "clock_trunk: %d buffers of %s over %.0f um, tap net %s at (%.1f %.1f)" \
    $count [$master getName] $length [$tap_net getName] $centre_x $centre_y]

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Routing rule and protection
# ---------------------------------------------------------------------------

# The tap net stays free, since the tree builder starts from it
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    if {$net ne $tap_net} { set_dont_touch [get_nets [$net getName]] }
}
for {set index 0} {$index < $count} {incr index} {
    set_dont_touch [get_cells "clk_core_trunk_buf_$index"]
}

# The tree builder starts from the tap net
set ::clock_trunk_tap [$tap_net getName]
