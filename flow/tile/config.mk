# =============================================================================
# config.mk
# ORFS settings of the tva_tile hard macro
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME    = tva_tile
export PLATFORM       = asap7
export VERILOG_FILES  = rtl/tva_pkg.sv \
                        rtl/tva_clock_gate.sv \
                        rtl/tva_weight_table.sv \
                        rtl/tva_divider.sv \
                        rtl/tva_lane.sv \
                        rtl/tva_tile.sv
export SDC_FILE       = flow/tile/tva_tile_func.sdc
export NUM_CORES      = 4

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT. Synthesis maps to LVT and
# RVT alone (tile.mk bars SLVT there), because ABC put 28% of the cells on
# SLVT, against the 25% allowed. Timing repair may still swap to SLVT.
export ASAP7_USE_VT   = LVT RVT SLVT

# The platform maps and times at its fast corner unless told otherwise
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = flow/common/clock_gate.tcl

# Lanes keep their own module, so ABC maps them one at a time and their
# cells keep the lane's name
export SYNTH_HIERARCHICAL      = 1

# The stock full and half adder cells and the generic ABC pass gave slow
# multipliers at this period.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# floorplan.tcl sizes the die from these. The margin is four rows and twenty
# sites, so the core stays on the row and site grid.
export TILE_UTILIZATION   = 0.58
export TILE_ASPECT        = 1.5
export TILE_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL  = flow/tile/floorplan.tcl
export FOOTPRINT_TCL      = flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl

export MAX_ROUTING_LAYER  = M6
export PDN_TCL            = flow/tile/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The scan swap adds about a tenth to the cell area after the core is sized,
# so the density follows the design rather than the platform's 0.60.
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/tile/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tile has 200 ps of insertion delay. An LVT tree of BUFx12 came to
# 251 ps at SS, and SLVT buffers and clock gates (cts.tcl) to 202 ps, of
# which 20 ps are the SDC's driving cell at the clock pin.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = flow/tile/cts.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists and timing is repaired after that (cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/tile/cts_repair.tcl
export TILE_SDC               = flow/tile/tva_tile_func.sdc

# Hold inside the tile reads 4 to 6 ps worse in the top's flat timing than
# in the tile alone, so hold is repaired to 10 ps.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = flow/tile/grt_check.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Each stage's own report_metrics is skipped. The placement report of the
# tile is written by report_place.tcl at the slow corner alone.
export SKIP_REPORT_METRICS = 1
