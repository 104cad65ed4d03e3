# ==============================================================================
# detail_route.tcl
# Detailed routing and antenna repair
# ==============================================================================

source flow/load.tcl
load_design $build/5_1_global_route.odb

set build_reports $build/reports
file mkdir $build_reports

if {![grt::have_routes]} {
  error "detailed route: the database holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The router's memory in its first iteration grows with the number of its
# workers, each 7 x 7 cells of the global grid, so the grid is coarsened to
# twice the global router's 0.57 um first. At 20% of iteration 0 the router
# held 16.1 GB on the coarse grid against 30.2 GB on the fine one.
set gcell_factor 2
set gcell_grid [[ord::get_db_block] getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set step_x [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) * $gcell_factor}]
set step_y [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) * $gcell_factor}]
$gcell_grid resetGrid
$gcell_grid addGridPatternX [lindex $grid_x 0] \
  [expr {int(ceil([llength $grid_x] / double($gcell_factor)))}] $step_x
$gcell_grid addGridPatternY [lindex $grid_y 0] \
  [expr {int(ceil([llength $grid_y] / double($gcell_factor)))}] $step_y

set route_arguments [list \
  -output_drc $build_reports/detail_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]

# NSU_ROUTE_END_ITER, for trials only, stops the router after the iteration
# of that number (counted from 0), with its violations left in the database
# and without the antenna repair
set end_iteration ""
if {[info exists ::env(NSU_ROUTE_END_ITER)] && $::env(NSU_ROUTE_END_ITER) ne ""} {
  set end_iteration $::env(NSU_ROUTE_END_ITER)
  puts "detailed route: stops after iteration $end_iteration, its violations stay"
  lappend route_arguments -droute_end_iter $end_iteration
}

detailed_route {*}$route_arguments

# Diodes where the routed wires break the antenna rule, then the touched
# nets again
if {$end_iteration eq ""} {
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr round
  }
}
check_antennas -report_file $build_reports/detail_route_antennas.log

if {![design_is_routed]} {
  error "detailed route: some nets are not routed"
}

report_design_area
write_db $build/5_2_route.odb
