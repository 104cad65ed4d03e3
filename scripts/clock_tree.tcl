# ==============================================================================
# clock_tree.tcl
# Clock arrival, skew and port-register spread of a database
# ==============================================================================

# NSU_INPUT names the database; NSU_SPEF, when set, its extracted parasitics.
# The figures go to
# stdout, one CLOCK line each, and NSU_ARRIVALS, when set, gets every
# register's arrival. Arrivals are the latest over the loaded corners, so
# the slow corner's.

source flow/load.tcl
load_design $::env(NSU_INPUT)
load_parasitics

# Parasitics first, then the constraints, so that the port budgets'
# reference register is chosen on the wires that sign-off sees
if {[info exists ::env(NSU_SPEF)] && $::env(NSU_SPEF) ne ""} {
  foreach spef_corner {slow fast} {
    read_spef -corner $spef_corner $::env(NSU_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
load_constraints constraints/func.sdc 1

set period 909.0
set window [expr {0.05 * $period}]

# ------------------------------------------------------------------------------
# Registers and their arrivals
# ------------------------------------------------------------------------------

set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
}
# The register files have a read and a write clock: the later one counts
foreach pin [get_pins -hierarchical {*/clk */rclk */wclk}] {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set value [get_property $pin arrival_max_rise]
  if {![dict exists $arrivals $name] || $value > [dict get $arrivals $name]} {
    dict set arrivals $name $value
  }
}
if {[dict size $arrivals] == 0} {
  error "clock tree: no register clock pin found"
}

proc statistics {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set sorted [lsort -real $values]
  return [list $count $mean [lindex $sorted 0] [lindex $sorted end]]
}

set all_values {}
dict for {name value} $arrivals {
  if {$value eq "" || $value in {INF -INF}} {
    error "clock tree: $name has no clock arrival"
  }
  lappend all_values $value
}
lassign [statistics $all_values] count mean least most
puts [format "CLOCK all registers: %d, mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
  $count $mean $least $most [expr {$most - $least}]]
set over 0
foreach value $all_values {
  if {abs($value - $mean) > $window} {
    incr over
  }
}
puts [format "CLOCK registers beyond %.2f ps of the mean: %d" $window $over]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

set unit_values [dict create]
dict for {name value} $arrivals {
  set unit [lindex [split $name .] 0]
  if {[string match u_apply* $unit] && [regexp {g_lane\[(\d+)\]} $name -> lane]} {
    set unit "u_apply lane $lane"
  }
  dict lappend unit_values $unit $value
}
foreach unit [lsort [dict keys $unit_values]] {
  lassign [statistics [dict get $unit_values $unit]] unit_count unit_mean unit_least unit_most
  puts [format "CLOCK unit %-18s %5d registers, mean %6.1f, min %6.1f, max %6.1f ps" \
    $unit $unit_count $unit_mean $unit_least $unit_most]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The port walk of the tree stage, so that both count the same registers.
# Each register counts under every port family that reaches it.
source flow/clock_align.tcl
set port_registers [dict create]
dict for {name ports} [ca_port_register_map [ord::get_db_block]] {
  set cell [string map {\\ {}} $name]
  if {![dict exists $arrivals $cell]} {
    error "clock tree: port register $cell has no arrival"
  }
  set families {}
  foreach port $ports {
    regsub {^(res|spd|opd|scan)_.*} $port {\1_} family
    regsub {\[.*} $family {} family
    lappend families $family
  }
  dict set port_registers $cell [lsort -unique $families]
}
if {[dict size $port_registers] == 0} {
  error "clock tree: no port register found"
}

set group_values [dict create]
set port_values {}
set port_over {}
dict for {cell families} $port_registers {
  set value [dict get $arrivals $cell]
  if {![llength $families]} {
    set families other
  }
  foreach family $families {
    dict lappend group_values $family $value
  }
  lappend port_values $value
  if {abs($value - $mean) > $window} {
    lappend port_over [list $cell [expr {$value - $mean}]]
  }
}
foreach family [lsort [dict keys $group_values]] {
  lassign [statistics [dict get $group_values $family]] group_count group_mean group_least group_most
  puts [format "CLOCK ports %-10s %4d registers, mean %6.1f, from %+6.1f to %+6.1f ps of the mean" \
    $family $group_count $group_mean [expr {$group_least - $mean}] [expr {$group_most - $mean}]]
}
lassign [statistics $port_values] port_count port_mean port_least port_most
set worst [expr {max($port_most - $mean, $mean - $port_least)}]
puts [format "CLOCK port registers: %d, worst %.1f ps from the mean against %.2f, %d beyond" \
  $port_count $worst $window [llength $port_over]]
foreach entry [lrange [lsort -real -decreasing -index 1 \
    [lmap entry $port_over {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0 9] {
  puts [format "CLOCK   beyond: %s %.1f ps" {*}$entry]
}

# ------------------------------------------------------------------------------
# Macro lead
# ------------------------------------------------------------------------------

# Each macro's clock against the registers within 30 um across and 60 um
# along it, the window of the tree stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![$inst isBlock] && [dict exists $arrivals $name]} {
    lappend places [list {*}[$inst getLocation] [dict get $arrivals $name]]
  }
}
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach place $places {
    lassign $place inst_x inst_y value
    if {abs($inst_x - $x) < 30 * $dbu && abs($inst_y - $y) < 60 * $dbu} {
      lappend near $value
    }
  }
  set own [dict get $arrivals [$macro getName]]
  if {[llength $near]} {
    lassign [statistics $near] near_count near_mean
    puts [format "CLOCK macro %-16s %6.1f ps, %5.1f ps ahead of %d registers around it" \
      [$macro getName] $own [expr {$near_mean - $own}] $near_count]
  } else {
    puts [format "CLOCK macro %-16s %6.1f ps, no register around it" [$macro getName] $own]
  }
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

# Latest slew at the slow corner on register and clock-gate clock pins;
# sign-off judges it at TT against 60 ps
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "CLOCK worst clock-pin slew %.1f ps at %s" $worst_slew $worst_pin]

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------

set tree_buffers 0
set delay_buffers 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr tree_buffers
  } elseif {[string match delaybuf* $name]} {
    incr delay_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}
puts "CLOCK tree buffers $tree_buffers, delay buffers $delay_buffers, hold buffers $hold_buffers"

if {[info exists ::env(NSU_ARRIVALS)]} {
  set file [open $::env(NSU_ARRIVALS) w]
  dict for {name value} $arrivals {
    set group ""
    if {[dict exists $port_registers $name]} {
      set group [dict get $port_registers $name]
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [regsub -all {[][]} $name {\\&}]]
    }
    set leaf ""
    set x 0
    set y 0
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
          set leaf [[$iterm getNet] getName]
        }
      }
    }
    puts $file [format "%s %.2f %s %s %d %d" $name $value [expr {$group eq "" ? "-" : $group}] $leaf $x $y]
  }
  close $file
}
