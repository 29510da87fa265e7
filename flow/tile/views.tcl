# =============================================================================
# views.tcl
# Abstract LEF and Liberty of the placed tile
# =============================================================================

# One session per corner (VIEW_CORNER is SS, TT or FF): with several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
source flow/common/liberty.tcl
set corner $::env(VIEW_CORNER)
set views  $::env(TILE_VIEWS)
read_corner_libraries $corner $::env(ASAP7_USE_VT)

read_db $::env(TILE_PLACED)

# write_timing_model counts an input's driving cell into every arc of the
# model, so the views are written from a copy of the SDC without it.
set source [open flow/tile/tva_tile_func.sdc]
set copy   [open $views/tva_tile_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $views/tva_tile_views.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set corner_name [string tolower $corner]
write_timing_model -library_name tva_tile_$corner_name $views/tva_tile_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tva_tile.lef
}
