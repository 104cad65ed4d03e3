# ==============================================================================
# synth.tcl
# Yosys mapping with kept copies and clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays as flops
# Mapped ahead of the memory passes, which would widen the words, fold
# registers into read ports and leave the flops without names. Case tables stay
# logic for the same reason.
yosys proc -norom
flatten
memory_collect
memory_map
opt_clean

# Registers kept apart
# Every register is marked keep, so that equal registers are never merged
# (the apply unit's fanout copies, and registers that the RTL loads twice) and
# each flop keeps the name of its RTL register. Registers that load a
# constant on every edge are still removed, and unread ones after synthesis.
setattr -set keep 1 t:\$*dff*
puts "Kept registers: [llength [tee -q -s result.string select -list t:\$*dff*]]"

# Registers that load a constant under an enable
# Yosys takes the unknown power-up value of such a bit for the constant and
# removes the flop, whereas the RTL holds the power-up value until the first
# load (the hidden bit of the divider's divisor). The bits are found on a
# scratch copy, and each gets an init value of the other polarity, which
# keeps its flop until the flops are mapped.
design -save registers
yosys opt_dff -keepdc
design -save enables
set removed [tee -q -s result.string opt_dff]
design -load enables
set held_inits {}
foreach {line value position cell} [regexp -all -inline \
    {Setting constant ([01])-bit at position (\d+) on (\S+) \(\$\w*e\)} $removed] {
  set cell_dump [tee -q -s result.string dump $::env(DESIGN_NAME)/$cell]
  if {![regexp {connect \\Q \\(\S+)(?: \[(\d+)(?::(\d+))?\])?\n} $cell_dump -> wire high low]} {
    puts "Warning: constant load of $cell is not held, its output is no plain wire"
    continue
  }
  set offset [expr {$low ne "" ? $low : ($high ne "" ? $high : 0)}]
  regexp {wire width (\d+)} [tee -q -s result.string dump $::env(DESIGN_NAME)/$wire] -> width
  if {![dict exists $held_inits $wire]} {
    dict set held_inits $wire [string repeat x $width]
  }
  set index [expr {$width - 1 - $offset - $position}]
  dict set held_inits $wire [string replace [dict get $held_inits $wire] $index $index [expr {1 - $value}]]
}
design -load registers
dict for {wire init} $held_inits {
  setattr -set init [string length $init]'b$init $::env(DESIGN_NAME)/$wire
  puts "Constant load held: $wire $init"
}

# The six macros stay, so the floorplan never runs without one
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_128x64

# Generic synthesis, flat
# State machines keep their encoding, so their registers stay those of the RTL.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Registers named after their wires
yosys rename -wire
opt -purge

# Unread registers
# A kept flop stays even when its reader was removed (the low column bits
# of the ingress), so the marks are dropped here and the unread flops go.
# No pass below merges flops.
setattr -unset keep t:\$_*DFF*
opt_clean

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# The flops held above lose their init values, which no ASAP7 flop has
dict for {wire init} $held_inits {
  setattr -unset init $::env(DESIGN_NAME)/$wire
}

# Stage clock gates
# Only flops without a reset or with the reset inside their enable are gated.
# SE is tied low here and joined to scan_en by the scan stage.
clockgate -pos $::env(NSU_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(NSU_CLOCK_GATE_MIN)
puts "Stage clock gates: [llength [tee -q -s result.string select -list t:$::env(NSU_CLOCK_GATE_CELL)]]"

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
