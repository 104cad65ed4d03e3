# ==============================================================================
# replicate.tcl
# Register copies for the fanout limit
# ==============================================================================

source flow/load.tcl
load_design $::env(NSU_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]
set cells_before [llength [$block getInsts]]

# 23 sinks for each register, so that the scan input stitched after global
# placement makes the 24 of the specification
set limit 23

# ------------------------------------------------------------------------------
# Sink trees
# ------------------------------------------------------------------------------

# Final sinks of a net through buffers and inverters, as the fanout check
# counts them. Each sink is {kind object polarity x y}, where polarity 1
# means an odd number of inverters and x is empty when the sink has no
# place yet. The tree's cells and nets are kept too.
proc follow {net polarity} {
  upvar sinks sinks cells cells nets nets
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [list clock $iterm $polarity {} {}]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend cells $inst
      set inverts [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          follow [$output getNet] [expr {$polarity ^ $inverts}]
        }
      }
    } else {
      lassign {{} {}} x y
      if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list pin $iterm $polarity $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lassign {{} {}} x y
      if {[llength [$bterm getBPins]] > 0 && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
        set box [$bterm getBBox]
        lassign [list [$box xMin] [$box yMin]] x y
      }
      lappend sinks [list port $bterm $polarity $x $y]
    }
  }
}

# Most cells carry a name made up by synthesis (_123_), so an unplaced sink
# is known by the first register or macro that its cell feeds. Sorted by
# that name, a lane or a bit slice stays together on one copy.
proc sink_key {sink} {
  lassign $sink kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  set queue [list [$object getInst]]
  set seen  [dict create [$object getInst] 1]
  for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
    set inst [lindex $queue $index]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [$inst isBlock]} {
      return [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![dict exists $seen [$load getInst]]} {
          dict set seen [$load getInst] 1
          lappend queue [$load getInst]
        }
      }
    }
  }
  return [[$object getInst] getName]
}

# Sinks, cells and nets of a register's output
proc register_tree {inst} {
  set sinks {}
  set cells {}
  set nets  {}
  set output [output_pin $inst]
  if {[$output getNet] ne "NULL"} {
    follow [$output getNet] 0
  }
  return [list $sinks $cells $nets]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "replicate: [$inst getName] has no output"
}

proc counted {sinks} {
  set count 0
  foreach sink $sinks {
    if {[lindex $sink 0] ne "clock"} {
      incr count
    }
  }
  return $count
}

# Register that drives a net through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Flops only, since macros and clock gates keep their fanout. The scan chains
# must not be stitched yet, or the copies would be left out of them.
set families {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    error "replicate: scan input of [$inst getName] is connected, so chains are already stitched"
  }
  dict set families [$inst getName] [list $inst]
}

# The reset register feeds the reset tree, which the limit leaves out
set sinks {}
set cells {}
set nets  {}
follow [[$block findBTerm rst_n] getNet] 0
foreach sink $sinks {
  set name [[[lindex $sink 1] getInst] getName]
  if {[lindex $sink 0] eq "pin" && [dict exists $families $name]} {
    dict unset families $name
    puts "Reset register left out: $name"
  }
}

dict for {name members} $families {
  dict set root_of $name $name
}

# ------------------------------------------------------------------------------
# Replication
# ------------------------------------------------------------------------------

# Cells of the new trees
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set buffer_master   [$db findMaster BUFx2_ASAP7_75t_L]

# Sinks fall into groups of equal size, split along the longer side of their
# spread when they are placed, otherwise in the order of their keys
proc split_sinks {sinks groups placed} {
  if {$groups == 1} {
    return [list $sinks]
  }
  if {$placed} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 3}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 4}]]
    set wide [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
    set sinks [lsort -integer -index [expr {$wide ? 3 : 4}] $sinks]
  } else {
    set sinks [lsort -dictionary -index 5 $sinks]
  }
  set first [expr {$groups / 2}]
  set cut   [expr {[llength $sinks] * $first / $groups}]
  return [concat \
    [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $first $placed] \
    [split_sinks [lrange $sinks $cut end] [expr {$groups - $first}] $placed]]
}

# Name of copy number index of a register. The number goes ahead of the cell
# type that synthesis appended, so that the copy is named after the same RTL
# register as its root.
proc copy_name {name index} {
  regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> register type
  return "${register}_copy$index$type"
}

# Copy of a register on the same input nets, with a new output net
proc add_copy {root name net} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $net] ne "NULL"} {
    error "replicate: $name or $net exists already"
  }
  set copy [odb::dbInst_create $block [$root getMaster] $name]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [output_pin $copy] connect [odb::dbNet_create $block $net]
  return $copy
}

# A copy and its inverter and buffers go to the middle of their sinks, for
# the next legalization
proc place_at {inst center} {
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}

# Sinks of every member of a family
proc family_tree {members} {
  set sinks {}
  set cells {}
  set nets  {}
  foreach member $members {
    lassign [register_tree $member] member_sinks member_cells member_nets
    lappend sinks {*}$member_sinks
    lappend cells {*}$member_cells
    lappend nets  {*}$member_nets
  }
  return [list $sinks $cells $nets]
}

