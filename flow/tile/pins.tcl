# =============================================================================
# pins.tcl
# Signal pins along the band-facing edge
# =============================================================================

# Runs as FOOTPRINT_TCL, so that the stock pin placer leaves these alone. All
# pins lie on the top edge in data-flow order, clk in the middle and the scan
# pins at the two ends.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Bus bits in ascending order, buses by name
proc pin_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    set by_base [string compare $base_a $base_b]
    if {$by_base != 0} { return $by_base }
    if {$bit_a eq ""} { set bit_a 0 }
    if {$bit_b eq ""} { set bit_b 0 }
    return [expr {$bit_a - $bit_b}]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
}
set names [lsort -command pin_order $names]

set groups {{scan_en scan_in*} {rst_n fwd_*} {nrm_*} {ret_*} {scan_out*}}
set order {}
foreach group $groups {
    foreach name $names {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend order $name
                break
            }
        }
    }
}

set placed [concat $order clk]
foreach name $names {
    if {$name ni $placed} {
        error "Port $name belongs to no pin group"
    }
}

set middle [expr {[llength $order] / 2}]
set order  [linsert $order $middle clk]

# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------
# Pins sit on M5 tracks, spread evenly between two corner keep-outs.
set layer       M5
set track_pitch 0.048
set track_start 0.012
set corner      2.0
set pin_length  0.192

set left   [expr {double([$die xMin]) / $dbu + $corner}]
set right  [expr {double([$die xMax]) / $dbu - $corner}]
set top    [expr {double([$die yMax]) / $dbu}]
set tracks [expr {int(($right - $left) / $track_pitch / ([llength $order] - 1))}]
set step   [expr {$tracks * $track_pitch}]
set start  [expr {$left + ($right - $left - $step * ([llength $order] - 1)) / 2.0}]
set start  [expr {round(($start - $track_start) / $track_pitch) * $track_pitch + $track_start}]

set index 0
foreach name $order {
    set x [expr {$start + $index * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $top] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr index
}

puts [format "Placed %d pins on %s, %.3f um apart" [llength $order] $layer $step]
