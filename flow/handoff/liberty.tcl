# =============================================================================
# liberty.tcl
# Liberty view of one level at one corner
# =============================================================================

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow delays.
source flow/handoff/load.tcl
set work $::env(HANDOFF_WORK)
set name ${level}_[string tolower $corner]

# write_timing_model counts an input's driving cell into every arc of the
# model, the clock port's too, so the model is written from a copy of the
# SDC without it.
set lines {}
foreach line [split [read_text $::env(HANDOFF_SDC)] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { lappend lines $line }
}
set copy $work/${name}_views.sdc
set stream [open $copy w]
puts $stream [join $lines \n]
close $stream

# The SDC's reference pin follows the arrivals it sees, so the parasitics
# are in place before it is read, and read again afterwards for its loads.
# The clock is propagated, so each arc carries the block's own insertion
# delay.
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# write_timing_model sets the SDC's derates and output loads aside while it
# builds the model, so the view is nominal: the user of the view applies the
# on-chip variation derates, as to any other cell. The top's check arcs are
# the exception, and get the block's own derates further down.
write_timing_model -library_name $name $work/$name.lib

# -----------------------------------------------------------------------------
# Arcs of every port
# -----------------------------------------------------------------------------
set text [read_text $work/$name.lib]
set types {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {timing_type : (\w+);} $line -> type]} { dict lappend types $pin $type }
}

proc lacks {types pin wanted} {
    set found [expr {[dict exists $types $pin] ? [dict get $types $pin] : {}}]
    lmap type $wanted { if {$type in $found} continue; set type }
}

set missing {}
foreach port [get_ports *] {
    set pin [get_full_name $port]
    switch [get_property $port direction] {
        input  { set wanted [expr {$pin eq "clk" ? {min_clock_tree_path max_clock_tree_path} : {setup_rising hold_rising}}] }
        output { set wanted rising_edge }
        default continue
    }
    foreach type [lacks $types $pin $wanted] { lappend missing "$pin $type" }
}
if {[llength $missing]} {
    puts "Liberty $name lacks [llength $missing] arcs: [lrange $missing 0 9]"
    exit 1
}
puts "Liberty $name: setup, hold and clock-to-output arcs at every port, insertion delay at clk"

# res_ready enables the result output register directly, so its setup arc
# must come from that path.
if {$level eq "tva"} {
    set path [lindex [find_timing_paths -from [get_ports res_ready] -path_delay max] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match u_streamer.res_* $endpoint]} {
        puts "Liberty $name: the worst path from res_ready ends at $endpoint, not at a result register"
        exit 1
    }
    puts "Liberty $name: res_ready arcs from the path to $endpoint"
}

# -----------------------------------------------------------------------------
# Arcs of the top from its flat timing
# -----------------------------------------------------------------------------
# The model above times the top through the tiles' views, from an ideal
# clock edge and ideal input edges, and keeps only each output's latest
# path, which left its ports 10 to 48 ps off flat timing. Its arcs are set
# from the flat reading of both levels at the same corner, in a session of
# its own (characterize.tcl), less the delay that the chip's timer gives
# the specification's driving cells into the view's pins (drivers.tcl), by
# liberty_arcs.py. The tile's views stay as write_timing_model gives them.
proc run_step {log args} {
    if {[catch {exec {*}$args > $log 2>@1} message]} {
        puts "Liberty: step failed ($message), end of $log:"
        set lines [split [string trim [read_text $log]] \n]
        puts [join [lrange $lines end-9 end] \n]
        exit 1
    }
    set lines [split [string trim [read_text $log]] \n]
    puts [lindex $lines end]
}

if {$level eq "tva"} {
    # The chip derates the view's delay arcs by the constraints' cell delay
    # derates, so the clock-to-output arcs are written nominal at them.
    set derates {}
    foreach line [split [read_text $copy] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$} $line -> side factor]} {
            dict set derates $side $factor
        }
    }
    if {![dict exists $derates early] || ![dict exists $derates late]} {
        puts "Liberty $name: no global cell delay derates in $copy"
        exit 1
    }

    set lower [string tolower $corner]
    set ports   $work/${name}_ports.tsv
    set drivers $work/${name}_drivers.tsv
    set wrapper $work/${name}_wrapper.v
    file delete $ports $drivers $wrapper
    run_step $work/${name}_characterize.log env \
        CHARACTERIZE_CORNER=$corner \
        CHARACTERIZE_TOP_NETLIST=$::env(HANDOFF_OUT)/tva.v \
        CHARACTERIZE_TILE_NETLIST=$::env(HANDOFF_OUT)/tva_tile.v \
        CHARACTERIZE_TOP_SPEF=$::env(HANDOFF_SPEF) \
        CHARACTERIZE_TILE_SPEF=$::env(HANDOFF_OUT)/tva_tile_$lower.spef \
        CHARACTERIZE_WORK=$work/characterize_$lower \
        CHARACTERIZE_TABLE=$ports CHARACTERIZE_WRAPPER=$wrapper \
        sta -no_splash -threads 4 -exit flow/handoff/characterize.tcl
    run_step $work/${name}_drivers.log env \
        DRIVERS_CORNER=$corner DRIVERS_LIB=$work/$name.lib DRIVERS_WRAPPER=$wrapper \
        DRIVERS_SDC=$::env(HANDOFF_SDC) DRIVERS_TABLE=$drivers \
        sta -no_splash -threads 4 -exit flow/handoff/drivers.tcl
    run_step $work/${name}_arcs.log python3 flow/handoff/liberty_arcs.py \
        $work/$name.lib $ports $drivers $work/${name}_flat.lib \
        --late [dict get $derates late] --early [dict get $derates early] \
        --report $work/${name}_arcs.tsv
    set text [read_text $work/${name}_flat.lib]
}

write_with_header $::env(HANDOFF_OUT)/$name.lib $text \
    "/* $name.lib: written by make handoff (flow/handoff/liberty.tcl) */"
