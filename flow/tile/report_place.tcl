# =============================================================================
# report_place.tcl
# Placed tile timing at the slow corner
# =============================================================================

source flow/common/liberty.tcl
read_corner_libraries SS $::env(ASAP7_USE_VT)

read_db $::env(TILE_PLACED)
read_sdc flow/tile/tva_tile_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
report_units
report_design_area
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set cells 0
set flops 0
set gates 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    incr cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_SL $name]} { incr slvt }
}
puts [format "Cells %d, flops %d, clock gates %d, SLVT %d (%.1f%%)" \
    $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
