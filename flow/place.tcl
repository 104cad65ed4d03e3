# ==============================================================================
# place.tcl
# Repair and detailed placement
# ==============================================================================

source flow/load.tcl
load_design $build/3_1_global_place.odb
load_constraints constraints/func.sdc
load_parasitics
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A buffer at every port, then slew, capacitance and fanout. The functional
# mode holds scan_en, and repair leaves a held net alone, so it is released
# while its tree is built and held again for setup repair.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup at the slow corner. Hold waits for the clock tree.
set repair_tns [expr {[info exists ::env(NSU_REPAIR_TNS)] ? $::env(NSU_REPAIR_TNS) : 100}]
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -verbose

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement

# Legalizing moves cells off their repaired spots, so setup is repaired once
# more on the legal placement and legalized again
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells on the supply nets
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

if {![check_setup -verbose]} {
  error "placement: the timing setup is incomplete"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/3_2_place.odb
