# ==============================================================================
# views.tcl
# Hand-off views of the final database, one session each
# ==============================================================================

# NSU_VIEW names the session, in the Makefile's order:
#   slow   extraction, SPEF, Liberty at SS, LEF abstract and netlist
#   fast   Liberty at FF on the slow session's SPEF
#   func   SDC of the functional mode
#   shift  SDC of the scan shift mode
# A session holds one corner, since with two loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set view     $::env(NSU_VIEW)
set platform $::env(NSU_PLATFORM)
set build    $::env(NSU_BUILD)
set views    $build/views
file mkdir $views

if {$view ni {slow fast func shift}} {
  error "views: NSU_VIEW is $view, not slow, fast, func or shift"
}
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
set mode   [expr {$view eq "shift" ? "shift" : "func"}]
puts "views: $view session, $corner corner, $mode mode"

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
# Parasitics
# ------------------------------------------------------------------------------

# The extraction alone leaves the timer without parasitics (all 207,946
# drivers unannotated on run 26's database): the SPEF is written and read
# back. Later sessions read the slow session's SPEF, since the kit has one
# extraction corner.
set spef $views/nsu.spef
if {$view eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
if {![file exists $spef]} {
  error "views: $spef is missing, so the slow session has not run"
}
read_spef $spef
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints come after the parasitics, since the port budgets count
# from the register nearest the mean clock arrival, picked while they are
# read. The Liberty sessions leave the input driver out (timing_view); the
# SDC sessions keep it, as sign-off reads the constraints.
set ::clock_tree_built 1
set ::timing_view [expr {$view in {slow fast}}]
read_sdc constraints/$mode.sdc

# The Liberty models free scan_en, so that they hold its checks at the scan
# flops and clock gates beside the functional arcs. Held at 0, it would
# have no arc at all.
if {$::timing_view} {
  unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

switch $view {
  slow {
    write_timing_model -library_name nsu_slow $views/nsu_slow.lib
    write_abstract_lef -bloat_occupied_layers $views/nsu.lef
    write_verilog $views/nsu.v
  }
  fast {
    write_timing_model -library_name nsu_fast $views/nsu_fast.lib
  }
  default {
    write_sdc -no_timestamp $views/nsu_$mode.sdc
  }
}
