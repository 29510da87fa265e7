# =============================================================================
# final_rc.tcl
# Upper layer resistance and trunk name before the final report
# =============================================================================

# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Trunk buffer name
# Trees built before the trunk buffer had a name of its own carry an
# instance and a net both named clk_trunk, which no Verilog reader accepts.
set trunk [[ord::get_db_block] findInst clk_trunk]
if {$trunk ne "NULL"} {
    $trunk rename clk_trunk_buffer
}
