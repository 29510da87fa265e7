# =============================================================================
# handoff.mk
# Hand-off views of both levels, redone on changed content
# =============================================================================

HANDOFF      = build/handoff
HANDOFF_WORK = build/handoff-work

HANDOFF_TILE_SPEF = $(TILE_RESULTS)/6_final.spef
HANDOFF_SRAM_LIBS = $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# Environment of each level's sessions
HANDOFF_TOP  = HANDOFF_LEVEL=tva HANDOFF_DB=$(TOP_FINAL) ASAP7_USE_VT='$(TOP_VT)' \
               HANDOFF_TILE_VIEWS=$(TOP_TILE_DIR) HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)/tva
HANDOFF_TILE = HANDOFF_LEVEL=tva_tile HANDOFF_DB=$(TILE_FINAL) ASAP7_USE_VT='$(TILE_VT)' \
               HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)/tva_tile

# -----------------------------------------------------------------------------
# Step inputs
# -----------------------------------------------------------------------------
# The kit's own libraries are left out, as in the flow's stages.
HANDOFF_COMMON        = flow/handoff/handoff.mk flow/handoff/load.tcl flow/common/liberty.tcl /opt/signoff/sdc.tcl
HANDOFF_TOP_TIMING    = $(HANDOFF_COMMON) $(TOP_FINAL) $(HANDOFF)/tva_ss.spef $(TOP_TILE_VIEWS) $(HANDOFF_SRAM_LIBS)
HANDOFF_TILE_TIMING   = $(HANDOFF_COMMON) $(TILE_FINAL) $(HANDOFF)/tva_tile_ss.spef

HANDOFF_TOP_SPEF      = flow/handoff/handoff.mk flow/handoff/extract.tcl flow/top/final_rc.tcl $(TOP_FINAL)
HANDOFF_TOP_ABSTRACT  = flow/handoff/handoff.mk flow/handoff/abstract.tcl $(TOP_FINAL)
HANDOFF_TOP_SDC       = $(HANDOFF_TOP_TIMING) flow/handoff/sdc.tcl flow/top/tva_func.sdc flow/top/tva_shift.sdc
HANDOFF_TOP_LIBERTY   = $(HANDOFF_TOP_TIMING) $(HANDOFF)/tva_ff.spef flow/handoff/liberty.tcl flow/top/tva_func.sdc \
                        flow/handoff/characterize.tcl flow/handoff/drivers.tcl flow/handoff/liberty_arcs.py \
                        scripts/flat_design.tcl scripts/view_wrapper.tcl $(HANDOFF)/tva.v $(HANDOFF)/tva_tile.v \
                        $(HANDOFF)/tva_tile_ss.spef $(HANDOFF)/tva_tile_ff.spef
HANDOFF_TILE_COPIES   = flow/handoff/handoff.mk $(HANDOFF_TILE_SPEF) $(TILE_RESULTS)/6_final.gds
HANDOFF_TILE_ABSTRACT = flow/handoff/handoff.mk flow/handoff/abstract.tcl $(TILE_FINAL)
HANDOFF_TILE_SDC      = $(HANDOFF_TILE_TIMING) flow/handoff/sdc.tcl flow/tile/tva_tile_func.sdc flow/tile/tva_tile_shift.sdc
HANDOFF_TILE_LIBERTY  = $(HANDOFF_TILE_TIMING) flow/handoff/liberty.tcl flow/tile/tva_tile_func.sdc

HANDOFF_FILES = tva.gds tva.lef tva.v tva_pg.v tva_ss.spef tva_ff.spef tva_func.sdc tva_shift.sdc \
                tva_ss.lib tva_ff.lib \
                tva_tile.gds tva_tile.lef tva_tile.v tva_tile_pg.v tva_tile_ss.spef tva_tile_ff.spef \
                tva_tile_func.sdc tva_tile_shift.sdc tva_tile_ss.lib tva_tile_tt.lib tva_tile_ff.lib

# $(call handoff_step,step,inputs,output,commands)
# The commands run when the hash of the inputs differs from the stamp or the
# output is missing. A missing input stops the step.
define handoff_step
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/tva $(HANDOFF_WORK)/tva_tile
	@set -o pipefail; \
	hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ "$$hash" = "$$(cat $(HANDOFF_WORK)/$(1).sha 2>/dev/null)" ] && [ -f $(3) ]; then \
	    echo "handoff $(1): inputs unchanged"; \
	else \
	    echo "handoff $(1): inputs changed, running"; \
	    rm -f $(HANDOFF_WORK)/$(1).sha; \
	    $(4) && echo $$hash > $(HANDOFF_WORK)/$(1).sha; \
	fi
endef

