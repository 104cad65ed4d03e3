# ==============================================================================
# clock_align.tcl
# Port registers brought to the tree's mean clock arrival
# ==============================================================================

# Procedures for cts.tcl, run once the tree is built. A port register must be clocked
# within 5% of the period of the mean arrival at every register. The tree
# builder balances each gate's subtree as a whole, so the stage gates over the
# port registers, whose own subtrees are short, come out 30 to 80 ps late.
# Each group of port registers (the registers of one stage gate, or the port
# registers of one leaf net) is hung on the net of its own gating domain whose
# arrival brings the group's mean nearest to the mean of all registers, with
# a buffer of its own where that is nearer. Only port registers move, and
# never into another gating domain.

set align_limit        25.0
set align_tolerance    12.0
set align_gain         4.0
set align_crowding     10.0
set align_reach        60.0
set align_rounds       7
set align_wire         3.0
set align_buffer       BUFx4_ASAP7_75t_L
set align_buffer_delay 22.0
set align_far_buffer   BUFx12_ASAP7_75t_L
set align_far_delay    28.0
set align_far_reach    180.0
set align_segment      70.0

# ------------------------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------------------------

proc ca_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[$inst isBlock]} {
    return macro
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return register
  }
  return other
}

proc ca_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ca_clock_input {inst} {
  if {[ca_kind $inst] eq "buffer"} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

proc ca_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ca_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc ca_arrival {iterm} {
  set value [get_property [ca_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value in {INF -INF}} {
    error "clock align: no arrival at [[$iterm getInst] getName]"
  }
  return $value
}

# The net that heads a pin's gating domain: the output of the first gate
# above it, or the clock port's net
proc ca_domain {net} {
  while {1} {
    set driver [ca_driver $net]
    if {$driver eq "NULL" || [ca_kind [$driver getInst]] ne "buffer"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nets of a domain, through buffers only, each with its driver
proc ca_domain_nets {head} {
  set nets {}
  set pending [list $head]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [ca_kind [$iterm getInst]] eq "buffer"} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Register clock pins below a net, through buffers and gates
proc ca_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [ca_kind $inst] {
        buffer - gate {
          set output [ca_output $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        register {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
          }
        }
        macro {
          lappend registers $iterm
        }
      }
    }
  }
  return $registers
}

proc ca_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $values]}
}

proc ca_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {round([ca_mean $xs])}] [expr {round([ca_mean $ys])}]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

proc ca_is_register {inst} {
  expr {[ca_kind $inst] in {register macro}}
}

# Registers that capture an input port or drive an output port, through
# logic up to the first register. The clock and scan_en are left out.
proc ca_port_registers {block} {
  dict keys [ca_port_register_map $block]
}

