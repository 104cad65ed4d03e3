# ==============================================================================
# cts.tcl
# Clock tree with root gates and macro clocks
# ==============================================================================

source flow/load.tcl
load_design $build/3_2_place.odb
load_constraints constraints/func.sdc
load_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

# The unit gates (ICGx2) move beside the clock pin, so that only the trunk
# above them toggles when the units are idle
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set root_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core      [$block getCoreArea]
set root_y    [expr {[$core yMin] + round(3.0 * $dbu)}]

set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
set spacing [expr {round(1.5 * $dbu)}]
set column  0
foreach gate $root_gates {
  set offset [expr {($column % 2 ? 1 : -1) * (($column + 1) / 2) * $spacing}]
  $gate setLocation [expr {$root_x + $offset}] $root_y
  $gate setPlacementStatus PLACED
  incr column
}
puts "Root gates: [llength $root_gates] placed beside the clock pin"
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
# Macros on the register tree
# ------------------------------------------------------------------------------

# Leaves of the ungated tree: nets below the root through buffers only that
# clock at least one register
proc ungated_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match {*DF*} [$master getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves {}
foreach net [ungated_leaves $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf of the ungated tree"
}

foreach entry $macro_clocks {
  lassign $entry inst mterm
  set iterm [$inst getITerm $mterm]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" \
    [$inst getName] [$mterm getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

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