# A session's output goes to its log, whose end is shown if it fails.
# $(call handoff_session,log,environment,script)
handoff_session = { $(2) $(HANDOFF_OPENROAD) $(3) > $(1) 2>&1 || { tail -5 $(1); false; }; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
.PHONY: handoff handoff-tile handoff-views check-view

# The tile's views come first, so that its sign-off can start while the
# top is still being built.
handoff-tile:
	$(call handoff_step,tile_copies,$(HANDOFF_TILE_COPIES),$(HANDOFF)/tva_tile_ff.spef, \
	    cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/tva_tile.gds && \
	    for corner in ss ff; do \
	        { echo "// tva_tile_$$corner.spef: written by make handoff (flow/handoff/handoff.mk)"; \
	          cat $(HANDOFF_TILE_SPEF); } > $(HANDOFF)/tva_tile_$$corner.spef || exit 1; \
	    done)
	$(call handoff_step,tile_abstract,$(HANDOFF_TILE_ABSTRACT),$(HANDOFF)/tva_tile_pg.v, \
	    $(call handoff_session,$(HANDOFF_WORK)/tva_tile/abstract.log,$(HANDOFF_TILE),flow/handoff/abstract.tcl))
	$(call handoff_step,tile_sdc,$(HANDOFF_TILE_SDC),$(HANDOFF)/tva_tile_shift.sdc, \
	    for mode in func shift; do \
	        $(call handoff_session,$(HANDOFF_WORK)/tva_tile/sdc_$$mode.log,$(HANDOFF_TILE) HANDOFF_CORNER=SS \
	            HANDOFF_SPEF=$(HANDOFF)/tva_tile_ss.spef HANDOFF_MODE=$$mode HANDOFF_SDC=flow/tile/tva_tile_$$mode.sdc,flow/handoff/sdc.tcl) || exit 1; \
	    done)
	$(call handoff_step,tile_liberty,$(HANDOFF_TILE_LIBERTY),$(HANDOFF)/tva_tile_ff.lib, \
	    for corner in SS TT FF; do \
	        $(call handoff_session,$(HANDOFF_WORK)/tva_tile/liberty_$$corner.log,$(HANDOFF_TILE) HANDOFF_CORNER=$$corner \
	            HANDOFF_SPEF=$(HANDOFF)/tva_tile_ss.spef HANDOFF_SDC=flow/tile/tva_tile_func.sdc,flow/handoff/liberty.tcl) || exit 1; \
	    done)

# The kit has one extraction model, so the SS and FF parasitics are one
# extraction under two names. The top's Liberty reads both levels' netlists
# and parasitics flat, so its step comes after the tile's.
handoff: handoff-tile
	$(call handoff_step,top_spef,$(HANDOFF_TOP_SPEF),$(HANDOFF)/tva_ff.spef, \
	    $(call handoff_session,$(HANDOFF_WORK)/tva/extract.log,HANDOFF_DB=$(TOP_FINAL) HANDOFF_WORK=$(HANDOFF_WORK)/tva RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,flow/handoff/extract.tcl) && \
	    for corner in ss ff; do \
	        { echo "// tva_$$corner.spef: written by make handoff (flow/handoff/extract.tcl)"; \
	          cat $(HANDOFF_WORK)/tva/tva.spef; } > $(HANDOFF)/tva_$$corner.spef || exit 1; \
	    done)
	$(call handoff_step,top_abstract,$(HANDOFF_TOP_ABSTRACT),$(HANDOFF)/tva_pg.v, \
	    cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/tva.gds && \
	    $(call handoff_session,$(HANDOFF_WORK)/tva/abstract.log,$(HANDOFF_TOP),flow/handoff/abstract.tcl))
	$(call handoff_step,top_sdc,$(HANDOFF_TOP_SDC),$(HANDOFF)/tva_shift.sdc, \
	    for mode in func shift; do \
	        $(call handoff_session,$(HANDOFF_WORK)/tva/sdc_$$mode.log,$(HANDOFF_TOP) HANDOFF_CORNER=SS \
	            HANDOFF_SPEF=$(HANDOFF)/tva_ss.spef HANDOFF_MODE=$$mode HANDOFF_SDC=flow/top/tva_$$mode.sdc,flow/handoff/sdc.tcl) || exit 1; \
	    done)
	$(call handoff_step,top_liberty,$(HANDOFF_TOP_LIBERTY),$(HANDOFF)/tva_ff.lib, \
	    for corner in SS FF; do \
	        lower=$$(echo $$corner | tr A-Z a-z); \
	        $(call handoff_session,$(HANDOFF_WORK)/tva/liberty_$$corner.log,$(HANDOFF_TOP) HANDOFF_CORNER=$$corner \
	            HANDOFF_SPEF=$(HANDOFF)/tva_$$lower.spef HANDOFF_SDC=flow/top/tva_func.sdc,flow/handoff/liberty.tcl) || exit 1; \
	    done)
	@{ echo "commit $$(git rev-parse HEAD)"; \
	   changes=$$(git status --porcelain | wc -l); \
	   if [ $$changes -gt 0 ]; then echo "note: built from a tree with $$changes uncommitted changes"; fi; \
	 } > $(HANDOFF_WORK)/commit
	$(call handoff_step,manifest,$(HANDOFF_WORK)/commit $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)),$(HANDOFF)/MANIFEST, \
	    bash flow/handoff/manifest.sh $(HANDOFF) $(HANDOFF_WORK)/commit)

# The LEF and Liberty views are committed under views/. Sign-off compares
# them with the ones just built ([[rebuilt]] in signoff/tva.toml and
# signoff/tva_tile.toml), and this target renews them.
HANDOFF_COMMITTED = tva.lef tva_ss.lib tva_ff.lib tva_tile.lef tva_tile_ss.lib tva_tile_tt.lib tva_tile_ff.lib

handoff-views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) views/

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------
check-view: handoff
	bash scripts/check_top_view.sh --views $(HANDOFF) --work $(HANDOFF_WORK)/check-view
