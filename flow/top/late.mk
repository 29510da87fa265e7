# =============================================================================
# late.mk
# Top level stages from the clock tree on, redone on changed content
# =============================================================================

# Synthesis hashes top.mk, since its variables reach every stage, so these
# stages are kept here: a change to one of them reruns that stage and the
# ones after it, and not the top from synthesis. The clock tree stage
# hashes this file, so a changed recipe reruns the stages from the tree on.

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
TOP_CTS_INPUTS       = $(TOP_WORK)/place.sha flow/top/late.mk flow/top/cts.tcl flow/top/legalizer.tcl flow/top/post_cts.tcl flow/top/clock_leaves.tcl flow/top/tile_clock.tcl \
                       flow/top/report_timing.tcl
TOP_ROUTE_INPUTS     = $(TOP_WORK)/cts.sha flow/top/legalizer.tcl flow/top/grt_repair.tcl flow/top/grt_check.tcl
TOP_ECO_INPUTS       = $(TOP_WORK)/route.sha flow/top/extract.tcl flow/top/eco.tcl flow/top/eco_structure_route.tcl flow/top/eco_repair.tcl \
                       flow/top/eco_repair_route.tcl flow/top/eco_timing.tcl flow/top/eco_close.tcl flow/top/clock_leaves.tcl flow/top/eco_rounds.tcl \
                       flow/top/eco_route.tcl flow/top/eco_choose.tcl flow/top/legalizer.tcl flow/top/pin_access.tcl \
                       flow/top/pin_access_check.tcl
TOP_FINAL_INPUTS     = $(TOP_WORK)/eco.sha flow/top/final_rc.tcl flow/top/report_timing.tcl

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: top-cts top-route top-eco top-final

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),route eco final,$(TOP_CTS), \
	    $(TOP_LATE_ORFS) clean_cts clean_route clean_finish && \
	    $(TOP_LATE_ORFS) do-cts && \
	    for corner in SS FF; do \
	        TOP_REPORT_DB=$(TOP_CTS) TOP_REPORT_CORNER=$$corner \
	        $(TOP_OPENROAD) -log $(TOP_LOGS)/4_report_$$corner.log flow/top/report_timing.tcl >/dev/null || exit 1; \
	    done)

# grt_check.tcl stops the stage after global routing unless timing is
# nearly met, so that detailed routing starts only from a sound database.
top-route: top-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),eco final,$(TOP_RESULTS)/5_1_grt.odb, \
	    $(TOP_LATE_ORFS) clean_route clean_finish && \
	    $(TOP_LATE_ORFS) do-5_1_grt do-5_route.sdc)

# The ECO runs in six sessions, each of which reads the database that the
# one before it wrote. A pass that places cells hands its result to a
# fresh router in the next session (hand_off_placed and route_afresh).
#   eco.tcl                  route, extract, place the structure pass
#   eco_structure_route.tcl  route afresh, extract (5_5_eco_structure)
#   eco_repair.tcl           place the repair pass (5_6_eco_repair)
#   eco_repair_route.tcl     route afresh, extract (5_7_eco_repair_routed)
#   eco_timing.tcl           place tile input, slew and hold buffers
#   eco_close.tcl            route afresh, threshold swaps, last hold check
# The stage reads 5_1_grt.odb and writes 5_route.odb, so it can run again.
top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS),final,$(TOP_ROUTED), \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run && \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco_structure_route.tcl RUN_LOG_NAME_STEM=5_5_eco_structure_route run && \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair run && \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco_repair_route.tcl RUN_LOG_NAME_STEM=5_7_eco_repair_route run && \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco_timing.tcl RUN_LOG_NAME_STEM=5_8_eco_timing run && \
	    $(TOP_LATE_ORFS) RUN_SCRIPT=flow/top/eco_close.tcl RUN_LOG_NAME_STEM=5_9_eco_close run)

top-final: top-eco
	$(call top_stage,final,$(TOP_FINAL_INPUTS),,$(TOP_RESULTS)/6_final.gds, \
	    $(TOP_LATE_ORFS) clean_finish && \
	    $(TOP_LATE_ORFS) do-finish do-gds && \
	    for corner in SS FF; do \
	        TOP_REPORT_DB=$(TOP_FINAL) TOP_REPORT_CORNER=$$corner \
	        $(TOP_OPENROAD) -log $(TOP_LOGS)/6_report_$$corner.log flow/top/report_timing.tcl >/dev/null || exit 1; \
	    done)
