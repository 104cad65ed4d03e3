# ==============================================================================
# utilization.tcl
# Core utilization, aspect ratio and SLVT share
# ==============================================================================

set check utilization
source [file join [file dirname [info script]] read_design.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# Cells, taps and macros, without fill and decap
set used_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match "CORE*" $type] && $type ne "CORE_WELLTAP"} {
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
  }
}

if {$core_area <= 0.0 || $cells == 0} {
  puts "CHECK utilization missing (core $core_area um2, $cells cells) FAIL"
  exit 1
}

set utilization [expr {100.0 * $used_area / $core_area}]
set aspect      [expr {$core_width / $core_height}]
set slvt_share  [expr {100.0 * $slvt / $cells}]
puts [format "core %.2f x %.2f um, used %.1f um2, cells %d, SLVT %d" \
  $core_width $core_height $used_area $cells $slvt]

set verdict PASS
if {$aspect < 1.5 || $aspect > 1.7 || $slvt_share > 35.0} {
  set verdict FAIL
}
puts [format "CHECK utilization %.1f%% aspect %.3f limit 1.5..1.7 slvt %.1f%% limit 35%% %s" \
  $utilization $aspect $slvt_share $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
