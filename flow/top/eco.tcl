# =============================================================================
# eco.tcl
# Detailed routing of the top and the structure pass
# =============================================================================

# The top is routed once to read its extracted wires, and the structure
# pass (long clock leaves cut, slow tile inputs buffered) is placed from
# that reading. Its result, 5_3_eco_structure.odb, keeps the route guides
# of every net, and eco_repair.tcl routes it afresh in a session of its own
# and repairs it. Extraction runs in sessions of its own on databases saved
# on the way.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

# The flow's stages set the cells left out of repair in their own scripts,
# and load_design does not. Without them the repair of run top-eco-2 put
# HB1xp67 hold buffers on wires of 300 um, with 700 ps edges.
set_dont_use $::env(DONT_USE_CELLS)

# Trunk buffer name, as in extract.tcl
set trunk [[ord::get_db_block] findInst clk_trunk]
if {$trunk ne "NULL"} {
    $trunk rename clk_trunk_buffer
}

# =============================================================================
# Detailed routing
# =============================================================================
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
if {![design_is_routed]} {
    error "detailed routing left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
save_extracted $::env(RESULTS_DIR)/5_2_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_edges

# =============================================================================
# Pass 1: structure
# =============================================================================
# Long clock leaves are cut and slow tile inputs buffered first, and what
# changed is routed and extracted again, because clock arrivals on
# estimated wires would steer the hold repair.
lock_snapshot
set before [net_footprints]
global_route -start_incremental

# repair_clock_nets is left out. On the routed top it put 79 buffers on 45
# clock wires of every level of the tree, and the registers then spread
# over 345 ps (run top-eco-1).

# -----------------------------------------------------------------------------
# Long clock leaves
# -----------------------------------------------------------------------------
# The tree stage cuts the long leaves before routing (post_cts.tcl), and
# leaves that extraction reads over 50 ps are cut here (clock_leaves.tcl).
# The limit is 60 ps. At 45 ps this pass cut one leaf of 47.0 ps in run
# top-eco-23, beside a track memory, and the incremental route of the leaf
# and its feed stuck at 11, then 20 shorts with the memory.
cut_clock_leaves 50.0 eco_clock

# -----------------------------------------------------------------------------
# Tile inputs
# -----------------------------------------------------------------------------
# The tile's timing view has scalar checks, written with no input slew.
# The top's copy of the view gives each input a limit of 110 ps (views.tcl
# of the tile), so that the flow buffers the long nets to tile inputs when
# it places the top; before that limit, the routed top of run top-eco-17
# read 480 ps at a tile input and its structure pass buffered 1,776 of
# them. Estimates before routing read tile pins optimistic, so each tile
# input still over 100 ps at SS gets a buffer beside the pin, outside the
# tile (buffer_tile_inputs in eco_rounds.tcl); repair_design in pass 2
# then sees a cell's input at the far end of the long wire and repairs it.
buffer_tile_inputs 100.0 eco_tile_input


# -----------------------------------------------------------------------------
# Placed structure, handed to a fresh router
# -----------------------------------------------------------------------------
# The structure pass changes some 120 nets and places its buffers beside
# the tiles' pins, where the wires of unchanged nets run. Routed
# incrementally in this session, two shorts on M2 between such a wire and
# a new buffer's pin stayed through every repair step and every fallback
# of eco_route.tcl (runs top-eco-25 to top-eco-27), so the pass hands its
# placed result to eco_structure_route.tcl instead (hand_off_placed in
# eco_rounds.tcl).
hand_off_placed $before $::env(RESULTS_DIR)/5_3_eco_structure.odb
