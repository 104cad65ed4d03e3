# ==============================================================================
# Makefile
# Build, flow and checks of the nsu block
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 6

BUILD        := build/flow
SIGNOFF_OUT  := build/signoff

# Yosys's abc stalls with a long TMPDIR and no terminal
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "synth floorplan pdn scan gplace place    flow stages, each after the one before"
	@echo "report image check                       timing, picture, floorplan and scan check"
	@echo "ci ci-signoff ci-flow                    continuous integration"
	@echo "clean-flow                               remove the flow's build folder"

# ==============================================================================
# Libraries
# ==============================================================================

VT_FLAVOURS  := L SL
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram_256x128 fakeregfile_128x64

lib_group = $(sort $(wildcard $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(2)_nldm_2*.lib*)))

export NSU_PLATFORM  := $(PLATFORM_DIR)
export NSU_BUILD     := $(BUILD)
export NSU_LEFS      := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export NSU_SLOW_LIBS := $(call lib_group,L SL,SS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export NSU_FAST_LIBS := $(call lib_group,L SL,FF) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

OPENROAD     := openroad -exit -no_init -threads $(NUM_CORES)

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/1_2_yosys.v
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4
# has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                FLOW_VARIANT=base WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
                RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) \
                LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs \
                REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
                OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) design.json flow/config.mk flow/synth.tcl constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/1_1_yosys_canonicalize.rtlil
	SECONDS=0; $(ORFS) $(CURDIR)/$@; echo "time: synthesis $$SECONDS s"
	grep -E "Chip area|cells$$" $(SYNTH_DIR)/reports/synth_stat.txt | tail -2

# ==============================================================================
# Floorplan, power grid and scan
# ==============================================================================

FLOORPLAN    := $(BUILD)/2_1_floorplan.odb
PDN          := $(BUILD)/2_2_pdn.odb
SCAN         := $(BUILD)/2_3_scan.odb

# Every stage reads the shared loader and the constraints
STAGE_COMMON := flow/load.tcl $(wildcard constraints/*.sdc)

# One OpenROAD session a stage, logged and timed
stage = mkdir -p $(BUILD)/logs; SECONDS=0; \
        $(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(notdir $(2:.odb=.log)); \
        echo "time: $(notdir $(2:.odb=)) $$SECONDS s"

.PHONY: floorplan pdn scan
floorplan: $(FLOORPLAN)
pdn: $(PDN)
scan: $(SCAN)

$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(STAGE_COMMON)
	$(call stage,flow/floorplan.tcl,$@)

$(PDN): $(FLOORPLAN) flow/pdn.tcl $(STAGE_COMMON)
	$(call stage,flow/pdn.tcl,$@)

$(SCAN): $(PDN) flow/scan.tcl $(STAGE_COMMON)
	$(call stage,flow/scan.tcl,$@)

# ==============================================================================
# Placement
# ==============================================================================

GLOBAL_PLACE := $(BUILD)/3_1_global_place.odb
PLACE        := $(BUILD)/3_2_place.odb

.PHONY: gplace place
gplace: $(GLOBAL_PLACE)
place: $(PLACE)

$(GLOBAL_PLACE): $(SCAN) flow/global_place.tcl flow/pins.tcl $(STAGE_COMMON)
	$(call stage,flow/global_place.tcl,$@)

$(PLACE): $(GLOBAL_PLACE) flow/place.tcl $(STAGE_COMMON)
	$(call stage,flow/place.tcl,$@)

# ==============================================================================
# Reports and checks
# ==============================================================================

# Timing of the placed design in each mode, ideal clocks
.PHONY: report
report: $(PLACE)
	for mode in func shift; do \
	  NSU_MODE=$$mode NSU_INPUT=$(PLACE) $(OPENROAD) flow/report.tcl \
	    2>&1 | tee $(BUILD)/logs/report_$$mode.log; \
	done

# Placement picture
.PHONY: image
image: report
	klayout -zz -r scripts/layout_png.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(BUILD)/reports/3_2_place.def -rd png=$(BUILD)/reports/3_2_place.png

# Floorplan and scan targets of a placed database
CHECK_INPUT  ?= $(PLACE)

.PHONY: check
check:
	NSU_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/check_floorplan.tcl

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci ci-flow ci-signoff
ci: ci-signoff ci-flow

ci-signoff:
	SECONDS=0; signoff run signoff/nsu.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci; \
	echo "time: signoff $$SECONDS s"

# Through global placement, the early sign-off on that database, then the
# floorplan and scan check
ci-flow: $(GLOBAL_PLACE)
	SECONDS=0; signoff run signoff/nsu.toml -j $(NUM_CORES) --early $(GLOBAL_PLACE) --out $(SIGNOFF_OUT)/early; \
	echo "time: early sign-off $$SECONDS s"
	SECONDS=0; $(MAKE) --no-print-directory check CHECK_INPUT=$(GLOBAL_PLACE); \
	echo "time: floorplan check $$SECONDS s"

# ==============================================================================
# Cleaning
# ==============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
