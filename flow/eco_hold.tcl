# ==============================================================================
# eco_hold.tcl
# Clock-cell flavour swaps for the last hold and setup misses
# ==============================================================================

# Three sessions of one corner each, as sign-off times them (NSU_PHASE):
#   hold   fast corner: swaps that mend hold, written as candidates
#   setup  slow corner: the hold candidates that setup allows, then swaps
#          that mend setup or a pin's slew, written as candidates
#   check  fast corner: the setup candidates that hold allows; writes the
#          round's list of swaps
# Each swap turns a clock cell, a clock gate that misses setup, or the
# driver of a net over its slew limit into the faster flavour. The kit's flavours share one layout, so eco_swap.tcl
# applies the list to the routed database without the router.

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_phase [eco_setting NSU_PHASE hold]
if {$eco_phase ni {hold setup check}} {
  error "eco hold: NSU_PHASE is $eco_phase, not hold, setup or check"
}
set eco_corner [expr {$eco_phase eq "setup" ? "slow" : "fast"}]

# The shared loader defines both corners and reads each one's Liberty: this
# session keeps only its own corner's
rename define_corners ::eco_define_corners
proc define_corners {args} {
  ::eco_define_corners $::eco_corner
}
rename read_liberty ::eco_read_liberty
proc read_liberty {args} {
  set corner [lindex $args [expr {[lsearch -exact $args -corner] + 1}]]
  if {$corner eq $::eco_corner} {
    ::eco_read_liberty {*}$args
  }
}
source flow/load.tcl
rename define_corners {}
rename ::eco_define_corners define_corners
rename read_liberty {}
rename ::eco_read_liberty read_liberty

set eco_input    [eco_setting NSU_INPUT $build/5_4_eco.odb]
set eco_swaps    [eco_setting NSU_SWAPS $build/5_5_eco_swaps.txt]
set hold_margin  [eco_setting NSU_HOLD_MARGIN 1]
set setup_floor  [eco_setting NSU_SETUP_FLOOR 5]
set setup_margin [eco_setting NSU_SETUP_MARGIN 1]
set stem         [file rootname $eco_swaps]
puts "eco hold: $eco_phase phase at the $eco_corner corner, $eco_input, swaps to $eco_swaps,\
  hold margin $hold_margin ps, setup floor $setup_floor ps, setup margin $setup_margin ps"

load_design $eco_input

if {![design_is_routed]} {
  error "eco hold: the routed database has unrouted nets"
}

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Extracted once, in the hold phase; a swap changes no wire
set spef $stem.spef
if {$eco_phase eq "hold"} {
  load_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $eco_corner $spef

# The constraints come after the parasitics, as at sign-off: the port
# budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival picks while they are read. Read before the parasitics, it
# picked another register, and the scratchpad inputs' hold misses that
# sign-off saw at the fast corner did not show here (run 25).
load_constraints constraints/func.sdc 1

# A swap marks the cell's nets for the global router, which segfaults
# unless its incremental mode has been started. The wires that it then
# takes off don't matter here: this session only writes lists, and the
# timing keeps the parasitics read above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Setup or hold with scan_en held low, as sign-off's func mode holds it.
# The scan inputs keep their hold checks then too.
if {$eco_corner eq "slow"} {
  report_worst_slack -max
} else {
  report_worst_slack -min
}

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
proc endpoint_pin {name} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "eco hold: no pin $name"
  }
  return $pin
}
proc endpoint_hold {name} {
  get_property [endpoint_pin $name] slack_min
}
proc endpoint_setup {name} {
  get_property [endpoint_pin $name] slack_max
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

# The port budgets count from the clock pin of the register that
# at_mean_arrival chose while the constraints were read: a path from or to
# a port shares that register's clock cells
set reference NULL
foreach key [array names ::clock_arrival::chosen] {
  set reference [find_inst $block [string range $key [expr {[string first , $key] + 1}] end]]
}
if {$reference eq "NULL"} {
  error "eco hold: no reference register of the port budgets"
}
puts "eco hold: port budgets count from [$reference getName]"

proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

# Endpoints below the margin on the side (min or max), with their slack;
# with starts, the name of a dictionary that gets each one's startpoint
proc misses {side margin {starts ""}} {
  if {$starts ne ""} {
    upvar $starts start
  }
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -slack_max $margin] {
    set end [get_full_name [get_property $path endpoint]]
    dict set found $end [get_property $path slack]
    dict set start $end [get_full_name [get_property $path startpoint]]
  }
  return $found
}

