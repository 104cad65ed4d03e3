# ==============================================================================
# macro_grid.tcl
# Denser M5 straps over the register files on the routed database, sourced by
# the ECO stage ahead of its timing repair
# ==============================================================================

# A register file is 8.36 um wide, and the core grid's M5 straps, 5.4 um
# apart, cross it with one strap of each supply. Its 44 M4 supply strips
# then feed it through that one strap: at the limits' 3.0 mW a register
# file, run 22's sign-off read a static drop of 3.41% (VDD) and 3.08% (VSS)
# at u_final.u_macro, against 3%, where the SRAMs, wider and crossed by
# three straps a supply, read 0.8%. Further M5 straps of the core's width
# cross each register file at strap_step um from the core's straps, joined
# to every M4 strip of their supply below and every M6 strap above by the
# same via arrays that pdngen gave the core's straps.
#
# Signal wires that the new straps would touch lose their wires, and the
# ECO stage's router takes them round within their old guides.

set grid_masters {fakeregfile_128x64}
set strap_step   1.08
set strap_clear  0.10

proc mg_um {value} {
  ord::microns_to_dbu $value
}

# The via array that pdngen placed where a strap of this net meets the layer
# below or above, with its origin relative to the crossing's centre
proc mg_via_model {net strap_layer other_layer} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {[lsort $layers] eq [lsort [list $strap_layer $other_layer]]} {
        return [list $via $box]
      }
    }
  }
  error "macro grid: no via between $strap_layer and $other_layer on [$net getName]"
}

proc mg_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rectangles of a net's routed wire on the given layers; a via counts with
# its outline where one of its layers is among them
proc mg_wire_rects {wire layers} {
  set rects {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        set hit [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
      } else {
        set hit [expr {[[$shape getTechLayer] getName] in $layers}]
      }
      if {$hit} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

proc macro_grid_edits {block} {
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set step [mg_um $::strap_step]
  set clear [mg_um $::strap_clear]
  set added_rects {}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::grid_masters} continue
    set bbox [$inst getBBox]
    set x0 [expr {[$bbox xMin] + $clear}]
    set x1 [expr {[$bbox xMax] - $clear}]
    set y0 [$bbox yMin]
    set y1 [$bbox yMax]

    foreach supply {VDD VSS} {
      set net [$block findNet $supply]

      # The core's M5 straps of this net across the instance, and the M6
      # straps and M4 strips that new straps meet
      set straps {}
      set m6_boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [$box getTechLayer]
          if {$layer eq $m5 && [$box xMin] < [$bbox xMax] && [$box xMax] > [$bbox xMin] \
              && [$box yMin] <= $y0 + [mg_um 1.0] && [$box yMax] >= $y1 - [mg_um 1.0]} {
            lappend straps [list [$box xMin] [$box xMax]]
          } elseif {$layer eq $m6 && [$box yMax] > $y0 && [$box yMin] < $y1 \
              && [$box xMin] <= [$bbox xMin] && [$box xMax] >= [$bbox xMax]} {
            lappend m6_boxes [list [$box yMin] [$box yMax]]
          }
        }
      }
      if {![llength $straps]} {
        error "macro grid: no $supply strap on M5 crosses [$inst getName]"
      }
      # The strips run the instance's width: only their heights matter
      set strips {}
      set orient [$inst getOrient]
      foreach mpin [[[$inst getMaster] findMTerm $supply] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m4} continue
          switch $orient {
            R0 - MY  { set py0 [expr {$y0 + [$geometry yMin]}]; set py1 [expr {$y0 + [$geometry yMax]}] }
            MX - R180 { set py0 [expr {$y1 - [$geometry yMax]}]; set py1 [expr {$y1 - [$geometry yMin]}] }
            default { error "macro grid: [$inst getName] stands $orient" }
          }
          lappend strips [list $py0 $py1]
        }
      }

      # Via models and their offsets from the crossing's centre
      lassign [mg_via_model $net M4 M5] via45 sample45
      lassign [mg_via_model $net M5 M6] via56 sample56
      lassign [lindex $straps 0] sx0 sx1
      set width [expr {$sx1 - $sx0}]

      set swire [odb::dbSWire_create $net ROUTED]
      set count 0
      lassign [lindex $straps 0] base_x0 base_x1
      for {set k -8} {$k <= 8} {incr k} {
        set nx0 [expr {$base_x0 + $k * $step}]
        set nx1 [expr {$nx0 + $width}]
        if {$nx0 < $x0 || $nx1 > $x1} continue
        set taken 0
        foreach strap $straps {
          lassign $strap ex0 ex1
          if {abs($ex0 - $nx0) < $step / 2} { set taken 1 }
        }
        if {$taken} continue
        odb::dbSBox_create $swire $m5 $nx0 $y0 $nx1 $y1 STRIPE
        lappend added_rects [list [expr {$nx0 - $clear}] $y0 [expr {$nx1 + $clear}] $y1]
        set cx [expr {($nx0 + $nx1) / 2}]
        foreach strip $strips {
          lassign $strip py0 py1
          set cy [expr {($py0 + $py1) / 2}]
          odb::dbSBox_create $swire $via45 $cx $cy STRIPE
        }
        foreach m6_box $m6_boxes {
          lassign $m6_box py0 py1
          set cy [expr {($py0 + $py1) / 2}]
          odb::dbSBox_create $swire $via56 $cx $cy STRIPE
        }
        incr count
      }
      puts "macro grid: [$inst getName] $supply $count new M5 straps, [llength $strips] M4 strips, [llength $m6_boxes] M6 straps"
      if {$count == 0} {
        error "macro grid: no room for a strap over [$inst getName]"
      }
    }
  }

  # Signal wires on M5 or its vias where the new straps lie
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach rect [mg_wire_rects $wire {M5}] {
      foreach added $added_rects {
        if {[mg_overlap $rect $added]} { set hit 1; break }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "macro grid: $freed signal nets lose their wires under the new straps"
}

macro_grid_edits [ord::get_db_block]
