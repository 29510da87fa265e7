# =============================================================================
# floorplan.tcl
# Tiles, memories, rows and pins of the top
# =============================================================================

# Runs as FOOTPRINT_TCL, right after the die and rows exist. Every macro and
# every pin is placed here, so the stock macro and pin placers have nothing
# left to do.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Instance names without the escapes of the Verilog reader
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Instances of one master whose names match a pattern, by name
proc find_macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [plain_name $inst]]} continue
        lappend found [list [plain_name $inst] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc find_one {master_name pattern} {
    set found [find_macros_of $master_name $pattern]
    if {[llength $found] != 1} {
        error "Found [llength $found] instances of $master_name named like $pattern, not one"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation
}

# A memory turned by 90 degrees would have its fins and gates across those
# of the standard cells, which the process cannot make.
proc place_memory {inst x y orientation} {
    if {$orientation ni {R0 MX MY R180}} {
        error "[plain_name $inst]: orientation $orientation is not allowed for a memory"
    }
    place_at $inst $x $y $orientation
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster tva_tile]
if {$tile_master eq "NULL"} {
    error "No LEF for tva_tile"
}
set top [::top_geometry::compute [to_um [$tile_master getWidth]] [to_um [$tile_master getHeight]]]
dict with top {}

set die [$block getDieArea]
if {abs([to_um [$die xMax]] - $die_width) > 0.001 || abs([to_um [$die yMax]] - $die_height) > 0.001} {
    error "Die [to_um [$die xMax]] x [to_um [$die yMax]] does not match the tile outline: rerun config.mk"
}
if {$channel > $::top_geometry::channel_max} {
    error [format "Channel of %.3f um is over %.1f um" $channel $::top_geometry::channel_max]
}

# Segment node n sits in the channel between tile columns 2n and 2n + 1, and
# the hub in the channel between columns 3 and 4, at the middle of the die.
proc column_x {column} {
    upvar top top
    return [expr {[dict get $top tile_x0] + $column * [dict get $top pitch]}]
}
set node_x {}
foreach node {0 1 2 3} {
    lappend node_x [expr {[column_x [expr {2 * $node + 1}]] - $channel / 2.0}]
}
set hub_x [expr {[column_x 4] - $channel / 2.0}]

puts [format "Die %.3f x %.3f um, band %.3f to %.3f um, tile pitch %.3f um, channel %.3f um" \
    $die_width $die_height $band_y0 $band_y1 $pitch $channel]

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Tile j of segment node n lies in column 2n + (j mod 2). Positions 0 and 1
# form the north row, mirrored so that their pins face down onto the band,
# and positions 2 and 3 the south row in R0 with their pins up.
set tiles [find_macros_of tva_tile {g_segment\[\d+\]\.g_tile\[\d+\]}]
if {[llength $tiles] != 16} {
    error "Found [llength $tiles] tiles, not 16"
}

foreach inst $tiles {
    regexp {g_segment\[(\d+)\]\.g_tile\[(\d+)\]} [plain_name $inst] -> node position
    set x [column_x [expr {2 * $node + $position % 2}]]
    if {$position < 2} {
        place_at $inst $x $band_y1 MX
    } else {
        place_at $inst $x [expr {$band_y0 - $tile_height}] R0
    }
}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# Every memory has its pins on its left edge in R0. Those west of the hub are
# mirrored (MY) so that their pins face east, toward the hub, and those east
# of it stay in R0 with their pins facing west. A gap of pin_gap in front of
# each pin edge is left for the pin escapes and has no rows.
set pin_gap   3.456
set hub_clear 12.096
set grid_mem  0.432

proc memory_y {inst} {
    upvar band_y0 band_y0 band_y1 band_y1
    set height [to_um [[$inst getMaster] getHeight]]
    set y [expr {($band_y0 + $band_y1 - $height) / 2.0}]
    return [expr {round($y / $::top_geometry::grid_y) * $::top_geometry::grid_y}]
}

proc snap_mem {x} {
    upvar grid_mem grid_mem
    return [expr {round($x / $grid_mem) * $grid_mem}]
}

# Track buffers, between segment nodes 0 and 1
# With gaps of pin_gap alone, the read multiplexer's first gates had no row
# in front of their memory and were legalized 40 um west of the cluster,
# and their nets then crossed all four memories on M6 (run top-route-1).
# Each gap therefore holds rows for the gates that take the read data. The
# cluster ends track_clear west of segment node 1, because from there to the
# hub about 900 nets cross the band, more than M6 over a memory and its two
# 4 um strips can carry.
set track_gap   14.04
set track_clear 30.96
set track_buffers [find_macros_of fakeram_256x64 {g_track_buffer\[\d+\]}]
if {[llength $track_buffers] != 4} {
    error "Found [llength $track_buffers] track buffer macros, not 4"
}
set width [to_um [[[lindex $track_buffers 0] getMaster] getWidth]]
set span  [expr {4 * $width + 3 * $track_gap}]
set x     [snap_mem [expr {[lindex $node_x 1] - $track_clear - $span}]]
foreach inst $track_buffers {
    place_memory $inst $x [memory_y $inst] MY
    set x [snap_mem [expr {$x + $width + $track_gap}]]
}

# Seed memory, just west of the hub
set seed [find_one fakeram7_128x64 {seed}]
set width [to_um [[$seed getMaster] getWidth]]
place_memory $seed [snap_mem [expr {$hub_x - $hub_clear - $width}]] [memory_y $seed] MY

# Result memories, vertex memory and streamer at the east end, in that
# order from the hub. The streamer reads both kinds and holds the result
# output register, which res_ready enables with 398 ps inside the block, so
# it gets the last stretch of the band before the result pins. Placed next
# to the hub, the memories drew that register 80 to 200 um from the pins.
set streamer_width 20.0
set core_x1 [expr {$die_width - $core_margin}]

set vertex [find_one fakeram7_128x64 {vertex}]
set width  [to_um [[$vertex getMaster] getWidth]]
set x      [snap_mem [expr {$core_x1 - $streamer_width - $width}]]
place_memory $vertex $x [memory_y $vertex] R0

set results [find_macros_of fakeram7_256x32 {g_result_memory\[\d+\]}]
if {[llength $results] != 2} {
    error "Found [llength $results] result memories, not 2"
}
set width [to_um [[[lindex $results 0] getMaster] getWidth]]
foreach inst [lreverse $results] {
    set x [snap_mem [expr {$x - $pin_gap - $width}]]
    place_memory $inst $x [memory_y $inst] R0
}

foreach inst [concat $tiles $track_buffers $seed $vertex $results] {
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# Standard cells live in the band alone. Rows over the tiles, the channels and
# the margins would be cut into short pieces without taps.
set band_bottom [expr {round($band_y0 * $dbu)}]
set band_top    [expr {round($band_y1 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
        odb::dbRow_destroy $row
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc place_side {names layer side center step} {
    set box   [[ord::get_db_block] getDieArea]
    set start [expr {$center - $step * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $step}]
        switch $side {
            west  { set location [list 0 $offset];                    set size {0.256 0.024} }
            east  { set location [list [to_um [$box xMax]] $offset];  set size {0.256 0.024} }
            south { set location [list $offset 0];                    set size {0.032 0.256} }
            north { set location [list $offset [to_um [$box yMax]]];  set size {0.032 0.256} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Track and result streams across the band ends, scan enable with the
# tracks. rst_n enters beside res_ready, because it gates the result output
# register in the same cycle: from the west edge that path crossed the die
# and missed by 216 ps after the clock tree.
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set west_pins [concat scan_en trk_valid trk_ready trk_last [bus trk_type 2] [bus trk_data 64]]
set east_pins [concat rst_n res_valid res_ready res_last [bus res_type 2] [bus res_data 64]]
place_side $west_pins M4 west $band_middle 0.48
place_side $east_pins M4 east $band_middle 0.48

# The chip's clock spine taps this block at its south-west corner.
place_pin -pin_name clk -layer M4 -location {0 2.16} -pin_size {0.256 0.024} \
    -force_to_die_boundary

# Each tile chain's port lies on the die edge straight over the tile pin, so
# that its wire crosses the tile on M7. The top's own chains start and end
# over the middle of a column, between the tile's scan pins.
foreach inst $tiles {
    regexp {g_segment\[(\d+)\]\.g_tile\[(\d+)\]} [plain_name $inst] -> node position
    set tile  [expr {4 * $node + $position}]
    set side  [expr {$position < 2 ? "north" : "south"}]
    set first [expr {16 + 8 * $tile}]
    foreach direction {in out} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set box [[$inst findITerm "scan_$direction\[$bit\]"] getBBox]
            set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            place_side [list "scan_$direction\[[expr {$first + $bit}]\]"] M7 $side $x 0
        }
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    set side   [expr {$chain < 8 ? "north" : "south"}]
    set middle [expr {[column_x [expr {$chain % 8}]] + $tile_width / 2.0}]
    place_side [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M7 $side $middle 1.28
}

puts "Placed [llength $tiles] tiles, 8 memories and [llength [$block getBTerms]] pins"
