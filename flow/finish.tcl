# ==============================================================================
# finish.tcl
# Filler cells and the final database
# ==============================================================================

source flow/load.tcl
# The ECO stage's database, or another routed one given by NSU_INPUT
if {[info exists ::env(NSU_INPUT)]} {
  load_design $::env(NSU_INPUT)
} else {
  load_design $build/5_3_eco.odb
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Plain fillers only. Decap cells added after routing can break spacing to
# the routed wires. The placer fills beside each threshold voltage with its
# own flavour, so both flavours in use are given.
set fillers {}
foreach vt {L SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

if {![design_is_routed]} {
  error "finish: some nets are not routed"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

report_design_area
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# Parasitics for the own power and timing scripts. Sign-off extracts its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
