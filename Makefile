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
        scan-shift-early reset-x-early \
        signoff signoff-tile signoff-tile-start signoff-top own-checks check-final flat-timing view-error ir-sum \
        estimate-error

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
# Whole sign-off of both levels
# ============================================================================
# make -k signoff rebuilds both levels from the RTL, runs the command on each
# and then the project's own checks across them.
signoff: signoff-top own-checks

BACKGROUND = bash scripts/background.sh
STEPS      = build/steps

# The tile's sign-off compares its committed views with those that make
# handoff-tile builds from its final database.
signoff-tile: tile-views handoff-tile
	signoff run signoff/tva_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tva_tile

# In the whole sign-off the tile's run starts in the background as soon as
# its views exist and shares the machine with the top's late stages, so it
# takes SIGNOFF_TILE_JOBS threads beside their TOP_LATE_CORES.
SIGNOFF_TILE_JOBS ?= 3

signoff-tile-start: tile-views handoff-tile
	$(BACKGROUND) start $(STEPS)/signoff-tile \
	    signoff run signoff/tva_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tva_tile

# The top's levels check reads the tile's run, so the top waits for it. The
# IR feed points follow the final grid, so they are written again first.
# The shift simulations and the reset check read no sign-off output and run
# beside the top's sign-off, one thread each.
signoff-top: signoff-tile-start top-final handoff
	$(BACKGROUND) wait $(STEPS)/signoff-tile
	grep '^SIGNOFF' $(STEPS)/signoff-tile/log
	$(BACKGROUND) start $(STEPS)/scan-shift $(SCAN_SHIFT)
	$(BACKGROUND) start $(STEPS)/scan-shift-top $(SCAN_SHIFT_TOP)
	$(BACKGROUND) start $(STEPS)/reset-x $(RESET_X)
	openroad -python -no_splash -exit scripts/power_sources.py $(TOP_FINAL) --toml signoff/tva.toml
	signoff run signoff/tva.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tva || \
	    { $(BACKGROUND) wait $(STEPS)/scan-shift $(STEPS)/scan-shift-top $(STEPS)/reset-x; exit 1; }

# The own checks after the top's sign-off, in two groups of at most 14
# threads. Flat timing takes 4 threads a run, and the view error and the
# view check read the flat runs' tables of the func mode.
own-checks: signoff-top
	$(BACKGROUND) start $(STEPS)/flat-func-SS $(call FLAT_TIMING,func,SS)
	$(BACKGROUND) start $(STEPS)/flat-func-FF $(call FLAT_TIMING,func,FF)
	$(BACKGROUND) start $(STEPS)/flat-shift-SS $(call FLAT_TIMING,shift,SS)
	$(BACKGROUND) start $(STEPS)/check-final $(CHECK_FINAL)
	$(BACKGROUND) start $(STEPS)/ir-sum $(IR_SUM)
	$(BACKGROUND) wait $(STEPS)/flat-func-SS $(STEPS)/flat-func-FF; \
	status=$$?; \
	$(BACKGROUND) start $(STEPS)/flat-shift-FF $(call FLAT_TIMING,shift,FF); \
	if [ $$status -eq 0 ]; then \
	    $(BACKGROUND) start $(STEPS)/view-error $(VIEW_ERROR); \
	    $(BACKGROUND) start $(STEPS)/check-view $(CHECK_VIEW); \
	fi; \
	$(BACKGROUND) wait $(STEPS)/flat-shift-SS $(STEPS)/flat-shift-FF $(STEPS)/check-final $(STEPS)/ir-sum \
	    $(STEPS)/scan-shift $(STEPS)/scan-shift-top $(STEPS)/reset-x || status=1; \
	if [ $$status -eq 0 ]; then $(BACKGROUND) wait $(STEPS)/view-error $(STEPS)/check-view || status=1; fi; \
	for step in $(STEPS)/*/; do echo "== $$step"; tail -4 $$step/log; done; \
	exit $$status

# ============================================================================
# Own checks one at a time, and the netlist simulations
# ============================================================================
SCAN_SHIFT     = bash scripts/check_scan_shift.sh $(TILE_FINAL) build/owncheck/scan_shift
SCAN_SHIFT_TOP = bash scripts/check_scan_shift.sh --top $(TOP_FINAL) build/owncheck/scan_shift_top
RESET_X        = bash scripts/check_reset_x.sh $(TOP_FINAL) $(TILE_FINAL) build/owncheck/reset_x
CHECK_FINAL    = bash -c 'openroad -python -no_splash -exit scripts/check_floorplan.py $(TILE_FINAL) \
                     --synth $(TILE_RESULTS)/1_synth.odb && \
                     openroad -python -no_splash -exit scripts/check_floorplan_top.py $(TOP_FINAL)'
FLAT_TIMING    = bash scripts/check_flat_timing.sh --mode $(1) --corner $(2) --work build/flat/$(1)-$(2)
VIEW_ERROR     = bash -c 'bash scripts/check_view_error.sh SS $(SIGNOFF_OUT)/tva $(TOP_TILE_DIR) && \
                     bash scripts/check_view_error.sh FF $(SIGNOFF_OUT)/tva $(TOP_TILE_DIR)'
CHECK_VIEW     = bash scripts/check_top_view.sh --views $(HANDOFF) --work $(HANDOFF_WORK)/check-view
IR_SUM         = python3 scripts/check_ir_sum.py --top $(SIGNOFF_OUT)/tva/report.json \
                     --tile $(SIGNOFF_OUT)/tva_tile/report.json

# The shift and reset simulations judge the delivered netlists, read from
# both levels' final databases.
scan-shift: tile-final
	$(SCAN_SHIFT)

scan-shift-top: top-final
	$(SCAN_SHIFT_TOP)

reset-x: top-final tile-final
	$(RESET_X)

# Early forms for continuous integration, on the placed tile and the
# synthesized top, which a short run can build
scan-shift-early: tile-place
	bash scripts/check_scan_shift.sh $(TILE_PLACED) build/owncheck/scan_shift_early

reset-x-early: tile-place top-synth
	bash scripts/check_reset_x.sh $(TOP_NETLIST) $(TILE_PLACED) build/owncheck/reset_x_early

# Floorplan, scan and SLVT targets on both final databases
check-final: top-final tile-final
	$(CHECK_FINAL)

# Every mode and corner runs, and the target fails if any of them fails.
flat-timing: signoff-top
	failed=""; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        $(call FLAT_TIMING,$$mode,$$corner) || failed="$$failed $$mode/$$corner"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# Slack at every tile pin through the tiles' views against the flat run,
# after flat-timing, whose tables it reads
view-error: signoff-top
	$(VIEW_ERROR)

ir-sum: signoff-top
	$(IR_SUM)

# Wires estimated from the global route against the extraction of the
# routed top, by net class, before the ECO
estimate-error: top-eco
	$(TOP_LATE_ORFS) RUN_SCRIPT=scripts/estimate_error.tcl RUN_LOG_NAME_STEM=5_4_estimate_error run
