# ==============================================================================
# power_window.tcl
# Power by group of one recorded activity window
# ==============================================================================

# DESIGN, SDC, SPEF (empty for none), VCD and SCOPE come from power_ratio.py
set check power_ratio
source [file join [file dirname [info script]] read_design.tcl]

read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# Liberty files, which give the corner
foreach lib $liberty_files {
  puts "LIBERTY $lib"
}

# Groups are total, sequential, combinational, clock, macro and pad, each
# with internal, switching, leakage and total power in watts
set power [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} start {0 4 8 12 16 20} {
  puts [format "POWER group %s internal %.6e switching %.6e leakage %.6e total %.6e" \
    $group {*}[lrange $power $start [expr {$start + 3}]]]
}

set total   [lindex $power 3]
set macro   [lindex $power 19]
set pad     [lindex $power 23]
set stdcell [expr {$total - $macro - $pad}]
puts [format "POWER stdcell %.6e macro %.6e total %.6e" $stdcell $macro $total]
