# ==============================================================================
# fanout.tcl
# Register fanout through buffers and inverters
# ==============================================================================

set check fanout
set limit 24
source [file join [file dirname [info script]] read_design.tcl]

# Final loads of a net, followed through buffers and inverters: input pins
# other than clock pins, and output ports
proc final_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend loads {*}[final_loads [get_nets -quiet -of_objects $output]]
      }
    } else {
      lappend loads $pin
    }
  }
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  return $loads
}

set registers [all_registers -edge_triggered -cells]
foreach register $registers {
  set is_register([get_full_name $register]) 1
}

# Reset registers, loaded from the rst_n pin
set reset_registers {}
foreach load [final_loads [get_nets rst_n]] {
  if {[sta::object_type $load] eq "Pin"} {
    set cell [get_full_name [get_cells -of_objects $load]]
    if {[info exists is_register($cell)]} {
      lappend reset_registers $cell
    }
  }
}

# Sinks of each output pin of every other register. A macro's read-data
# pins are registers of their own, so each pin is counted alone.
set counts {}
foreach register $registers {
  set name [get_full_name $register]
  if {$name in $reset_registers} {
    continue
  }
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set sinks [llength [final_loads [get_nets -quiet -of_objects $output]]]
    lappend counts [list [get_full_name $output] $sinks]
  }
}
if {[llength $counts] == 0} {
  puts "CHECK fanout no registers FAIL"
  exit 1
}

# Worst ten
set counts [lsort -integer -decreasing -index 1 $counts]
puts "[llength $counts] register outputs counted, reset registers left out: [join $reset_registers { }]"
foreach entry [lrange $counts 0 9] {
  puts [format "  %-60s %5d" {*}$entry]
}

set worst [lindex $counts 0 1]
if {$worst > $limit} {
  puts "CHECK fanout max $worst limit $limit FAIL"
  exit 1
}
puts "CHECK fanout max $worst limit $limit PASS"
