# ==============================================================================
# eco_swap.tcl
# Flavour swaps of the ECO's list applied to the routed database
# ==============================================================================

# A plain session with no timing or routing data: swapMaster alone leaves
# every wire in place
set eco_input  $::env(NSU_INPUT)
set eco_swaps  $::env(NSU_SWAPS)
set eco_output $::env(NSU_OUTPUT)
puts "eco swap: $eco_swaps on $eco_input to $eco_output"

read_db $eco_input
set db    [ord::get_db]
set block [ord::get_db_block]

proc footprint {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} name
  return $name
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set file [open $eco_swaps]
set swapped 0
foreach line [split [string trim [read $file]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name cell
  set inst   [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: no cell $name or master $cell"
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $cell]} {
    error "eco swap: $name is [[$inst getMaster] getName], not a flavour of $cell"
  }
  $inst swapMaster $master
  incr swapped
}
close $file
puts "eco swap: $swapped cells swapped"

if {![design_is_routed]} {
  error "eco swap: some nets are not routed"
}
write_db $eco_output
