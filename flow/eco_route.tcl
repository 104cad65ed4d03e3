# ==============================================================================
# eco_route.tcl
# Detailed routing after the first timing ECO
# ==============================================================================

source flow/load.tcl

load_design $build/5_3_eco_repair.odb

set build_reports $build/reports
file mkdir $build_reports

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# The ECO took the wires off every net whose pins changed or moved, and its
# incremental global route left their guides. NSU_ROUTE_SCOPE chooses what
# is routed:
# - all: every signal net again from its guide, the stage's default.
# - changed: only the nets without wires, every other wire kept. The router
#   can then stop on a pin without an access point on a net that the ECO did
#   not touch (DRT-1231). The Makefile lists each such pin in
#   NSU_UNROUTE_PINS, a file of instance/pin names as the router prints
#   them, and starts the stage again with every net of those instances
#   taken off as well. In run 32 each attempt stopped so, on the SE pin of
#   another scan flop whose neighbours and nets the ECO had not changed.
set scope [expr {[info exists ::env(NSU_ROUTE_SCOPE)] ? $::env(NSU_ROUTE_SCOPE) : "all"}]
if {$scope ni {all changed}} {
  error "eco route: NSU_ROUTE_SCOPE is $scope, not all or changed"
}

proc take_wires_off {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

if {$scope eq "all"} {
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr taken [take_wires_off $net]
    }
  }
  puts "eco route: wires taken off $taken nets"
}

if {[info exists ::env(NSU_UNROUTE_PINS)] && [file exists $::env(NSU_UNROUTE_PINS)]} {
  set handle [open $::env(NSU_UNROUTE_PINS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name for pin $pin"
    }
    set taken 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        incr taken [take_wires_off $net]
      }
    }
    puts "eco route: $pin had no access point, wires taken off $taken nets of $inst_name"
  }
}

set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  incr unrouted
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco route: $unrouted nets without wires"
if {[llength $unguided]} {
  error "eco route: [llength $unguided] nets have no guide, first [lrange $unguided 0 9]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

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
