# ==============================================================================
# clock_skew.tcl
# Clock-tree edits on the routed database: delay chains above late subtrees
# are shortened, and a register clock pin with too much slew moves to a leaf
# net beside it
# ==============================================================================

# The current flow does not source this script, since specification section
# 6.1 allows no edit of the routed clock tree but flavour swaps and clock
# delay for a clock gate whose enable misses its gating check. It ran as an
# edit of the ECO stage (ECO_EDITS in the Makefile) up to commit f1ee9dc,
# the flow of run 27, and is kept for that layout. Its figures below are of
# the runs that used it.

# The tree builder balances its gated and ungated branches with chains of
# delay buffers (one input, one load each). On run 22's tree two such chains
# ended above subtrees whose registers all reached their clock pins late:
# 356 registers 43 to 67 ps after the mean clock arrival at SS, nearly all of
# them on the scratchpad inputs, and 319 registers 32 to 86 ps after it,
# among them the operand and result handshakes. Registers on port paths
# must stay within 5% of the period of the mean arrival (the sign-off
# limit, 45.5 ps at 1.1 GHz). A chain that ends above a subtree whose mean
# arrival lies more than chain_late ps after the mean loses as many of its
# buffers as bring that subtree's mean nearest to the mean, while its
# earliest register stays within chain_early ps before it. The last buffer
# of a chain, which drives the subtree, always stays.
#
# The edited nets lose their wires, and the ECO stage routes them again with
# every other net that its repair changes. Until then the timer sees them
# without wire parasitics, which makes their delay a few picoseconds short.

set chain_late  20.0
set chain_early 30.0

# The clock pin of one register sat on a net of the tree's fourth level at
# 62.3 ps of slew at TT against the limit of 60 (run 22, sign-off). A
# register clock pin above sink_slew ps at the slow corner moves to the
# output net of the nearest leaf buffer on the same net. Where the net has
# no other buffer (run 25: a register 81 um from its leaf buffer), the pin
# moves to the nearest leaf buffer behind the same clock gate, or on the
# ungated tree, whose registers see their clock within leaf_window ps of
# the pin's own arrival.
set sink_slew   60.0
set leaf_window 30.0

proc ck_is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc ck_is_gate {inst} {
  string match {ICG*} [[$inst getMaster] getName]
}

