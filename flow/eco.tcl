# ==============================================================================
# eco.tcl
# Timing ECO on the routed database, first part: repair on extracted
# parasitics, and the wires taken off the nets whose pins changed or moved
# ==============================================================================

source flow/load.tcl

# NSU_ECO_EDITS names scripts of edits made ahead of the repair
set eco_edits {}
if {[info exists ::env(NSU_ECO_EDITS)]} {
  set eco_edits $::env(NSU_ECO_EDITS)
}
load_design $build/5_2_route.odb

set build_reports $build/reports
file mkdir $build_reports

set setup_margin 5
set hold_margin  5

if {![design_is_routed]} {
  error "eco: the routed database has unrouted nets"
}

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# The SPEF comes from a session of its own (extract.tcl), since the
# extraction rewrites the wires of the database it reads, and this stage
# writes its database for the router, which keeps every untouched wire. Each
# corner reads the SPEF on its own, since one read annotates only the first
# corner. The wire RC serves the repair's estimates on the nets it changes.
load_parasitics

set spef $build/5_3_eco_before.spef
if {![file exists $spef]} {
  error "eco: no extraction of the routed database at $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The constraints follow the parasitics, so that the port budgets count from
# the register that sign-off takes as the mean arrival
load_constraints constraints/func.sdc 1

proc report_slack {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  unset_case_analysis [get_ports scan_en]
  puts "With scan_en free:"
  report_worst_slack -min
  set_case_analysis 0 [get_ports scan_en]
}
report_slack "routed, before repair"

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

# A net's pins, with each cell's footprint and place. A net whose signature
# changes in the repair loses its wires and is routed again. The kit's
# threshold flavours share their layout, so a swap of flavour alone keeps
# the wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return $name
}

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc inst_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

set nets_before  [net_signatures $block]
set insts_before [inst_states $block]

# The incremental global route follows the edits from here on
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

foreach edit $eco_edits {
  puts "eco: edits of $edit"
  source $edit
}
if {[llength $eco_edits]} {
  report_slack "after the edits, edited nets without wire parasitics"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and capacitance limits on the routed wires first, scan_en free
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

source flow/clock_align.tcl
source flow/gate_skew.tcl
# Clock gates whose enables miss the gating check get clock delay, as long
# as the registers behind them stay within 25 ps after the mean arrival
delay_gate_clocks $setup_margin 25

repair_timing -setup -setup_margin $setup_margin -verbose

# Hold with scan_en free, as in the earlier stages, so that shift paths are
# repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Legalisation of the new and resized cells only
# ------------------------------------------------------------------------------

set changed {}
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $insts_before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
  } elseif {$status in {PLACED}} {
    lappend kept $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Wires off the touched nets, and their global route
# ------------------------------------------------------------------------------

set nets_after [net_signatures $block]
set touched 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets routed again"

global_route -end_incremental -congestion_report_file $build_reports/congestion_eco.rpt

# The routing of the touched nets is a session of its own (eco_route.tcl),
# which holds no timing data beside the router. The incremental global
# route's guides stay in the database.
report_design_area
report_slack "repaired, changed nets without wire parasitics"
write_db $build/5_3_eco_repair.odb
