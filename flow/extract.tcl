# ==============================================================================
# extract.tcl
# Parasitics of a routed database, written as SPEF by a session that writes
# no database
# ==============================================================================

# The extraction orders each net's routed wire again in the database it
# reads. Run 30's ECO wrote its database after extracting in the same
# session, and its untouched wires had changed: on 5_2_route.odb the
# router's own check (drt::check_drc) found no violation in a box around
# u_final.u_macro, and on the ECO's database 8,317 in the same box, 3,313 of
# them shorts between signal nets on M2 to M7; the net _164820_ went from 19
# shapes to 20, net42399 lost an M2 segment. The ECO's router then counted
# 1.44 million violations. The ECO stage therefore reads the SPEF that this
# session writes and extracts nothing itself.

source flow/load.tcl

foreach name {NSU_INPUT NSU_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
load_design $::env(NSU_INPUT)

if {![design_is_routed]} {
  error "extract: $::env(NSU_INPUT) has unrouted nets"
}

# The kit has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(NSU_SPEF)
puts "extract: $::env(NSU_SPEF) written"
