# ==============================================================================
# eco_route.tcl
# Detailed routing after the first timing ECO: every signal net again, on the
# guides of the first global route and, for the nets that the ECO changed,
# of its incremental global route
# ==============================================================================

source flow/load.tcl

load_design $build/5_3_eco_repair.odb

set build_reports $build/reports
file mkdir $build_reports

set block [ord::get_db_block]

# Routing only the nets that the ECO changed, with every other wire kept,
# has not ended yet:
# - In run 30 the ECO session had extracted its own parasitics, which
#   rewrote the untouched wires in the database it wrote (extract.tcl), and
#   the router counted 1.44 million violations in its first iteration.
# - In run 31, with the extraction in a session of its own, the router
#   counted 3,295 violations after its first iteration and 942 after its
#   second, but stopped at the start of its third on a pin without an access
#   point (DRT-1231, u_merge.row_open[20] pin SI, on a net that the ECO had
#   not touched), about 70 minutes in.
# Until a restart on such a stop is shown to end, this stage routes every
# signal net again from its guide, as the first detailed route did, on the
# same coarse grid; the later ECO rounds swap threshold flavours only and
# route nothing.
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco route: wires taken off $destroyed nets"
if {[llength $unguided]} {
  error "eco route: [llength $unguided] nets have no guide, first [lrange $unguided 0 9]"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# The same coarse global grid as the first detailed route (detail_route.tcl):
# the incremental global route of the ECO set the database's grid back to
# the global router's 0.57 um
set gcell_factor 2
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
if {$step_x != 570 || $step_y != 570} {
  error "eco route: the global grid steps are $step_x and $step_y dbu, not the global router's 570"
}
$gcell_grid resetGrid
$gcell_grid addGridPatternX [lindex $grid_x 0] \
  [expr {int(ceil([llength $grid_x] / double($gcell_factor)))}] [expr {$step_x * $gcell_factor}]
$gcell_grid addGridPatternY [lindex $grid_y 0] \
  [expr {int(ceil([llength $grid_y] / double($gcell_factor)))}] [expr {$step_y * $gcell_factor}]

set route_arguments [list \
  -output_drc $build_reports/eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]

detailed_route {*}$route_arguments

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $build_reports/eco_antennas.log

if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}

report_design_area
write_db $build/5_3_eco.odb
