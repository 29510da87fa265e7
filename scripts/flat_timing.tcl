# =============================================================================
# flat_timing.tcl
# Flat timing of the top and its sixteen tiles
# =============================================================================
# Run through scripts/check_flat_timing.sh, which sets the FLAT_* variables.

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-24s %s" $name $text]
    } else {
        puts [format "FAIL  %-24s %s" $name $text]
        incr failures
    }
}

proc give_up {name text} {
    verdict $name 0 "cannot run: $text"
    puts "FLAT FAIL: the flat run could not finish"
    exit 1
}

set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set tile_netlist  $::env(FLAT_TILE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set tile_spef     $::env(FLAT_TILE_SPEF)
set work          $::env(FLAT_WORK)
set root          $::env(FLAT_ROOT)
set insertion_limit   $::env(FLAT_INSERTION_PS)
set skew_limit        $::env(FLAT_SKEW_PS)
set port_spread_limit $::env(FLAT_PORT_SPREAD_PS)
set tile_pin_limit    $::env(FLAT_TILE_PIN_PS)
set tag "$mode/$corner"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]

if {$extracted} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
        give_up parasitics "no count of unannotated drivers in report_parasitic_annotation"
    }
    # The drivers without parasitics are listed. The tree builder's dummy
    # loads (clkload*) drive nothing, so they have no net to annotate; a
    # driver counts as missing only if its net reaches a load.
    set unannotated_report $work/unannotated_${mode}_${corner}.rpt
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set stream [open $unannotated_report w]
    puts -nonewline $stream $unannotated
    close $stream
    set floating 0
    set loaded {}
    set partial {}
    set counted {}
    set section ""
    foreach line [split $unannotated \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            dict set counted $section $count
            continue
        }
        if {[string trim $line] eq ""} continue
        # A partly annotated driver's unannotated loads follow it, indented
        # further: they are not drivers.
        if {$section eq "partially unannotated" && [regexp {^  +\S} $line]} continue
        if {$section eq "" || ![regexp {^ ?(\S+)$} $line -> name]} {
            give_up parasitics "unread line in the annotation report: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { give_up parasitics "driver $name of the annotation report not found" }
        if {$section eq "partially unannotated"} {
            lappend partial $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
            incr floating
        } else {
            lappend loaded $name
        }
    }
    if {![dict exists $counted unannotated] || [dict get $counted unannotated] != $floating + [llength $loaded]} {
        give_up parasitics "the annotation report's count and list of unannotated drivers differ"
    }
    if {[dict exists $counted "partially unannotated"] && [dict get $counted "partially unannotated"] != [llength $partial]} {
        give_up parasitics "the annotation report's count and list of partially unannotated drivers differ"
    }
    verdict parasitics [expr {[llength $loaded] == 0 && [llength $partial] == 0}] \
        "[llength $loaded] unannotated drivers with loads [lrange $loaded 0 2], [llength $partial] partly annotated [lrange $partial 0 2], $floating without a load (list in $unannotated_report)"
} else {
    puts "NOTE  no parasitics and no clock tree: wires and clocks are ideal"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup_slack [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set hold_slack  [worst_slack -min]
set hold_tns    [total_negative_slack -min]

verdict setup/$tag [expr {$setup_slack >= 0}] [format "worst %.1f ps, TNS %.1f ps" $setup_slack $setup_tns]
verdict hold/$tag  [expr {$hold_slack >= 0}]  [format "worst %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]

# -----------------------------------------------------------------------------
# Slew over both levels
# -----------------------------------------------------------------------------
# The top's timing sees a tile's input pin, with the 110 ps limit of the
# top's copy of the tile views, but not the slew that the pin hands to the
# tile's input cells. Here every cell pin of both levels is held to its
# Liberty limit.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_misses 0
set slew_worst ""
foreach line [split $slew_text \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        if {$slew_misses == 0} { set slew_worst [format "%s %.1f ps (at most %.1f)" $pin $slew $limit] }
        incr slew_misses
    } elseif {[string match *VIOLATED* $line]} {
        give_up slew "unread line in the slew report: $line"
    }
}
verdict slew/$tag [expr {$slew_misses == 0}] \
    [expr {$slew_misses ? "$slew_misses pins over, worst $slew_worst" : "no pin over its limit"}]

set paths_report $work/paths_${mode}_${corner}.rpt
sta::redirect_file_begin $paths_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1
sta::redirect_file_end
puts "NOTE  worst paths in $paths_report"

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------
# The arrival of the edge that clocks the register, early and late, from the
# clock's source. It includes the clk port's driving cell, as in sign-off.
proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

proc clock_arrival {vertex edge side} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

set clocks {}
set memory_arrivals {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set early [clock_arrival $vertex $edge min]
    set late  [clock_arrival $vertex $edge max]
    if {$early eq "" || $late eq ""} continue
    if {[[$instance liberty_cell] name] in $memories} {
        lappend memory_arrivals $early $late
        continue
    }
    dict set clocks [get_full_name $instance] [list $early $late [expr {($early + $late) / 2.0}]]
}

set registers [dict size $clocks]
set tile_registers 0
dict for {name times} $clocks {
    if {[string match {g_segment\[*\].g_tile\[*\].u_tile/*} $name]} { incr tile_registers }
}
puts "NOTE  [expr {$registers - $tile_registers}] top and $tile_registers tile registers with a clock arrival"

# Mean arrival by group, for the balance between the levels
proc group_mean {times} {
    if {![llength $times]} { return "none" }
    return [format "%.1f (%.1f to %.1f, %d)" [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
set groups [dict create top {} tiles {} west {} east {}]
dict for {name times} $clocks {
    if {[regexp {^g_segment\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile/} $name -> segment tile]} {
        dict lappend groups tiles [lindex $times 2]
        dict lappend groups "tile $segment.$tile" [lindex $times 2]
        dict lappend groups [expr {$segment < 2 ? "west" : "east"}] [lindex $times 2]
    } else {
        dict lappend groups top [lindex $times 2]
    }
}
dict for {group times} $groups {
    puts [format "NOTE  clock arrival, %-12s mean %s ps" $group [group_mean $times]]
}
if {[info exists ::port_reference_pin]} {
    set reference_early [clock_arrival [lindex [$::port_reference_pin vertices] 0] rise min]
    set reference_late  [clock_arrival [lindex [$::port_reference_pin vertices] 0] rise max]
    set reference_ps [expr {($reference_early + $reference_late) / 2.0}]
    puts [format "NOTE  port reference %s at %.1f ps" $::port_reference_note $reference_ps]
    puts [format "NOTE  mean clock arrival over the registers of both levels, as the SDC would take it: %.1f ps" [mean_clock_arrival clk]]
} else {
    set reference_ps 0.0
    set reference_early 0.0
    set reference_late 0.0
    puts "NOTE  port reference: $::port_reference_note"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
set port_registers {}
set inputs  [lmap port [get_ports {trk_* res_* rst_n}] { sta::get_port_pin $port }]
set outputs [lmap port [get_ports -quiet {trk_* res_*}] { if {[get_property $port direction] eq "output"} { sta::get_port_pin $port } else continue }]
foreach instance [concat [sta::find_fanout_insts $inputs 1 1 0 0 0 0] [sta::find_fanin_insts $outputs 1 1 0 0 0 0]] {
    set name [get_full_name $instance]
    if {[dict exists $clocks $name]} { dict set port_registers $name [dict get $clocks $name] }
}

# -----------------------------------------------------------------------------
# Clock items
# -----------------------------------------------------------------------------
if {!$extracted} {
    set reason "not measurable: ideal clocks, no clock tree and no parasitics"
    verdict insertion/$tag   0 $reason
    verdict skew/$tag        0 $reason
    verdict port_spread/$tag 0 "$reason ([dict size $port_registers] port registers)"
    verdict tile_pins/$tag   0 $reason
} elseif {$registers == 0} {
    verdict insertion/$tag   0 "not measurable: no register has a clock arrival"
    verdict skew/$tag        0 "not measurable: no register has a clock arrival"
    verdict port_spread/$tag 0 "not measurable: no register has a clock arrival"
    verdict tile_pins/$tag   0 "not measurable: no register has a clock arrival"
} else {
    set earliest [lsort -real [dict values [dict map {name times} $clocks { lindex $times 0 }]]]
    set latest   [lsort -real [dict values [dict map {name times} $clocks { lindex $times 1 }]]]
    set middles  [lsort -real [dict values [dict map {name times} $clocks { lindex $times 2 }]]]
    set insertion_min [lindex $earliest 0]
    set insertion_max [lindex $latest end]
    verdict insertion/$tag [expr {$insertion_max <= $insertion_limit}] \
        [format "%.1f to %.1f ps over %d registers (at most %g)" $insertion_min $insertion_max $registers $insertion_limit]

    # Skew from each register's midpoint, so that the derates' spread between
    # early and late at one pin is not counted as skew.
    set skew [expr {[lindex $middles end] - [lindex $middles 0]}]
    verdict skew/$tag [expr {$skew <= $skew_limit}] [format "%.1f ps (at most %g)" $skew $skew_limit]

    if {[dict size $port_registers] == 0} {
        verdict port_spread/$tag 0 "not measurable: no register on the trk_*, res_* or rst_n paths"
    } else {
        set values [dict values [dict map {name times} $port_registers { lindex $times 2 }]]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set spread 0.0
        set worst ""
        dict for {name times} $port_registers {
            set off [expr {abs([lindex $times 2] - $mean)}]
            if {$off >= $spread} { set spread $off; set worst $name }
        }
        verdict port_spread/$tag [expr {$spread <= $port_spread_limit}] \
            [format "%.1f ps from the mean of %.1f ps over %d registers, at %s (at most %g)" \
                 $spread $mean [dict size $port_registers] $worst $port_spread_limit]
    }

    # Tile clock pins: the budget from the clk port to any tile's clock pin.
    # A tile's pin has no arrival of its own in a flat netlist, so each tile
    # is read at the cells on its clock net, the earliest of them, whose
    # arrival also counts the tile's own wire from its pin.
    set tile_pins {}
    foreach net [get_nets -quiet {g_segment[*].g_tile[*].u_tile/clk}] {
        set first ""
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} continue
            set vertex [lindex [$pin vertices] 0]
            set early [clock_arrival $vertex rise min]
            set late  [clock_arrival $vertex rise max]
            if {$early eq "" || $late eq ""} continue
            set middle [expr {($early + $late) / 2.0}]
            if {$first eq "" || $middle < $first} { set first $middle }
        }
        if {$first ne ""} { lappend tile_pins [list [get_full_name $net] $first] }
    }
    if {[llength $tile_pins] != 16} {
        verdict tile_pins/$tag 0 "not measurable: [llength $tile_pins] of 16 tile clock nets with an arrival"
    } else {
        set sorted [lsort -real -index 1 $tile_pins]
        lassign [lindex $sorted end] latest_net latest
        verdict tile_pins/$tag [expr {$latest <= $tile_pin_limit}] \
            [format "%.1f to %.1f ps at the first cells of the 16 tile clock nets, latest %s (at most %g)" \
                 [lindex $sorted 0 1] $latest $latest_net $tile_pin_limit]
    }

    if {[llength $memory_arrivals]} {
        set sorted [lsort -real $memory_arrivals]
        puts [format "NOTE  SRAM clock pins: %.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
    }
}

# -----------------------------------------------------------------------------
# Slack by port and by tile pin
# -----------------------------------------------------------------------------
# Worst slack through each port, and through each tile pin, for the
# comparison with the views. Through a tile's input the worst path is the
# worst at its loads inside the tile, through an output the worst at its
# loads outside.
proc pin_slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || [string match -nocase *inf* $value]} { return nan }
    return [format %.1f $value]
}

proc worst_through {pin inside} {
    set prefix "[get_full_name [$pin instance]]/"
    set worst {max nan min nan}
    set iterator [[$pin net] connected_pin_iterator]
    while {[$iterator has_next]} {
        set load [$iterator next]
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        if {([string first $prefix [get_full_name $load]] == 0) != $inside} continue
        foreach side {max min} {
            set value [pin_slack $load $side]
            if {$value eq "nan"} continue
            if {[dict get $worst $side] eq "nan" || $value < [dict get $worst $side]} { dict set worst $side $value }
        }
    }
    $iterator finish
    return $worst
}

set port_table $work/ports_${mode}_${corner}.tsv
set stream [open $port_table w]
puts $stream [format "# reference %s %.1f %.1f %.1f" [expr {[info exists ::port_reference_pin] ? [get_full_name $::port_reference_pin] : "none"}] \
    $reference_ps $reference_early $reference_late]
puts $stream "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    set pin [sta::get_port_pin $port]
    # A port that case analysis holds starts no path: its pin slack is only
    # its arrival against no requirement.
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
        puts $stream [join [list [get_full_name $port] [get_property $port direction] nan nan] \t]
        continue
    }
    puts $stream [join [list [get_full_name $port] [get_property $port direction] [pin_slack $pin max] [pin_slack $pin min]] \t]
}
close $stream

set tile_table $work/tile_pins_${mode}_${corner}.tsv
set stream [open $tile_table w]
puts $stream "pin\tdirection\tsetup_ps\thold_ps"
set tile_pin_count 0
foreach cell $tiles {
    if {![get_property $cell is_hierarchical]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq "clk"} continue
        set direction [get_property $pin direction]
        set worst [worst_through $pin [expr {$direction eq "input"}]]
        puts $stream [join [list [get_full_name $pin] $direction [dict get $worst max] [dict get $worst min]] \t]
        incr tile_pin_count
    }
}
close $stream
puts "NOTE  slack by port in $port_table, by tile pin ($tile_pin_count pins) in $tile_table"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "FLAT FAIL: $failures items failed ($tag)"
    exit 1
}
puts "FLAT PASS: $tag"
exit 0
