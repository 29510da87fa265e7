# ============================================================================
# Makefile
# Build, check and integration targets
# ============================================================================
SHELL     := bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/tile/tile.mk
include flow/top/top.mk
include flow/top/late.mk
include flow/handoff/handoff.mk

SIGNOFF_OUT = build/signoff

# The stages call the flow's own make with several targets that depend on
# each other only through their files, so under -j they run side by side:
# fill started before detailed routing had written its database. Stages
# take their threads from TOP_LATE_CORES and SIGNOFF_JOBS instead.
ifneq ($(filter -j%,$(MAKEFLAGS)),)
$(error make runs these stages one at a time: give TOP_LATE_CORES and SIGNOFF_JOBS instead of -j)
endif

# Cores for each whole sign-off run, so that a run beside the flow's own
# stages does not take the whole machine.
SIGNOFF_JOBS ?= 8

# --record renews runs/signoff.csv from the run, --release applies the
# release bars.
SIGNOFF_FLAGS ?=

.PHONY: ci function mutants early early-tile early-top checks check-tile check-top scan-shift scan-shift-top reset-x \
        signoff signoff-tile signoff-top check-final flat-timing view-error ir-sum handoff

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	bash scripts/ci_steps.sh

# ============================================================================
# Function
# ============================================================================
function:
	signoff run signoff/tva.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# ============================================================================
# Constraints before routing
# ============================================================================
early: early-tile early-top

early-tile: tile-place
	signoff run signoff/tva_tile.toml --early $(TILE_PLACED) --out $(SIGNOFF_OUT)/early-tile

# The tile's views are read where they exist. Before the tile is routed the
# top is judged without the paths into its tiles.
early-top: top-synth
	signoff run signoff/tva.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early-top

# ============================================================================
# Floorplan and scan targets
# ============================================================================
checks: check-tile check-top

check-tile: tile-place
	openroad -python -no_splash -exit scripts/check_floorplan.py $(TILE_PLACED)

check-top: top-floorplan top-check

# ============================================================================
# Netlist simulations
# ============================================================================
scan-shift: tile-place
	bash scripts/check_scan_shift.sh $(TILE_PLACED) build/owncheck/scan_shift

scan-shift-top: top-route
	bash scripts/check_scan_shift.sh --top $(TOP_ROUTED) build/owncheck/scan_shift_top

reset-x: tile-place top-synth
	bash scripts/check_reset_x.sh $(TOP_NETLIST) $(TILE_PLACED) build/owncheck/reset_x

# ============================================================================
# Whole sign-off of both levels
# ============================================================================
# make -k signoff rebuilds both levels from the RTL, runs the command on each
# and then the project's own checks across them.
signoff: signoff-tile signoff-top scan-shift scan-shift-top reset-x check-final flat-timing view-error check-view ir-sum

# Sign-off compares the committed views with those that make handoff
# builds from both levels' final databases, so both are built first.
handoff: top-final tile-views

signoff-tile: tile-views handoff
	signoff run signoff/tva_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tva_tile

# The IR feed points follow the final grid, so they are written again first.
signoff-top: signoff-tile top-final handoff
	openroad -python -no_splash -exit scripts/power_sources.py $(TOP_FINAL) --toml signoff/tva.toml
	signoff run signoff/tva.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tva

# Floorplan, scan and SLVT targets on both final databases
check-final: signoff-top
	openroad -python -no_splash -exit scripts/check_floorplan.py $(TILE_FINAL) --synth $(TILE_RESULTS)/1_synth.odb
	openroad -python -no_splash -exit scripts/check_floorplan_top.py $(TOP_FINAL)

# Every mode and corner runs, and the target fails if any of them fails.
flat-timing: signoff-top
	failed=""; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        bash scripts/check_flat_timing.sh --mode $$mode --corner $$corner --work build/flat/$$mode-$$corner || failed="$$failed $$mode/$$corner"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# Slack at every tile pin through the tiles' views against the flat run,
# after flat-timing, whose tables it reads
view-error: signoff-top
	set -o pipefail; for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    VIEW_CORNER=$$corner VIEW_MODE=func VIEW_DB=$(SIGNOFF_OUT)/tva/layout/final.odb \
	    VIEW_SPEF=$(SIGNOFF_OUT)/tva/parasitics/$$corner.spef VIEW_TILE_LIB=$(TOP_TILE_DIR)/tva_tile_$$lower.lib \
	    VIEW_OUT=build/flat/view_func_$$corner.tsv \
	    openroad -no_init -no_splash -threads 4 -exit scripts/tile_view_slack.tcl > build/flat/view_func_$$corner.log 2>&1 || exit 1; \
	    python3 scripts/view_error.py build/flat/func-$$corner/tile_pins_func_$$corner.tsv build/flat/view_func_$$corner.tsv \
	        | tee build/flat/view_error_func_$$corner.txt || exit 1; \
	done

ir-sum: signoff-top
	python3 scripts/check_ir_sum.py --top $(SIGNOFF_OUT)/tva/report.json --tile $(SIGNOFF_OUT)/tva_tile/report.json
