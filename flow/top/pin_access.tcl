# =============================================================================
# pin_access.tcl
# Pin access check after an ECO placement
# =============================================================================

# After an ECO's detailed placement a cell can stand where the router finds
# no access point to one of its pins, and detailed routing then stops
# (DRT-1231 on the SE pin of an SDFHx1 in run top-eco-9). Such a cell gets
# a site of padding on each side and is placed again, until every pin has
# an access point. Call before the changed nets are found, so that the
# moved cells' nets are routed again.
#
# The check runs on a saved copy in a session of its own. pin_access in the
# ECO's own session clears the router's state and took the wires off every
# net of the top (run top-eco-16), so the next route was a full one.
set ::pin_access_script [file join [file dirname [info script]] pin_access_check.tcl]

proc ensure_pin_access {} {
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    set copy $::env(RESULTS_DIR)/pin_access_check.odb
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    for {set attempt 1} {$attempt <= 10} {incr attempt} {
        write_db $copy
        set failed [catch {exec env PIN_ACCESS_DB=$copy PIN_ACCESS_ARGS=$access_args \
            PIN_ACCESS_LAYERS=$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::pin_access_script} text]
        file delete $copy
        if {[regexp -line {^PIN ACCESS OK$} $text]} {
            puts "Pin access: every pin has an access point"
            return
        }
        if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
            error "pin access: no verdict from the check session: [string range $text end-2000 end]"
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "pin access: no instance $name"
        }
        puts "Pin access: $name has a pin without an access point, padded and placed again"
        set_placement_padding -instances [list [sta::find_instance $name]] -left 1 -right 1
        if {[info exists ::eco_free_cells]} {
            lappend ::eco_free_cells $name
        }
        detailed_placement
    }
    error "pin access: pins without an access point after 10 attempts"
}
