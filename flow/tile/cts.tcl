# =============================================================================
# cts.tcl
# Clock gates and wire estimate for the tree
# =============================================================================

# Clock gates in SLVT
# Synthesis maps every gate to ICGx1 in RVT, and the resizer may not touch
# ICG cells, so they are swapped here. Each is about 10 ps faster, all of
# it insertion delay.
set database [ord::get_db]
set fast_gate [$database findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $fast_gate
        incr swapped
    }
}
puts "Clock gates swapped to SLVT: $swapped"

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M5 (19 ohm/um) is nearer the truth, so the tree builder and the
# repair after it see the delay that routing bears out.
set_wire_rc -clock -layer M5
