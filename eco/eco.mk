# release 1.1: the DBE_INDEX change as an ECO on release 1.0.1's routed database. The frozen sources stay as they
# are, the patches in eco/ apply to a copy, and the layout change is a script on the final database.
ECO_OUT = build/eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_CONFIG = signoff/$(DESIGN_TOP)_eco1.toml
ECO_FLOW = $(ECO_OUT)/flow
ECO_NETLIST = $(ECO_OUT)/synth/$(DESIGN_TOP).v
eco_signoff_run = signoff run $(ECO_CONFIG) -D design=$(ECO_DESIGN) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/$(1)

# patched copy of the RTL, model, cases and bench, with the cases made again by the patched model
eco_sources = design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*.hex) eco/design_json.py

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(eco_sources)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 $(ECO_SRC)/model/make_cases.py
	python3 eco/design_json.py design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN)
	python3 eco/design_json.py design.json --prefix $(ECO_SRC) --rtl-from . --out $(ECO_SRC)/design_released.json
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched

# the patched RTL, synthesized as release 1.0 was
$(ECO_NETLIST): $(ECO_SRC)/.patched $(SDC_FILE) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(TECH_LEF) $(MACRO_LEFS)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) > $(@D)/synthesis.log 2>&1 \
	  || { tail -n 40 $(@D)/synthesis.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# the patched bench on the patched RTL, as CI runs it
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.patched
	$(call eco_signoff_run,eco-bench) --only lock,design,bench

# the released netlist against the patched RTL's, register by register and clock gate by clock gate, on random
# vectors in functional mode: the points that differ are the logic that the ECO changes
ECO_POINTS = $(ECO_OUT)/points.txt

$(ECO_POINTS): $(FLOW_OUT)/6_final.odb $(ECO_NETLIST) eco/cone_compare.py
	python3 eco/cone_compare.py $(FLOW_OUT)/6_final.v $(ECO_NETLIST) --liberty $(SLOW_LIBS) --out $@.new
	mv $@.new $@

.PHONY: eco-compare
eco-compare: $(ECO_POINTS)

# the ECO on the released final database; it reruns when the start database, the points that differ, its script or
# the shared layout scripts change, whatever their dates
eco_inputs = $(FLOW_COMMON) flow/scenes.tcl eco/eco1.tcl $(SDC) $(FAST_LIBS) $(ECO_POINTS)

$(ECO_FLOW)/6_final.hash: $(FLOW_OUT)/6_final.hash $(ECO_POINTS) FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@{ echo "$(PNR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(DONT_USE_CELLS)"; \
	  sha256sum $(eco_inputs) $(FLOW_OUT)/6_final.hash; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.hash | $(FLOW_OUT)/6_final.odb
	@rm -f $@
	@echo "eco1: $(PNR) eco/eco1.tcl"
	@start=$$(date +%s); \
	  FLOW_OUT=$(ECO_FLOW) ECO_START=$(FLOW_OUT)/6_final.odb ECO_POINTS=$(ECO_POINTS) $(PNR) eco/eco1.tcl \
	    > $(ECO_FLOW)/logs/eco1.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/eco1.log; exit 1; }; \
	  echo "eco1: $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW)/logs/eco1.time
	@grep -h "^eco1: \|6_final: setup wns" $(ECO_FLOW)/logs/eco1.log || true

$(ECO_FLOW)/6_final.gds.hash: $(ECO_FLOW)/6_final.hash FORCE
	@{ sha256sum $(GDS_INPUTS) $(ECO_FLOW)/6_final.hash; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.gds.hash | $(ECO_FLOW)/6_final.odb
	@rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/6_final.def --top $(DESIGN_TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box-lef $(MACRO_LEFS) --out $@ > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_FLOW)/logs/gds.log

.PHONY: eco
eco: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds $(ECO_NETLIST)


# the ECO netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_FLOW)/6_final.odb $(ECO_NETLIST)
	SYNTH_DIR=$(ECO_OUT)/synth RTL_FILES="$(ECO_RTL_FILES)" $(EQUIVALENCE) $(ECO_FLOW)/6_final.v $(ECO_OUT)/equivalence

# unit bench of the core registers on the patched copy; ECO_UNIT_RTL=rtl runs it on release 1.0's module. The
# bench comes first in the file list, so that its timescale covers the RTL
ECO_UNIT_RTL ?= $(ECO_SRC)/rtl
ECO_UNIT_OUT ?= $(ECO_OUT)/unit_bench
ECO_UNIT_FILES = $(ECO_SRC)/tb/lpm_ring_core_registers_tb.sv \
  $(addprefix $(ECO_SRC)/rtl/,lpm_sync.sv lpm_clock_gate.sv lpm_ring_gated_register.sv lpm_ring_event_counter.sv) \
  $(ECO_UNIT_RTL)/lpm_ring_core_registers.sv sim/ICGx1_ASAP7_75t_R.v

.PHONY: eco-unit-bench eco-unit-bench-released
eco-unit-bench: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_UNIT_OUT)
	@printf '%s\n' $(ECO_UNIT_FILES) > $(ECO_UNIT_OUT)/files.f
	$(CHECK_SIMULATE) lpm_ring_core_registers_tb $(ECO_UNIT_OUT)/files.f $(ECO_UNIT_OUT)/run.log > /dev/null || true
	@grep -E '^(edge [0-9]+:|PASS|FAIL) ' $(ECO_UNIT_OUT)/run.log || true
	@tail -n 1 $(ECO_UNIT_OUT)/run.log | grep -q '^PASS '

# the unit bench must fail on release 1.0's module
eco-unit-bench-released: $(ECO_SRC)/.patched
	! $(MAKE) --no-print-directory eco-unit-bench ECO_UNIT_RTL=rtl ECO_UNIT_OUT=$(ECO_OUT)/unit_bench_released
	@echo "PASS the unit bench fails on release 1.0's register block"

# the patched bench must fail on release 1.0's RTL
.PHONY: eco-bench-released
eco-bench-released: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_OUT)
	signoff run $(ECO_CONFIG) -D design=$(ECO_SRC)/design_released.json -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_RUNS)/eco-bench-released --only design,bench \
	  > $(ECO_OUT)/bench_released.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(ECO_OUT)/bench_released.log
	@grep -q '^FAIL  bench' $(ECO_OUT)/bench_released.log \
	  || { echo "FAIL the patched bench passes on release 1.0's RTL"; exit 1; }
	@echo "PASS the patched bench fails on release 1.0's RTL"

