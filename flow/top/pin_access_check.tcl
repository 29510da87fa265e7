# =============================================================================
# pin_access_check.tcl
# Pin access of a saved ECO database
# =============================================================================

read_db $::env(PIN_ACCESS_DB)
set_routing_layers -signal $::env(PIN_ACCESS_LAYERS)
if {[catch {pin_access {*}$::env(PIN_ACCESS_ARGS)} message]} {
    puts "PIN ACCESS FAILED: $message"
    exit 1
}
puts "PIN ACCESS OK"
