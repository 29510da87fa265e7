# =============================================================================
# segment_place.tcl
# Segment nodes and hub moved to their places in the band
# =============================================================================

# Runs as POST_GLOBAL_PLACE_TCL. The global placer draws the outer nodes
# about 90 um toward the hub and the hub 60 um toward the east memories, and
# fences make it fail (GPL-0301, GPL-0304). Each group's cells are therefore
# moved as one piece after global placement, and the detailed placer
# legalizes them there.
source [file join [file dirname [info script]] geometry.tcl]

namespace eval ::segment_place {}

# Flip-flops, clock gates and macros end a cone.
proc ::segment_place::is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    return [regexp {^(SDF|DFF|ICG)} [$master getName]]
}

proc ::segment_place::group_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_segment\[(\d+)\]\.} $name -> node]} {
        return $node
    }
    if {[string match u_hub.* $name]} {
        return hub
    }
    return rest
}

# Ids of the cells in the fan-in cone of nets
proc ::segment_place::fanin_cells {nets} {
    set seen [dict create]
    set frontier $nets
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[is_boundary $inst] || [dict exists $seen [$inst getId]]} continue
            dict set seen [$inst getId] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $seen
}

# -----------------------------------------------------------------------------
# Cells of each group
# -----------------------------------------------------------------------------
# A group owns its named registers and clock gates, and every logic cell whose
# fan-out reaches only those and, for a node, the inputs of its four tiles.
set groups {0 1 2 3 hub}
set block  [ord::get_db_block]
set starts [dict create rest {}]
set named  [dict create]
foreach group $groups {
    dict set starts $group {}
    dict set named  $group {}
}

foreach inst [$block getInsts] {
    if {![::segment_place::is_boundary $inst]} continue
    set group [::segment_place::group_of $inst]
    if {$group ne "rest" && [[$inst getMaster] getType] eq "CORE"} {
        dict lappend named $group $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend starts $group [$iterm getNet]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        dict lappend starts rest [$bterm getNet]
    }
}

set reached [dict create]
foreach group [concat $groups rest] {
    dict for {id inst} [::segment_place::fanin_cells [dict get $starts $group]] {
        dict lappend reached $id $group
    }
}
set cells [dict create]
dict for {id owners} $reached {
    set owner [lsort -unique $owners]
    if {[llength $owner] == 1 && $owner ne "rest"} {
        dict lappend cells $owner [odb::dbInst_getInst $block $id]
    }
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Node n centres on the channel between its columns 2n and 2n + 1, and the
# hub on the channel between columns 3 and 4, at the middle of the die.
set dbu  [$block getDefUnits]
set top  [::top_geometry::compute \
    {*}[lmap size {getWidth getHeight} {expr {double([[[ord::get_db] findMaster tva_tile] $size]) / $dbu}}]]

proc ::segment_place::channel_x {column} {
    upvar top top dbu dbu
    return [expr {([dict get $top tile_x0] + $column * [dict get $top pitch] \
                   - [dict get $top channel] / 2.0) * $dbu}]
}

set targets [dict create hub [::segment_place::channel_x 4]]
foreach node {0 1 2 3} {
    dict set targets $node [::segment_place::channel_x [expr {2 * $node + 1}]]
}

# -----------------------------------------------------------------------------
# Move
# -----------------------------------------------------------------------------
# Each group is shifted as one piece, which keeps the shape that the placer
# gave it, until its registers' mean x is on the target. Cells that would
# leave the core stop at its edge, so the shift is found again after that.
set core [$block getCoreArea]
set low  [$core xMin]
set high [$core xMax]

proc ::segment_place::moved_x {x width shift low high} {
    return [expr {min(max($x + $shift, $low), $high - $width)}]
}

foreach group $groups {
    set registers [dict get $named $group]
    set logic     [expr {[dict exists $cells $group] ? [dict get $cells $group] : {}}]
    set target    [dict get $targets $group]

    set shift 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set sum 0.0
        foreach inst $registers {
            set sum [expr {$sum + [::segment_place::moved_x [lindex [$inst getLocation] 0] \
                [[$inst getMaster] getWidth] $shift $low $high]}]
        }
        set shift [expr {$shift + round($target - $sum / [llength $registers])}]
    }

    foreach inst [concat $registers $logic] {
        lassign [$inst getLocation] x y
        $inst setLocation [::segment_place::moved_x $x [[$inst getMaster] getWidth] $shift $low $high] $y
    }
    puts [format "Group %s: %d registers and %d logic cells moved by %.1f um to %.1f um" \
        $group [llength $registers] [llength $logic] [expr {double($shift) / $dbu}] [expr {$target / $dbu}]]
}
