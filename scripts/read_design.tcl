# ==============================================================================
# read_design.tcl
# Reads a database, DEF or netlist with ASAP7 views
# ==============================================================================

# DESIGN names a database (.odb), a DEF or a Verilog netlist, TOP its module,
# and the calling script sets check to its own name
set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(DESIGN)
set top      [expr {[info exists ::env(TOP)] ? $::env(TOP) : "nsu"}]

if {![file exists $design]} {
  puts "CHECK $check missing $design FAIL"
  exit 1
}

# Typical-corner Liberty, every threshold voltage. The kit's Liberty has
# timing groups on output pins, which the reader warns about by the hundred.
proc read_typical_liberty {platform} {
  suppress_message STA 1212
  set ::liberty_files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*]]
  lappend ::liberty_files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

# Database, or DEF or netlist on the kit's LEF. Liberty follows a database,
# which would otherwise list every Liberty cell of an unused threshold voltage.
if {[file extension $design] eq ".odb"} {
  read_db $design
  read_typical_liberty $platform
} else {
  read_typical_liberty $platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design $top
  }
}
