# ==============================================================================
# report.tcl
# Timing of a placed database in one mode
# ==============================================================================

source flow/load.tcl
load_design $::env(NSU_INPUT)
set mode $::env(NSU_MODE)
load_constraints constraints/$mode.sdc
load_parasitics
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set prefix $reports/[file rootname [file tail $::env(NSU_INPUT)]]_$mode

# Summary
puts "Mode $mode, ideal clocks, placement parasitics"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
puts "Reports in $prefix.*"

# DEF for the placement picture
if {$mode eq "func"} {
  write_def $reports/[file rootname [file tail $::env(NSU_INPUT)]].def
}
