# ==============================================================================
# nsu.sdc
# Clock, ports and derates shared by both modes
# ==============================================================================

# Times in ps and loads in fF, as the kit's Liberty. The mode file sets
# clock_period and the four port budgets before it sources this one.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Hand-off timing views leave the driver out, since a timing model would
# count it into every arc from an input
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Result stream, west edge
set result_inputs [get_ports {res_valid res_kind* res_row* res_col* res_data*}]
set_input_delay  {*}$outside -max $result_budget $result_inputs
set_input_delay  {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max $result_budget [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports res_ready]

# Scratchpad read, north edge
set scratchpad_inputs [get_ports {spd_valid spd_row* spd_col* spd_data*}]
set_input_delay  {*}$outside -max $scratchpad_budget $scratchpad_inputs
set_input_delay  {*}$outside -min 0 $scratchpad_inputs
set_output_delay {*}$outside -max $scratchpad_budget [get_ports spd_ready]
set_output_delay {*}$outside -min 0 [get_ports spd_ready]

# Operand output, east edge
set operand_outputs [get_ports {opd_valid opd_row* opd_col* opd_data*}]
set_output_delay {*}$outside -max $operand_budget $operand_outputs
set_output_delay {*}$outside -min 0 $operand_outputs

# Reset and scan, south edge
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -max $control_budget $control_inputs
set_input_delay  {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
