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

# kit: ASAP7 cells of the regular, low and super-low thresholds, the macros' views last
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS ?= RVT LVT SLVT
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

# barred cells: the platform's weakest drives, scan flops (swapped in by the layout), inferred clock gates, flops
# and latches that have no scan twin, and the full adder, whose sum output took 220 ps into 8.5 fF at SS on the
# ECC check bits of the lanes' write data
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* FAx1_ASAP7*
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

# layout stages: floorplan, power grid, placement, scan, clock tree, routing; LAYOUT=wide builds the wide
# derivative of the same netlist in its own folder
LAYOUT ?= tall
layout_out_tall = build/flow
layout_out_wide = build/flow-wide
FLOW_OUT = $(layout_out_$(LAYOUT))
ifeq ($(FLOW_OUT),)
$(error LAYOUT is $(LAYOUT), and only tall and wide have a layout)
endif
export LAYOUT FLOW_OUT
include flow/stages.mk
ifneq ($(wildcard flow/route.mk),)
include flow/route.mk
endif
include flow/handoff.mk

# releases 1.0.1 and 1.1, rebuilt from their own commits
include releases.mk

# the project's own checks: sensor views, scan shift, four-state reset, thresholds, sensor timing and drop
include checks/sensor_views.mk
include checks/checks.mk
include checks/memory_access.mk

# port cases beside the locked bench
include tests/port_cases.mk
include tests/memory_clock.mk

# protocol models, outside CI
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing, so no protocol model can run" >&2
	@false
endif

# sign-off command: each layout signed off at the 1.4 GHz grade and at the 1.2 GHz grade
GRADE ?= 1.4
grade_config_tall_1.4 = signoff/$(DESIGN_TOP)_fast.toml
grade_config_tall_1.2 = signoff/$(DESIGN_TOP).toml
grade_config_wide_1.4 = signoff/$(DESIGN_TOP)_wide_fast.toml
grade_config_wide_1.2 = signoff/$(DESIGN_TOP)_wide.toml
SIGNOFF_CONFIG = $(grade_config_$(LAYOUT)_$(GRADE))
ifeq ($(SIGNOFF_CONFIG),)
$(error GRADE is $(GRADE), and only 1.4 and 1.2 have a sign-off configuration)
endif
layout_suffix_tall =
layout_suffix_wide = -wide
LAYOUT_SUFFIX = $(layout_suffix_$(LAYOUT))
export SIGNOFF_CONFIG GRADE
SIGNOFF_RUNS = build/signoff-runs
signoff_run = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/$(1)-$(GRADE)$(LAYOUT_SUFFIX)
BENCH_CHECKS ?= lock,design,bench

.PHONY: bench unit-bench test
bench:
	$(call signoff_run,bench) --only $(BENCH_CHECKS)

# unit bench of the core registers of the ring node; the bench comes first in the file list, so that its timescale
# covers the RTL
UNIT_BENCH_OUT = build/unit_bench
UNIT_BENCH_FILES = tb/lpm_ring_core_registers_tb.sv \
  $(addprefix rtl/,lpm_sync.sv lpm_clock_gate.sv lpm_ring_gated_register.sv lpm_ring_event_counter.sv \
  lpm_ring_core_registers.sv) sim/ICGx1_ASAP7_75t_R.v

unit-bench:
	@mkdir -p $(UNIT_BENCH_OUT)
	@printf '%s\n' $(UNIT_BENCH_FILES) > $(UNIT_BENCH_OUT)/files.f
	$(CHECK_SIMULATE) lpm_ring_core_registers_tb $(UNIT_BENCH_OUT)/files.f $(UNIT_BENCH_OUT)/run.log > /dev/null || true
	@grep -E '^(edge [0-9]+:|PASS|FAIL) ' $(UNIT_BENCH_OUT)/run.log || true
	@tail -n 1 $(UNIT_BENCH_OUT)/run.log | grep -q '^PASS '

# the test command: the bench with coverage and mutants at 1.4 GHz, the bench at 1.2 GHz, the unit bench, the
# port cases, the memory clock bench with its faulty copies, and the workload's memory accesses
test:
	$(MAKE) bench GRADE=1.4 BENCH_CHECKS=lock,design,bench,coverage,mutants
	$(MAKE) bench GRADE=1.2 BENCH_CHECKS=lock,design,bench
	$(MAKE) unit-bench
	$(MAKE) port-cases
	$(MAKE) memory-clock
	$(MAKE) memory-clock-faults
	$(MAKE) memory-access

# equivalence of the placed netlist with the RTL
PLACED_DEF = $(FLOW_OUT)/3_place.def
PLACED_NETLIST = $(FLOW_OUT)/3_place.v

.PHONY: equivalence equivalence-synth
equivalence: place
	$(EQUIVALENCE) $(PLACED_NETLIST) build/equivalence$(LAYOUT_SUFFIX)

equivalence-synth: $(NETLIST)
	$(EQUIVALENCE) $(NETLIST) build/equivalence-synth

# constraints and taps before routing, on the placed design, at both grades
.PHONY: early early-synth
early: place
	$(MAKE) early-grade GRADE=1.4
	$(MAKE) early-grade GRADE=1.2
	tclsh checks/threshold_share.tcl $(PLACED_DEF)

.PHONY: early-grade
early-grade:
	$(call signoff_run,early) --early $(PLACED_DEF)

early-synth: $(NETLIST)
	$(call signoff_run,early-synth) --early $(NETLIST)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: floorplan_check

# every check on the finished layouts: the tall layout and the wide derivative side by side, each signed off at the
# 1.4 GHz grade and then the 1.2 GHz grade, each run followed by the project's own checks at that grade; the netlist
# is built first, since both layouts start from it
SIGNOFF_LAYOUTS = tall wide
.PHONY: signoff signoff-layout signoff-grade
signoff:
	mkdir -p $(SIGNOFF_RUNS)
	$(MAKE) synth $(TECH_LEF)
	$(MAKE) -j $(words $(SIGNOFF_LAYOUTS)) $(addprefix signoff-layout-,$(SIGNOFF_LAYOUTS))

signoff-layout-%:
	$(MAKE) final gds LAYOUT=$*
	status=0; \
	for grade in 1.4 1.2; do \
	  $(MAKE) signoff-grade LAYOUT=$* GRADE=$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: final gds
	mkdir -p $(SIGNOFF_RUNS)
	$(call signoff_run,signoff) --record && echo 0 > $(SIGNOFF_RUNS)/signoff-$(GRADE)$(LAYOUT_SUFFIX).status \
	  || echo 1 > $(SIGNOFF_RUNS)/signoff-$(GRADE)$(LAYOUT_SUFFIX).status
	$(MAKE) -k checks CHECKS_OUT=build/checks-$(GRADE)$(LAYOUT_SUFFIX)
	exit $$(cat $(SIGNOFF_RUNS)/signoff-$(GRADE)$(LAYOUT_SUFFIX).status)

# what CI runs at each landing, one step after another (.ci/run runs them side by side)
.PHONY: ci
ci:
	$(MAKE) test
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) sensor-views
	$(MAKE) early
	$(MAKE) equivalence
	$(MAKE) place LAYOUT=wide
	$(MAKE) check-floorplan LAYOUT=wide
	$(MAKE) early LAYOUT=wide
	$(MAKE) equivalence LAYOUT=wide

.PHONY: clean
clean:
	rm -rf build/synth build/equivalence build/equivalence-wide build/equivalence-synth $(SIGNOFF_RUNS)
