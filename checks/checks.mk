# the layout's databases in FLOW_OUT, which the Makefile sets from LAYOUT before it includes this file
checks_out_tall = build/checks
checks_out_wide = build/checks-wide
CHECKS_OUT = $(checks_out_$(LAYOUT))
CHECK_PLACED_DEF ?= $(FLOW_OUT)/3_place.def
CHECK_PLACED_NETLIST ?= $(FLOW_OUT)/3_place.v
CHECK_CTS_DEF ?= $(FLOW_OUT)/4_cts.def
CHECK_FINAL_DEF ?= $(FLOW_OUT)/6_final.def
CHECK_FINAL_GDS ?= $(FLOW_OUT)/6_final.gds
CHECK_FINAL_NETLIST ?= $(FLOW_OUT)/6_final.v
CHECK_SYNTH_NETLIST ?= $(NETLIST)

# parasitics of the routed layout: extracted afresh, or a SPEF that the flow wrote
CHECK_FINAL_PARASITICS ?= extract

CHECK_SIMULATE ?= bash tools/check_simulation.sh
CHECK_MODES = func shift
CHECK_CORNERS = slow typical fast
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS SDC_FILE

# simulation models: the kit's cells, whose models are given for the regular threshold only, so the other
# thresholds get renamed run-time copies; cells without logic get empty modules
CELL_MODEL_DIR = $(CHECKS_OUT)/cells
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS = $(KIT_CELL_MODELS) \
  $(foreach vt,L SL,$(patsubst %.v,$(CELL_MODEL_DIR)/%_$(vt).v,$(notdir $(KIT_CELL_MODELS)))) \
  $(CELL_MODEL_DIR)/physical.v
MACRO_MODELS = sim/fakeram7_2048x39.v sim/fakeram7_64x21.v $(SENSOR_VIEWS)/hornet_sensor.v
PHYSICAL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CELL_MODEL_DIR)/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_MODEL_DIR)/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(CELL_MODEL_DIR)/physical.v: $(PHYSICAL_LEFS)
	@mkdir -p $(@D)
	awk '$$1 == "MACRO" { name = $$2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name ";\nendmodule" }' $^ > $@

.PHONY: check-models
check-models: $(CELL_MODELS)

# scan shift through every chain: trace the chains, then shift a pattern through all of them at once
define scan_shift
	@mkdir -p $(CHECKS_OUT)/scan_$(2)
	python3 checks/scan_chains.py $(1) $(CELL_MODELS) $(MACRO_MODELS) --plusargs $(CHECKS_OUT)/scan_$(2)/chains.args
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) checks/scan_shift_tb.sv > $(CHECKS_OUT)/scan_$(2)/files.f
	$(CHECK_SIMULATE) scan_shift_tb $(CHECKS_OUT)/scan_$(2)/files.f $(CHECKS_OUT)/scan_$(2)/shift.log \
	  $$(cat $(CHECKS_OUT)/scan_$(2)/chains.args) > /dev/null || true
	@grep -E '^(chain|PASS|FAIL) ' $(CHECKS_OUT)/scan_$(2)/shift.log || true
	@grep -q '^PASS scan shift' $(CHECKS_OUT)/scan_$(2)/shift.log
endef

.PHONY: check-scan check-scan-placed
check-scan: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_FINAL_NETLIST),final)

check-scan-placed: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_PLACED_NETLIST),placed)

# four-state run after reset in each release order: the RTL, then the synthesized netlist
XSTATE_ORDERS = ring-first core-first late-ring-clock

define xstate_runs
	@status=0; \
	for order in $(XSTATE_ORDERS); do \
	  echo "$(CHECK_SIMULATE) reset_xcheck_tb $(1)/files.f $(1)/$$order.log +reset_order=$$order"; \
	  rm -f $(1)/$$order.log; \
	  $(CHECK_SIMULATE) reset_xcheck_tb $(1)/files.f $(1)/$$order.log +reset_order=$$order > /dev/null || true; \
	  grep -E '^(unknown|PASS|FAIL) ' $(1)/$$order.log || true; \
	  grep -q "^PASS reset x-check $$order:" $(1)/$$order.log || status=1; \
	done; \
	exit $$status
