# ==============================================================================
# config.mk
# Synthesis settings of the nsu block
# ==============================================================================

NSU_ROOT ?= $(CURDIR)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME      = nsu
export DESIGN_NICKNAME  = nsu
export PLATFORM         = asap7

# Sources in the order of design.json
export VERILOG_FILES    = $(addprefix $(NSU_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(NSU_ROOT)/design.json"))["files"]))'))
export SDC_FILE         = $(NSU_ROOT)/constraints/func.sdc

export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Mapped at the slow corner. LVT comes first, so flops and clock buffers are
# LVT; SLVT is left to the resizer, which swaps it in on critical paths only.
export CORNER           = WC
export ASAP7_USE_VT     = LVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Own script: kept register copies and inferred clock gates
export SYNTH_SCRIPT     = $(NSU_ROOT)/flow/synth.tcl

# Generic gates go straight to the Liberty mapping, and adders are built from
# gates rather than the kit's full-adder cells, which are slow at this period.
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =

# The flow's area script maps for delay with sizing and buffering. On one RTL
# it met 909 ps before placement where the default script missed by 417 ps,
# in 307 s of ABC against 769 s, for 6% more cell area.
export ABC_AREA         = 1
export ABC_CLOCK_PERIOD_IN_PS = 909

# Stage gates below the unit gates, on sets of at least this many flops
export NSU_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export NSU_CLOCK_GATE_MIN  = 8
