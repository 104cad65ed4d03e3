# ==============================================================================
# eco_hold.tcl
# Clock-cell flavour swaps for the last hold misses
# ==============================================================================

source flow/load.tcl

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_input   [eco_setting NSU_INPUT $build/5_4_eco.odb]
set eco_swaps   [eco_setting NSU_SWAPS $build/5_5_eco_swaps.txt]
set hold_margin [eco_setting NSU_HOLD_MARGIN 1]
set setup_floor [eco_setting NSU_SETUP_FLOOR 5]
puts "eco hold: $eco_input, swaps to $eco_swaps, hold margin $hold_margin ps, setup floor $setup_floor ps"

load_design $eco_input
load_constraints constraints/func.sdc 1

if {![design_is_routed]} {
  error "eco hold: the routed database has unrouted nets"
}

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

load_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $eco_swaps].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# A swap marks the cell's nets for the global router, which segfaults
# unless its incremental mode has been started. The wires that it then
# takes off don't matter here: this session only writes the list, and the
# timing keeps the parasitics read above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Setup and hold with scan_en held low, as sign-off's func mode holds it.
# The scan inputs keep their hold checks then too.
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock cells from a register or macro up to the clock port, found on
# the nets that the tree marked as clock nets
proc clock_cells {inst} {
  set cells {}
  while {1} {
    set next ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set next $net
        break
      }
    }
    if {$next eq ""} {
      return $cells
    }
    set driver ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $cells} {
      return $cells
    }
    lappend cells $driver
    set inst $driver
  }
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$::db findMaster $faster]
}

proc swap_cell {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# Timing names lack the escapes of bus brackets that patterns and the
# database need
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A macro's bus pin is found by its plain name, a flop's pin on a bus
# register by the escaped one
proc endpoint_hold {name} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "eco hold: no pin $name"
  }
  get_property $pin slack_min
}

proc find_inst {block name} {
  set name [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach candidate [list $name [escaped $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# For each endpoint below the margin at the fast corner, the clock cells
# that only its capture side passes through are swapped to the faster
# flavour, from the capturing register upwards, one at a time while setup
# stays above the floor. The cells nearest the register clock the fewest
# other registers, whose setup an earlier clock also moves.
set swapped {}
set left {}
# Path objects go stale once a cell is swapped, so the ends are read first
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
  lappend ends [list [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
foreach pair $ends {
  lassign $pair end start
  if {[endpoint_hold $end] >= $hold_margin} {
    continue
  }
  set capture [find_inst $block $end]
  set launch  [find_inst $block $start]
  if {$capture eq "NULL" || $launch eq "NULL"} {
    lappend left "$end: no register at one end"
    continue
  }
  set launch_cells [clock_cells $launch]
  set exclusive {}
  foreach cell [clock_cells $capture] {
    if {$cell ni $launch_cells} {
      lappend exclusive $cell
    }
  }
  foreach cell $exclusive {
    if {[endpoint_hold $end] >= $hold_margin} {
      break
    }
    set master [faster_master $cell]
    if {$master eq "NULL"} {
      continue
    }
    set before [$cell getMaster]
    swap_cell $cell $master
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $setup_floor} {
      swap_cell $cell $before
      puts [format "eco hold: %s left, setup would fall to %.2f ps" [$cell getName] $setup]
      break
    }
    lappend swapped $cell
    puts [format "eco hold: %s to %s, %s hold %.2f ps, setup %.2f ps" [$cell getName] \
      [$master getName] $end [endpoint_hold $end] $setup]
  }
  if {[endpoint_hold $end] < $hold_margin} {
    lappend left [format "%s: %.2f ps" $end [endpoint_hold $end]]
  }
}

report_worst_slack -max
report_worst_slack -min
puts "eco hold: [llength $swapped] clock cells swapped, [llength $left] endpoints left"
foreach line $left {
  puts "eco hold: left $line"
}

set file [open $eco_swaps w]
foreach cell [lsort -unique $swapped] {
  puts $file "[$cell getName] [[$cell getMaster] getName]"
}
close $file
