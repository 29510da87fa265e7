# =============================================================================
# pdn.tcl
# Supply grid of the top on M5 to M7
# =============================================================================

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M7 straps are the block's supply pins. The chip lays its M8 straps
# across them, so every M7 strap is fed from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails of the band rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. Those on M5 and M6 stop at the tiles, whose own grid takes those
# layers, and the M7 straps run over everything.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# A tile brings its own straps up to M6 as pins. The top's M7 straps cross
# them and drop vias where they meet.
define_pdn_grid -name tiles -macro -cells tva_tile -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The SRAMs have horizontal supply pins on M4. The core M5 straps run over
# them and take vias down where they cross.
define_pdn_grid -name memories -macro \
    -cells {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} \
    -orient {R0 MX MY R180} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
