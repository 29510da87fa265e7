# =============================================================================
# estimate_error.tcl
# Estimated wires against extraction by net class
# =============================================================================

set spef $::env(RESULTS_DIR)/5_eco.spef
if {[info exists ::env(ESTIMATE_SPEF)]} {
    set spef $::env(ESTIMATE_SPEF)
}
set output $::env(REPORTS_DIR)/estimate_error.tsv
if {[info exists ::env(ESTIMATE_OUT)]} {
    set output $::env(ESTIMATE_OUT)
}
foreach file [list $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_route.sdc $spef $::env(TOP_SDC)] {
    if {![file readable $file]} {
        error "Input $file is missing"
    }
}

# =============================================================================
# Session
# =============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Trunk buffer name, as in extract.tcl
set trunk [[ord::get_db_block] findInst clk_trunk]
if {$trunk ne "NULL"} {
    $trunk rename clk_trunk_buffer
}

# Wires from the global route
# The guides are kept in the database, and have_routes reads them back.
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes to estimate the wires from"
}
estimate_parasitics -global_routing

# The SDC picks the register that the port delays refer to from the clock
# arrivals that it sees. It is read once, on the estimate, so that both
# sources are timed against the same constraints.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
sta::find_timing

# =============================================================================
# Net classes
# =============================================================================
# Each signal net with exactly one driver takes the first class that fits:
# clock (CLOCK type or a driver in the clock network), tile pins, ports,
# memory pins, band.
set nets {}
set multiple_drivers 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type in {POWER GROUND}} continue
    set loads [sta::net_load_pins $net]
    if {[llength $loads] == 0} continue
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        incr multiple_drivers
        continue
    }
    set driver [lindex $drivers 0]
    set masters {}
    foreach pin $loads {
        if {![$pin is_top_level_port]} {
            lappend masters [[[$pin instance] cell] name]
        }
    }
    if {$type eq "CLOCK" || [sta::is_clock $driver]} {
        set class clock
    } elseif {"tva_tile" in $masters} {
        set class tile
    } elseif {[llength [$db_net getBTerms]] > 0} {
        set class port
    } elseif {[lsearch -glob $masters fakeram*] >= 0} {
        set class memory
    } else {
        set class band
    }
    lappend nets [list $net $driver $class $loads]
}
if {[llength $nets] == 0} {
    error "No signal nets found"
}

# =============================================================================
# Figures at the slow corner
# =============================================================================
# Latest arrival of one edge at the slow corner, in seconds, or empty.
# A path's scene is the second word of its tag.
proc slow_arrival {vertex edge} {
    set latest ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag]] 1] ne "slow"} continue
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# For every load pin: class, net, wire delay (ps), slew (ps), net load (fF).
# The wire delay is the arrival at the load less that at the driver, so it
# carries the SDC's late net derate. Pins without an arrival at the slow
# corner (tie cells) get no delay and no slew. A net counts as covered by
# the estimate if it has wire capacitance, and by the extraction if its
# driver is annotated at both corners.
proc record_pins {nets extracted} {
    global slow fast
    sta::find_timing
    set figures [dict create]
    set uncovered 0
    foreach entry $nets {
        lassign $entry net driver class loads
        if {$extracted} {
            if {![sta::parasitics_annotated $driver $slow] || ![sta::parasitics_annotated $driver $fast]} {
                incr uncovered
            }
        } elseif {[$net wire_capacitance $slow max] <= 0} {
            incr uncovered
        }
        set load [sta::capacitance_sta_ui [$net capacitance $slow max]]
        set driver_vertex [lindex [$driver vertices] end]
        foreach edge {rise fall} {
            set start($edge) [slow_arrival $driver_vertex $edge]
        }
        foreach pin $loads {
            set vertex [lindex [$pin vertices] 0]
            set delay ""
            set slew ""
            foreach edge {rise fall} {
                set end [slow_arrival $vertex $edge]
                if {$end eq "" || $start($edge) eq ""} continue
                set wire [sta::time_sta_ui [expr {$end - $start($edge)}]]
                if {$delay eq "" || $wire > $delay} {
                    set delay $wire
                }
                set edge_slew [$vertex slew_scenes_string $edge [list $slow] max 0 4]
                if {![string is double -strict $edge_slew]} {
                    error "Unreadable slew '$edge_slew' at [get_full_name $pin]"
                }
                if {$slew eq "" || $edge_slew > $slew} {
                    set slew $edge_slew
                }
            }
            dict set figures [get_full_name $pin] [list $class [get_full_name $net] $delay $slew $load]
        }
    }
    if {$uncovered > 0} {
        set source [expr {$extracted ? "extracted" : "estimated"}]
        error "$uncovered signal nets have no $source parasitics"
    }
    return $figures
}

