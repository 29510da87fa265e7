# =============================================================================
# tile_clock.tcl
# Trunk and H-tree to the tiles' clock pins, register tree delayed to match,
# mirror-image leaves for the port registers
# =============================================================================
# Sourced by post_cts.tcl, once the tree builder has built the register tree
# below the trunk buffer (cts.tcl) and with the tiles' clock pins taken off
# it. The clock structure of the specification (section 12): a placed trunk
# along the band from its west end to the hub, and an H-tree in the band to
# the four segment nodes and then the eight tile columns, with a leaf buffer
# beside each tile's clock pin.
#
#   clk_trunk_buffer -> trunk 1 -> trunk 2 -> hub
#   hub -> west and east repeaters -> quarter points (1/4, 3/4)
#   quarter point -> two segment nodes (1/8, 3/8 or 5/8, 7/8)
#   segment node -> a leaf buffer beside each of its four tiles' clock pins
#
# The tree builder balanced the tiles as macros against the registers, by
# delay cells at the register tree's root, and reached the tile pins by
# unbalanced branches (299.5 to 361.3 ps in run top-clock-1). Here the tiles
# hang on the H-tree, and the register tree gets a chain of buffers at its
# root, as long as it takes for the top's registers to meet the tiles'
# registers on average: tile clock pin mean plus the tile's own latency,
# the midpoint of its view's min and max clock tree path, less the
# measured gain of the routed H-tree over its estimate. The port
# registers leave the register tree for mirror-image branches of their own,
# delayed to meet the other registers on average.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tva_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 16} {
    error "tile_clock: expected 16 tiles, found [llength $tiles]"
}

# Band: between the south row's top edge and the north row's bottom edge
set band_low  {}
set band_high {}
set columns   {}
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$tile getOrient] eq "MX"} {
        lappend band_high [$box yMin]
    } else {
        lappend band_low [$box yMax]
    }
    lassign [[$tile findITerm clk] getAvgXY] found x y
    dict lappend columns $x $tile
}
# The trunk and H-tree run in the strip of rows between the south tiles and
# the memories, 2 um above the tiles. In the band's middle, the track buffer
# memories crowd M5 to M7, and the routed west half of a tree placed there
# ran about 28 ps late; in the strip both halves routed evenly (run
# top-clock-3).
set band_middle [expr {[tcl::mathfunc::max {*}$band_low] + round(2.0 * $dbu)}]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 8} {
    error "tile_clock: expected 8 tile columns, found [llength $column_xs]"
}

