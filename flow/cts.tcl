# ==============================================================================
# cts.tcl
# Clock tree, unit gates, macro clocks and port registers
# ==============================================================================

source flow/load.tcl
load_design $build/3_2_place.odb
load_constraints constraints/func.sdc
load_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Unit gates
# ------------------------------------------------------------------------------

source flow/clock_align.tcl

# Each unit gate (ICGx2) stands at the centre of the registers that it gates,
# so that its subtree starts among them and its enable path stays short
set unit_gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx2_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [ca_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    error "cts: unit gate [$inst getName] gates no register"
  }
  lassign [ca_centre $registers] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr unit_gates
}
puts "Unit gates: $unit_gates placed among their registers"
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Their clock pins leave the net here and join the register
# tree's nearest leaf after it is built.
set clock_net   [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_clocks [list [$iterm getInst] [$iterm getMTerm]]
  }
}
foreach entry $macro_clocks {
  lassign $entry inst mterm
  [$inst getITerm $mterm] disconnect
}
puts "Macro clock pins held out of the tree: [llength $macro_clocks]"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock is estimated on M5 (flow/load.tcl), which the tree's wires use
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# The port's driver, a BUFx2 in the constraints, took 89 ps and 165 ps of slew
# into the tree's 25 fF. A buffer beside the pin takes that load off it.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set core      [$block getCoreArea]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clock_root_buffer \
  -net_name clock_root \
  -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
                  [expr {double([$core yMin]) / $dbu + 1.0}]]
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
puts "Clock root buffer: [$root_buffer getName]"

# ------------------------------------------------------------------------------
# Long leaf nets
# ------------------------------------------------------------------------------

# A leaf whose registers spread over 150 um of wire beside the SRAM columns
# reached 104 ps of clock slew at SS on the routed layout, against 60 ps.
# A leaf net whose driver and registers span more than 60 um (half
# perimeter) has its registers split in two along its longer side, and the
# half farther from the driver gets a buffer of its own at its centre, fed
# from the driver's own input net, so that both halves keep the same depth.
set leaf_span_limit 60.0
set leaf_master     [$db findMaster BUFx12_ASAP7_75t_L]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

set leaf_pending {}
foreach net [$block getNets] {
  set driver [ca_driver $net]
  if {$driver eq "NULL" || [ca_kind [$driver getInst]] ne "buffer"} {
    continue
  }
  set sinks [$net getITerms]
  set registers 0
  foreach iterm $sinks {
    if {[ca_kind [$iterm getInst]] eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers >= 2 && $registers == [llength $sinks] - 1} {
    lappend leaf_pending $net
  }
}

set leaf_splits 0
set leaf_worst  0.0
while {[llength $leaf_pending]} {
  set net [lindex $leaf_pending 0]
  set leaf_pending [lrange $leaf_pending 1 end]
  set driver [ca_driver $net]
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  set points [list [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}] $driver]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
  }
  lassign [leaf_span [concat $points $sinks]] span_x span_y
  set span [expr {$span_x + $span_y}]
  if {$span <= $leaf_span_limit || [llength $sinks] < 2} {
    set leaf_worst [expr {max($leaf_worst, $span)}]
    continue
  }

  # Halves along the longer side, and the one farther from the driver moves
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set best_group {}
  set best_distance -1.0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($group_x - $driver_x / double($dbu)) + abs($group_y - $driver_y / double($dbu))}]
    if {$distance > $best_distance} {
      set best_distance $distance
      set best_group [list $group $group_x $group_y]
    }
  }
  lassign $best_group group group_x group_y

  incr leaf_splits
  set buffer [odb::dbInst_create $block $leaf_master "leaf_split_buffer_$leaf_splits"]
  $buffer setLocation [expr {round($group_x * $dbu)}] [expr {round($group_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  set output [odb::dbNet_create $block "leaf_split_net_$leaf_splits"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "Leaf %s: %d registers over %.1f um, %d moved to %s at (%.1f, %.1f) um" \
    [$net getName] [llength $sinks] $span [llength $group] [$buffer getName] $group_x $group_y]
  lappend leaf_pending $net $output
}
puts [format "Long leaf nets split: %d, widest leaf left %.1f um" $leaf_splits $leaf_worst]

# ------------------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Nets below the root through buffers only
proc ungated_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

set candidates {}
foreach net [ungated_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend candidates [list $net {*}[centre [[$iterm getInst] getBBox]] \
        [get_property $pin arrival_max_rise]]
    }
  }
}
if {[llength $candidates] == 0} {
  error "cts: no net in the ungated tree"
}

