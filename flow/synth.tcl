# ==============================================================================
# synth.tcl
# Yosys mapping with kept copies and clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Kept register copies
# The apply unit copies its broadcast registers to bound their fanout. Yosys
# keeps a marked wire but still merges equal registers behind it, so the mark
# is moved onto the registers that drive marked wires.
yosys proc
select -set kept a:keep w:* %i %ci1:+\[Q\] t:\$*dff* %i
puts "Kept registers: [llength [tee -q -s result.string select -list @kept]]"
setattr -set keep 1 @kept
select -clear

# The six macros stay, so the floorplan never runs without one
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_128x64

# Generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Registers named after their wires
yosys rename -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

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
