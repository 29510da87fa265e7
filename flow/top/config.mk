# =============================================================================
# config.mk
# ORFS settings of the top level tva
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = tva
export DESIGN_NICKNAME = tva
export PLATFORM        = asap7
export WORK_HOME       = build/top
export NUM_CORES       = 4

# The tile's own files are read only for its ports: it is a black box here.
export VERILOG_FILES   = rtl/tva_pkg.sv \
                         rtl/tva_clock_gate.sv \
                         rtl/tva_weight_table.sv \
                         rtl/tva_divider.sv \
                         rtl/tva_lane.sv \
                         rtl/tva_tile.sv \
                         rtl/tva_sram_256x64.sv \
                         rtl/tva_sram_128x64.sv \
                         rtl/tva_sram_256x32.sv \
                         rtl/tva_skid_buffer.sv \
                         rtl/tva_loader.sv \
                         rtl/tva_sequencer.sv \
                         rtl/tva_compare4.sv \
                         rtl/tva_segment.sv \
                         rtl/tva_recip.sv \
                         rtl/tva_hub.sv \
                         rtl/tva_streamer.sv \
                         rtl/tva.sv
export SDC_FILE        = flow/top/tva_func.sdc

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
TILE_VIEWS    ?= build/tile/views
TILE_LEF      ?= $(TILE_VIEWS)/tva_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/tva_tile_ss.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/tva_tile_ff.lib

SRAMS         = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
SRAM_LEFS     = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS     = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Yosys takes the tile from its RTL as a black box. Its Liberty would clash
# with the parameters that slang leaves on each instance, so the tile's views
# enter only through the corner lists below.
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT first, so that flops and clock buffers are LVT, as in the tile.
export ASAP7_USE_VT   = LVT RVT SLVT

# The SRAMs have a typical view only, so both corners read it. The SDC
# derates those instances by 10%.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(TILE_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(TILE_FAST_LIB))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = tva_tile
export SYNTH_CANONICALIZE_TCL = flow/top/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# Same mapping as the tile: the stock adder cells and ABC inside synth gave
# slow arithmetic at this period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die follows from the tile outline (geometry.tcl), so a new tile LEF
# moves the whole floorplan.
ifneq ($(wildcard $(TILE_LEF)),)
export DIE_AREA          := $(shell tclsh flow/top/geometry.tcl $(TILE_LEF) die)
export CORE_AREA         := $(shell tclsh flow/top/geometry.tcl $(TILE_LEF) core)
endif

# Tiles, memories, rows and pins are all placed here, so the stock pin
# placer and macro placer find nothing left to do.
export FOOTPRINT_TCL      = flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl

# Rows stop 2 um short of a memory's sides. Above and below, 4.5 um removes
# the strips of 4 um between a tall memory and the band edge, whose rows
# would be too thin to use. The tiles lie outside the rows and cut none.
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 4.5
export POST_TAPCELL_TCL   = flow/top/blockages.tcl

export PDN_TCL            = flow/top/pdn.tcl
export MAX_ROUTING_LAYER  = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The band's own cells fill about a tenth of its rows. A low target density
# spreads the clusters around the hub, which leaves room for repair buffers.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# The segment nodes are moved to their tile columns after global placement,
# and setup is repaired once the placement is legal.
export POST_GLOBAL_PLACE_TCL  = flow/top/segment_place.tcl
export POST_DETAIL_PLACE_TCL  = flow/top/place_repair.tcl

# The memory clusters leave stretches of the band 80 um wide without rows,
# and the port buffers of the tile chains above them must move that far
# sideways to a row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {60 30}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/top/post_cts.tcl
export TOP_SDC                = flow/top/tva_func.sdc
export HOLD_SLACK_MARGIN      = 15

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Each stage's own report is skipped. report_place.tcl reads the placed top
# at SS alone.
export SKIP_REPORT_METRICS    = 1