# Endpoints that a swap took below the margin, or lower by more than
# 0.5 ps if they were below it already; the one being mended aside
proc harmed {side margin before end} {
  set found {}
  dict for {other slack} [misses $side $margin] {
    if {$other ne $end && (![dict exists $before $other] || $slack < [dict get $before $other] - 0.5)} {
      lappend found [format "%s %.2f ps" $other $slack]
    }
  }
  return $found
}

# The register or macro at a path's end, or the reference register for a port
proc path_register {block name reference} {
  set inst [find_inst $block $name]
  if {$inst eq "NULL" && [$block findBTerm $name] ne "NULL"} {
    set inst $reference
  }
  return $inst
}

# Clock cells above a port register are never swapped, so that the port
# registers stay where the tree stage put them (specification section 6.1)
source flow/clock_align.tcl
set port_clock_cells [dict create]
foreach name [ca_port_registers $block] {
  foreach cell [clock_cells [$block findInst $name]] {
    dict set port_clock_cells $cell 1
  }
}
puts "eco hold: [dict size $port_clock_cells] clock cells above port registers kept"

# The clock cells of one end that the other end's clock doesn't pass
proc exclusive_cells {own other} {
  set other_cells [clock_cells $other]
  set found {}
  foreach cell [clock_cells $own] {
    if {$cell ni $other_cells && ![dict exists $::port_clock_cells $cell]} {
      lappend found $cell
    }
  }
  return $found
}

proc read_list {file} {
  set lines {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[string trim $line] ne ""} {
        lappend lines $line
      }
    }
    close $channel
  }
  return $lines
}

proc write_list {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# A name read back from a list file has lost the escapes of its brackets
proc named_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  return $inst
}

proc apply_swap {block db name cell} {
  set inst [named_inst $block $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco hold: no cell $name or master $cell"
  }
  set before [$inst getMaster]
  swap_cell $inst $master
  return $before
}

# Pins over their slew limit, with the slack in ps, from the timer's own
# report, since no command lists them
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin $slack
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco hold: slew report line not understood: $line"
    }
  }
  return $found
}

