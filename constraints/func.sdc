# ==============================================================================
# func.sdc
# Functional mode at 1.1 GHz
# ==============================================================================

set clock_period      909

set result_budget     410
set scratchpad_budget 455
set operand_budget    365
set control_budget    455

# Functional operation holds scan_en low, as the interface requires in its
# section 1, and every bench run asserts it at each edge. It changes only
# between the shift and the capture of a test, which run at the shift clock,
# so its paths to the SE pins of every flop and clock gate are timed in the
# shift mode, where it is free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nsu.sdc]
