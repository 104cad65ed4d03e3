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
set reset_counts {}
foreach register $registers {
  set name [get_full_name $register]
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set sinks [llength [final_loads [get_nets -quiet -of_objects $output]]]
    set entry [list [get_full_name $output] [get_property $register ref_name] $sinks]
    if {$name in $reset_registers} {
      lappend reset_counts $entry
    } else {
      lappend counts $entry
    }
  }
}
if {[llength $counts] == 0} {
  puts "CHECK fanout no registers FAIL"
  exit 1
}

# The internal reset is the one exception that the limit allows. A register
# whose data input is the rst_n pin through buffers and inverters alone
# drives the reset tree, so its output nets are left out. Registers that
# take rst_n through other logic, such as the ready registers, are counted.
puts "Reset set aside: registers that load the rst_n pin through buffers and inverters alone"
puts "([llength $reset_registers] below) drive the internal reset, and their output nets are not judged."
puts "Every other register output is counted, the ready registers' included."
puts [format "  %-60s %-24s %5s" "reset register output" "cell" "sinks"]
foreach entry [lsort -index 0 $reset_counts] {
  puts [format "  %-60s %-24s %5d" {*}$entry]
}

# Every register output at the limit, by name
set at_limit [lsort -index 0 [lsearch -all -inline -index 2 -exact -integer $counts $limit]]
puts ""
puts "[llength $counts] register outputs counted, [llength $at_limit] at the limit of $limit sinks:"
puts [format "  %-60s %-24s %5s" "register output" "cell" "sinks"]
foreach entry $at_limit {
  puts [format "  %-60s %-24s %5d" {*}$entry]
}

# Worst ten
set counts [lsort -integer -decreasing -index 2 $counts]
puts ""
puts "Worst ten register outputs:"
foreach entry [lrange $counts 0 9] {
  puts [format "  %-60s %-24s %5d" {*}$entry]
}

set worst [lindex $counts 0 2]
set summary "max $worst limit $limit at_limit [llength $at_limit] reset_set_aside [llength $reset_registers]"
if {$worst > $limit} {
  puts "CHECK fanout $summary FAIL"
  exit 1
}
puts "CHECK fanout $summary PASS"
