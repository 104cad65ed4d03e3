# ==============================================================================
# views.tcl
# Hand-off views of the final database, one corner a session
# ==============================================================================

# A session holds one corner, since with two loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top
set corner   $::env(NSU_CORNER)
set platform $::env(NSU_PLATFORM)
set build    $::env(NSU_BUILD)
set views    $build/views
file mkdir $views

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(NSU_LEFS) {
  read_lef $lef
}
source $platform/liberty_suppressions.tcl
set libraries [expr {$corner eq "slow" ? $::env(NSU_SLOW_LIBS) : $::env(NSU_FAST_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The extraction alone leaves the timer without parasitics (all 207,946
# drivers unannotated on run 26's database): the SPEF is written and read
# back. The constraints come after it, since the port budgets count from
# the register nearest the mean clock arrival, picked while they are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/nsu_$corner.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name nsu_$corner $views/nsu_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nsu.lef
  write_verilog $views/nsu.v
  file rename -force $spef $views/nsu.spef
  write_sdc -no_timestamp $views/nsu.sdc
} else {
  file delete $spef
}
