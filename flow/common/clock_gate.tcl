# =============================================================================
# clock_gate.tcl
# Yosys hook: clock gate wrappers to kit cells
# =============================================================================

# Runs as SYNTH_CANONICALIZE_TCL, after elaboration and before any flattening.
# read_slang gives every instance a module of its own
# (tva_clock_gate$tva_tile.u_gate_norm), so the instances are first given the
# one type that the map file knows.
set map_file [file join [file dirname [info script]] clock_gate_map.v]

chtype -set tva_clock_gate {t:tva_clock_gate$*}
techmap -map $map_file t:tva_clock_gate

# A wrapper left behind would be synthesized as a latch and an AND gate
select -assert-none {t:tva_clock_gate*}
