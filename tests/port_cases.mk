# port cases beside the main bench: entries of DBE_INDEX met together, core accesses across a core reset, and the
# first core access after power-up while the ring domain is not yet reset
PORT_CASES_OUT ?= build/port-cases
PORT_CASES_POWER_UP_OUT = $(PORT_CASES_OUT)/power-up
PORT_CASES_RTL ?= $(RTL_FILES)
PORT_CASES_AGENTS = tb/lpm_bench_pkg.sv tb/lpm_core_agent.sv tb/lpm_ring_agent.sv
PORT_CASES_BENCH = $(PORT_CASES_AGENTS) tests/hornet_lpm_port_cases_tb.sv
PORT_CASES_POWER_UP_BENCH = $(PORT_CASES_AGENTS) tests/hornet_lpm_power_up_tb.sv
PORT_CASES_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PORT_CASES_LINES = ^(classification|core (read|write)|access start|port cases)
PORT_CASES_POWER_UP_LINES = ^power-up
CHECK_SIMULATE ?= bash tools/check_simulation.sh

# one bench into its own folder: top, bench files, folder, summary lines
define port_cases_run
	@mkdir -p $(3)
	@rm -f $(3)/run.log
	@printf '%s\n' $(PORT_CASES_RTL) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(2) > $(3)/files.f
	$(CHECK_SIMULATE) $(1) $(3)/files.f $(3)/run.log +period_ns=$(PORT_CASES_PERIOD_NS) > /dev/null || true
	@grep -E '$(strip $(4))|ERROR' $(3)/run.log || true
endef

# a run passes only when its last line is BENCH PASS, so a crash or a cut log fails too. Both benches run before
# either is judged.
.PHONY: port-cases port-cases-power-up
port-cases:
	$(call port_cases_run,hornet_lpm_port_cases_tb,$(PORT_CASES_BENCH),$(PORT_CASES_OUT),$(PORT_CASES_LINES))
	$(call port_cases_run,hornet_lpm_power_up_tb,$(PORT_CASES_POWER_UP_BENCH),$(PORT_CASES_POWER_UP_OUT),\
	  $(PORT_CASES_POWER_UP_LINES))
	@status=0; \
	  for log in $(PORT_CASES_OUT)/run.log $(PORT_CASES_POWER_UP_OUT)/run.log; do \
	    test "$$(tail -n 1 $$log)" = "BENCH PASS" || \
	      { echo "FAIL port cases: the last line of $$log is not BENCH PASS"; status=1; }; \
	  done; \
	  exit $$status
	@echo "PASS port cases"

port-cases-power-up:
	$(call port_cases_run,hornet_lpm_power_up_tb,$(PORT_CASES_POWER_UP_BENCH),$(PORT_CASES_POWER_UP_OUT),\
	  $(PORT_CASES_POWER_UP_LINES))
	@test "$$(tail -n 1 $(PORT_CASES_POWER_UP_OUT)/run.log)" = "BENCH PASS" || \
	  { echo "FAIL port cases: the last line of $(PORT_CASES_POWER_UP_OUT)/run.log is not BENCH PASS"; exit 1; }
	@echo "PASS port cases at power-up"
