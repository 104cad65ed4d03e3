# ==============================================================================
# eco_route.tcl
# Detailed routing of the nets that the timing ECO changed
# ==============================================================================

source flow/load.tcl

load_design $build/5_3_eco_repair.odb

set build_reports $build/reports
file mkdir $build_reports

set block [ord::get_db_block]

# Every net that the repair left untouched keeps its wires, and the router
# routes the nets whose wires the repair took off (eco.tcl) on the guides of
# the incremental global route. In run 30 the ECO session had extracted its
# own parasitics, which rewrote the untouched wires in the database it wrote
# (extract.tcl); this router then counted 1.44 million violations and held
# 46.8 GB at 20% of its first iteration on the 0.57 um grid. The ECO stage now
# reads a SPEF that a session of its own extracted.

# Every net that lost its wires needs a guide from the incremental global
# route, or the router would leave it open
set open_nets 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open_nets
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco route: $open_nets nets to route"
if {[llength $unguided]} {
  error "eco route: [llength $unguided] nets without wires have no guide, first [lrange $unguided 0 9]"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# The same coarse global grid as the first detailed route (detail_route.tcl):
# the incremental global route set the database's grid back to the global
# router's 0.57 um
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

# The router can stop on a pin without an access point (DRT-1231). The nets of the cell that the message names
# then lose their wires too, and the router runs again, three times at most.
proc nets_of_message {block message} {
  set nets {}
  foreach token [regexp -all -inline {[^\s(),]+/[^\s(),]+} $message] {
    set name [string range $token 0 [expr {[string last / $token] - 1}]]
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_touched {block arguments} {
  for {set round 0} {$round < 3} {incr round} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    if {![string match *DRT-1231* $message] && ![string match "*access point*" $message]} {
      error $message
    }
    set nets [nets_of_message $block $message]
    if {![llength $nets]} {
      error "eco route: no cell named in the router's message: $message"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco route: [llength $nets] nets without an access point lose their wires: $message"
  }
  error "eco route: the router still stops after three rounds"
}

set route_arguments [list \
  -output_drc $build_reports/eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]
if {$open_nets > 0} {
  route_touched $block $route_arguments
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    route_touched $block $route_arguments
    incr round
  }
}
check_antennas -report_file $build_reports/eco_antennas.log

if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}

report_design_area
write_db $build/5_3_eco.odb
