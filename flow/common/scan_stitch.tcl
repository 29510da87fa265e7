# =============================================================================
# scan_stitch.tcl
# Scan chains ordered by placed location
# =============================================================================

# Runs after global placement, once every flop has a location. Chain i runs
# from scan_in[i] to scan_out[i], and SDFH has only QN, so every chain
# inverts at each stage.
#
# SCAN_CHAINS limits the chains to the first bits of scan_in, and a bit whose
# net already reaches a macro pin is never a chain. SCAN_STITCH_ORDER selects
# the cut. With "bands" (the default) the flops are cut into horizontal
# bands, one a chain, each walked left to right in a serpentine of three
# passes, for scan inputs at the left end of the top edge and scan outputs
# at the right end. With "ports" each chain takes the flops nearest its own
# pair of ports, which may lie anywhere on the die edge, and leaves and
# returns to them.
set block [ord::get_db_block]
set passes 3

# The net beyond the buffers that an input port drives
proc past_input_buffers {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return $net }
        set net $next
    }
}

# The input pin of the first of the buffers that drive an output port
proc output_buffer_input {bterm} {
    set net [$bterm getNet]
    set input ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
    }
    return $input
}

# A buffer between a port and the logic, on a net of its own at each side,
# of the flops' own Vt
proc port_buffer {bterm name flavor} {
    set block  [$bterm getBlock]
    set master [[ord::get_db] findMaster BUFx2$flavor]
    set buffer [odb::dbInst_create $block $master $name]
    set inner  [odb::dbNet_create $block ${name}_inner]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm Y] connect $inner
    } else {
        set outer [odb::dbNet_create $block ${name}_outer]
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm Y] connect $outer
        [$buffer findITerm A] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# -----------------------------------------------------------------------------
# Flops and ports
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A scan input that already leads to a macro pin is a chain of that macro.
proc reaches_macro {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [[past_input_buffers $net] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

set last_bit -1
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    set last_bit [expr {$::env(SCAN_CHAINS) - 1}]
}
set chain_bits {}
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    if {$last_bit >= 0 && $bit > $last_bit} break
    if {![reaches_macro [[$block findBTerm "scan_in\[$bit\]"] getNet]]} {
        lappend chain_bits $bit
    }
}
set chains [llength $chain_bits]
if {$chains == 0 || [llength $flops] == 0} {
    error "Found $chains scan inputs and [llength $flops] scan flops"
}
set order bands
if {[info exists ::env(SCAN_STITCH_ORDER)] && $::env(SCAN_STITCH_ORDER) ne ""} {
    set order $::env(SCAN_STITCH_ORDER)
}
if {$order ni {bands ports}} {
    error "SCAN_STITCH_ORDER is $order, not bands or ports"
}
regexp {_ASAP7_75t_[A-Z]+$} [[[lindex $flops 0] getMaster] getName] flavor

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in passes across x, the first pass nearest y_start, alternating
proc serpentine {part passes y_start} {
    set part [lsort -command by_y $part]
    if {[llength $part] > 0 && abs([lindex [[lindex $part end] getLocation] 1] - $y_start) <
                                abs([lindex [[lindex $part 0] getLocation] 1] - $y_start)} {
        set part [lreverse $part]
    }
    set per_pass [expr {max(1, int(ceil(double([llength $part]) / $passes)))}]
    set walk {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set row [lsort -command by_x [lrange $part [expr {$pass * $per_pass}] [expr {($pass + 1) * $per_pass - 1}]]]
        if {$pass % 2 == 1} {
            set row [lreverse $row]
        }
        lappend walk {*}$row
    }
    return $walk
}

set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set ordered {}

if {$order eq "bands"} {
    # Top band first, so chain 0 lies next to the pins
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
    }}} $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set per_pass [expr {int(ceil(double([llength $band]) / $passes))}]
        set walk {}
        for {set pass 0} {$pass < $passes} {incr pass} {
            set part [lrange $band [expr {$pass * $per_pass}] [expr {($pass + 1) * $per_pass - 1}]]
            set part [lsort -command {apply {{a b} {
                expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
            }}} $part]
            if {$pass % 2 == 1} {
                set part [lreverse $part]
            }
            lappend walk {*}$part
        }
        lappend ordered $walk
    }
} else {
    # Chains are grouped by the x of their scan input, the flops are cut
    # into columns of as many chains' worth, and each column is cut by y
    # among its chains, the chain of the highest port taking the top.
    set columns [dict create]
    foreach bit $chain_bits {
        lassign [port_centre [$block findBTerm "scan_in\[$bit\]"]] x y
        dict lappend columns [expr {round(double($x) / [$block getDefUnits])}] [list $y $bit]
    }
    set flops [lsort -command by_x $flops]
    set first 0
    set taken 0
    set placed_chains [dict create]
    foreach key [lsort -integer [dict keys $columns]] {
        set members [lsort -real -decreasing -index 0 [dict get $columns $key]]
        incr taken [llength $members]
        set last [expr {$taken == $chains ? [llength $flops] - 1 : $taken * $per_chain - 1}]
        set column [lreverse [lsort -command by_y [lrange $flops $first $last]]]
        set first [expr {$last + 1}]

        set share [expr {int(ceil(double([llength $column]) / [llength $members]))}]
        set index 0
        foreach member $members {
            lassign $member port_y bit
            set part [lrange $column [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
            incr index

            # Out along the west half and back along the east half, so that
            # both ends lie near the pair of ports.
            set part  [lsort -command by_x $part]
            set half  [expr {[llength $part] / 2}]
            set out   [serpentine [lrange $part 0 [expr {$half - 1}]] $passes $port_y]
            set back  [lreverse [serpentine [lrange $part $half end] $passes $port_y]]
            dict set placed_chains $bit [concat $out $back]
        }
    }
    foreach bit $chain_bits {
        lappend ordered [dict get $placed_chains $bit]
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [lindex $ordered $chain]
    set bit  [lindex $chain_bits $chain]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$bit\]"]
    }
    set head [past_input_buffers [$scan_in getNet]]
    if {$head eq [$scan_in getNet]} {
        set buffer [port_buffer $scan_in scan_in_buffer_$bit $flavor]
        if {$order eq "ports"} {
            $buffer setLocation {*}[[lindex $walk 0] getLocation]
        }
        set head [[$buffer findITerm Y] getNet]
    }

    set previous $head
    foreach flop $walk {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The last flop drives the port through its
    # port buffer instead, and the tie cell goes once it drives nothing.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tail [$scan_out getNet]
    set buffer_input [output_buffer_input $scan_out]
    if {$buffer_input eq ""} {
        set buffer [port_buffer $scan_out scan_out_buffer_$bit $flavor]
        if {$order eq "ports"} {
            $buffer setLocation {*}[[lindex $walk end] getLocation]
        }
        set buffer_input [$buffer findITerm A]
    } else {
        set tail [$buffer_input getNet]
    }
    set inner [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$inner ne "NULL" && $inner ne $tail} {
        odb::dbNet_destroy $inner
    }
    set loads 1
    if {$tail ne "NULL"} {
        set loads [llength [$tail getBTerms]]
        foreach iterm [$tail getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
        }
    }
    if {$loads == 0} {
        foreach iterm [$tail getITerms] {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "scan_out\[$bit\] was driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tail
    }
    puts "Chain $bit: [llength $walk] flops"
}
