# =============================================================================
# report_final.tcl
# Routed tile timing and clock tree at one corner
# =============================================================================

# One session for each corner (REPORT_CORNER is SS or FF), on the extracted
# parasitics, as sign-off reads them.
source flow/common/liberty.tcl
set corner $::env(REPORT_CORNER)
read_corner_libraries $corner $::env(ASAP7_USE_VT)

read_db $::env(TILE_FINAL)
set spef [file rootname $::env(TILE_FINAL)].spef
read_spef $spef

set ::clock_tree_built 1
read_sdc flow/tile/tva_tile_func.sdc
set_propagated_clock [all_clocks]

# The SDC's loads came after the first annotation
read_spef $spef

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
puts "Corner $corner"
report_units
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set cells 0
set area  0.0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "Cells %d, area %.1f um2, SLVT %d (%.1f%%)" \
    $cells [expr {$area / $dbu / $dbu}] $slvt [expr {100.0 * $slvt / $cells}]]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
