# =============================================================================
# blockages.tcl
# Placement blockages of the band
# =============================================================================

# Runs as POST_TAPCELL_TCL. The macro placer's fit check counts hard
# blockages against the cells even when every macro is fixed (MPL-0065), so
# they are made after it.
set block [ord::get_db_block]

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# -----------------------------------------------------------------------------
# Band
# -----------------------------------------------------------------------------
# The band lies between the south tile row's top edge and the north row's
# bottom edge.
set die [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set band_y0 0.0
set band_y1 $die_height
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "tva_tile"} {
        if {[$inst getOrient] eq "MX"} {
            set band_y1 [expr {min($band_y1, [to_um [$box yMin]])}]
        } else {
            set band_y0 [expr {max($band_y0, [to_um [$box yMax]])}]
        }
    } elseif {[string match fakeram* $master]} {
        lappend memories $inst
    }
}

# -----------------------------------------------------------------------------
# Areas without rows
# -----------------------------------------------------------------------------
# The global placer does not look at rows. Left alone it put port buffers
# over the tiles and logic over the memory clusters, which the legalizer could
# not pull back into rows (DPL-0036), so every area without rows is blocked:
# outside the band, and each memory with the halo that tapcell cut around it.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

create_blockage -region [list 0 0 $die_width $band_y0]
create_blockage -region [list 0 $band_y1 $die_width $die_height]

foreach inst $memories {
    set box [$inst getBBox]
    set x0 [expr {[to_um [$box xMin]] - $halo_x}]
    set x1 [expr {[to_um [$box xMax]] + $halo_x}]
    set y0 [expr {max($band_y0, [to_um [$box yMin]] - $halo_y)}]
    set y1 [expr {min($band_y1, [to_um [$box yMax]] + $halo_y)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Pin faces
# -----------------------------------------------------------------------------
# The first rows in front of a tile edge (208 pins in 57 um) or a memory pin
# edge (up to 141 pins in 42 um) take buffers only, so that the pin vias and
# the wires turning along the band find room. The legalizer reads a partial
# blockage as a full one, so these are soft.
set pin_face 4.0

create_blockage -region [list 0 $band_y0 $die_width [expr {$band_y0 + $pin_face}]] -soft
create_blockage -region [list 0 [expr {$band_y1 - $pin_face}] $die_width $band_y1] -soft

foreach inst $memories {
    set box [$inst getBBox]
    set y0 [to_um [$box yMin]]
    set y1 [to_um [$box yMax]]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [expr {[to_um [$box xMax]] + $halo_x}]
        set x1 [expr {$x0 + $pin_face}]
    } else {
        set x1 [expr {[to_um [$box xMin]] - $halo_x}]
        set x0 [expr {$x1 - $pin_face}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

puts [format "Blockages for a band from %.3f to %.3f um and %d memories" \
    $band_y0 $band_y1 [llength $memories]]

