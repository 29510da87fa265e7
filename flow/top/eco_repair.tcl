# =============================================================================
# eco_repair.tcl
# Repair pass of the ECO on the routed structure
# =============================================================================

# Slew, setup and hold are repaired on the extracted wires of the routed
# structure pass (eco_structure_route.tcl). The pass ends as the structure
# pass does, with its cells legalized and every net given a guide
# (5_6_eco_repair.odb), and eco_timing.tcl routes that afresh: routed
# incrementally in one session with the structure pass's route, the
# pass's 261 changed nets stopped at 10 shorts with wires of unchanged
# nets and with cells (run top-eco-28).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_structure.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_structure.spef
}

# =============================================================================
# Pass 2: repair
# =============================================================================
lock_snapshot
set before [net_footprints]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Tile inputs keep the view's measured error as margin, in the ECO's
# repair sessions only (here and in eco_timing.tcl). The tile's views carry no on-chip variation and see the tile's pins
# with sharp edges, so flat timing over both levels reads every tile input
# worse than the top does through the views. At SS the error is at most
# 25.3 ps on the inputs with less than 60 ps of setup slack through the view,
# and at FF at most 6.5 ps of hold on those with less than 80 ps (run
# top-view-error-1). A pin's uncertainty replaces the clock's 28 ps and 8 ps
# rather than adding to them, so the tile clock pins get 54 ps and 15 ps.
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

# Setup by sizing and threshold swaps only, so that no new net is made
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
hand_off_placed $before $::env(RESULTS_DIR)/5_6_eco_repair.odb

