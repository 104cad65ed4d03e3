# ==============================================================================
# views_netlist.tcl
# Reads the netlist, SPEF and one mode's SDC
# ==============================================================================

# Run by check_views.py in OpenSTA: VIEW_NETLIST, VIEW_SPEF and VIEW_SDC
# name the views, VIEW_LIBS the slow corner's Liberty files and VIEW_LIST a
# file for the instance names. Any warning while the SDC is read stops the
# session.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design nsu

# ------------------------------------------------------------------------------
# Ports and instances
# ------------------------------------------------------------------------------

# An input's loads are the instance pins on its net
foreach port [get_ports *] {
  set name [get_full_name $port]
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  puts "PORT $name [get_property $port direction] $loads"
}

set list [open $::env(VIEW_LIST) w]
set count 0
foreach cell [get_cells *] {
  puts $list "[get_full_name $cell] [get_property $cell ref_name]"
  incr count
}
close $list
puts "INSTANCES $count"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Unannotated drivers are sorted by the loads of their nets; a driver
# without a load needs no parasitics
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set driving 0
set idle 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "UNREAD $name"
    continue
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {$loads} {
    incr driving
    if {$driving <= 10} {
      puts "UNANNOTATED $name $loads"
    }
  } else {
    incr idle
  }
}
puts "UNANNOTATED_DRIVING $driving"
puts "UNANNOTATED_IDLE $idle"

rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  error "STA-$id $message"
}
read_sdc $::env(VIEW_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_property $clock period]"
}
puts "SETUP [sta::format_time [sta::worst_slack_cmd max] 2]"
puts "HOLD [sta::format_time [sta::worst_slack_cmd min] 2]"
puts "DONE netlist"
