# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed database
# ==============================================================================

read_db $::env(NSU_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Target 54% at the start. Repair adds up to about ten points by placement.
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
set aspect [expr {$core_width / $core_height}]
puts [format "Core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $aspect $utilization]
if {$aspect < 1.55 || $aspect > 1.65} {
  fail [format "aspect ratio %.3f, 1.6 expected" $aspect]
}
if {$utilization < 50 || $utilization > 66} {
  fail [format "utilization %.1f%%, 54%% expected at the start" $utilization]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pins face west in R0 and MX, east in MY and R180. Every macro stands
# upright, flush with the core edge or 14 um from it. Flush allows the
# shift of less than one M4 pitch that puts the pins on their tracks.
set facing {
  u_gamma0 west u_beta0 east u_gamma1 west u_beta1 east
  u_running west u_final east
}
set spacing 14.0
set macros {}
dict for {wrapper side} $facing {
  set inst [macro $wrapper]
  if {$inst eq ""} {
    fail "$wrapper: no macro"
    continue
  }
  lappend macros $wrapper $inst
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$wrapper: orientation $orient is not upright"
  } elseif {($orient in {R0 MX} ? "west" : "east") ne $side} {
    fail "$wrapper: pins face the wrong way in $orient, $side expected"
  }
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ([um $gap] >= 0.048 && [um $gap] < $spacing)} {
      fail [format "%s: %.2f um from the core edge" $wrapper [um $gap]]
    }
  }
}

# Every signal pin of a macro centred on an M4 track, since the router
# reaches those 24 nm pins only along their track
set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_start track_count track_pitch
foreach {wrapper inst} $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_start) % $track_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "$wrapper: $off_track pins off the M4 tracks"
  }
}

# Apart by 14 um, except the two back-to-back SRAM pairs
set pairs {u_gamma0 u_beta0 u_gamma1 u_beta1}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set first  [lindex $names $i]
    set second [lindex $names $j]
    set a [[dict get $macros $first] getBBox]
    set b [[dict get $macros $second] getBBox]
    set dx [um [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set dy [um [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set abutted [expr {[dict exists $pairs $first] && [dict get $pairs $first] eq $second &&
      [$a xMax] == [$b xMin] && [$a yMin] == [$b yMin] && [$a yMax] == [$b yMax]}]
    if {!$abutted && hypot($dx, $dy) < $spacing} {
      fail [format "%s and %s: %.2f um apart" $first $second [expr {hypot($dx, $dy)}]]
    }
  }
}

# SRAMs along the south edge of the pass-2 half, with a lane channel
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach wrapper {u_gamma0 u_beta0 u_gamma1 u_beta1} {
  if {![dict exists $macros $wrapper]} continue
  set box [[dict get $macros $wrapper] getBBox]
  if {[um [expr {[$box yMin] - [$core yMin]}]] >= 0.048 || [$box xMin] < $middle} {
    fail "$wrapper: not on the south edge of the east half"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row within 2 um of a macro, so that no cell lands there once legalized
set halo [expr {round(2.0 * $dbu)}]
dict for {wrapper macro_inst} $macros {
  set keep [$macro_inst getBBox]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr rows
    }
  }
  if {$rows > 0} {
    fail "$wrapper: $rows rows run within 2 um of it"
  }
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

# Side and layers of each port group. Signals stay on M4 to M7, and the
# supplies come in on M9.
set sram_top 0
foreach wrapper {u_gamma0 u_beta0 u_gamma1 u_beta1} {
  if {[dict exists $macros $wrapper]} {
    set sram_top [expr {max($sram_top, [[[dict get $macros $wrapper] getBBox] yMax])}]
  }
}
set south_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set south_reach  [expr {round(10.0 * $dbu)}]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name: no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail "$name: supply pin on $layer"
        }
        continue
      }
      switch -glob $name {
        res_* {
          set ok [expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}}]
        }
        spd_* {
          set ok [expr {[$box yMax] == [$die yMax] && $layer in {M5 M7}}]
        }
        opd_* {
          set ok [expr {[$box xMax] == [$die xMax] && $layer in {M4 M6} && $y > $sram_top}]
        }
        default {
          set ok [expr {[$box yMin] == [$die yMin] && $layer in {M5 M7} &&
            abs($x - $south_centre) <= $south_reach}]
        }
      }
      if {!$ok} {
        fail [format "%s: pin on %s at (%.2f, %.2f) um is off its side" $name $layer [um $x] [um $y]]
      }
    }
  }
}

# No power strap on M3 or M4, which the macros and signals use
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M3 M4}} {
        fail "[$net getName]: strap on $layer"
        break
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Loads reached from a net through buffers and inverters, each with the
# number of inverters on the way
proc loads {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set passed [expr {$inversions + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads [$output getNet] $passed]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inversions]
  }
  return $found
}

# The port or pin that drives a net, through buffers
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "nothing"
}

# Every flop a scan flop, every test enable on scan_en
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName]: $master is no scan flop"
  }
  if {[is_scan_flop $inst] || [string match ICG* $master]} {
    set test_enable [source_of [[$inst findITerm SE] getNet]]
    if {$test_enable ne "scan_en"} {
      fail "[$inst getName]: SE follows $test_enable"
    }
  }
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Sixteen chains of about equal length from scan_in to scan_out. Every flop
# shifts through QN and inverts, so the flops and inverters of a chain must
# be even in number for it to pass its data unchanged.
set visited {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\]: no port"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  while 1 {
    set scan_inputs {}
    set outputs {}
    foreach load [loads $net] {
      lassign $load term passed
      if {[string match *dbBTerm* $term]} {
        lappend outputs [$term getName] $passed
      } elseif {[[$term getMTerm] getName] eq "SI" && [is_scan_flop [$term getInst]]} {
        lappend scan_inputs [$term getInst] $passed
      }
    }
    if {[llength $scan_inputs] == 0} {
      set end "scan_out\[$chain\]"
      if {![dict exists $outputs $end]} {
        fail "chain $chain ends at {[dict keys $outputs]} after $length flops"
      } elseif {($inversions + [dict get $outputs $end]) % 2} {
        fail "chain $chain inverts its data"
      }
      break
    }
    if {[llength $scan_inputs] > 2} {
      fail "chain $chain forks after $length flops"
      break
    }
    lassign $scan_inputs flop passed
    if {[dict exists $visited [$flop getName]]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set inversions [expr {$inversions + $passed + 1}]
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
puts "Scan chains: $lengths, $scan_flops scan flops"
if {[dict size $visited] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $visited]}] scan flops are on no chain"
}
if {[llength $lengths] == 16 &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $scan_flops / 800} {
  fail "chain lengths differ: $lengths"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
