# ==============================================================================
# scan.tcl
# Scan flops and clock-gate test enables
# ==============================================================================

source flow/load.tcl
load_design $build/2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The flow's scan_replace fails on ASAP7, and odb can't swap masters whose
# pins differ, so each DFFHQN is rebuilt as the SDFH of the same drive and
# flavour under its own name. SDFH has only QN, like DFFHQN. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
      error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of its stage gates low. Every gate opens
# with scan_en, so that shift reaches each flop.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}
puts "Clock gates: $gates"

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The RTL drives them low. Their buffers go here, and the ports are joined to
# the chain ends after global placement.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    } else {
      $iterm disconnect
    }
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" ||
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] == 1)} {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

global_connect
write_db $build/2_3_scan.odb
