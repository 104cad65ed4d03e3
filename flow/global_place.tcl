# ==============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ==============================================================================

source flow/load.tcl
load_design $build/2_4_replicate.odb
load_constraints constraints/func.sdc
load_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers go, since the placer's own timing repair buffers by
# distance. Cells are placed first, then the pins against them, then the
# cells again.
remove_buffers
set density 0.60
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# One tie cell beside each constant input, since repair leaves constant nets
# alone
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Sixteen chains of nearly equal length, one for each vertical stripe of
# flops. A chain climbs the west half of its stripe and comes back down the
# east half, in bands of eight rows crossed alternately east and west, so
# that both of its ends lie near the south pins.
set chains 16
set band   [expr {round(2.16 * $dbu)}]
set width  [[$block getDieArea] xMax]

proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? $::width - $x : $x}]
    lappend keyed [list [expr {wide($row) * 4 * $::width + $along}] $inst]
  }
  set order {}
  foreach item [lsort -$direction -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] \
    [expr {($chain + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] increasing] \
    [serpentine [lrange $stripe $half end] decreasing]]

  # scan_in, SI to QN along the chain, scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # SDFH shifts through QN, so each flop inverts. A chain of odd length ends
  # in an inverter, so that every chain passes scan_in to scan_out unchanged.
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] \
      "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $previous
    $inverter setLocation {*}[[lindex $order end] getLocation]
    $inverter setPlacementStatus PLACED
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set unused [$port getNet]
  $port connect $previous
  if {[llength [$unused getITerms]] == 0 && [llength [$unused getBTerms]] == 0} {
    odb::dbNet_destroy $unused
  }
  puts "Scan chain $chain: [llength $order] flops"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every endpoint constrained, every port timed, no loop
if {![check_setup -verbose]} {
  error "global placement: the timing setup is incomplete"
}

# New tie cells and inverters on the supply nets
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