# Keep-outs: the memories with the rows' halo around them, 2 um by 4.5 um
# (MACRO_ROWS_HALO_X and _Y of the floorplan, which this stage is not given)
set ::tile_clock_keep_outs {}
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(4.5 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend ::tile_clock_keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# A point inside a keep-out moves to the nearest of its four edges
proc tile_clock_site {x y} {
    set margin [expr {round(0.6 * [[ord::get_db_block] getDefUnits])}]
    foreach box $::tile_clock_keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
                            [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
                            [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            return [list $x $y]
        }
    }
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
set trunk_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

# A placed buffer that drives a new clock net, fed from the given net
proc tile_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    lassign [tile_clock_site $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    # The cell's origin is its lower left corner: centre it on the point
    set width  [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    return $net
}

set trunk_root [$block findNet clk_trunk]
if {$trunk_root eq "NULL"} {
    error "tile_clock: net clk_trunk not found"
}
set register_roots {}
foreach iterm [$trunk_root getITerms] {
    if {![$iterm isOutputSignal]} { lappend register_roots $iterm }
}
puts "Register tree roots on clk_trunk: [llength $register_roots]"

# -----------------------------------------------------------------------------
# Port registers: mirror-image leaves
# -----------------------------------------------------------------------------
# The plan puts the port registers at the two ends of the band (trk_* in
# the west, res_* and rst_n in the east) on mirror-image leaves, so that
# both ends see the same clock however the register tree between them is
# routed:
#
#   trunk 2 net -> port hub (beside the tiles' hub)
#   port hub -> delay buffers (stacked beside it) -> split net
#   split net -> west repeaters 1..R -> west leaves (port registers)
#   split net -> east repeaters 1..R -> east leaves (port registers)
#
# West and east repeaters stand at mirror-image distances from the hub. The
# leaves stand at the centroids of their registers, which the placer put
# where the ports' logic is, and drive at most 16 registers each. The delay
# buffers are added in port_clock_delay until the port registers' mean
# arrival meets that of the other registers of the top.

# Port registers: the registers one level of logic from the stream ports,
# as the project's flat timing check finds them
proc port_clock_registers {} {
    set inputs  [lmap port [get_ports {trk_* res_* rst_n}] {
        if {[get_property $port direction] eq "input"} { sta::get_port_pin $port } else continue }]
    set outputs [lmap port [get_ports {trk_* res_*}] {
        if {[get_property $port direction] eq "output"} { sta::get_port_pin $port } else continue }]
    set found [dict create]
    foreach instance [concat [sta::find_fanout_insts $inputs 1 1 0 0 0 0] [sta::find_fanin_insts $outputs 1 1 0 0 0 0]] {
        set inst [sta::sta_to_db_inst $instance]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [dict values $found]
}

# A clock net without loads loses its driver; its input net is tried next
proc port_clock_prune {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match *BUF* [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::port_clock_pruned
        set net $input
    }
}

# Registers of one side in groups of at most 16: first by gaps of 20 um in
# x, then by y within each group. Returns {x y registers} for each group.
proc port_clock_groups {registers} {
    set dbu [[ord::get_db_block] getDefUnits]
    set gap [expr {20 * $dbu}]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
    set columns {}
    set column {}
    set last_x ""
    foreach inst $sorted {
        set x [lindex [$inst getLocation] 0]
        if {$last_x ne "" && $x - $last_x > $gap} {
            lappend columns $column
            set column {}
        }
        lappend column $inst
        set last_x $x
    }
    if {[llength $column] > 0} { lappend columns $column }
    # A column of fewer than four registers joins the nearest other column,
    # since a leaf with one or two loads runs well ahead of the rest
    set kept {}
    set strays {}
    foreach column $columns {
        if {[llength $column] < 4 && [llength $columns] > 1} {
            lappend strays {*}$column
        } else {
            lappend kept $column
        }
    }
    foreach inst $strays {
        set x [lindex [$inst getLocation] 0]
        set best 0
        set best_distance 1e18
        set index 0
        foreach column $kept {
            foreach other $column {
                set distance [expr {abs([lindex [$other getLocation] 0] - $x)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        lset kept $best [concat [lindex $kept $best] [list $inst]]
    }
    set columns $kept
    set groups {}
    foreach column $columns {
        set by_y [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $column]
        set count [expr {int(ceil([llength $by_y] / 16.0))}]
        set size  [expr {int(ceil([llength $by_y] / double($count)))}]
        for {set i 0} {$i < [llength $by_y]} {incr i $size} {
            set members [lrange $by_y $i [expr {$i + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $members {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend groups [list [expr {round($sum_x / [llength $members])}] \
                                 [expr {round($sum_y / [llength $members])}] $members]
        }
    }
    return $groups
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
# Built right after the H-tree, before the register tree's delay is set, so
# that the trunk's load is final when the arrivals are measured.
proc port_clock_build {feed hub_x strip_y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set ::port_clock_pruned 0
    set registers [port_clock_registers]
    if {[llength $registers] == 0} {
        error "port_clock: no port registers found"
    }
    set sides {west {} east {}}
    foreach inst $registers {
        set x [lindex [$inst getLocation] 0]
        dict lappend sides [expr {$x < $hub_x ? "west" : "east"}] $inst
    }
    foreach side {west east} {
        if {[llength [dict get $sides $side]] == 0} {
            error "port_clock: no port registers on the $side side"
        }
    }

    # The registers leave the tree builder's leaves
    set old_nets {}
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
        $clock disconnect
    }

    set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set leaf_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    set port_y [expr {$strip_y + round(1.08 * $dbu)}]
    set ::port_clock_hub [tile_clock_buffer clk_port_hub $trunk_master $hub_x $port_y $feed]
    set ::port_clock_split $::port_clock_hub

    # Mirror-image distance: the mean of the two sides' distances from the
    # hub to their registers' centroid
    set groups {}
    set distances {}
    foreach side {west east} {
        dict set groups $side [port_clock_groups [dict get $sides $side]]
        set sum 0.0
        set count 0
        foreach group [dict get $groups $side] {
            lassign $group x y members
            set sum [expr {$sum + $x * [llength $members]}]
            incr count [llength $members]
        }
        lappend distances [expr {abs($sum / $count - $hub_x)}]
    }
    set distance [expr {([lindex $distances 0] + [lindex $distances 1]) / 2.0}]
    # A repeater every 70 um or less, as on the H-tree
    set repeaters [expr {max(1, int(ceil($distance / (70.0 * $dbu))) - 1)}]
    set ::port_clock_report {}
    foreach side {west east} sign {-1 1} {
        set net $::port_clock_split
        for {set k 1} {$k <= $repeaters} {incr k} {
            set x [expr {round($hub_x + $sign * $distance * $k / ($repeaters + 1))}]
            set net [tile_clock_buffer clk_port_${side}_$k $trunk_master $x $port_y $net]
        }
        set index 0
        foreach group [dict get $groups $side] {
            lassign $group x y members
            incr index
            set leaf [tile_clock_buffer clk_port_${side}_leaf_$index $leaf_master $x $y $net]
            foreach inst $members {
                [$inst findITerm CLK] connect $leaf
            }
            lappend ::port_clock_report [format "  %-24s %2d registers at %7.2f %7.2f" \
                clk_port_${side}_leaf_$index [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    dict for {name net} $old_nets {
        port_clock_prune $net
    }
    puts "Port registers on mirror-image leaves: [llength [dict get $sides west]] west, [llength [dict get $sides east]] east"
    puts [format "Port branches: %d repeaters a side over %.1f um from the hub; tree buffers left without loads: %d" \
        $repeaters [expr {$distance / $dbu}] $::port_clock_pruned]
    foreach line $::port_clock_report { puts $line }
    set port_names [dict create]
    foreach inst $registers { dict set port_names [$inst getName] 1 }
    set ::port_clock_pins {}
    set ::port_clock_other_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {[dict exists $port_names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            lappend ::port_clock_pins $pin
        } else {
            lappend ::port_clock_other_pins $pin
        }
    }
    if {[llength $::port_clock_pins] != [dict size $port_names]} {
        error "port_clock: [llength $::port_clock_pins] clock pins for [dict size $port_names] port registers"
    }
}

# -----------------------------------------------------------------------------
# Delay
# -----------------------------------------------------------------------------
# Buffers go one at a time between the port hub and the split, beside the
# hub, until the port registers' mean arrival reaches the other registers'
# mean, or would pass it by more than half a buffer.
proc port_clock_delay {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    lassign [[$block findInst clk_port_hub] getLocation] hub_x hub_y
    set hub_net $::port_clock_hub
    set chain 0
    set last_short ""
    while {1} {
        estimate_parasitics -placement
        set_propagated_clock [all_clocks]
        sta::worst_slack_cmd max
        set ports  [tile_clock_mean $::port_clock_pins]
        set others [tile_clock_mean $::port_clock_other_pins]
        set short [expr {[lindex $others 0] - [lindex $ports 0]}]
        puts [format "Port delay %d: port registers mean %.1f (%.1f to %.1f), other registers mean %.1f, short %.1f ps" \
            $chain [lindex $ports 0] [lindex $ports 1] [lindex $ports 2] [lindex $others 0] $short]
        if {$chain > 0 && $short < 0 && -$short > ($last_short - $short) / 2} {
            # One too many: the last buffer comes out again
            set last    [$block findInst clk_port_delay_$chain]
            set in_net  [[$last findITerm A] getNet]
            set out_net [[$last findITerm Y] getNet]
            set loads {}
            foreach iterm [$out_net getITerms] {
                if {![$iterm isOutputSignal]} { lappend loads $iterm }
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $out_net
            foreach iterm $loads {
                $iterm connect $in_net
            }
            incr chain -1
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set ports [tile_clock_mean $::port_clock_pins]
            puts [format "Port delay %d: port registers mean %.1f (%.1f to %.1f) ps" \
                $chain [lindex $ports 0] [lindex $ports 1] [lindex $ports 2]]
            break
        }
        if {$short <= 0 || $chain >= 12} break
        set last_short $short
        incr chain
        # The new buffer goes between the chain's end and the split's loads
        set feed [expr {$chain == 1 ? $hub_net : [$block findNet clk_port_delay_[expr {$chain - 1}]_net]}]
        set loads {}
        foreach iterm [$feed getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set inst [odb::dbInst_create $block $master clk_port_delay_$chain]
        set net  [odb::dbNet_create $block clk_port_delay_${chain}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        $inst setLocation $hub_x [expr {$hub_y + $chain * round(0.27 * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    puts "Port delay: $chain buffers"
}

# -----------------------------------------------------------------------------
# Trunk and H-tree
# -----------------------------------------------------------------------------
# Trunk from the band's west end to the hub, in three equal steps
set hub_x   [expr {([lindex $column_xs 3] + [lindex $column_xs 4]) / 2}]
set start_x [lindex [[$block findInst clk_trunk_buffer] getLocation] 0]
set net $trunk_root
foreach step {1 2} {
    set x [expr {round($start_x + ($hub_x - $start_x) * $step / 3.0)}]
    set net [tile_clock_buffer clk_tile_trunk_$step $trunk_master $x $band_middle $net]
}
set hub [tile_clock_buffer clk_tile_hub $trunk_master $hub_x $band_middle $net]

# Hub to the quarter points, with a repeater halfway
set segment_xs {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lappend segment_xs [expr {([lindex $column_xs [lindex $pair 0]] + [lindex $column_xs [lindex $pair 1]]) / 2}]
}
foreach side {west east} quarter [list [expr {([lindex $segment_xs 0] + [lindex $segment_xs 1]) / 2}] \
                                       [expr {([lindex $segment_xs 2] + [lindex $segment_xs 3]) / 2}]] \
                           segments {{0 1} {2 3}} {
    # The quarter point's net runs back over the repeater's span. On one
    # row the router put the two side by side on M6 in the west half only,
    # and their coupling made the west tiles 18 ps late (run top-signoff-7),
    # so the repeaters stand four rows lower.
    set x [expr {($hub_x + $quarter) / 2}]
    set net [tile_clock_buffer clk_tile_${side}_repeater $trunk_master $x \
        [expr {$band_middle - round(1.08 * $dbu)}] $hub]
    set quarter_net [tile_clock_buffer clk_tile_${side}_quarter $trunk_master $quarter $band_middle $net]
    foreach segment $segments {
        set segment_x [lindex $segment_xs $segment]
        set segment_net [tile_clock_buffer clk_tile_segment_$segment $trunk_master $segment_x $band_middle $quarter_net]
        # A leaf buffer beside each tile's clock pin, in the strip of rows
        # between the tile and the memories
        foreach column [list [expr {2 * $segment}] [expr {2 * $segment + 1}]] {
            set column_x [lindex $column_xs $column]
            foreach tile [dict get $columns $column_x] {
                set north [expr {[$tile getOrient] eq "MX"}]
                lassign [[$tile findITerm clk] getAvgXY] found pin_x pin_y
                set leaf_y [expr {$pin_y + ($north ? -1 : 1) * round(2.0 * $dbu)}]
                set leaf_net [tile_clock_buffer clk_tile_leaf_${column}_[expr {$north ? "north" : "south"}] \
                    $leaf_master $pin_x $leaf_y $segment_net]
                [$tile findITerm clk] connect $leaf_net
            }
        }
    }
}
# Port registers on mirror-image branches from a hub of their own, fed
# from the trunk ahead of the tiles' hub (procedures above)
port_clock_build [$block findNet clk_tile_trunk_2_net] $hub_x $band_middle

# Double spacing on the trunk and branch nets
# Coupling to a neighbour on the next track is seen by one branch and not
# its mirror image, so every net between buffers of the trunk, the H-tree
# and the port branches keeps a free track on each side. The short leaf
# nets at the tile pins and registers keep the default rule.
create_ndr -name clock_double_spacing_rule -spacing {*2}
set spaced 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match *leaf* $name] || [string match clk_port_delay_* $name] || [string match clk_register_delay_* $name]} continue
    if {$name eq "clk_trunk" || [string match clk_tile_*_net $name] || [string match clk_port_*_net $name]} {
        assign_ndr -ndr clock_double_spacing_rule -net $name
        incr spaced
    }
}
puts "Clock nets with double spacing: $spaced"

foreach inst [$block getInsts] {
    if {[string match clk_tile_* [$inst getName]] || [string match clk_port_* [$inst getName]]} {
        puts [format "  %-28s %-24s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Midway between early and late arrival of the rising edge, in ps, at the
# slow corner alone: the flow loads both, and a path's tag names its corner.
proc tile_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set found ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {\(clock (prop|ideal)\)} $tag] || [lsearch -exact $tag slow] < 0} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
                set found $time
            }
        }
        $paths finish
        if {$found eq ""} { return "" }
        lappend times $found
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc tile_clock_mean {pins} {
    set sum 0.0
    set count 0
    set low 1e18
    set high -1e18
    foreach pin $pins {
        set time [tile_clock_arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    if {$count == 0} {
        error "tile_clock: no clock arrival on [llength $pins] pins"
    }
    return [list [expr {$sum / $count}] $low $high $count]
}

# The tile's own latency from its slow view's clock tree paths (rise)
proc tile_clock_internal {} {
    set file $::env(TOP_TILE_SLOW_LIB)
    set channel [open $file]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        # The dot stands for the table's opening brace
        set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text all time]} {
            error "tile_clock: no $kind in $file"
        }
        lappend times $time
    }
    return $times
}

lassign [tile_clock_internal] internal_min internal_max
# The target falls short of the routed tiles by 34.3 ps at SS: in run
# top-signoff-8 it was 476.9 ps on placement wires, while the routed tiles'
# registers came to 442.6 ps in flat timing and the top's registers to
# 484.1 ps, close to their 485.6 ps here. The H-tree's long double-spaced
# wires are faster once routed than their estimate, so the target is taken
# down by that measured amount.
set routed_offset 34.3
set internal [expr {($internal_min + $internal_max) / 2.0 - $routed_offset}]

set ::tile_clock_tile_pins     [get_pins -of_objects [get_cells -filter "ref_name == tva_tile"] -filter "name == clk"]
# The port registers have their own branches, delayed below
set ::tile_clock_register_pins $::port_clock_other_pins

proc tile_clock_measure {} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    return [list [tile_clock_mean $::tile_clock_tile_pins] [tile_clock_mean $::tile_clock_register_pins]]
}

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------
# Buffers go one at a time between clk_trunk and the register tree's roots,
# beside the trunk buffer, until the top's registers reach the target or
# would pass it by more than half a buffer.
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
lassign [[$block findInst clk_trunk_buffer] getLocation] chain_x chain_y
set chain 0
set last_short ""
while {1} {
    lassign [tile_clock_measure] tiles_now registers_now
    set target [expr {[lindex $tiles_now 0] + $internal}]
    set short  [expr {$target - [lindex $registers_now 0]}]
    puts [format "Register tree delay %d: tile pins mean %.1f (%.1f to %.1f), registers mean %.1f (%.1f to %.1f), target %.1f, short %.1f ps" \
        $chain [lindex $tiles_now 0] [lindex $tiles_now 1] [lindex $tiles_now 2] \
        [lindex $registers_now 0] [lindex $registers_now 1] [lindex $registers_now 2] $target $short]
    if {$chain > 0 && $short < 0 && -$short > ($last_short - $short) / 2} {
        # One too many: the last buffer comes out again
        set last    [$block findInst clk_register_delay_$chain]
        set in_net  [[$last findITerm A] getNet]
        set out_net [[$last findITerm Y] getNet]
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $out_net
        foreach iterm $loads {
            $iterm connect $in_net
        }
        incr chain -1
        lassign [tile_clock_measure] tiles_now registers_now
        puts [format "Register tree delay %d: registers mean %.1f, target %.1f ps" $chain [lindex $registers_now 0] $target]
        break
    }
    if {$short <= 0 || $chain >= 12} break
    set last_short $short
    incr chain
    # The new buffer goes between the chain's end and the roots
    set inst [odb::dbInst_create $block $chain_master clk_register_delay_$chain]
    set net  [odb::dbNet_create $block clk_register_delay_${chain}_net]
    $net setSigType CLOCK
    set feed [expr {$chain == 1 ? $trunk_root : [$block findNet clk_register_delay_[expr {$chain - 1}]_net]}]
    foreach iterm $register_roots {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $chain_x [expr {$chain_y + $chain * round(0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
}
puts "Register tree delay: $chain buffers"

# The port branches meet the registers that the delay chain has just set
port_clock_delay
