# ==============================================================================
# shift.sdc
# Scan shift mode at 100 MHz
# ==============================================================================

set clock_period      10000

set result_budget     4000
set scratchpad_budget 4000
set operand_budget    4000
set control_budget    4000

# Shift holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nsu.sdc]
