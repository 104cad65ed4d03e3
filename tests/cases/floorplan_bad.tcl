# ==============================================================================
# floorplan_bad.tcl
# Placed database with floorplan and scan faults
# ==============================================================================

# NSU_INPUT=build/flow/3_1_global_place.odb NSU_OUTPUT=build/flow/bad.odb \
#   openroad -exit -no_init tests/cases/floorplan_bad.tcl
# check_floorplan must then fail on each fault below.

read_db $::env(NSU_INPUT)
set block [ord::get_db_block]

# u_running turned by 90 degrees
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match u_running* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# opd_valid moved to the west edge
set pin    [lindex [[$block findBTerm opd_valid] getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $middle $width [expr {$middle + $height}]

# Chain 3 cut after its first flop
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(NSU_OUTPUT)
