# =============================================================================
# geometry.tcl
# Die, band and tile grid of the top
# =============================================================================

# ORFS sources its hooks inside a procedure, so the sizes live in a
# namespace of their own rather than in globals.
namespace eval ::top_geometry {

    # Origins of tiles and memories sit on common multiples of the site width
    # (0.054), the M3, M5 and M7 pitches and the row height with the M4
    # pitch, so that macro pins land on the top's own tracks.
    variable grid_x      1.728
    variable grid_y      2.16
    variable row_height  0.27

    # Targets
    variable edge_margin 5.0
    variable channel_min 8.0
    variable channel_max 10.0
    variable band_height 60.48
    variable core_margin 1.08

    proc snap_up {value grid} {
        return [expr {ceil($value / $grid - 1e-6) * $grid}]
    }

    # Everything else follows from the tile outline.
    proc compute {tile_width tile_height} {
        variable grid_x
        variable grid_y
        variable edge_margin
        variable channel_min
        variable band_height
        variable core_margin

        set pitch      [snap_up [expr {$tile_width + $channel_min}] $grid_x]
        set tile_x0    [snap_up $edge_margin $grid_x]
        set die_width  [snap_up [expr {$tile_x0 + 7 * $pitch + $tile_width + $edge_margin}] $grid_x]
        set band_y0    [snap_up [expr {$edge_margin + $tile_height}] $grid_y]
        set band_y1    [expr {$band_y0 + $band_height}]
        set die_height [snap_up [expr {$band_y1 + $tile_height + $edge_margin}] $grid_y]

        return [dict create \
            tile_width  $tile_width  tile_height $tile_height \
            pitch       $pitch       channel     [expr {$pitch - $tile_width}] \
            tile_x0     $tile_x0 \
            band_y0     $band_y0     band_y1     $band_y1 \
            die_width   $die_width   die_height  $die_height \
            core_margin $core_margin]
    }

    # Outline of a macro in a LEF file
    proc lef_size {path macro} {
        set file [open $path]
        set text [read $file]
        close $file
        set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)"
        if {![regexp $pattern $text -> width height]} {
            error "$path has no SIZE for $macro"
        }
        return [list $width $height]
    }
}

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
# tclsh geometry.tcl TILE_LEF die|core prints the area for config.mk.
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    lassign $::argv lef which
    set top [::top_geometry::compute {*}[::top_geometry::lef_size $lef tva_tile]]
    set width  [dict get $top die_width]
    set height [dict get $top die_height]
    set margin [dict get $top core_margin]
    if {$which eq "die"} {
        puts [format "0 0 %.3f %.3f" $width $height]
    } else {
        puts [format "%.3f %.3f %.3f %.3f" $margin $margin \
            [expr {$width - $margin}] [expr {$height - $margin}]]
    }
}
