# =============================================================================
# tva_tile_func.sdc
# Functional mode constraints of the tile
# =============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is low in this mode. Only sign-off holds it there, because the flow
# must leave it free for hold repair of the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 0 [get_ports scan_en] }

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Segment node interface
# -----------------------------------------------------------------------------
# Every port is driven or captured by a segment node register about 100 um
# away. Its clock-to-output or setup and the wire take 300 ps of the period,
# which leaves the tile 641 ps for its own first or last stage. The -min of 0
# gives no credit for the node's clock-to-output in hold. The delays count
# from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set node_inputs  [get_ports {rst_n fwd_* nrm_*}]
set node_outputs [get_ports {ret_*}]

set_input_delay  {*}$outside -max 300 $node_inputs
set_input_delay  {*}$outside -min 0   $node_inputs
set_output_delay {*}$outside -max 300 $node_outputs
set_output_delay {*}$outside -min 0   $node_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# They reach the segment node like any other port, so they get the same
# budget. In this mode only scan_en and the last flop of each chain are live.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 300 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