# The cell that drives the net on a pin, or NULL for a port
proc pin_driver {block pin} {
  set inst [find_inst $block $pin]
  if {$inst eq "NULL"} {
    error "eco hold: no cell for the pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco hold: no net on the pin $pin"
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Hold phase, fast corner: swaps that mend hold
# ------------------------------------------------------------------------------

# For each endpoint below the margin, the clock cells that only its capture
# side passes through are swapped to the faster flavour, from the capturing
# register upwards, one at a time. The cells nearest the register clock the
# fewest other registers, whose paths an earlier clock also moves. A swap
# that harms another endpoint's hold is taken back.
if {$eco_phase eq "hold"} {
  set starts [dict create]
  set before [misses min $hold_margin starts]
  puts "eco hold: [dict size $before] endpoints below $hold_margin ps of hold"
  set swapped {}
  set left {}
  foreach end [dict keys $before] {
    if {[endpoint_hold $end] >= $hold_margin} {
      continue
    }
    set capture [find_inst $block $end]
    set launch  [path_register $block [dict get $starts $end] $reference]
    if {$capture eq "NULL" || $launch eq "NULL"} {
      lappend left [format "%s: %.2f ps, no register at one end" $end [endpoint_hold $end]]
      continue
    }
    foreach cell [exclusive_cells $capture $launch] {
      if {[endpoint_hold $end] >= $hold_margin} {
        break
      }
      set master [faster_master $cell]
      if {$master eq "NULL"} {
        continue
      }
      set previous [$cell getMaster]
      swap_cell $cell $master
      set harm [harmed min $hold_margin $before $end]
      if {[llength $harm]} {
        swap_cell $cell $previous
        puts "eco hold: [$cell getName] left, it would take [lindex $harm 0] and [expr {[llength $harm] - 1}] more"
        break
      }
      lappend swapped "[$cell getName] [$master getName] $end"
      puts [format "eco hold: %s to %s, %s hold %.2f ps" [$cell getName] [$master getName] \
        $end [endpoint_hold $end]]
    }
    if {[endpoint_hold $end] < $hold_margin} {
      lappend left [format "%s: %.2f ps" $end [endpoint_hold $end]]
    }
  }
  report_worst_slack -min
  puts "eco hold: [llength $swapped] hold candidates, [llength $left] endpoints left"
  foreach line $left {
    puts "eco hold: left $line"
  }
  write_list $stem.hold.txt $swapped
  exit
}

# ------------------------------------------------------------------------------
# Setup phase, slow corner
# ------------------------------------------------------------------------------

if {$eco_phase eq "setup"} {
  # In the hold phase's order, each hold swap stays if setup stays above
  # the floor or no worse than before. Once one swap of an endpoint is
  # taken back, its later ones are dropped too.
  set setup_start [worst_setup]
  set kept {}
  set dropped {}
  foreach line [read_list $stem.hold.txt] {
    lassign $line name cell end
    if {$end in $dropped} {
      continue
    }
    set previous [apply_swap $block $db $name $cell]
    set setup [worst_setup]
    if {$setup < $setup_floor && $setup < $setup_start - 0.01} {
      swap_cell [named_inst $block $name] $previous
      lappend dropped $end
      puts [format "eco hold: %s left, setup would fall to %.2f ps; %s keeps its hold miss" \
        $name $setup $end]
      continue
    }
    lappend kept "$name $cell"
    puts [format "eco hold: %s to %s, setup %.2f ps" $name $cell $setup]
  }
  puts "eco hold: [llength $kept] hold swaps kept, [llength [lsort -unique $dropped]] endpoints dropped"
  write_list $stem.hold_kept.txt $kept

  # Each endpoint below the setup margin gets its launch side earlier: the
  # clock cells that only the launching register's clock passes, from the
  # register upwards, and a clock gate that misses its enable's setup is
  # itself swapped first. A swap that harms another endpoint's setup is
  # taken back. The check phase then weighs each against hold.
  set starts [dict create]
  set before [misses max $setup_margin starts]
  puts "eco hold: [dict size $before] endpoints below $setup_margin ps of setup"
  set swapped {}
  set left {}
  foreach end [dict keys $before] {
    set capture [find_inst $block $end]
    set launch  [path_register $block [dict get $starts $end] $reference]
    if {$capture eq "NULL" || $launch eq "NULL"} {
      lappend left [format "%s: %.2f ps, no register at one end" $end [endpoint_setup $end]]
      continue
    }
    set cells [exclusive_cells $launch $capture]
    if {[string match "ICG*" [[$capture getMaster] getName]] && ![dict exists $::port_clock_cells $capture]} {
      set cells [linsert $cells 0 $capture]
    }
    foreach cell $cells {
      if {[endpoint_setup $end] >= $setup_margin} {
        break
      }
      set master [faster_master $cell]
      if {$master eq "NULL"} {
        continue
      }
      set slack [endpoint_setup $end]
      set previous [$cell getMaster]
      swap_cell $cell $master
      set harm [harmed max $setup_margin $before $end]
      if {[llength $harm] || [endpoint_setup $end] <= $slack} {
        swap_cell $cell $previous
        if {[llength $harm]} {
          puts "eco hold: [$cell getName] left, it would take [lindex $harm 0] and [expr {[llength $harm] - 1}] more"
        } else {
          puts "eco hold: [$cell getName] left, it would not help $end"
        }
        continue
      }
      lappend swapped "[$cell getName] [$master getName] $end"
      puts [format "eco hold: %s to %s, %s setup %.2f ps" [$cell getName] [$master getName] \
        $end [endpoint_setup $end]]
    }
    if {[endpoint_setup $end] < $setup_margin} {
      lappend left [format "%s: %.2f ps" $end [endpoint_setup $end]]
    }
  }
  report_worst_slack -max
  puts "eco hold: [llength $swapped] setup candidates, [llength $left] endpoints left"
  foreach line $left {
    puts "eco hold: left $line"
  }

  # A pin over Liberty's slew limit at the slow corner gets its net's
  # driver in the faster flavour, while setup stays above the floor or no
  # worse than before. The check phase weighs these against hold too.
  set over [slew_violations]
  puts "eco hold: [dict size $over] pins over the slew limit"
  set slew_left {}
  dict for {pin slack} $over {
    if {![dict exists [slew_violations] $pin]} {
      continue
    }
    set driver [pin_driver $block $pin]
    if {$driver eq "NULL"} {
      lappend slew_left "$pin: no cell drives its net"
      continue
    }
    set master [faster_master $driver]
    if {$master eq "NULL"} {
      lappend slew_left "$pin: [$driver getName] has no faster flavour"
      continue
    }
    set setup_before [worst_setup]
    set previous [$driver getMaster]
    swap_cell $driver $master
    set setup [worst_setup]
    if {$setup < $setup_floor && $setup < $setup_before - 0.01} {
      swap_cell $driver $previous
      lappend slew_left [format "%s: the faster %s would take setup to %.2f ps" $pin [$driver getName] $setup]
      continue
    }
    lappend swapped "[$driver getName] [$master getName] $pin"
    puts [format "eco hold: %s to %s for the slew at %s, setup %.2f ps" [$driver getName] \
      [$master getName] $pin $setup]
  }
  dict for {pin slack} [slew_violations] {
    lappend slew_left [format "%s: %.2f ps over the limit" $pin [expr {-$slack}]]
  }
  foreach line $slew_left {
    puts "eco hold: slew left at $line"
  }
  write_list $stem.setup.txt $swapped
  exit
}

# ------------------------------------------------------------------------------
# Check phase, fast corner: the setup and slew candidates that hold allows
# ------------------------------------------------------------------------------

foreach line [read_list $stem.hold_kept.txt] {
  apply_swap $block $db {*}$line
}
set before [misses min $hold_margin]
puts "eco hold: [dict size $before] endpoints below $hold_margin ps of hold after the hold swaps"
set kept [read_list $stem.hold_kept.txt]
set dropped {}
foreach line [read_list $stem.setup.txt] {
  lassign $line name cell end
  if {$end in $dropped} {
    continue
  }
  set previous [apply_swap $block $db $name $cell]
  set harm [harmed min $hold_margin $before ""]
  if {[llength $harm]} {
    swap_cell [named_inst $block $name] $previous
    lappend dropped $end
    puts "eco hold: $name left, it would take [lindex $harm 0] and [expr {[llength $harm] - 1}] more"
    continue
  }
  lappend kept "$name $cell"
  puts "eco hold: $name to $cell for $end"
}
report_worst_slack -min
puts "eco hold: [llength $kept] cells swapped, [llength [lsort -unique $dropped]] setup endpoints dropped"
# Names as the database spells them, which the swap stage looks up
set final {}
foreach line $kept {
  lassign $line name cell
  lappend final "[[named_inst $block $name] getName] $cell"
}
write_list $eco_swaps [lsort -unique $final]
