# =============================================================================
# cts.tcl
# Clock wire estimate, trunk buffer, memory clock pins
# =============================================================================

# Legalizer reach of the placement for the stock step
source [file join [file dirname [info script]] legalizer.tcl]

# Clock wires on M6
# The platform estimates clock wires at 51 ohm/um. The clock is routed from
# M6 upwards (MIN_CLK_ROUTING_LAYER), and M6 has 12 ohm/um.
set_wire_rc -clock -layer M6

# Clock gates in SLVT, four times the drive
# Synthesis maps every gate to ICGx1 in RVT, which the resizer may not touch.
# Driving its own subtree, such a gate took 175 ps with a slew of 374 ps and
# put its registers 300 ps behind the rest.
set fast_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $fast_gate
        incr swapped
    }
}
puts "Clock gates swapped to ICGx4 SLVT: $swapped"

# Memory and tile clock pins off the tree
# The tree builder puts macros on a macro tree of its own, which it balances
# against the register tree by delay cells at the register tree's root, and
# it reached the tiles by unbalanced branches. The memories have no clock
# tree path in their views and would be clocked well before the registers
# that they talk to. So both leave the tree here: the memories join the
# register tree's leaves, and the tiles an H-tree of their own, in
# post_cts.tcl (tile_clock.tcl).
set ::top_memory_clock_pins {}
set tiles_off 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend ::top_memory_clock_pins $inst
        [$inst findITerm clk] disconnect
    } elseif {$master eq "tva_tile"} {
        [$inst findITerm clk] disconnect
        incr tiles_off
    }
}
puts "Memory clock pins taken off the tree: [llength $::top_memory_clock_pins]"
puts "Tile clock pins taken off the tree: $tiles_off"

# Trunk buffer at the band's west end
# The clock pin lies at the south-west corner, about 90 um below the nearest
# row, so a tree rooted there has buffers that the legalizer cannot reach
# (DPL-0036). One buffer at the west end of the band, level with the west
# pins, takes every sink, and the tree is built below it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set root   [[$block findBTerm clk] getNet]
set sinks  [$root getITerms]

set trunk     [odb::dbInst_create $block $master clk_trunk_buffer]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$trunk findITerm A] connect $root
[$trunk findITerm Y] connect $trunk_net

# On the band's lowest row, the nearest to the pin
set lowest 1e18
foreach row [$block getRows] {
    set lowest [expr {min($lowest, [[$row getBBox] yMin])}]
}
$trunk setLocation [expr {[[$block getCoreArea] xMin] + 5 * [$block getDefUnits]}] $lowest
$trunk setPlacementStatus PLACED
puts "Clock trunk buffer at [$trunk getLocation] drives [llength $sinks] sinks"
