# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of the block
# ==============================================================================

source flow/load.tcl
load_design $build/synth/1_2_yosys.v
load_constraints constraints/func.sdc
load_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Standard cells with every flop counted as its scan twin, and macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 54% starting utilization, 1.6:1 landscape, whole rows and sites. A frozen
# outline is given as NSU_OUTLINE (width and height of the core in um).
set utilization 0.54
set aspect      1.6
set row_height  0.270
set site_width  0.054
if {[info exists ::env(NSU_OUTLINE)] && $::env(NSU_OUTLINE) ne ""} {
  lassign $::env(NSU_OUTLINE) core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

# Four rows between die and core for pin access
set margin [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro by the name of its wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros under $wrapper"
  }
  return [lindex $found 0]
}

# The macros' pins are 24 nm squares on M4, reached only along an M4 track,
# so each macro moves up (or down at the north edge) by less than a track
# pitch until its pin centres lie on the tracks. The router finds no access
# to an SRAM pin half a pitch off its track (run 18).
proc align_to_tracks {inst} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set start [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set pin {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      break
    }
  }
  set box    [$inst getBBox]
  set centre [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {($centre - $start) % $pitch}]
  if {$offset == 0} {
    return
  }
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  if {[$box yMax] + $pitch - $offset <= [$core yMax]} {
    set y [expr {$y + $pitch - $offset}]
  } else {
    set y [expr {$y - $offset}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

proc place_wrapper {wrapper x y orientation} {
  set inst [find_macro $wrapper]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
  align_to_tracks $inst
  $inst setPlacementStatus FIRM
}

proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] \
    [expr {double([$master getHeight]) / $::dbu}]]
}

# Gaps where macros neither abut nor touch the core edge
set spacing 14.0
lassign [macro_size u_gamma0]  sram_width sram_height
lassign [macro_size u_running] file_width file_height

# Gamma and beta SRAMs along the south edge of the pass-2 half, as two
# back-to-back pairs. In R0 the pins face west, in MY east. The column east
# of the second pair holds the operand registers, and the channel between the
# pairs holds lanes.
set east_column  16.0
set lane_channel 16.0
set pair_width   [expr {2 * $sram_width}]
set pair2_x [expr {$core_width - $east_column - $pair_width}]
set pair1_x [expr {$pair2_x - $lane_channel - $pair_width}]
set pair1_x [expr {floor($pair1_x / $site_width) * $site_width}]
set pair2_x [expr {floor($pair2_x / $site_width) * $site_width}]

place_wrapper u_gamma0 $pair1_x                           0 R0
place_wrapper u_beta0  [expr {$pair1_x + $sram_width}]    0 MY
place_wrapper u_gamma1 $pair2_x                           0 R0
place_wrapper u_beta1  [expr {$pair2_x + $sram_width}]    0 MY

# Finalized records at the boundary of the passes, under the north edge and
# facing east to the pass-2 statistics read
set final_x [expr {floor(($pair1_x - $spacing - 2.0 - $file_width) / $site_width) * $site_width}]
set final_y [expr {$core_height - $file_height}]
place_wrapper u_final $final_x $final_y MY

# Running records between merge and finalize, on the south edge, facing west
# to the merge
set running_x [expr {floor(0.30 * $core_width / $site_width) * $site_width}]
place_wrapper u_running $running_x 0 R0

# Legal and upright: inside the core, apart, and never turned by 90 degrees
# because ASAP7 fixes the direction of fins and gates
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  error "floorplan: [llength $macros] macros, six expected"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/pins.tcl

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows stop 2 um short of every macro, which leaves room for its pins
set ::env(TAP_CELL_NAME)     TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

write_db $build/2_1_floorplan.odb
