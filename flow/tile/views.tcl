# =============================================================================
# views.tcl
# Abstract LEF and Liberty of the routed tile
# =============================================================================

# One session per corner (VIEW_CORNER is SS, TT or FF): with several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
source flow/common/liberty.tcl
set corner $::env(VIEW_CORNER)
set views  $::env(TILE_VIEWS)
read_corner_libraries $corner $::env(ASAP7_USE_VT)

read_db $::env(TILE_FINAL)
set spef [file rootname $::env(TILE_FINAL)].spef
read_spef $spef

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

# The clock is propagated, so each arc of the model carries the tile's own
# insertion delay. The SPEF is read again for the SDC's output loads.
set ::clock_tree_built 1
read_sdc $views/tva_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set corner_name [string tolower $corner]
write_timing_model -library_name tva_tile_$corner_name $views/tva_tile_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tva_tile.lef
}
