# ==============================================================================
# cts_repair.tcl
# Setup and hold repair on the built clock tree
# ==============================================================================

source flow/load.tcl
load_design $build/4_1_cts.odb
load_parasitics
estimate_parasitics -placement

# Port budgets now count from the register nearest the tree's mean arrival,
# which the constraints pick as they are read, so they follow the
# parasitics, as in sign-off
load_constraints constraints/func.sdc 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set repair_tns [expr {[info exists ::env(NSU_REPAIR_TNS)] ? $::env(NSU_REPAIR_TNS) : 100}]
set hold_margin 10

report_worst_slack -max
report_worst_slack -min

# Slew and load with scan_en free and a margin, so that the scan-enable tree,
# which case analysis hides in the functional mode, is built with room for
# its routed wires (run 26 missed Liberty's 320 ps on one branch by 3.5 ps)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns -verbose

# Hold is repaired with scan_en free, so that the shift paths through the
# chains and the scan_en tree are repaired in the same pass. Both modes share
# the clock edge, so a hold path is the same in each.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

if {![check_setup -verbose]} {
  error "cts: the timing setup is incomplete"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

unset_case_analysis [get_ports scan_en]
puts "With scan_en free:"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_db $build/4_2_cts_repair.odb
