# ==============================================================================
# load.tcl
# Libraries, design and constraints for every stage
# ==============================================================================

set build     $::env(NSU_BUILD)
set platform  $::env(NSU_PLATFORM)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(NSU_LEFS) {
  read_lef $lef
}

# Slow corner for setup, fast corner for hold. The macros have a single
# typical view, read for both corners.
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
define_corners slow fast
foreach lib $::env(NSU_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(NSU_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

proc load_design {input} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design nsu
  } else {
    read_db $input
  }

  # The kit's small drives are left out for pin access. Scan flops and clock
  # gates come from the scan stage only, and DFFHQx4 has no scan twin.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

# Any warning while the constraints are read stops the stage, so that a
# pattern that matches nothing can't pass unseen. Stages after the clock tree
# load them again with tree_built 1, ahead of timing repair, so that the port
# budgets count from the tree's mean arrival at the registers.
proc load_constraints {sdc {tree_built 0}} {
  set ::clock_tree_built $tree_built
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "constraints: STA-$id $message"
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $result
  }

  # Flow only: repair then builds fanout trees for scan_en, the reset and
  # the wide enables instead of long repeater chains
  set_max_fanout 16 [current_design]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc load_parasitics {} {
  source $::platform/setRC.tcl

  # Clock nets are estimated on M5, which the tree will use
  set_wire_rc -clock -layer M5
}
