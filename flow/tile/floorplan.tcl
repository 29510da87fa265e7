# =============================================================================
# floorplan.tcl
# Tile outline from the synthesized cell area
# =============================================================================

# Runs as PRE_FLOORPLAN_TCL. It sets DIE_AREA and CORE_AREA, which the stock
# floorplan step then hands to initialize_floorplan.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Synthesized cell area
# -----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set utilization $::env(TILE_UTILIZATION)
set aspect      $::env(TILE_ASPECT)
set margin      $::env(TILE_MARGIN)

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die, not the core, has the aspect ratio, so solve
# (W - 2m) (aspect W - 2m) = cell area / utilization for the die width W.
set core_area [expr {$cell_area / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_width  [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Synthesized cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
puts [format "Utilization %.2f%%, die aspect %.4f" \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]
