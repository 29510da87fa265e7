# =============================================================================
# scan_stitch.tcl
# Scan chains ordered by placed location
# =============================================================================

# Runs as POST_GLOBAL_PLACE_TCL, once every flop has a location. Chain i runs
# from scan_in[i] to scan_out[i]. The flops are cut into horizontal bands, one
# a chain, and each band is walked left to right in a serpentine of three
# passes, because the scan inputs lie at the left end of the top edge and the
# scan outputs at the right end. SDFH has only QN, so every chain inverts at
# each stage.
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

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
    error "Found $chains scan inputs and [llength $flops] scan flops"
}
regexp {_ASAP7_75t_[A-Z]+$} [[[lindex $flops 0] getMaster] getName] flavor

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# Top band first, so chain 0 lies next to the pins
set flops [lsort -command {apply {{a b} {
    expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}}} $flops]

set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set ordered {}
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

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [lindex $ordered $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set head [past_input_buffers [$scan_in getNet]]
    if {$head eq [$scan_in getNet]} {
        set head [[[port_buffer $scan_in scan_in_buffer_$chain $flavor] findITerm Y] getNet]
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
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail [$scan_out getNet]
    set buffer_input [output_buffer_input $scan_out]
    if {$buffer_input eq ""} {
        set buffer_input [[port_buffer $scan_out scan_out_buffer_$chain $flavor] findITerm A]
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
                error "scan_out\[$chain\] was driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tail
    }
    puts "Chain $chain: [llength $walk] flops"
}
