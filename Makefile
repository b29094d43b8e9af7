SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c
.DEFAULT_GOAL = synth
.DELETE_ON_ERROR:

DESIGN_TOP = hornet_lpm
FLOW_THREADS ?= 4
SYNTH_THREADS ?= 8
SIGNOFF_CORES ?= 2
export DESIGN_TOP FLOW_THREADS SYNTH_THREADS

# sources, in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
SDC_FILE = constraints/hornet_lpm.sdc
SDC = $(SDC_FILE)
export RTL_FILES SDC_FILE SDC

# kit: ASAP7 cells of the regular and low thresholds, the macros' views last
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS ?= RVT LVT
SENSOR_VIEWS ?= views
kit_libs = $(foreach vt,$(THRESHOLDS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_2048x39.lib $(KIT_LIB_DIR)/fakeram7_64x21.lib
SLOW_LIBS = $(call kit_libs,SS) $(MACRO_LIBS) $(SENSOR_VIEWS)/hornet_sensor_ss.lib
TYPICAL_LIBS = $(call kit_libs,TT) $(MACRO_LIBS) $(SENSOR_VIEWS)/hornet_sensor_tt.lib
FAST_LIBS = $(call kit_libs,FF) $(MACRO_LIBS) $(SENSOR_VIEWS)/hornet_sensor_ff.lib
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF = build/kit/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef $(SENSOR_VIEWS)/hornet_sensor.lef
export PLATFORM_DIR THRESHOLDS SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# barred cells: the platform's weakest drives, scan flops (swapped in by the layout), inferred clock gates, and flops
# and latches that have no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
export DONT_USE_CELLS

include tools/tools.mk

# run-time copy of the kit's technology LEF: its V6 cuts may stand 34 nm apart, the DRC deck wants 45 nm
# (V6.S.1-2-3), and the router broke the deck in short M7 jogs at the sensor's M6 pins
$(TECH_LEF): $(KIT_TECH_LEF)
	@mkdir -p $(@D)
	awk '/^LAYER V6/ { cut = 1 } cut && /DEFAULT 0.034/ { sub(/0.034/, "0.045"); changed++ } /^END V6/ { cut = 0 } \
	  { print } END { if (changed != 1) exit 1 }' $< > $@.new
	mv $@.new $@

# synthesis at the slow corner
SYNTH_DIR = build/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_DIR NETLIST

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): design.json $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(TECH_LEF) $(MACRO_LEFS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synthesis.log; exit 1; }
	tclsh checks/threshold_share.tcl $@ | tee $(SYNTH_DIR)/threshold_share.txt

# layout stages: floorplan, power grid, placement, scan, clock tree, routing
FLOW_OUT ?= build/flow
export FLOW_OUT
include flow/stages.mk
ifneq ($(wildcard flow/route.mk),)
include flow/route.mk
endif
include flow/handoff.mk

# release 1.1 as an ECO on release 1.0.1
include eco/eco.mk

# the project's own checks: sensor views, scan shift, four-state reset, thresholds, sensor timing and drop
include checks/sensor_views.mk
include checks/checks.mk

# protocol models, outside CI
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing, so no protocol model can run" >&2
	@false
endif

# sign-off command
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
SIGNOFF_RUNS = build/signoff-runs
signoff_run = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/$(1)
BENCH_CHECKS ?= lock,design,bench

.PHONY: bench
bench:
	$(call signoff_run,bench) --only $(BENCH_CHECKS)

# equivalence of the placed netlist with the RTL
PLACED_DEF = $(FLOW_OUT)/3_place.def
PLACED_NETLIST = $(FLOW_OUT)/3_place.v

.PHONY: equivalence equivalence-synth
equivalence: place
	$(EQUIVALENCE) $(PLACED_NETLIST) build/equivalence

equivalence-synth: $(NETLIST)
	$(EQUIVALENCE) $(NETLIST) build/equivalence-synth

# constraints and taps before routing, on the placed design
.PHONY: early early-synth
early: place
	$(call signoff_run,early) --early $(PLACED_DEF)
	tclsh checks/threshold_share.tcl $(PLACED_DEF)

early-synth: $(NETLIST)
	$(call signoff_run,early-synth) --early $(NETLIST)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: floorplan_check

# every check on the finished layout: the sign-off command, then the project's own checks
.PHONY: signoff
signoff: final gds
	mkdir -p $(SIGNOFF_RUNS)
	$(call signoff_run,signoff) --record && echo 0 > $(SIGNOFF_RUNS)/signoff.status || echo 1 > $(SIGNOFF_RUNS)/signoff.status
	$(MAKE) -k checks
	exit $$(cat $(SIGNOFF_RUNS)/signoff.status)

# what CI runs at each landing
.PHONY: ci
ci:
	$(MAKE) bench BENCH_CHECKS=lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) sensor-views
	$(MAKE) early
	$(MAKE) equivalence

.PHONY: clean
clean:
	rm -rf build/synth build/equivalence build/equivalence-synth $(SIGNOFF_RUNS)