endef

.PHONY: check-xstate check-xstate-netlist
check-xstate:
	@mkdir -p $(CHECKS_OUT)/xstate_rtl
	@printf '%s\n' $(RTL_FILES) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) checks/reset_xcheck_tb.sv \
	  > $(CHECKS_OUT)/xstate_rtl/files.f
	$(call xstate_runs,$(CHECKS_OUT)/xstate_rtl)

check-xstate-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)/xstate_netlist
	@test -f $(CHECK_SYNTH_NETLIST) || { echo "FAIL reset x-check: $(CHECK_SYNTH_NETLIST) is missing"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_SYNTH_NETLIST) checks/reset_xcheck_tb.sv \
	  > $(CHECKS_OUT)/xstate_netlist/files.f
	$(call xstate_runs,$(CHECKS_OUT)/xstate_netlist)

# share of super-low-threshold cells: the specification's 28% everywhere, and the final layouts held to the 22% that
# the threshold recovery aims at
THRESHOLD_AIM ?= 22
.PHONY: check-threshold check-threshold-placed
check-threshold:
	tclsh checks/threshold_share.tcl $(CHECK_FINAL_DEF) $(THRESHOLD_AIM)

check-threshold-placed:
	tclsh checks/threshold_share.tcl $(CHECK_PLACED_DEF)

# openroad checks: the log keeps everything, the terminal gets the check's own lines and errors
run_check = status=0; $(3) $(STA) $(1) > $(2) 2>&1 || status=$$?; grep -v -E '^\[(INFO|WARNING) ' $(2) || true; exit $$status

.PHONY: check-utilization check-utilization-placed
check-utilization:
	@mkdir -p $(CHECKS_OUT)
	@$(call run_check,checks/utilization.tcl,$(CHECKS_OUT)/utilization_final.log,CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=final)

check-utilization-placed:
	@mkdir -p $(CHECKS_OUT)
	@$(call run_check,checks/utilization.tcl,$(CHECKS_OUT)/utilization_placed.log,CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_STAGE=placed)

# sensor pin timing in every mode at every corner; the placed layout is judged on setup alone, since hold is
# repaired with the clock tree
define sensor_timing
	@mkdir -p $(CHECKS_OUT)/sensor_timing_$(3)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_OUT)/sensor_timing_$(3)/$${mode}_$${corner}.log; \
	    CHECK_DEF=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PARASITICS=$(2) CHECK_CLOCKS=$(4) \
	      CHECK_JUDGE="$(5)" CHECK_OUT=$(CHECKS_OUT)/sensor_timing_$(3) \
	      $(STA) checks/sensor_timing.tcl > $$log 2>&1 || status=1; \
	    grep -v -E '^\[(INFO|WARNING) ' $$log || true; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: check-sensor-timing check-sensor-timing-cts check-sensor-timing-placed
check-sensor-timing:
	$(call sensor_timing,$(CHECK_FINAL_DEF),$(CHECK_FINAL_PARASITICS),final,propagated,setup hold)

check-sensor-timing-cts:
	$(call sensor_timing,$(CHECK_CTS_DEF),placement,cts,propagated,setup hold)

check-sensor-timing-placed:
	$(call sensor_timing,$(CHECK_PLACED_DEF),placement,placed,ideal,setup)

# static drop on VDD_SNS at the sensor, fed at its bump
.PHONY: check-sensor-drop check-sensor-drop-placed
check-sensor-drop:
	@mkdir -p $(CHECKS_OUT)/sensor_drop_final
	@$(call run_check,checks/sensor_drop.tcl,$(CHECKS_OUT)/sensor_drop_final/run.log,\
	  CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_OUT=$(CHECKS_OUT)/sensor_drop_final)

check-sensor-drop-placed:
	@mkdir -p $(CHECKS_OUT)/sensor_drop_placed
	@$(call run_check,checks/sensor_drop.tcl,$(CHECKS_OUT)/sensor_drop_placed/run.log,\
	  CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_OUT=$(CHECKS_OUT)/sensor_drop_placed)