# Each macro's clock pins get a buffer of their own, fed from the tree net
# that brings the clock about 90 ps ahead of the registers around the macro.
# The macros' inputs need 50 ps of hold, which the registers then meet
# without hold buffers crowding the pin edges. A wire is counted at 1 ps for
# each 5 um and the buffer at 20 ps. A net feeds one macro at most.
set window [expr {30 * $dbu}]
set lead   90.0
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry inst mterm
  dict lappend macro_pins [$inst getName] [$inst getITerm $mterm]
}
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach name [dict keys $macro_pins] {
  set iterms [dict get $macro_pins $name]
  lassign [centre [[lindex $iterms 0] getBBox]] x y

  set sum 0.0
  set count 0
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [centre [$flop getBBox]] flop_x flop_y
    if {abs($flop_x - $x) < $window && abs($flop_y - $y) < 2 * $window} {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no register near $name"
  }
  set target [expr {$sum / $count - $lead}]

  set best {}
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > 100.0 || [info exists taken($net)]} {
      continue
    }
    set cost [expr {abs($arrival + 20.0 + $distance / 5.0 - $target)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $distance $arrival]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within 100 um of $name"
  }
  lassign $best net cost distance arrival
  set taken($net) $name

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_[llength [array names taken]]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "[$buffer getName]_clk"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  dict set ::align_macro_targets [$buffer getName] $target
  puts [format "Macro clock %s: buffer on %s, %.1f um, %.1f ps at the driver, %.1f ps wanted (%d registers)" \
    $name [$net getName] $distance $arrival $target $count]
}

# ------------------------------------------------------------------------------
# Port registers at the mean arrival
# ------------------------------------------------------------------------------

align_port_registers $block

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# A chain that hops between leaves of different latency needs hold buffers
# on most of its links. Each chain keeps its flops, its first and its last,
# and is stitched again leaf by leaf: leaves in the order of their first flop
# on the placed chain, and each leaf's flops in their placed order.

# The scan input that a net reaches, through the repair's buffers
proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "cts: [llength $found] scan inputs behind one net"
  }
  return [lindex $found 0]
}

for {set chain 0} {$chain < 16} {incr chain} {
  set order {}
  set flop [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend order $flop
    set flop [next_scan_input [[$flop findITerm QN] getNet]]
  }
  if {[llength $order] < 2} {
    error "cts: chain $chain has [llength $order] flops"
  }

  set first [lindex $order 0]
  set last  [lindex $order end]
  set leaves {}
  set members [dict create]
  foreach flop [lrange $order 1 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $flop
  }

  set stitched [list $first]
  foreach leaf $leaves {
    lappend stitched {*}[dict get $members $leaf]
  }
  lappend stitched $last
  if {[llength $stitched] != [llength $order]} {
    error "cts: chain $chain lost flops"
  }
  for {set index 1} {$index < [llength $stitched]} {incr index} {
    set driver [lindex $stitched [expr {$index - 1}]]
    [[lindex $stitched $index] findITerm SI] connect [[$driver findITerm QN] getNet]
  }
  puts "Scan chain $chain: [llength $order] flops on [llength $leaves] leaves"
}

# Buffers that drove only a scan input now drive nothing
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$output getBTerms]] + [llength [$output getITerms]] - 1}]
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr buffers
    }
  }
}
puts "Buffers left without a load and removed: $buffers"

# ------------------------------------------------------------------------------
# Legalization and reports
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min

write_db $build/4_1_cts.odb