# Worst setup slack at SS, over the whole top and over the tile inputs
proc setup_slacks {} {
    global slow
    set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set inputs {}
    foreach pin [get_pins -filter "direction==input" {g_segment[*].g_tile[*].u_tile/*}] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] == 0} {
        error "No tile input pins found"
    }
    set tile ""
    foreach end [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 1] {
        set slack [get_property $end slack]
        if {$tile eq "" || $slack < $tile} {
            set tile $slack
        }
    }
    foreach value [list $worst $tile] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "Setup slack unreadable: '$value'"
        }
    }
    return [list $worst $tile]
}

set estimated       [record_pins $nets 0]
set estimated_slack [setup_slacks]

# =============================================================================
# Extraction
# =============================================================================
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set extracted       [record_pins $nets 1]
set extracted_slack [setup_slacks]

# Both sources must describe the same pins, and a pin timed under one must
# be timed under the other.
if {[lsort [dict keys $estimated]] ne [lsort [dict keys $extracted]]} {
    error "Estimate and extraction do not cover the same load pins"
}
dict for {pin figures} $estimated {
    if {([lindex $figures 2] eq "") != ([lindex [dict get $extracted $pin] 2] eq "")} {
        error "$pin has an arrival under one source only"
    }
}

# =============================================================================
# Table
# =============================================================================
set stream [open $output w]
puts $stream [join {pin net class delay_estimate_ps delay_extracted_ps slew_estimate_ps \
    slew_extracted_ps net_load_estimate_fF net_load_extracted_fF} \t]
dict for {pin figures} $estimated {
    lassign $figures class net delay slew load
    lassign [dict get $extracted $pin] - - extracted_delay extracted_slew extracted_load
    set row [list $pin $net $class]
    foreach value [list $delay $extracted_delay $slew $extracted_slew] {
        lappend row [expr {$value eq "" ? "NA" : [format %.3f $value]}]
    }
    lappend row [format %.3f $load] [format %.3f $extracted_load]
    puts $stream [join $row \t]
}
close $stream

# =============================================================================
# Summary
# =============================================================================
# Nearest-rank percentile
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
    return [lindex $sorted [expr {$rank - 1}]]
}

proc count_over {values limit} {
    set count 0
    foreach value $values {
        if {$value > $limit} {
            incr count
        }
    }
    return $count
}

set labels {clock "clock" tile "tile pins" port "ports" memory "memory pins" band "band"}
set untimed 0
set errors {}
set delay_errors {}
set slew_errors {}
dict for {pin figures} $estimated {
    lassign $figures class net delay slew load
    lassign [dict get $extracted $pin] - - extracted_delay extracted_slew extracted_load
    dict set class_nets $class $net 1
    dict set net_loads $class $net [expr {$extracted_load - $load}]
    dict incr class_pins $class
    if {$delay eq ""} {
        incr untimed
        continue
    }
    dict lappend delay_errors $class [expr {$extracted_delay - $delay}]
    dict lappend slew_errors  $class [expr {$extracted_slew - $slew}]
    lappend errors [list [expr {$extracted_delay - $delay}] $pin $class $delay $extracted_delay]
}

# Median, 90th percentile and count over 10 ps of a list of differences
proc spread {values} {
    if {[llength $values] == 0} {
        return [list NA NA NA]
    }
    return [list [format %.2f [percentile $values 0.5]] [format %.2f [percentile $values 0.9]] \
        [count_over $values 10.0]]
}

puts ""
puts "Extraction minus estimate at SS (delay and slew in ps per load pin, capacitance in fF per net)"
puts [format "%-12s %6s %6s  %9s %9s %9s  %8s %8s %8s  %7s %7s" Class Nets Pins \
    "Delay p50" "Delay p90" "Delay>10" "Slew p50" "Slew p90" "Slew>10" "Cap p50" "Cap p90"]
dict for {class label} $labels {
    if {![dict exists $class_pins $class]} {
        puts [format "%-12s %6d %6d" $label 0 0]
        continue
    }
    set delays {}
    set slews  {}
    if {[dict exists $delay_errors $class]} {
        set delays [dict get $delay_errors $class]
        set slews  [dict get $slew_errors $class]
    }
    set loads [dict values [dict get $net_loads $class]]
    puts [format "%-12s %6d %6d  %9s %9s %9s  %8s %8s %8s  %7.3f %7.3f" $label \
        [dict size [dict get $class_nets $class]] [dict get $class_pins $class] \
        {*}[spread $delays] {*}[spread $slews] \
        [percentile $loads 0.5] [percentile $loads 0.9]]
}
puts "Load pins without an arrival at SS, left out of the delay and slew columns: $untimed"
puts "Nets without exactly one driver, left out: $multiple_drivers"

puts ""
puts "Largest optimistic wire delay estimates (ps)"
puts [format "%-60s %-12s %9s %10s %7s" Pin Class Estimate Extraction Error]
foreach row [lrange [lsort -real -decreasing -index 0 $errors] 0 9] {
    lassign $row error pin class delay extracted_delay
    puts [format "%-60s %-12s %9.2f %10.2f %7.2f" $pin [dict get $labels $class] $delay $extracted_delay $error]
}

puts ""
puts "Setup slack at SS (ps)"
puts [format "%-20s %9s %10s" "" Estimate Extraction]
puts [format "%-20s %9.1f %10.1f" Worst [lindex $estimated_slack 0] [lindex $extracted_slack 0]]
puts [format "%-20s %9.1f %10.1f" "Tile inputs" [lindex $estimated_slack 1] [lindex $extracted_slack 1]]
puts ""
puts "Table: $output"
