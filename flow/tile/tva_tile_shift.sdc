# =============================================================================
# tva_tile_shift.sdc
# Scan shift mode constraints of the tile
# =============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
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
# Shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Scan interface
# -----------------------------------------------------------------------------
# The top gives each chain 2000 ps outside the tile in both directions
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 2000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# -----------------------------------------------------------------------------
# Segment node interface
# -----------------------------------------------------------------------------
# Same 300 ps budgets as in functional mode
set node_inputs  [get_ports {rst_n fwd_* nrm_*}]
set node_outputs [get_ports {ret_*}]

set_input_delay  {*}$outside -max 300 $node_inputs
set_input_delay  {*}$outside -min 0   $node_inputs
set_output_delay {*}$outside -max 300 $node_outputs
set_output_delay {*}$outside -min 0   $node_outputs
