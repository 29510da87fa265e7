# =============================================================================
# scan_replace.tcl
# Every flip-flop becomes a mux-scan flip-flop
# =============================================================================

# Runs as POST_FLOORPLAN_TCL. ASAP7 has no scan twin of a flop with Q, so
# synthesis maps to DFFHQN (DFFHQx4 is left out by DONT_USE_CELLS) and each
# DFFHQNxN is rebuilt here as SDFHxN of the same Vt. SE goes to scan_en and SI
# stays open until scan_stitch.tcl orders the chains after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "The design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
        error "[$inst getName] is a $master_name, which has no scan replacement"
    }

    set scan_master [$db findMaster SDFH${size}${suffix}]
    if {$scan_master eq "NULL"} {
        error "No master SDFH${size}${suffix} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Replaced $swapped flip-flops by scan flip-flops"
