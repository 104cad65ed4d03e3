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
# the incremental global route. Run 23's router, started so without a layer
# range of its own, grew by 2 GB every 30 s, and that run routed every net
# again instead.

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