# spare cells of the final layout against the plan and against the stage that inserted them; pin access runs on the
# spares and the cells within CHECK_SPARE_ACCESS_MARGIN um of them, or on the whole layout with the value whole
CHECK_SPARE_START_DEF ?= $(FLOW_OUT)/3_1_spare.def
CHECK_SPARE_ACCESS_MARGIN ?= 1.0
spare_check_env = CHECK_START_DEF=$(CHECK_SPARE_START_DEF) CHECK_ACCESS_MARGIN=$(CHECK_SPARE_ACCESS_MARGIN)

.PHONY: check-spares check-spares-faults
check-spares:
	@mkdir -p $(CHECKS_OUT)/spare_cells
	@$(call run_check,checks/spare_cells.tcl,$(CHECKS_OUT)/spare_cells/run.log,\
	  CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_OUT=$(CHECKS_OUT)/spare_cells $(spare_check_env))

# the check on faulty copies of the start layout: each must fail, for its own reason
spare_faults = $(CHECKS_OUT)/spare_faults
check-spares-faults:
	python3 checks/spare_faults.py $(CHECK_SPARE_START_DEF) $(spare_faults)
	@status=0; \
	for fault in missing_cluster open_input; do \
	  log=$(spare_faults)/$$fault.log; \
	  if CHECK_DEF=$(spare_faults)/$$fault.def CHECK_OUT=$(spare_faults)/$$fault $(spare_check_env) \
	      $(STA) checks/spare_cells.tcl > $$log 2>&1; then \
	    echo "$$fault: the check passed"; status=1; continue; \
	  fi; \
	  line=$$(grep '^FAIL spare cells' $$log || echo "no FAIL line in $$log"); \
	  reason=$$(cat $(spare_faults)/$$fault.reason); \
	  if test -n "$$reason" && grep -q -F -- "$$reason" <<< "$$line"; then \
	    echo "$$fault: failed as expected: $$line"; \
	  else \
	    echo "$$fault: failed for another reason: $$line"; status=1; \
	  fi; \
	done; \
	exit $$status

# bump feed points for the sign-off configuration
.PHONY: power-sources
power-sources:
	@mkdir -p $(CHECKS_OUT)
	@$(call run_check,checks/power_sources.tcl,$(CHECKS_OUT)/power_sources.log,\
	  CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SOURCES=$(CHECKS_OUT)/power_sources.toml)

# the configuration's feed points must be those of the final layout
.PHONY: check-power-sources
check-power-sources: power-sources
	python3 checks/power_sources_match.py $(CHECKS_OUT)/power_sources.toml $(SIGNOFF_CONFIG)

# insertion delay and skew of each clock at every corner, against the bounds of the layout and stage
# (checks/clock_bounds.txt or checks/clock_bounds_wide.txt, unless CHECK_CLOCK_BOUNDS names another file)
CHECK_CLOCK_BOUNDS ?=

define clock_report
	@mkdir -p $(CHECKS_OUT)/$(4)_$(3)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_OUT)/$(4)_$(3)/$${corner}.log; \
	  CHECK_DEF=$(1) CHECK_STAGE=$(3) CHECK_CORNER=$$corner CHECK_PARASITICS=$(2) \
	    CHECK_CLOCK_BOUNDS=$(CHECK_CLOCK_BOUNDS) CHECK_OUT=$(CHECKS_OUT)/$(4)_$(3) \
	    $(STA) checks/$(4).tcl > $$log 2>&1 || status=1; \
	  grep -v -E '^\[(INFO|WARNING) ' $$log || true; \
	done; \
	exit $$status
endef

.PHONY: check-clock-tree check-clock-tree-cts clock-spread
check-clock-tree:
	$(call clock_report,$(CHECK_FINAL_DEF),$(CHECK_FINAL_PARASITICS),final,clock_tree)

check-clock-tree-cts:
	$(call clock_report,$(CHECK_CTS_DEF),placement,cts,clock_tree)

