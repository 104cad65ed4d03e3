# ==============================================================================
# shift.sdc
# Scan shift mode at 100 MHz
# ==============================================================================

set clock_period      10000

set result_budget     4000
set scratchpad_budget 4000
set operand_budget    4000
set control_budget    4000

# scan_en is left free, so that its paths to the SE pins of every flop and
# clock gate are timed against the control budget. The functional paths are
# timed at the shift clock as well.

source [file join [file dirname [info script]] nsu.sdc]