# the patched bench must fail on release 1.0's synthesized and final netlists
.PHONY: eco-gatesim-released
eco-gatesim-released: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_OUT)
	signoff run $(ECO_CONFIG) -D design=$(ECO_DESIGN) -D synth=$(NETLIST) -D final=$(FLOW_OUT)/6_final \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/eco-gatesim-released --only gatesim > $(ECO_OUT)/gatesim_released.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(ECO_OUT)/gatesim_released.log
	@grep -q '^FAIL  gatesim' $(ECO_OUT)/gatesim_released.log \
	  || { echo "FAIL the patched bench passes on release 1.0's netlists"; exit 1; }
	@echo "PASS the patched bench fails on release 1.0's netlists"

# every own check on the ECO database, with the patched RTL and the ECO netlist
eco_check_vars = CHECKS_OUT=$(ECO_OUT)/checks CHECK_FINAL_DEF=$(ECO_FLOW)/6_final.def \
  CHECK_FINAL_NETLIST=$(ECO_FLOW)/6_final.v CHECK_SYNTH_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
  SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: checks-eco
checks-eco: $(ECO_FLOW)/6_final.odb $(ECO_NETLIST)
	$(MAKE) -k checks $(eco_check_vars)

# masks that the ECO may change: the cell layers where the two cells replace a decap, M1 to M4 and V1 to V3 of
# the four rerouted nets, and M9 of the trimmed straps, with the pin and label layers of these
ECO_GDS_LAYERS = 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 20/0 21/0 25/0 30/0 35/0 40/0 88/0 90/0 90/251

.PHONY: eco-gds-layers
eco-gds-layers: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(ECO_OUT)
	$(PYTHON_EXE) checks/gds_layers.py $(FLOW_OUT)/6_final.gds $(ECO_FLOW)/6_final.gds --threads $(FLOW_THREADS) \
	  --expect $(ECO_GDS_LAYERS) | tee $(ECO_OUT)/gds_layers.txt

# the sign-off command on the ECO, then the own checks
.PHONY: signoff-eco
signoff-eco: eco $(ECO_SRC)/.patched
	mkdir -p $(SIGNOFF_RUNS)
	$(call eco_signoff_run,signoff-eco) --record && echo 0 > $(SIGNOFF_RUNS)/signoff-eco.status \
	  || echo 1 > $(SIGNOFF_RUNS)/signoff-eco.status
	$(MAKE) -k checks-eco eco-equivalence eco-gds-layers eco-unit-bench eco-unit-bench-released eco-bench-released
	exit $$(cat $(SIGNOFF_RUNS)/signoff-eco.status)

# hand-off views of the ECO database, read back as release 1.0.1's are, and its abstract held inside the outline
.PHONY: handoff-eco
handoff-eco: eco
	$(MAKE) handoff FLOW_OUT=$(ECO_FLOW) HANDOFF_OUT=$(ECO_OUT)/handoff HANDOFF_SOURCES=$(ECO_CONFIG)
	python3 checks/abstract_outline.py $(ECO_OUT)/handoff/$(DESIGN_TOP).lef

# picture of the ECO's routed layout, drawn as release 1.0's: M3 to M7, with the rails and the upper mesh hidden
$(ECO_FLOW)/layout_final.png: $(ECO_FLOW)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE=$@ \
	  PICTURE_HIDDEN="M1 M2 M8 M9 V1 V2 V7 V8" PICTURE_RESOLUTION=0.5 $(STA) flow/picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1

.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/layout_final.png