proc ck_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ck_input {inst} {
  if {[ck_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc ck_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ck_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc ck_arrival {iterm} {
  set value [get_property [ck_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock skew: no arrival at [[$iterm getInst] getName]"
  }
  return $value
}

# Register clock pins (flops and macros) below a net, through buffers and
# clock gates. Loads that drive nothing (the tree's dummy loads) are left out.
proc ck_sinks {net} {
  set sinks {}
  foreach iterm [ck_loads $net] {
    set inst [$iterm getInst]
    if {[ck_is_buffer $inst] || [ck_is_gate $inst]} {
      set out [ck_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[ck_sinks [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ck_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $values]}
}

proc ck_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The clock gate above a tree cell, or the clock port's net on the ungated
# tree
proc ck_domain {inst} {
  while {1} {
    set input [ck_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[$input getNet] getName]
    }
    if {[ck_is_gate $driver]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

# Leaf buffers: tree buffers with a register clock pin on their output net
proc ck_leaf_registers {inst} {
  set registers {}
  set out [ck_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return $registers
  }
  foreach iterm [ck_loads [$out getNet]] {
    set load [$iterm getInst]
    if {[ck_is_buffer $load] || [ck_is_gate $load] || [[$load getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc ck_nearest_leaf {block inst driver arrival} {
  set domain [ck_domain $driver]
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {$other eq $driver || ![ck_is_buffer $other]} continue
    set registers [ck_leaf_registers $other]
    if {$registers eq ""} continue
    set distance [ck_distance $inst $other]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[ck_domain $other] ne $domain} continue
    if {abs([ck_arrival [lindex $registers 0]] - $arrival) > $::leaf_window} continue
    set best $other
    set best_distance $distance
  }
  return [list $best $best_distance]
}

# A buffer's loads move to its input net; the buffer and its output net go
proc ck_bypass {block inst} {
  set in_net  [[ck_input $inst] getNet]
  set out_net [[ck_output $inst] getNet]
  foreach iterm [ck_loads $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc clock_skew_edits {block} {
  set root_net [[$block findBTerm clk] getNet]
  set sinks [ck_sinks $root_net]
  set arrival [dict create]
  foreach iterm $sinks {
    dict set arrival $iterm [expr {[ck_arrival $iterm] }]
  }
  set mean [ck_mean [dict values $arrival]]
  puts [format "clock skew: %d register clock pins, mean arrival %.1f ps at the slow corner" \
    [llength $sinks] $mean]

  # ---------------------------------------------------------------------------
  # Delay chains
  # ---------------------------------------------------------------------------

  # The tree's buffers, from the clock port down through buffers and gates
  set tree {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [ck_loads $net] {
      set inst [$iterm getInst]
      if {[ck_is_buffer $inst] || [ck_is_gate $inst]} {
        set out [ck_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          if {[ck_is_buffer $inst]} {
            lappend tree $inst
          }
          lappend pending [$out getNet]
        }
      }
    }
  }

  # A chain is a run of buffers, each the only load of the one before. Its
  # head is a buffer whose driver is no buffer, or drives more than it.
  set chains {}
  foreach inst $tree {
    set in_net [[ck_input $inst] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [ck_is_buffer [$driver getInst]] && [llength [ck_loads $in_net]] == 1} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads [ck_loads [[ck_output $current] getNet]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![ck_is_buffer $next] || [[ck_output $next] getNet] eq "NULL"} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }
  puts "clock skew: [llength $tree] buffers in the tree, [llength $chains] chains of three or more"

  set removed 0
  foreach chain $chains {
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set below [ck_sinks [[ck_output $last] getNet]]
    if {![llength $below]} continue
    set offsets {}
    foreach iterm $below {
      lappend offsets [expr {[ck_arrival $iterm] - $mean}]
    }
    set sub_mean [ck_mean $offsets]
    set sub_min  [tcl::mathfunc::min {*}$offsets]
    set sub_max  [tcl::mathfunc::max {*}$offsets]
    set span [expr {[ck_arrival [ck_output $last]] - [ck_arrival [ck_input $first]]}]
    set step [expr {$span / [llength $chain]}]
    set count [expr {int(round($sub_mean / $step))}]
    set count [expr {min($count, [llength $chain] - 1)}]
    while {$count > 0 && $sub_min - $count * $step < -$::chain_early} {
      incr count -1
    }
    puts [format "clock skew: chain of %d from %s to %s, %.1f ps a buffer, %d registers below at %+.1f to %+.1f (mean %+.1f) ps" \
      [llength $chain] [$first getName] [$last getName] $step [llength $below] $sub_min $sub_max $sub_mean]
    if {$sub_mean <= $::chain_late || $count <= 0} {
      continue
    }
    # The buffers just ahead of the last one go
    set victims [lrange $chain end-$count end-1]
    foreach inst $victims {
      puts "clock skew:   bypass [$inst getName]"
      ck_bypass $block $inst
      incr removed
    }
    puts [format "clock skew:   registers below now expected at %+.1f to %+.1f ps" \
      [expr {$sub_min - $count * $step}] [expr {$sub_max - $count * $step}]]
  }
  puts "clock skew: $removed delay buffers bypassed"

  # ---------------------------------------------------------------------------
  # Clock pin slew
  # ---------------------------------------------------------------------------

  set moved 0
  foreach iterm [ck_sinks $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property [ck_pin $iterm] slew_max]
    if {$slew <= $::sink_slew} continue
    set net [$iterm getNet]
    set best ""
    set best_distance 0
    foreach load [ck_loads $net] {
      set other [$load getInst]
      if {$other eq $inst || ![ck_is_buffer $other]} continue
      set distance [ck_distance $inst $other]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne ""} {
        lassign [ck_nearest_leaf $block $inst $driver [ck_arrival $iterm]] best best_distance
      }
    }
    if {$best eq ""} {
      error "clock skew: [$inst getName] sees $slew ps of clock slew and no leaf buffer near it"
    }
    $iterm disconnect
    $iterm connect [[ck_output $best] getNet]
    puts [format "clock skew: %s at %.1f ps of slew moves to the net of %s, %.1f um away" \
      [$inst getName] $slew [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  puts "clock skew: $moved register clock pins moved"

  sta::delays_invalid
  set after {}
  foreach iterm [ck_sinks $root_net] {
    lappend after [ck_arrival $iterm]
  }
  set new_mean [ck_mean $after]
  puts [format "clock skew: after the edits %d register clock pins, mean %.1f ps, %+.1f to %+.1f ps from it (wires of the edited nets not counted)" \
    [llength $after] $new_mean [expr {[tcl::mathfunc::min {*}$after] - $new_mean}] \
    [expr {[tcl::mathfunc::max {*}$after] - $new_mean}]]
}

clock_skew_edits [ord::get_db_block]
