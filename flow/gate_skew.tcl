# ==============================================================================
# gate_skew.tcl
# Useful skew for unit clock gates whose enables miss the gating check
# ==============================================================================

# A clock gate gets the clock ahead of the registers that drive its enable,
# so an enable path that crosses the block can miss the gating check. Such a gate's clock is delayed by buffers
# on its clock pin alone, one at a time, while the paths launched by the
# registers behind the gate keep the added delay and the margin. Paths into
# those registers gain the same delay, and hold repair follows.

proc gated_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter direction==input] {
    set cell [get_cells -of_objects $pin]
    if {[string match {BUF*} [get_property $cell ref_name]]} {
      set out [get_pins -of_objects $cell -filter direction==output]
      lappend sinks {*}[gated_sinks [get_nets -of_objects $out]]
    } else {
      lappend sinks $cell
    }
  }
  return $sinks
}

proc launch_slack {cells} {
  set worst 1e9
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter direction==output] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The latest clock arrival at the registers behind a gate, from the mean
# arrival at all register clock pins
proc mean_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

proc latest_clock_arrival {cells} {
  set latest -1e9
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# One BUFx4 on a gate's clock pin added about 24 ps on placement parasitics
# (on the clock-tree database of run 21). At most four on one gate. A gate
# whose registers would then reach their clock pins more than late ps after
# the mean arrival keeps its clock, and timing repair takes its enable path:
# registers on port paths must stay within 5% of the period of the mean
# (45.5 ps), and in a trial of the ECO stage this step put the scratchpad
# capture registers, which the clock-tree edits had brought to the mean,
# back to 50 ps after it.
proc delay_gate_clocks {margin {late 1e9} {buffer BUFx4_ASAP7_75t_L} {step 25}} {
  set block [ord::get_db_block]
  set count 0
  set mean [mean_clock_arrival]

  # Gates over port registers keep their clock, so that those registers stay
  # where the tree stage put them (specification section 6.1)
  set port_registers [dict create]
  foreach register [ca_port_registers $block] {
    dict set port_registers $register 1
  }

  foreach gate [get_cells -filter {ref_name =~ ICG*}] {
    set name [get_full_name $gate]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
    }
    set over_ports 0
    foreach pin [ca_registers [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $port_registers [[$pin getInst] getName]]} {
        set over_ports 1
        break
      }
    }
    if {$over_ports} {
      continue
    }
    set enable [get_pins $name/ENA]
    for {set added 0} {$added < 4} {incr added} {
      set slack [get_property $enable slack_max]
      if {$slack eq "" || $slack >= $margin} {
        break
      }
      set sinks [gated_sinks [get_nets -of_objects [get_pins $name/GCLK]]]
      set before [launch_slack $sinks]
      if {$before < $margin + $step} {
        puts "gate skew: $name enable slack $slack ps, registers behind it launch with $before ps: left"
        break
      }
      set offset [expr {[latest_clock_arrival $sinks] - $mean}]
      if {$offset + $step > $late} {
        puts [format "gate skew: %s enable slack %.1f ps, registers behind it up to %.1f ps after the mean arrival: left to repair" \
          $name $slack $offset]
        break
      }
      set location [$inst getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/CLK] \
        -location [list $x $y] -buffer_name skew_${name}_$added \
        -net_name skew_${name}_$added
      incr count
      puts "gate skew: $name enable slack $slack ps, registers behind it $before ps: one buffer on its clock"
    }
  }
  puts "gate skew: $count buffers on clock gates"

  # The incremental update left a clock load cell with a stale slack of
  # -1,108 ps in a trial; time everything again
  sta::delays_invalid
  return $count
}
