# ==============================================================================
# pins.tcl
# Port sides and layers, from the placed macros
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no macro under $wrapper"
}

# Result stream on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names res_*]

# Scratchpad read on the north edge, east of the finalized records
set north_start [expr {double([[macro_box u_final] xMax]) / $dbu + 2.0}]
set north_end   [expr {double([$die xMax]) / $dbu}]
set_io_pin_constraint -region top:$north_start-$north_end -pin_names [port_names spd_*]

# Operand output on the east edge, above the SRAMs and clear of their pins
set sram_top  0
foreach wrapper {u_gamma0 u_gamma1 u_beta0 u_beta1} {
  set sram_top [expr {max($sram_top, [[macro_box $wrapper] yMax])}]
}
set east_start [expr {double($sram_top) / $dbu + 2.0}]
set east_end   [expr {double([$die yMax]) / $dbu}]
set_io_pin_constraint -region right:$east_start-$east_end -pin_names [port_names opd_*]

# Clock, reset and scan in the middle of the south edge, west of the SRAMs
set south_centre [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
set south_start  [expr {$south_centre - 6.0}]
set south_end    [expr {$south_centre + 6.0}]
if {$south_end * $dbu > [[macro_box u_gamma0] xMin]} {
  error "pins: the south pins would lie over the SRAMs"
}
set_io_pin_constraint -region bottom:$south_start-$south_end \
  -pin_names [port_names {clk rst_n scan_*}]

# M4 and M6 across the west and east edges, M5 and M7 across north and south
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