# clock arrival by sink class and region, a report without bounds
clock-spread:
	$(call clock_report,$(CHECK_FINAL_DEF),$(CHECK_FINAL_PARASITICS),final,clock_spread)

# pin order of the placed layout and of the committed pin list against the specification's pin table of the layout
pin_table_section_tall = Floorplan
pin_table_section_wide = Wide derivative
pin_table_list_tall = doc/pins.csv
pin_table_list_wide = doc/pins_wide.csv

.PHONY: check-pin-table
check-pin-table: $(FLOW_OUT)/3_place.odb
	@mkdir -p $(CHECKS_OUT)
	python3 flow/pin_list.py $(FLOW_OUT)/3_place.def --source "the placed DEF" --out $(CHECKS_OUT)/pins_placed.csv
	python3 checks/pin_table.py doc/spec.rst $(CHECKS_OUT)/pins_placed.csv $(pin_table_list_$(LAYOUT)) \
	  --section "$(pin_table_section_$(LAYOUT))"

floorplan_check: check-pin-table

# supply shapes of the final DEF, the cells' rails among them, and every shape of the GDS inside the outline
.PHONY: check-supply-outline
check-supply-outline: $(TECH_LEF)
	$(PYTHON_EXE) checks/supply_outline.py --def $(CHECK_FINAL_DEF) --gds $(CHECK_FINAL_GDS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# leakage by threshold and of the macros, from the final netlist or any stage's (LEAKAGE_NETLIST), at TT and, with
# LEAKAGE_CORNERS="TT SS", at the slow corner too; a report beside the checks, so not in make checks. The timer alone
# links a netlist without LEF.
LEAKAGE_TIMER = sta -no_init -no_splash -exit
LEAKAGE_NETLIST ?= $(CHECK_FINAL_NETLIST)
LEAKAGE_CORNERS ?= TT
LEAKAGE_OUT ?= $(CHECKS_OUT)

.PHONY: leakage
leakage:
	@mkdir -p $(LEAKAGE_OUT)
	@status=0; \
	for corner in $(LEAKAGE_CORNERS); do \
	  log=$(LEAKAGE_OUT)/leakage$$(test $$corner = TT || echo _$$corner).log; \
	  CHECK_NETLIST=$(LEAKAGE_NETLIST) LEAKAGE_CORNER=$$corner TYPICAL_LIBS="$(TYPICAL_LIBS)" SLOW_LIBS="$(SLOW_LIBS)" \
	    $(LEAKAGE_TIMER) checks/leakage_by_threshold.tcl > $$log 2>&1 || status=1; \
	  grep -v '^Warning ' $$log || true; \
	  grep -q '^PASS leakage by threshold' $$log || status=1; \
	done; \
	exit $$status

# every check on the placed layout, and every check on the finished one (make -k runs all of them)
.PHONY: checks-placed checks
checks-placed: check-xstate check-scan-placed check-threshold-placed check-utilization-placed \
  check-sensor-timing-placed check-sensor-drop-placed

checks: check-xstate check-xstate-netlist check-scan check-threshold check-utilization check-sensor-timing \
  check-sensor-drop check-clock-tree check-power-sources check-supply-outline check-spares

# leakage at TT and SS before and after the threshold recovery, from the netlists of the stages around it
LEAKAGE_STAGES = 5_2_drt 5_2_threshold
.PHONY: leakage-recovery
leakage-recovery: $(FLOW_OUT)/5_2_threshold.odb
	@status=0; \
	for stage in $(LEAKAGE_STAGES); do \
	  STAGE=$$stage $(PNR) flow/stage_netlist.tcl > $(FLOW_OUT)/logs/$$stage.netlist.log 2>&1 \
	    || { tail -n 20 $(FLOW_OUT)/logs/$$stage.netlist.log; exit 1; }; \
	  $(MAKE) --no-print-directory leakage LEAKAGE_NETLIST=$(FLOW_OUT)/$$stage.v LEAKAGE_CORNERS="TT SS" \
	    LEAKAGE_OUT=$(CHECKS_OUT)/leakage_$$stage || status=1; \
	done; \
	exit $$status