set pending [dict keys $families]
set worst_before {0 none}
set replicated {}
set copies_added 0
set pass 0
while {[llength $pending] > 0} {
  incr pass
  set dirty {}
  foreach root_name $pending {
    set members [dict get $families $root_name]
    set root    [lindex $members 0]

    # Worst member, and whether any exceeds the limit
    set worst 0
    foreach member $members {
      set count [counted [lindex [register_tree $member] 0]]
      if {$count > $worst} {
        set worst $count
      }
      if {$pass == 1 && $count > [lindex $worst_before 0]} {
        set worst_before [list $count [$member getName]]
      }
    }
    if {$worst <= $limit} continue

    # Enough members for every sink. A copy's own inputs can be sinks of the
    # family, so the tree is read again after each addition.
    lassign [family_tree $members] sinks cells nets
    while {[counted $sinks] > $limit * [llength $members]} {
      set needed [expr {([counted $sinks] + $limit - 1) / $limit}]

      # The root becomes copy 0, and its output net is renamed alike. With
      # its own name, or an RTL wire's name on its output, the root would
      # take the RTL register by name, and the rtl check pairs further copies
      # only with an RTL register that no netlist register is named after.
      if {[llength $members] == 1} {
        set output [[output_pin $root] getNet]
        dict set output_names $root_name [$output getName]
        $root rename [copy_name $root_name 0]
        dict set root_of [$root getName] $root_name
        if {[llength [$output getBTerms]] == 0} {
          $output rename "[$output getName]_copy0"
        }
      }
      for {set index [llength $members]} {$index < $needed} {incr index} {
        set copy [add_copy $root [copy_name $root_name $index] \
          "[dict get $output_names $root_name]_copy$index"]
        lappend members $copy
        dict set root_of [$copy getName] $root_name
        incr copies_added
        foreach iterm [$copy getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [driving_register [$iterm getNet]]
            if {$driver ne "" && [dict exists $root_of $driver]} {
              lappend dirty [dict get $root_of $driver]
            }
          }
        }
      }
      lassign [family_tree $members] sinks cells nets
    }
    dict set families $root_name $members
    dict set replicated $root_name [llength $members]

    # Sorting keys, for sinks without a place
    set placed 1
    foreach sink $sinks {
      lassign $sink kind object polarity x
      if {$kind eq "clock"} {
        error "replicate: $root_name drives the clock pin of [[$object getInst] getName]"
      }
      if {$x eq ""} {
        set placed 0
      }
    }
    if {!$placed} {
      set sinks [lmap sink $sinks {linsert $sink end [sink_key $sink]}]
    }

    # Clear the old trees. A net on an output port stays with its port and
    # gets a buffer from its new copy.
    foreach sink $sinks {
      if {[lindex $sink 0] eq "pin"} {
        [lindex $sink 1] disconnect
      }
    }
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    set outputs {}
    foreach member $members {
      lappend outputs [[output_pin $member] getNet]
    }
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]] > 0} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      } elseif {$net ni $outputs} {
        odb::dbNet_destroy $net
      }
    }
    foreach member $members {
      set output [output_pin $member]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$member getName]_output"]
      }
    }

    # Each member takes one group, with an inverter for the sinks of the
    # other polarity
    set groups [split_sinks $sinks [llength $members] $placed]
    foreach member $members group $groups {
      set net [[output_pin $member] getNet]
      if {$placed} {
        set x 0
        set y 0
        foreach sink $group {
          incr x [lindex $sink 3]
          incr y [lindex $sink 4]
        }
        set center [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        place_at $member $center
      }

      set inverted "NULL"
      foreach sink $group {
        lassign $sink kind object polarity
        set target $net
        if {$polarity} {
          if {$inverted eq "NULL"} {
            set inverted [odb::dbNet_create $block "[$net getName]_inverted"]
            set inverter [odb::dbInst_create $block $inverter_master "[$member getName]_inverter"]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted
            if {$placed} {
              place_at $inverter $center
            }
          }
          set target $inverted
        }
        if {$kind eq "pin"} {
          $object connect $target
        } else {
          set buffer [odb::dbInst_create $block $buffer_master "[$object getName]_driver"]
          [$buffer findITerm A] connect $target
          [$buffer findITerm Y] connect [$object getNet]
          if {$placed} {
            place_at $buffer $center
          }
        }
      }
    }
  }
  set pending [lsort -unique $dirty]
  puts "Pass $pass: [dict size $replicated] registers replicated, $copies_added copies, [llength $pending] to look at again"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Every register counted again from scratch
set worst_after {0 none}
dict for {root_name members} $families {
  foreach member $members {
    set count [counted [lindex [register_tree $member] 0]]
    if {$count > [lindex $worst_after 0]} {
      set worst_after [list $count [$member getName]]
    }
  }
}

puts "Registers replicated: [dict size $replicated]"
puts "Copies added:         $copies_added"
puts "Cells:                $cells_before before, [llength [$block getInsts]] after"
puts "Worst fanout before:  [lindex $worst_before 0] ([lindex $worst_before 1])"
puts "Worst fanout after:   [lindex $worst_after 0] ([lindex $worst_after 1])"
puts "Run time:             [expr {[clock seconds] - $start}] s"
if {[lindex $worst_after 0] > $limit} {
  error "replicate: [lindex $worst_after 1] still drives [lindex $worst_after 0] sinks"
}

# A database, and a netlist when one is asked for
foreach output $::env(NSU_OUTPUT) {
  if {[file extension $output] eq ".v"} {
    write_verilog $output
  } else {
    write_db $output
  }
}
