# =============================================================================
# flat_design.tcl
# Both levels' netlists, parasitics and constraints, read flat
# =============================================================================
# Sourced by flat_timing.tcl and by the hand-off's characterization
# (flow/handoff/characterize.tcl). The caller sets corner, mode, the
# netlists (top_netlist, tile_netlist), the SPEF files (top_spef,
# tile_spef, both empty for ideal wires), work and root, and gives the
# procs verdict and give_up.
# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
foreach file [list $top_netlist $tile_netlist $root/flow/top/tva_$mode.sdc] {
    if {![file readable $file]} { give_up inputs "no file $file" }
}
foreach file [list $top_spef $tile_spef] {
    if {$file ne "" && ![file readable $file]} { give_up parasitics "no SPEF $file" }
}
if {($top_spef eq "") != ($tile_spef eq "")} {
    give_up parasitics "give the SPEF of both levels or of neither"
}
set extracted [expr {$top_spef ne ""}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The releases are those of flow/common/liberty.tcl.
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
file mkdir $work/liberty
foreach flavor {LVT RVT SLVT} {
    dict for {group release} $releases {
        set found [glob -nocomplain $library_folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} { give_up libraries "no $group library of $flavor at $corner" }
        set library [lindex $found 0]

        # OpenSTA passes no rising edge through an ICG whose SE or ENA is
        # held at 1, so shift mode would leave every gated register untimed.
        # A copy without the falling arc's condition is read instead, as
        # sign-off does.
        if {$group eq "SEQ"} {
            set stream [open $library]
            set text [read $stream]
            close $stream
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set library $work/liberty/[file tail $library]
            set stream [open $library w]
            puts -nonewline $stream $text
            close $stream
        }
        read_liberty $library
    }
}

set memories {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
foreach name $memories {
    if {![file readable $library_folder/$name.lib]} { give_up libraries "no Liberty of $name" }
    read_liberty $library_folder/$name.lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design tva]} { give_up link "tva did not link" }

# Physical cells (taps, fill) have no Liberty and no connections, so they are
# left out. Anything else without a Liberty cell is unlinked.
set unlinked {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    }
}
$iterator finish

set tiles [get_cells -quiet {g_segment[*].g_tile[*].u_tile}]
set hierarchical [lmap cell $tiles { if {[get_property $cell is_hierarchical]} { get_full_name $cell } else continue }]
if {[llength $unlinked]} {
    give_up link "[llength $unlinked] instances without a cell, such as [lrange $unlinked 0 2]"
}
if {[llength $hierarchical] != 16} {
    give_up link "[llength $hierarchical] of 16 tile copies are linked to the tile netlist"
}
verdict link 1 "$leaves leaf instances, 16 tile copies"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The reader takes each file's own divider from its header. The tile's
# SPEF names '|' as its divider, since its names hold '/', and with the
# session's divider set to '|' as well, not one of its nets was found.
proc read_parasitics {file args} {
    if {[catch { read_spef {*}$args $file } message]} { give_up parasitics "$file: $message" }
}

proc read_all_parasitics {} {
    global extracted top_spef tile_spef hierarchical
    if {!$extracted} return
    read_parasitics $top_spef
    foreach instance $hierarchical {
        read_parasitics $tile_spef -path $instance
    }
}

read_all_parasitics

# -----------------------------------------------------------------------------
# Port reference
# -----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where tiles and memories are macros. Here the
# SDC's own mean would take in every tile register, so the register nearest
# the top's mean is chosen first, with the clock alone, and handed to the
# SDC. The port's driving cell adds the same delay to every register, so it
# does not change the choice.
set ::port_reference_note "ideal clock, no reference register"
if {$extracted} {
    source /opt/signoff/sdc.tcl
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [all_clocks]
    set own {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set name [get_full_name [$pin instance]]
        if {[string match {g_segment\[*\].g_tile\[*\].u_tile/*} $name]} continue
        if {[[[$pin instance] liberty_cell] name] in $memories} continue
        dict set own $pin [lindex [dict values $corners] 0]
    }
    if {[dict size $own] == 0} { give_up reference "no top register with a clock arrival" }
    set own_mean [expr {[tcl::mathop::+ {*}[dict values $own]] / double([dict size $own])}]
    set ranked {}
    dict for {pin time} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising clk]} continue
        lappend ranked [list [expr {abs([lindex [dict values [dict get $rising clk]] 0] - $own_mean)}] [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { give_up reference "every top register is clocked inverted" }
    set ::port_reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set ::port_reference_note [format "%s, nearest the mean of %d top registers" \
        [get_full_name $::port_reference_pin] [dict size $own]]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC holds scan_en by case analysis only when SIGNOFF_MODE is set. With
# a tree, at_mean_arrival needs clock_tree_built to pick its reference pin.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE        $mode
set ::SIGNOFF_CORNER      $corner
if {$extracted} { set ::clock_tree_built 1 }

set here [pwd]
cd $root
if {[catch { uplevel #0 [list source flow/top/tva_$mode.sdc] } message]} {
    cd $here
    give_up constraints "flow/top/tva_$mode.sdc: $message"
}
cd $here

if {$extracted} { set_propagated_clock [all_clocks] }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after a delay query is not seen until the SPEF is read again.
read_all_parasitics