# Each port register with the ports that reach it
proc ca_port_register_map {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[ca_is_register $inst]} {
          dict lappend found [$inst getName] [$bterm getName]
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A group is a stage gate whose registers include port registers, a port
# clock buffer made here, or the port registers of one leaf net outside any
# stage gate. Unit gates, whose subtrees hold most of the registers, never
# move.
proc ca_groups {block port_names} {
  set groups [dict create]
  foreach name $port_names {
    set inst [$block findInst $name]
    set clock [[ca_clock_input $inst] getNet]
    set head [ca_domain $clock]
    set driver [ca_driver $head]
    set leaf_driver [ca_driver $clock]
    if {$driver ne "NULL" && [ca_kind [$driver getInst]] eq "gate" \
        && [llength [ca_registers $head]] <= 300} {
      set gate [$driver getInst]
      dict set groups "handle [$gate getName]" [list handle $gate CLK]
    } elseif {$leaf_driver ne "NULL" && [string match port_clock_buffer_* [[$leaf_driver getInst] getName]]} {
      set buffer [$leaf_driver getInst]
      dict set groups "handle [$buffer getName]" [list handle $buffer A]
    } else {
      dict lappend groups "leaf [$clock getName]" [ca_clock_input $inst]
    }
  }
  set result {}
  dict for {key value} $groups {
    if {[lindex $key 0] eq "handle"} {
      lappend result $value
    } else {
      lappend result [list leaf $value]
    }
  }
  return $result
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# Taps of the domain of a pin, each with its driver's arrival and place.
# Nets that drive a macro or that this script made are not taps, so that no
# chain of port buffers grows.
proc ca_taps {pin} {
  set taps {}
  foreach net [ca_domain_nets [ca_domain [$pin getNet]]] {
    set driver [ca_driver $net]
    if {$driver eq "NULL" || [string match port_clock_buffer_* [[$driver getInst] getName]]
        || [string match macro_clock_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [ca_arrival $driver] $x $y]
  }
  return $taps
}

# Buffers of a far move: one beside the tap and one for each further
# segment, so that no clock wire runs longer than a segment
proc ca_repeaters {distance} {
  expr {max(1, int(ceil($distance / $::align_segment)))}
}

# A chain of buffers from a tap towards a place, whose last output is
# returned
proc ca_chain {block net place distance} {
  lassign [[[ca_driver $net] getInst] getLocation] start_x start_y
  lassign $place end_x end_y
  set count [ca_repeaters $distance]
  set master [[ord::get_db] findMaster $::align_far_buffer]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round($start_x + ($end_x - $start_x) * double($index) / $count)}]
    set y [expr {round($start_y + ($end_y - $start_y) * double($index) / $count)}]
    set buffer [odb::dbInst_create $block $master "port_clock_buffer_$::align_count"]
    incr ::align_count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$buffer getName]_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# A chain of port buffers left without loads is taken out back to its tap
proc ca_drop_chain {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [ca_driver $net]
    if {$driver eq "NULL" || ![string match port_clock_buffer_* [[$driver getInst] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# The tap whose arrival, with the wire to the group, lands the group nearest
# the target. A tap already taken in this round costs a little more, so that
# the groups spread over several taps rather than load one.
proc ca_best_tap {block taps place offset target reach {per_buffer 0.0}} {
  lassign $place x y
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net start tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set arrival [expr {$start + $distance / $::align_wire + $offset \
      + $per_buffer * [ca_repeaters $distance]}]
    set taken 0
    if {[info exists ::align_taken([$net getName])]} {
      set taken $::align_taken([$net getName])
    }
    set cost [expr {abs($arrival - $target) + $::align_crowding * $taken}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival $distance]
    }
  }
  return $best
}

proc ca_align {block round} {
  set registers [ca_registers [ca_domain [[$block findBTerm clk] getNet]]]
  set all {}
  foreach iterm $registers {
    lappend all [ca_arrival $iterm]
  }
  set mean [ca_mean $all]
  array unset ::align_taken
  set dbu [$block getDbUnitsPerMicron]

  # Macro clock buffers aim at their own arrival, ahead of their registers
  set groups [ca_groups $block [ca_port_registers $block]]
  dict for {name target} $::align_macro_targets {
    lappend groups [list handle [$block findInst $name] A]
  }

  set moved 0
  set worst 0.0
  foreach group $groups {
    set kind [lindex $group 0]
    set target $mean
    if {$kind eq "handle"} {
      lassign $group kind inst pin_name
      set input [$inst findITerm $pin_name]
      set pins [ca_registers [[ca_output $inst] getNet]]
      set label [$inst getName]
      if {[dict exists $::align_macro_targets $label]} {
        set target [dict get $::align_macro_targets $label]
      }
    } else {
      set pins [lindex $group 1]
      set input [lindex $pins 0]
      set label "[llength $pins] registers on [[$input getNet] getName]"
    }
    set values {}
    foreach pin $pins {
      lappend values [ca_arrival $pin]
    }
    set group_mean [ca_mean $values]
    set error [expr {$group_mean - $target}]

    # A move that left its group further from the mean is taken back, and
    # the group stays there
    if {$kind eq "handle" && [info exists ::align_last([$inst getName])]} {
      lassign $::align_last([$inst getName]) last_net last_error predicted far
      unset ::align_last([$inst getName])
      if {abs($error) > abs($last_error)} {
        set abandoned [$input getNet]
        $input disconnect
        $input connect $last_net
        ca_drop_chain $abandoned
        set ::align_frozen([$inst getName]) 1
        if {$far eq "1"} {
          set miss [expr {$error - $predicted}]
          if {[info exists ::align_correction($label)]} {
            set miss [expr {$miss + $::align_correction($label)}]
          }
          set ::align_correction($label) $miss
        }
        puts [format "clock align: round %d, %s back on %s, %+.1f ps was worse than %+.1f ps" \
          $round $label [$last_net getName] $error $last_error]
        set worst [expr {max($worst, abs($last_error))}]
        incr moved
        continue
      }
      ca_drop_chain $last_net

      # The wire model of a far move can miss by 20 ps on a buffered
      # chain, so the group's next far move is corrected by what its
      # last one missed
      if {$far eq "1"} {
        set miss [expr {$error - $predicted}]
        if {[info exists ::align_correction($label)]} {
          set miss [expr {$miss + $::align_correction($label)}]
        }
        set ::align_correction($label) $miss
      }
    }
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $::align_tolerance || $round == $::align_rounds} {
      continue
    }
    # A group taken back stays, unless the moves of others have since left
    # it beyond the limit on its old net (run 32: +16.7 ps before its move,
    # +34.1 ps once taken back)
    if {$kind eq "handle" && [info exists ::align_frozen([$inst getName])]} {
      if {abs($error) <= $::align_limit} {
        continue
      }
      unset ::align_frozen([$inst getName])
      puts [format "clock align: round %d, %s free to move again at %+.1f ps" $round $label $error]
    }

    # The prediction counts from today's arrival, so that the wire model's
    # error cancels
    if {$kind eq "handle"} {
      set place [$inst getLocation]
      set current_net [$input getNet]
      set current_driver [ca_driver $current_net]
      lassign [[$current_driver getInst] getLocation] driver_x driver_y
      lassign $place x y
      set current_distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      set offset [expr {$group_mean - [ca_arrival $current_driver] - $current_distance / $::align_wire}]
    } else {
      set place [ca_centre $pins]
      set current_net ""
      set offset $::align_buffer_delay
    }
    set taps {}
    foreach tap [ca_taps $input] {
      if {[lindex $tap 0] ne $current_net} {
        lappend taps $tap
      }
    }
    set best [ca_best_tap $block $taps $place $offset $target $::align_reach]

    # A group that no tap within reach brings near its target gets a buffer
    # of its own beside a farther tap, which drives the long wire
    set far 0
    set below 0.0
    if {$kind eq "handle"} {
      set below [expr {$group_mean - [ca_arrival $input]}]
      if {[info exists ::align_correction($label)]} {
        set below [expr {$below + $::align_correction($label)}]
      }
    }
    set far_best [ca_best_tap $block $taps $place $below $target $::align_far_reach $::align_far_delay]
    if {$far_best ne "" && ($best eq "" || [lindex $far_best 1] < [lindex $best 1] - 5.0)} {
      set best $far_best
      set far 1
    }
    if {$best eq ""} {
      puts [format "clock align: %s stays, %+.1f ps from its target, no tap within reach" $label $error]
      continue
    }
    lassign $best net cost arrival distance
    if {abs($arrival - $target) >= abs($error) - $::align_gain} {
      puts [format "clock align: %s stays, %+.1f ps from its target" $label $error]
      continue
    }
    incr ::align_taken([$net getName])

    if {$far && $kind eq "leaf"} {
      set previous [[lindex $pins 0] getNet]
      set output [ca_chain $block $net $place $distance]
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      ca_drop_chain $previous
      puts [format "clock align: round %d, %s from %+.1f ps to about %+.1f ps, own buffer beside %s at %.0f um" \
        $round $label $error [expr {$arrival - $target}] [$net getName] $distance]
    } elseif {$far} {
      set ::align_last([$inst getName]) [list [$input getNet] $error [expr {$arrival - $target}] 1]
      set output [ca_chain $block $net $place $distance]
      $input disconnect
      $input connect $output
      puts [format "clock align: round %d, %s from %+.1f ps to about %+.1f ps, buffer beside %s at %.0f um" \
        $round $label $error [expr {$arrival - $target}] [$net getName] $distance]
    } elseif {$kind eq "handle"} {
      set ::align_last([$inst getName]) [list [$input getNet] $error]
      $input disconnect
      $input connect $net
      puts [format "clock align: round %d, %s from %+.1f ps to about %+.1f ps, on %s at %.0f um" \
        $round $label $error [expr {$arrival - $target}] [$net getName] $distance]
    } else {
      set master [[ord::get_db] findMaster $::align_buffer]
      set buffer [odb::dbInst_create $block $master "port_clock_buffer_$::align_count"]
      incr ::align_count
      lassign $place x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block "[$buffer getName]_clk"]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      set previous [[lindex $pins 0] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      ca_drop_chain $previous
      set ::align_last([$buffer getName]) [list $net $error]
      puts [format "clock align: round %d, %s from %+.1f ps to about %+.1f ps, own buffer on %s at %.0f um" \
        $round $label $error [expr {$arrival - $target}] [$net getName] $distance]
    }
    incr moved
  }
  puts [format "clock align: round %d, mean %.1f ps, worst port group %.1f ps from it, %d groups moved" \
    $round $mean $worst $moved]
  return $moved
}

set align_macro_targets [dict create]

proc align_port_registers {block} {
  set ::align_count 0
  array unset ::align_last
  array unset ::align_frozen
  array unset ::align_correction
  for {set round 1} {$round <= $::align_rounds} {incr round} {
    estimate_parasitics -placement
    if {[ca_align $block $round] == 0} {
      break
    }
  }
  estimate_parasitics -placement

  # Every port register within the limit, or the tree is not routed
  set all {}
  foreach iterm [ca_registers [ca_domain [[$block findBTerm clk] getNet]]] {
    lappend all [ca_arrival $iterm]
  }
  set mean [ca_mean $all]
  set worst 0.0
  set worst_name ""
  set over 0
  foreach name [ca_port_registers $block] {
    set inst [$block findInst $name]
    set offset [expr {[ca_arrival [ca_clock_input $inst]] - $mean}]
    if {abs($offset) > $::align_limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "clock align: mean %.1f ps, worst port register %s at %+.1f ps, %d beyond %.0f ps" \
    $mean $worst_name $worst $over $::align_limit]
  if {$over} {
    error "clock align: $over port registers beyond $::align_limit ps of the mean"
  }
}
