# ==============================================================================
# global_route.tcl
# Global routing with repair on routed parasitics
# ==============================================================================

source flow/load.tcl
load_design $build/4_2_cts_repair.odb
load_parasitics

set build_reports $build/reports
file mkdir $build_reports

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7, above the cells' M1 pins. M8 and M9 carry the
# supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build_reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set hold_margin 10

# The constraints pick the port budgets' reference register as they are
# read, so they follow the global route's parasitics
estimate_parasitics -global_routing
load_constraints constraints/func.sdc 1
report_worst_slack -max
report_worst_slack -min

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_reports/congestion_repair_design.rpt

# Setup is left to the routed database. At global route it read -50.5 ps,
# and its repair there ran over 40 minutes for -30.6 ps (run 16).
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_reports/congestion_repair_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build_reports/global_route_antennas.log
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
puts "With scan_en free:"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_db $build/5_1_global_route.odb
