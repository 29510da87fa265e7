# =============================================================================
# view_wrapper.tcl
# One-instance wrapper netlist around the top's view
# =============================================================================
# Sourced by scripts/check_top_view.tcl and flow/handoff/characterize.tcl.

# Writes a module that holds one instance u_tva of tva, with a port of the
# same name for each of its ports. pins is a list of {name direction}, bus
# bits written name[index]; buses are rebuilt from their bits.
proc write_view_wrapper {file module pins comment} {
    set buses {}
    set directions {}
    foreach pin $pins {
        lassign $pin name direction
        set base $name
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        dict lappend buses $base $index
        dict set directions $base $direction
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
        set range ""
        if {[lindex $indices 0] ne ""} {
            set sorted [lsort -integer $indices]
            set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
        }
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set stream [open $file w]
    puts $stream $comment
    puts $stream "module $module ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  tva u_tva (\n[join $connections ,\n]\n  );"
    puts $stream "endmodule"
    close $stream
}
