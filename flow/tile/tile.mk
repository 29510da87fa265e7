# =============================================================================
# tile.mk
# Tile flow targets, redone on changed content
# =============================================================================

TILE_WORK    = build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/tva_tile/base
TILE_LOGS    = $(TILE_WORK)/logs/asap7/tva_tile/base
TILE_VIEWS   = $(TILE_WORK)/views

TILE_NETLIST = $(TILE_RESULTS)/1_2_yosys.v
TILE_PLACED  = $(TILE_RESULTS)/3_place.odb
TILE_CTS     = $(TILE_RESULTS)/4_cts.odb
TILE_ROUTED  = $(TILE_RESULTS)/5_route.odb
TILE_FINAL   = $(TILE_RESULTS)/6_final.odb

TILE_RTL := $(shell sed -n '/^export VERILOG_FILES/,/^$$/p' flow/tile/config.mk | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
TILE_VT  := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/tile/config.mk)

# The platform sets DONT_USE_CELLS itself, so only the command line wins. The
# stock list bars SDF*, which would stop the resizer from sizing scan flops,
# and DFFHQx4 is added because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE_WORK) NUM_CORES=4

# The tree, routing and final stages run on 8 of the machine's 15 cores,
# which leaves 4 to the top's flow.
TILE_LATE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE_WORK) NUM_CORES=8 \
                 DONT_USE_CELLS='$(TILE_DONT_USE)'

# Synthesis leaves SLVT to the later repair steps, which use it only on
# failing paths.
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_OPENROAD = TILE_PLACED=$(TILE_PLACED) TILE_FINAL=$(TILE_FINAL) TILE_VIEWS=$(TILE_VIEWS) ASAP7_USE_VT='$(TILE_VT)' \
                openroad -no_init -no_splash -threads 4 -exit

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
# Each stage hashes its own inputs and the stamp of the stage before it.
TILE_SYNTH_INPUTS     = $(TILE_RTL) flow/tile/tile.mk flow/tile/config.mk flow/tile/tva_tile_func.sdc \
                        flow/common/clock_gate.tcl flow/common/clock_gate_map.v
TILE_FLOORPLAN_INPUTS = $(TILE_WORK)/synth.sha flow/tile/floorplan.tcl flow/tile/pins.tcl \
                        flow/tile/pdn.tcl flow/common/scan_replace.tcl
TILE_PLACE_INPUTS     = $(TILE_WORK)/floorplan.sha flow/common/scan_stitch.tcl flow/tile/place_repair.tcl \
                        flow/tile/report_place.tcl flow/common/liberty.tcl
TILE_CTS_INPUTS       = $(TILE_WORK)/place.sha flow/tile/cts.tcl flow/tile/cts_repair.tcl
TILE_ROUTE_INPUTS     = $(TILE_WORK)/cts.sha flow/tile/grt_check.tcl
TILE_FINAL_INPUTS     = $(TILE_WORK)/route.sha flow/tile/extract.tcl flow/tile/eco.tcl \
                        flow/tile/report_final.tcl
TILE_VIEWS_INPUTS     = $(TILE_WORK)/final.sha flow/tile/views.tcl

# $(call tile_stage,stage,inputs,later stages,output,commands)
# The commands run when the hash of the inputs differs from the stamp or the
# output is missing. The stage's and later stages' results and stamps are
# removed first.
define tile_stage
	@mkdir -p $(TILE_WORK)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(TILE_WORK)/$(1).sha 2>/dev/null)" ] && [ -f $(4) ]; then \
	    echo "tile $(1): inputs unchanged"; \
	else \
	    echo "tile $(1): inputs changed, running"; \
	    rm -f $(foreach stage,$(1) $(3),$(TILE_WORK)/$(stage).sha); \
	    $(5) && echo $$hash > $(TILE_WORK)/$(1).sha; \
	fi
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views

tile-synth:
	$(call tile_stage,synth,$(TILE_SYNTH_INPUTS),floorplan place cts route final views,$(TILE_NETLIST), \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_ORFS) clean_synth clean_floorplan clean_place && \
	    $(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth)

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,$(TILE_FLOORPLAN_INPUTS),place cts route final views,$(TILE_RESULTS)/2_floorplan.odb, \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_ORFS) clean_floorplan clean_place && \
	    $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan)

tile-place: tile-floorplan
	$(call tile_stage,place,$(TILE_PLACE_INPUTS),cts route final views,$(TILE_PLACED), \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_ORFS) clean_place && \
	    $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place && \
	    $(TILE_OPENROAD) -log $(TILE_LOGS)/3_report_place.log flow/tile/report_place.tcl >/dev/null)

tile-cts: tile-place
	$(call tile_stage,cts,$(TILE_CTS_INPUTS),route final views,$(TILE_CTS), \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_LATE_ORFS) clean_cts clean_route clean_finish && \
	    $(TILE_LATE_ORFS) do-cts)

# Detailed routing starts only once grt_check.tcl has passed the global
# route. Antennas are checked and repaired by the flow at both steps.
tile-route: tile-cts
	$(call tile_stage,route,$(TILE_ROUTE_INPUTS),final views,$(TILE_ROUTED), \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_LATE_ORFS) clean_route clean_finish && \
	    $(TILE_LATE_ORFS) do-5_1_grt && \
	    $(TILE_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# eco.tcl takes the routed and filled database before the final report
# writes 6_final.*, so that every output carries its swaps.
tile-final: tile-route
	$(call tile_stage,final,$(TILE_FINAL_INPUTS),views,$(TILE_RESULTS)/6_final.gds, \
	    rm -rf $(TILE_VIEWS) && \
	    $(TILE_LATE_ORFS) clean_finish && \
	    $(TILE_LATE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	    $(TILE_OPENROAD) -log $(TILE_LOGS)/6_eco_extract.log flow/tile/extract.tcl >/dev/null && \
	    $(TILE_OPENROAD) -log $(TILE_LOGS)/6_eco.log flow/tile/eco.tcl >/dev/null && \
	    $(TILE_LATE_ORFS) do-6_report elapsed do-gds && \
	    for corner in SS FF; do \
	        REPORT_CORNER=$$corner $(TILE_OPENROAD) -log $(TILE_LOGS)/6_report_$$corner.log flow/tile/report_final.tcl >/dev/null || exit 1; \
	    done)

tile-views: tile-final
	$(call tile_stage,views,$(TILE_VIEWS_INPUTS),,$(TILE_VIEWS)/tva_tile.lef, \
	    rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS) && \
	    for corner in SS TT FF; do \
	        VIEW_CORNER=$$corner $(TILE_OPENROAD) -log $(TILE_VIEWS)/views_$$corner.log flow/tile/views.tcl >/dev/null || exit 1; \
	    done)
