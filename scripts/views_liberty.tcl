# ==============================================================================
# views_liberty.tcl
# Lists a Liberty view's pins and arcs, and times them
# ==============================================================================

# Run by check_views.py in OpenSTA: VIEW_LIBERTY names the Liberty file and
# VIEW_WRAPPER a Verilog file to write. Times are in ps.
read_liberty $::env(VIEW_LIBERTY)
set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
  error "views: [llength $cells] cells in $::env(VIEW_LIBERTY), one expected"
}
set cell [lindex $cells 0]
set cell_name [get_name $cell]
puts "CELL $cell_name"

# ------------------------------------------------------------------------------
# Pins and arcs
# ------------------------------------------------------------------------------

# Bits of a bus are listed alone; the bus itself goes to the wrapper
set ports {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[$pin is_bus]} {
    dict set ports $name [list $direction [llength [get_lib_pins */$cell_name/$name\[*\]]]]
    continue
  }
  if {![$pin is_bus_bit]} {
    dict set ports $name [list $direction 0]
  }
  puts "PIN $name $direction [expr {[get_property $pin is_clock] ? "clock" : "-"}]"
}

foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
  puts "ARC $from_name [get_name [$arc_set to]] [string map {{ } _} [$arc_set role]]"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# Every pin to a top-level port of the same name and width
set declarations {}
set connections {}
dict for {name form} $ports {
  lassign $form direction width
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [expr {$direction eq "output" ? "output" : "input"}] $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper [open $::env(VIEW_WRAPPER) w]
puts $wrapper "module view_wrapper (\n[join $declarations ",\n"]\n);\n"
puts $wrapper "  $cell_name u_view (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $wrapper

read_verilog $::env(VIEW_WRAPPER)
link_design view_wrapper

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# A propagated clock with no latency of its own at the pin, zero external
# delays and the SDC's 4 fF load: an output's slack is the period less its
# clock-to-output, an input's the period less its setup (max) and minus its
# hold (min). Each pin that the Liberty calls a clock gets one.
set period 909
set clock_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[get_property $pin is_clock]} {
    lappend clock_pins [get_name $pin]
  }
}
if {![llength $clock_pins]} {
  error "views: $cell_name has no clock pin"
}
foreach name $clock_pins {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]

set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_pins} continue
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  } else {
    lappend inputs $port
  }
}
set_input_delay 0 -clock [lindex $clock_pins 0] $inputs
set_output_delay 0 -clock [lindex $clock_pins 0] $outputs
set_load 4 $outputs

proc slack_ps {object side} {
  set slack [get_property $object slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return "none"
  }
  return [format %.2f $slack]
}

foreach port $inputs {
  set name [get_full_name $port]
  set pin [get_pins u_view/$name]
  puts "INPUT $name [slack_ps $pin max] [slack_ps $pin min]"
}
foreach port $outputs {
  puts "OUTPUT [get_full_name $port] [slack_ps $port max] [slack_ps $port min]"
}
puts "PERIOD $period"
puts "DONE liberty"
