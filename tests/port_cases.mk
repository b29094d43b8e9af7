# port cases beside the main bench: entries of DBE_INDEX met together, and core accesses across a core reset
PORT_CASES_OUT ?= build/port-cases
PORT_CASES_RTL ?= $(RTL_FILES)
PORT_CASES_BENCH = tb/lpm_bench_pkg.sv tb/lpm_core_agent.sv tb/lpm_ring_agent.sv tests/hornet_lpm_port_cases_tb.sv
PORT_CASES_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CHECK_SIMULATE ?= bash tools/check_simulation.sh

# the run passes only when its last line is BENCH PASS, so a crash or a cut log fails too
.PHONY: port-cases
port-cases:
	@mkdir -p $(PORT_CASES_OUT)
	@rm -f $(PORT_CASES_OUT)/run.log
	@printf '%s\n' $(PORT_CASES_RTL) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(PORT_CASES_BENCH) \
	  > $(PORT_CASES_OUT)/files.f
	$(CHECK_SIMULATE) hornet_lpm_port_cases_tb $(PORT_CASES_OUT)/files.f $(PORT_CASES_OUT)/run.log \
	  +period_ns=$(PORT_CASES_PERIOD_NS) > /dev/null || true
	@grep -E '^(classification|core (read|write)|port cases)|ERROR' $(PORT_CASES_OUT)/run.log || true
	@test "$$(tail -n 1 $(PORT_CASES_OUT)/run.log)" = "BENCH PASS" || \
	  { echo "FAIL port cases: the last line of $(PORT_CASES_OUT)/run.log is not BENCH PASS"; exit 1; }
	@echo "PASS port cases"
