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

# Clock port slew under the SDC's driving cell
# write_timing_model takes the clock port's slew as one value, and without
# a driving cell that slew is zero, so every arc of the top's view missed
# its clock tree's response to the slew at clk (outputs about 9 ps early at
# SS, run top-signoff-8). A session of its own reads the full SDC and
# writes that slew, which the view's session then sets on clk alone. The
# tile's view keeps the ideal edge, since the top's H-tree drives its clk
# and the tile pin margins were measured on views written so.
if {[info exists ::env(HANDOFF_CLOCK_SLEW)]} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    set port [get_ports clk]
    set stream [open $::env(HANDOFF_CLOCK_SLEW) w]
    foreach side {max min} {
        foreach edge {rise fall} {
            set slew [get_property $port slew_${side}_$edge]
            if {![string is double -strict $slew] || $slew <= 0} {
                puts "Liberty: clock port slew $side $edge is '$slew'"
                exit 1
            }
            puts $stream "$side $edge $slew"
        }
    }
    close $stream
    exit
}

# The SDC's reference pin follows the arrivals it sees, so the parasitics
# are in place before it is read, and read again afterwards for its loads.
# The clock is propagated, so each arc carries the block's own insertion
# delay.
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

if {$level eq "tva"} {
    set slews $work/${name}_clock_slew.txt
    file delete $slews
    exec env HANDOFF_CLOCK_SLEW=$slews openroad -no_init -no_splash -threads 4 -exit \
        [info script] >@ stdout 2>@ stderr
    set count 0
    foreach line [split [string trim [read_text $slews]] \n] {
        lassign $line side edge slew
        set_input_transition -$side -$edge $slew [get_ports clk]
        puts [format "Liberty %s: clk %s %s slew %.2f ps" $name $side $edge $slew]
        incr count
    }
    if {$count != 4} {
        puts "Liberty $name: $count clock slews read from $slews"
        exit 1
    }
}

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
# Derates in the check arcs of the top
# -----------------------------------------------------------------------------
# The user's cell delay derates reach the view's delay arcs (clock to output,
# clock tree path) but never its setup and hold arcs, which fold in the
# block's own data and clock paths. Each input's setup and hold arcs of the
# top therefore carry the slack its own derates take, as a constant on every
# value. The tile's views stay nominal.
proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc worst_slack {port side} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $side path from [get_full_name $port]" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Adds each pin's offset to every value of its setup_rising and hold_rising
# constraint tables, and fails on any table it cannot read.
proc offset_checks {text offsets} {
    set found {}
    set lines {}
    set pin ""
    set depth 0
    set timing_depth -1
    set type ""
    set table ""
    set in_values 0
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> word]} {
            set pin $word
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set timing_depth $depth
            set type ""
        } elseif {$timing_depth >= 0 && [regexp {timing_type\s*:\s*(\w+)\s*;} $line -> word]} {
            set type $word
        } elseif {$type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint\s*\(} $line -> table]} {
            if {![dict exists $offsets $pin $type]} { error "line $number: $pin has a $type arc but no offset" }
        } elseif {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
            set in_values 1
        }

        if {$in_values} {
            set pieces [split $line \"]
            if {[llength $pieces] % 2 == 0} { error "line $number: unbalanced quotes in $pin $type values" }
            for {set index 1} {$index < [llength $pieces]} {incr index 2} {
                set numbers {}
                foreach value [split [lindex $pieces $index] ,] {
                    set value [string trim $value]
                    if {![string is double -strict $value]} {
                        error "line $number: '$value' in $pin $type ${table}_constraint is not a number"
                    }
                    lappend numbers [format %.5f [expr {$value + [dict get $offsets $pin $type]}]]
                }
                lset pieces $index [join $numbers ,]
            }
            set line [join $pieces \"]
            if {[regexp {\)\s*;\s*$} $line]} {
                dict incr found "$pin $type $table"
                set in_values 0
                set table ""
            }
        }
        lappend lines $line

        incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            if {$table ne ""} { error "line $number: $pin $type ${table}_constraint has no values" }
            set timing_depth -1
            set type ""
        }
    }
    if {$depth != 0} { error "unbalanced braces" }

    dict for {pin types} $offsets {
        foreach type [dict keys $types] {
            foreach table {rise fall} {
                if {![dict exists $found "$pin $type $table"]} { error "no ${table}_constraint of $pin $type" }
            }
        }
    }
    join $lines \n
}

if {$level eq "tva"} {
    # The SDC's port delays count from a reference pin, whose own derated
    # arrival must stay out of the offset, so each input is timed from a
    # plain zero delay instead.
    set inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] eq "clk"} continue
        set_input_delay 0 -clock clk $port
        lappend inputs $port
    }

    # Derated as in the SDC first, then nominal
    set slacks {}
    foreach state {derated nominal} {
        if {$state eq "nominal"} { unset_timing_derate }
        foreach port $inputs {
            foreach side {max min} {
                if {[catch {worst_slack $port $side} slack]} {
                    puts "Liberty $name: $slack"
                    exit 1
                }
                dict set slacks [get_full_name $port] $state $side $slack
            }
        }
    }

    # Setup and hold slack lost to the derates, added to the requirement
    set offsets {}
    set stream [open $work/${name}_offsets.tsv w]
    puts $stream "port\tsetup_ps\thold_ps"
    dict for {pin states} $slacks {
        set setup [expr {[dict get $states nominal max] - [dict get $states derated max]}]
        set hold  [expr {[dict get $states nominal min] - [dict get $states derated min]}]
        dict set offsets $pin setup_rising $setup
        dict set offsets $pin hold_rising  $hold
        puts $stream [format "%s\t%.2f\t%.2f" $pin $setup $hold]
    }
    close $stream

    foreach type {setup_rising hold_rising} check {setup hold} {
        set values [lmap pin [dict keys $offsets] { dict get $offsets $pin $type }]
        puts [format "Liberty %s: %s offsets of %d inputs, min %.2f, median %.2f, max %.2f ps" \
            $name $check [llength $values] [tcl::mathfunc::min {*}$values] [median $values] \
            [tcl::mathfunc::max {*}$values]]
    }

    if {[catch {offset_checks $text $offsets} result]} {
        puts "Liberty $name: check arcs not derated, $result"
        exit 1
    }
    set text $result
}

write_with_header $::env(HANDOFF_OUT)/$name.lib $text \
    "/* $name.lib: written by make handoff (flow/handoff/liberty.tcl) */"
