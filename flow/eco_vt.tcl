# ==============================================================================
# eco_vt.tcl
# Threshold-flavour swaps that repair setup on the routed database
# ==============================================================================

source flow/load.tcl

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_input    [eco_setting NSU_INPUT $build/5_3_eco.odb]
set eco_swaps    [eco_setting NSU_SWAPS $build/5_4_eco_swaps.txt]
set setup_margin [eco_setting NSU_SETUP_MARGIN 20]
puts "eco vt: $eco_input, swaps to $eco_swaps, setup margin $setup_margin ps"

load_design $eco_input

if {![design_is_routed]} {
  error "eco vt: the routed database has unrouted nets"
}

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

load_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $eco_swaps].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The constraints follow the parasitics, so that the port budgets count from
# the register that sign-off takes as the mean arrival
load_constraints constraints/func.sdc 1

proc report_slack {title} {
  puts "eco vt: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  unset_case_analysis [get_ports scan_en]
  puts "With scan_en free:"
  report_worst_slack -min
  set_case_analysis 0 [get_ports scan_en]
}
report_slack "routed, before the swaps"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The kit's threshold flavours share one layout, so a swap leaves every pin
# where it was and the wires stay valid. Any other move would need the
# router again, which costs this block about 20 ps on its worst paths
# (run 23), so the repair may only swap flavours.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return $name
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [$inst getMaster]] \
    [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Each swap marks the cell's nets for the global router, which segfaults
# (in addDirtyNet) unless its incremental mode has been started. Its
# incremental mode then takes the wires off those nets, so this session
# only writes the list of swaps, and eco_swap.tcl applies it to the routed
# database in a session without the router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_last_gasp -verbose

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco vt: the repair added $name"
  }
  lassign [dict get $before $name] cell master location orient
  if {[footprint [$inst getMaster]] ne $cell || [$inst getLocation] ne $location \
        || [$inst getOrient] ne $orient} {
    error "eco vt: the repair changed more than the flavour of $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend swaps "$name [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco vt: the repair removed cells"
}
puts "eco vt: [llength $swaps] cells swapped"

report_slack "after the swaps"

set file [open $eco_swaps w]
puts $file [join $swaps "\n"]
close $file
