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
set lib $views/tva_tile_$corner_name.lib
write_timing_model -library_name tva_tile_$corner_name $lib

# The model's checks are written for sharp edges: the tile was closed with
# a BUFx4 on each input port. The model carries no slew limit at its inputs,
# so the top's repair before routing did not see the 480 ps edges that the
# node registers gave four tiles each after routing (run top-eco-17). The
# top's copy of the model gives each input but clk a limit of 110 ps, so
# that the flow buffers those nets when it places the top. Global route
# read tile pins up to 38 ps optimistic against extraction (run top-eco-16),
# and the ECO's structure pass buffers what is still over 100 ps.
set tile_input_slew_limit 110.0
set stream [open $lib]
set text [read $stream]
close $stream
set out {}
set pin ""
set limited 0
foreach line [split $text \n] {
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
    lappend out $line
    if {[string trim $line] eq "direction : input;" && $pin ne "clk"} {
        lappend out "      max_transition : $tile_input_slew_limit;"
        incr limited
    }
}
set stream [open $lib w]
puts -nonewline $stream [join $out \n]
close $stream
if {$limited < 100} {
    error "views.tcl: slew limit set on $limited input pins only"
}
puts "Slew limit of $tile_input_slew_limit ps on $limited input pins and buses"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tva_tile.lef
}
