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
PYTHON_EXE   ?= python3

BUILD        := build/flow
SIGNOFF_OUT  := build/signoff

# Yosys's abc stalls with a long TMPDIR and no terminal
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "synth floorplan pdn scan replicate gplace place   flow stages, in order"
	@echo "cts groute route eco eco2 eco3 final gds           clock tree, routing, three timing ECO rounds, final database and GDS"
	@echo "views views-check                                 hand-off views, and their read-back check"
	@echo "checks signoff                                    own checks of the routed database, full sign-off"
	@echo "power-report                                      idle and full-load power reports by group"
	@echo "report image check                                timing, picture, floorplan and scan check"
	@echo "ci ci-signoff ci-flow                             continuous integration"
	@echo "clean-flow                                        remove the flow's build folder"

# ==============================================================================
# Libraries
# ==============================================================================

VT_FLAVOURS  := L SL
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram_256x128 fakeregfile_128x64

lib_group = $(sort $(wildcard $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(2)_nldm_2*.lib*)))

# Core width and height in um, frozen with the RTL
export NSU_OUTLINE   := 293.112 183.060

export NSU_PLATFORM  := $(PLATFORM_DIR)
export NSU_BUILD     := $(BUILD)
export NSU_LEFS      := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export NSU_SLOW_LIBS := $(call lib_group,L SL,SS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export NSU_FAST_LIBS := $(call lib_group,L SL,FF) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

OPENROAD     := openroad -exit -no_init -threads $(NUM_CORES)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the content of its committed inputs or of its settings
# changes, not their dates, so that a fresh checkout over a kept build folder
# rebuilds nothing. Each stage depends on a digest file that is rewritten
# only when the digest changes.
STAMPS       := $(BUILD)/stamps

stamp = $(STAMPS)/$(1).digest

define stamp_rule
$(STAMPS)/$(1).digest: FORCE
	@mkdir -p $(STAMPS); \
	digest=$$$$( (cat $(2); echo '$(3)') | sha256sum | cut -c1-64); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$digest" ]; then \
	  echo $$$$digest > $$@; echo "stamp: inputs of $(1) changed"; \
	fi
endef

.PHONY: FORCE
FORCE:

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

$(eval $(call stamp_rule,synth,$(RTL_FILES) design.json flow/config.mk flow/synth.tcl constraints/func.sdc,$(DONT_USE)))

$(NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/1_1_yosys_canonicalize.rtlil
	SECONDS=0; $(ORFS) $(CURDIR)/$@; echo "time: synthesis $$SECONDS s"
	grep -E "Chip area|cells$$" $(SYNTH_DIR)/reports/synth_stat.txt | tail -2

# ==============================================================================
# Floorplan, power grid, scan and register copies
# ==============================================================================

FLOORPLAN    := $(BUILD)/2_1_floorplan.odb
PDN          := $(BUILD)/2_2_pdn.odb
SCAN         := $(BUILD)/2_3_scan.odb
REPLICATE    := $(BUILD)/2_4_replicate.odb

# Every stage reads the shared loader and the constraints
STAGE_COMMON := flow/load.tcl $(wildcard constraints/*.sdc)

# One OpenROAD session a stage, logged and timed, with the stage's own
# variables in the third argument
stage = mkdir -p $(BUILD)/logs; SECONDS=0; \
        $(3) $(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(notdir $(2:.odb=.log)); \
        echo "time: $(notdir $(2:.odb=)) $$SECONDS s"

.PHONY: floorplan pdn scan replicate
floorplan: $(FLOORPLAN)
pdn: $(PDN)
scan: $(SCAN)
replicate: $(REPLICATE)

$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl flow/pins.tcl $(STAGE_COMMON),$(NSU_OUTLINE)))

$(FLOORPLAN): $(NETLIST) $(call stamp,floorplan)
	$(call stage,flow/floorplan.tcl,$@)

$(eval $(call stamp_rule,pdn,flow/pdn.tcl $(STAGE_COMMON),))

$(PDN): $(FLOORPLAN) $(call stamp,pdn)
	$(call stage,flow/pdn.tcl,$@)

$(eval $(call stamp_rule,scan,flow/scan.tcl $(STAGE_COMMON),))

$(SCAN): $(PDN) $(call stamp,scan)
	$(call stage,flow/scan.tcl,$@)

# Copies of every register above the fanout limit, before the chains
$(eval $(call stamp_rule,replicate,flow/replicate.tcl $(STAGE_COMMON),))

$(REPLICATE): $(SCAN) $(call stamp,replicate)
	$(call stage,flow/replicate.tcl,$@,NSU_INPUT=$(SCAN) NSU_OUTPUT=$@)

# ==============================================================================
# Placement
# ==============================================================================

GLOBAL_PLACE := $(BUILD)/3_1_global_place.odb
PLACE        := $(BUILD)/3_2_place.odb

.PHONY: gplace place
gplace: $(GLOBAL_PLACE)
place: $(PLACE)

$(eval $(call stamp_rule,gplace,flow/global_place.tcl flow/pins.tcl $(STAGE_COMMON),))

$(GLOBAL_PLACE): $(REPLICATE) $(call stamp,gplace)
	$(call stage,flow/global_place.tcl,$@)

$(eval $(call stamp_rule,place,flow/place.tcl $(STAGE_COMMON),))

$(PLACE): $(GLOBAL_PLACE) $(call stamp,place)
	$(call stage,flow/place.tcl,$@)

# ==============================================================================
# Clock tree, routing and final database
# ==============================================================================

CTS          := $(BUILD)/4_1_cts.odb
CTS_REPAIR   := $(BUILD)/4_2_cts_repair.odb
GLOBAL_ROUTE := $(BUILD)/5_1_global_route.odb
ROUTE        := $(BUILD)/5_2_route.odb
ECO_REPAIR   := $(BUILD)/5_3_eco_repair.odb
ECO          := $(BUILD)/5_3_eco.odb
ECO2         := $(BUILD)/5_4_eco.odb
ECO3         := $(BUILD)/5_5_eco.odb
FINAL        := $(BUILD)/6_final.odb
GDS          := $(BUILD)/6_final.gds

.PHONY: cts groute route eco eco2 eco3 final gds
cts: $(CTS_REPAIR)
groute: $(GLOBAL_ROUTE)
route: $(ROUTE)
eco: $(ECO)
eco2: $(ECO2)
eco3: $(ECO3)
final: $(FINAL)
gds: $(GDS)

$(eval $(call stamp_rule,cts,flow/cts.tcl flow/clock_align.tcl $(STAGE_COMMON),))

$(CTS): $(PLACE) $(call stamp,cts)
	$(call stage,flow/cts.tcl,$@)

$(eval $(call stamp_rule,cts_repair,flow/cts_repair.tcl $(STAGE_COMMON),))

$(CTS_REPAIR): $(CTS) $(call stamp,cts_repair)
	$(call stage,flow/cts_repair.tcl,$@)

$(eval $(call stamp_rule,groute,flow/global_route.tcl $(STAGE_COMMON),))

$(GLOBAL_ROUTE): $(CTS_REPAIR) $(call stamp,groute)
	$(call stage,flow/global_route.tcl,$@)

# The design is routed once, to the end, and the ECO rounds route only the
# nets that they change
$(eval $(call stamp_rule,route,flow/detail_route.tcl $(STAGE_COMMON),))

$(ROUTE): $(GLOBAL_ROUTE) $(call stamp,route)
	$(call stage,flow/detail_route.tcl,$@)

# Edits of the grid over the register files (macro_grid.tcl), timing repair
# on extracted parasitics, then the touched nets routed again in a session of
# its own, which holds no timing data beside the router. The clock tree is
# not edited here (specification section 6.1).
ECO_EDITS := flow/macro_grid.tcl

# The routed wires are extracted by a session that writes no database
# (extract.tcl), since the extraction rewrites them in the database it reads.
$(eval $(call stamp_rule,eco_repair,flow/extract.tcl flow/eco.tcl flow/gate_skew.tcl flow/clock_align.tcl $(ECO_EDITS) $(STAGE_COMMON),$(ECO_EDITS)))

$(ECO_REPAIR): $(ROUTE) $(call stamp,eco_repair)
	$(call stage,flow/extract.tcl,$(BUILD)/5_3_eco_before.odb,NSU_INPUT=$(ROUTE) NSU_SPEF=$(BUILD)/5_3_eco_before.spef)
	$(call stage,flow/eco.tcl,$@,NSU_ECO_EDITS="$(ECO_EDITS)")

# Every signal net is routed again from its guide (ECO_ROUTE_SCOPE all), or
# only the nets that the ECO changed (changed). The router can stop on a pin
# without an access point (DRT-1231) on a net that the ECO did not touch, and
# the stage then starts again with every net of the named pins' instances
# routed from its guide as well. Routing the changed nets alone stopped so
# three times in run 32.
ECO_ROUTE_SCOPE    ?= all
ECO_ROUTE_ATTEMPTS := 3
ECO_UNROUTE_PINS   := $(BUILD)/5_3_eco_unroute.txt

$(eval $(call stamp_rule,eco_route,flow/eco_route.tcl $(STAGE_COMMON),$(ECO_ROUTE_SCOPE) $(ECO_ROUTE_ATTEMPTS)))

$(ECO): $(ECO_REPAIR) $(call stamp,eco_route)
	mkdir -p $(BUILD)/logs
	rm -f $(ECO_UNROUTE_PINS); touch $(ECO_UNROUTE_PINS)
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(BUILD)/logs/5_3_eco_$$attempt.log; \
	  SECONDS=0; \
	  if NSU_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) NSU_UNROUTE_PINS=$(ECO_UNROUTE_PINS) \
	     $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $$log; then \
	    echo "time: 5_3_eco $$SECONDS s, attempt $$attempt"; \
	    cp $$log $(BUILD)/logs/5_3_eco.log; \
	    exit 0; \
	  fi; \
	  echo "time: 5_3_eco $$SECONDS s, attempt $$attempt stopped"; \
	  pins=$$(grep -o 'Pin [^ ]* does not have access point' $$log | cut -d' ' -f2 | sort -u || true); \
	  if [ -z "$$pins" ]; then exit 1; fi; \
	  echo "$$pins" >> $(ECO_UNROUTE_PINS); \
	done; \
	echo "eco route: no attempt of $(ECO_ROUTE_ATTEMPTS) ended"; \
	exit 1

# A second round on the first round's routed database: threshold-flavour
# swaps only, which keep every pin and wire, so nothing is routed again.
# Routing every net again cost the first round's repair its 5 ps margin and
# 19 ps more on the worst path (run 23). The repair writes its swaps, and a
# session without the router applies them.
ECO2_SETUP_MARGIN := 20
ECO2_SWAPS        := $(BUILD)/5_4_eco_swaps.txt

$(eval $(call stamp_rule,eco2,flow/eco_vt.tcl flow/eco_swap.tcl $(STAGE_COMMON),$(ECO2_SETUP_MARGIN)))

$(ECO2): $(ECO) $(call stamp,eco2)
	$(call stage,flow/eco_vt.tcl,$(ECO2_SWAPS:.txt=.odb),NSU_INPUT=$(ECO) NSU_SWAPS=$(ECO2_SWAPS) \
	  NSU_SETUP_MARGIN=$(ECO2_SETUP_MARGIN))
	$(call stage,flow/eco_swap.tcl,$@,NSU_INPUT=$(ECO) NSU_SWAPS=$(ECO2_SWAPS) NSU_OUTPUT=$@)

# A third round for the last hold, setup and slew misses: clock cells that
# only one side of a missing path passes through, a clock gate that misses
# its enable's setup, and the driver of a net over its slew limit are
# swapped to the faster flavour. Hold is timed in
# sessions with the fast corner alone and setup in one with the slow corner
# alone, as sign-off times them; a hold swap keeps setup 5 ps clear, and a
# setup swap keeps hold 2 ps clear.
ECO3_SWAPS       := $(BUILD)/5_5_eco_swaps.txt
ECO3_HOLD_MARGIN := 2
ECO3_SETTINGS     = NSU_INPUT=$(ECO2) NSU_SWAPS=$(ECO3_SWAPS) NSU_HOLD_MARGIN=$(ECO3_HOLD_MARGIN)

$(eval $(call stamp_rule,eco3,flow/eco_hold.tcl flow/eco_swap.tcl $(STAGE_COMMON),$(ECO3_HOLD_MARGIN)))

$(ECO3): $(ECO2) $(call stamp,eco3)
	$(call stage,flow/eco_hold.tcl,$(BUILD)/5_5_eco_hold.odb,NSU_PHASE=hold $(ECO3_SETTINGS))
	$(call stage,flow/eco_hold.tcl,$(BUILD)/5_5_eco_setup.odb,NSU_PHASE=setup $(ECO3_SETTINGS))
	$(call stage,flow/eco_hold.tcl,$(BUILD)/5_5_eco_check.odb,NSU_PHASE=check $(ECO3_SETTINGS))
	$(call stage,flow/eco_swap.tcl,$@,NSU_INPUT=$(ECO2) NSU_SWAPS=$(ECO3_SWAPS) NSU_OUTPUT=$@)

$(eval $(call stamp_rule,final,flow/finish.tcl $(STAGE_COMMON),))

$(FINAL): $(ECO3) $(call stamp,final)
	$(call stage,flow/finish.tcl,$@,NSU_INPUT=$(ECO3))

# The layout merged with the cells' GDS. The macros are abstracts without
# layout, so their cells stay empty.
KLAYOUT_TECH := $(BUILD)/objects/klayout.lyt

$(GDS): $(FINAL)
	mkdir -p $(BUILD)/objects
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $(BUILD)/objects/klayout_tech.lef $(NSU_LEFS) --reference-dir $(BUILD)
	SECONDS=0; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=nsu \
	  -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log; \
	echo "time: gds $$SECONDS s"

# ==============================================================================
# Hand-off views
# ==============================================================================

# GDS, LEF abstract, netlist and SPEF, a Liberty model for each corner and
# the SDC of each mode, in four sessions. The slow session extracts the
# SPEF that the others read.
VIEWS         := $(BUILD)/views
VIEW_SESSIONS := slow fast func shift

.PHONY: views
views: $(FINAL) $(GDS) flow/views.tcl
	mkdir -p $(BUILD)/logs
	rm -rf $(VIEWS)
	for view in $(VIEW_SESSIONS); do \
	  SECONDS=0; \
	  NSU_VIEW=$$view $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$view.log; \
	  echo "time: views $$view $$SECONDS s"; \
	done
	cp $(GDS) $(VIEWS)/nsu.gds
	ls -l $(VIEWS)

# Each view read back by the tool that would take it, against the final DEF
.PHONY: views-check
views-check:
	SECONDS=0; $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --def $(BUILD)/6_final.def \
	  2>&1 | tee $(BUILD)/logs/views_check.log; \
	echo "time: views-check $$SECONDS s"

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

# Pictures of the final layout, cells by unit with macros and pins, and routing density
PICTURE_LABEL ?= $(BUILD)

.PHONY: picture
picture: $(FINAL)
	mkdir -p $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
	  -rd def_file=$(BUILD)/6_final.def -rd lef_files="$(NSU_LEFS)" -rd label="$(PICTURE_LABEL)" \
	  -rd layout_png=$(BUILD)/reports/layout.png -rd density_png=$(BUILD)/reports/routing_density.png

# Floorplan and scan targets of a placed database
CHECK_INPUT  ?= $(PLACE)

.PHONY: check
check:
	NSU_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/check_floorplan.tcl

# Clock arrivals, skew and port-register spread of a stage's database at one
# corner (SS, TT or FF), whose Liberty serves both of the loader's corners
CLOCK_INPUT  ?= $(CTS_REPAIR)
CLOCK_SPEF   ?=
CLOCK_CORNER ?= SS

.PHONY: clock-report
clock-report:
	NSU_INPUT=$(CLOCK_INPUT) NSU_SPEF=$(CLOCK_SPEF) \
	NSU_SLOW_LIBS="$(call lib_group,L SL,$(CLOCK_CORNER)) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)" \
	NSU_FAST_LIBS="$(call lib_group,L SL,$(CLOCK_CORNER)) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)" \
	  $(OPENROAD) scripts/clock_tree.tcl

# Own checks of the routed database: latency, fanout, idle against full-load
# power, utilization and SLVT share, floorplan, pins and scan, signal layers,
# four-state reset and the scan flush. Each prints a CHECK line, and every
# one runs before the target fails.
FINAL_NETLIST := $(BUILD)/6_final.v
CHECKS_LOG    := $(BUILD)/logs/checks.log
POWER_REPORTS ?= $(BUILD)/reports/power

.PHONY: checks
checks: $(FINAL) $(GDS)
	rm -f $(CHECKS_LOG); failed=0; \
	python3 scripts/latency.py rtl $(FINAL_NETLIST) 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	DESIGN=$(FINAL) $(OPENROAD) scripts/fanout.tcl 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	python3 scripts/power_ratio.py $(FINAL_NETLIST) --spef $(BUILD)/6_final.spef --report $(POWER_REPORTS) \
	  2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	DESIGN=$(FINAL) $(OPENROAD) scripts/utilization.tcl 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	NSU_INPUT=$(FINAL) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	python3 scripts/routing_layers.py $(BUILD)/6_final.def 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	python3 scripts/fourstate.py rtl $(FINAL_NETLIST) 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	python3 scripts/scan_flush.py $(FINAL_NETLIST) 2>&1 | tee -a $(CHECKS_LOG) || failed=1; \
	grep "^CHECK" $(CHECKS_LOG); exit $$failed

# Idle and full-load power reports with the split by group, from the
# workload's activity on a netlist and its parasitics
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF    ?= $(BUILD)/6_final.spef

.PHONY: power-report
power-report:
	mkdir -p $(BUILD)/logs
	SECONDS=0; python3 scripts/power_ratio.py $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --report $(POWER_REPORTS) 2>&1 | tee $(BUILD)/logs/power_report.log; \
	echo "time: power-report $$SECONDS s"

# ==============================================================================
# Sign-off
# ==============================================================================

# Every result from the committed files to GDS, then side by side: the full
# sign-off run on SIGNOFF_CORES threads, and on SIDE_CORES each the hand-off
# views with their read-back and the own checks. In run 26 the three ran one
# after another (sign-off alone 12,965 s, the own checks 3,956 s). Hours
# long, so outside CI. The run's figures go to runs/signoff.csv. The recipe
# calls $(MAKE), so 'make -n signoff' runs it: in run 31 it ran the sign-off
# and rewrote runs/signoff.csv.
SIGNOFF_CORES ?= $(NUM_CORES)
SIDE_CORES    ?= 2
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN   ?= full

.PHONY: signoff
signoff: $(GDS)
	mkdir -p $(BUILD)/logs
	status=0; SECONDS=0; \
	( $(MAKE) --no-print-directory views NUM_CORES=$(SIDE_CORES) && \
	  $(MAKE) --no-print-directory views-check ) > $(BUILD)/logs/signoff_views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory checks NUM_CORES=$(SIDE_CORES) > $(BUILD)/logs/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/nsu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN) \
	  2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	echo "time: signoff $$SECONDS s"; \
	wait $$views || { echo "signoff: the views or their read-back failed, $(BUILD)/logs/signoff_views.log"; status=1; }; \
	wait $$checks || { echo "signoff: an own check failed, $(BUILD)/logs/signoff_checks.log"; status=1; }; \
	grep -h "^time: views\|^CHECK" $(BUILD)/logs/signoff_views.log $(BUILD)/logs/signoff_checks.log || status=1; \
	echo "time: signoff, views and checks $$SECONDS s"; \
	exit $$status

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci ci-flow ci-signoff
ci: ci-signoff ci-flow

ci-signoff:
	SECONDS=0; signoff run signoff/nsu.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci; \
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
