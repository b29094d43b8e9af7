# clock gates of the 18 memories: the clock pin of each macro against its ce, over traffic at the ports and in shift
MEMORY_CLOCK_OUT ?= build/memory-clock
MEMORY_CLOCK_RTL ?= $(RTL_FILES)
# the RAMs' models that make read data unknown in every core cycle but the one after a read, whether or not the
# gated clock pin rose. They take the bench's clk_core by a hierarchical reference.
MEMORY_CLOCK_MODELS ?= tests/fakeram7_2048x39_idle_x.v tests/fakeram7_64x21_idle_x.v \
  $(filter-out sim/fakeram7_%,$(MACRO_MODELS))
MEMORY_CLOCK_BENCH = tb/lpm_bench_pkg.sv tb/lpm_core_agent.sv tb/lpm_ring_agent.sv tests/hornet_lpm_memory_clock_tb.sv
MEMORY_CLOCK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CHECK_SIMULATE ?= bash tools/check_simulation.sh

# the run passes only when its last line is BENCH PASS, so a crash or a cut log fails too
.PHONY: memory-clock
memory-clock:
	@mkdir -p $(MEMORY_CLOCK_OUT)
	@rm -f $(MEMORY_CLOCK_OUT)/run.log
	@printf '%s\n' $(MEMORY_CLOCK_RTL) sim/ICGx1_ASAP7_75t_R.v $(MEMORY_CLOCK_MODELS) $(MEMORY_CLOCK_BENCH) \
	  > $(MEMORY_CLOCK_OUT)/files.f
	$(CHECK_SIMULATE) hornet_lpm_memory_clock_tb $(MEMORY_CLOCK_OUT)/files.f $(MEMORY_CLOCK_OUT)/run.log \
	  +period_ns=$(MEMORY_CLOCK_PERIOD_NS) > /dev/null || true
	@sed -n '/^memory clocks: /,$$p' $(MEMORY_CLOCK_OUT)/run.log
	@grep -E 'ERROR' $(MEMORY_CLOCK_OUT)/run.log | head -n 20 || true
	@test "$$(tail -n 1 $(MEMORY_CLOCK_OUT)/run.log)" = "BENCH PASS" || \
	  { echo "FAIL memory clocks: the last line of $(MEMORY_CLOCK_OUT)/run.log is not BENCH PASS"; exit 1; }
	@echo "PASS memory clocks"

# faulty copies of the RTL: one bank and one table with the gate held open, one of each held shut. The wrappers
# get a parameter that ties the gate's enable, and the copy's instance of the chosen memory sets it. Every copy
# must fail the bench, by the clock check of that memory.
MEMORY_CLOCK_FAULTS_OUT = $(MEMORY_CLOCK_OUT)/faults
fault_tie_bank-open = 1'b1
fault_tie_bank-shut = 1'b0
fault_tie_table-open = 1'b1
fault_tie_table-shut = 1'b0
fault_memory_bank-open = g_bank[5].u_sram
fault_memory_bank-shut = g_bank[12].u_sram
fault_memory_table-open = u_allocator.u_free_list
fault_memory_table-shut = u_allocator.u_owner_table
fault_file_bank-open = hornet_lpm.sv
fault_file_bank-shut = hornet_lpm.sv
fault_file_table-open = lpm_block_allocator.sv
fault_file_table-shut = lpm_block_allocator.sv
fault_instance_bank-open = s/^    lpm_sram_2048x39 u_sram (/    lpm_sram_2048x39 \#(.GATE_FAULT(bank == 5)) u_sram (/
fault_instance_bank-shut = s/^    lpm_sram_2048x39 u_sram (/    lpm_sram_2048x39 \#(.GATE_FAULT(bank == 12)) u_sram (/
fault_instance_table-open = s/^  lpm_sram_64x21 u_free_list (/  lpm_sram_64x21 \#(.GATE_FAULT(1)) u_free_list (/
fault_instance_table-shut = s/^  lpm_sram_64x21 u_owner_table (/  lpm_sram_64x21 \#(.GATE_FAULT(1)) u_owner_table (/

# the copy of one fault, each edit counted so that a change of the RTL stops the target rather than test nothing
define memory_clock_fault
	@rm -rf $(MEMORY_CLOCK_FAULTS_OUT)/$(1)
	@mkdir -p $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/rtl
	@cp $(MEMORY_CLOCK_RTL) $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/rtl/
	@cd $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/rtl && \
	  for wrapper in lpm_sram_2048x39 lpm_sram_64x21; do \
	    sed -i -e "s/^module $$wrapper (/module $$wrapper #(parameter bit GATE_FAULT = 0) (/" \
	      -e "s/^    .enable(ce),/    .enable(GATE_FAULT ? $(fault_tie_$(1)) : ce),/" $$wrapper.sv; \
	    test "$$(grep -c -e 'GATE_FAULT = 0' -e 'GATE_FAULT ?' $$wrapper.sv)" = 2 || \
	      { echo "FAIL memory clock faults: $$wrapper.sv did not take the fault parameter"; exit 1; }; \
	  done; \
	  sed -i -e '$(fault_instance_$(1))' $(fault_file_$(1)); \
	  test "$$(grep -c '#(.GATE_FAULT(' $(fault_file_$(1)))" = 1 || \
	    { echo "FAIL memory clock faults: $(fault_file_$(1)) did not take the faulty instance"; exit 1; }
	@printf '%s\n' $(addprefix $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/rtl/,$(notdir $(MEMORY_CLOCK_RTL))) \
	  sim/ICGx1_ASAP7_75t_R.v $(MEMORY_CLOCK_MODELS) $(MEMORY_CLOCK_BENCH) > $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/files.f
	$(CHECK_SIMULATE) hornet_lpm_memory_clock_tb $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/files.f \
	  $(MEMORY_CLOCK_FAULTS_OUT)/$(1)/run.log +period_ns=$(MEMORY_CLOCK_PERIOD_NS) > /dev/null || true
	@log=$(MEMORY_CLOCK_FAULTS_OUT)/$(1)/run.log; \
	  caught=$$(grep -F 'clock check: $(fault_memory_$(1)) at ' $$log | head -n 1 | sed 's/.*clock check: //' || true); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ -n "$$caught" ]; then \
	    echo "caught $(1) ($(fault_memory_$(1)) gate enable tied to $(fault_tie_$(1))): $$caught"; \
	    grep '^failed: ' $$log || true; \
	  else \
	    echo "MISSED $(1): the bench did not fail by the clock check of $(fault_memory_$(1)) (last line: $$(tail -n 1 $$log))"; \
	    touch $(MEMORY_CLOCK_FAULTS_OUT)/missed; \
	  fi
endef

# a faulty copy whose owner search decides on the owner table's word a cycle late, from its second cycle after
# the read. The gated table sees no edge in between and keeps the word, so the committed models catch this copy
# only when an owner write falls in that cycle. It must fail the bench, first by a result at the ports.
late_search_edits = -e 's/^  logic        search_read_wait;/&\n  logic        search_read_late;/' \
  -e 's/^      search_read_wait <= 1.b0;/&\n      search_read_late <= 1'"'"'b0;/' \
  -e 's/^      search_read_wait <= search_read;/&\n      search_read_late <= search_read_wait;/' \
  -e 's/^      end else if (search_read_wait & (search_hit/      end else if (search_read_late \& (search_hit/' \
  -e 's/^    if (search_read_wait & search_hit) begin/    if (search_read_late \& search_hit) begin/'

define memory_clock_late_search
	@rm -rf $(MEMORY_CLOCK_FAULTS_OUT)/search-late
	@mkdir -p $(MEMORY_CLOCK_FAULTS_OUT)/search-late/rtl
	@cp $(MEMORY_CLOCK_RTL) $(MEMORY_CLOCK_FAULTS_OUT)/search-late/rtl/
	@cd $(MEMORY_CLOCK_FAULTS_OUT)/search-late/rtl && \
	  sed -i $(late_search_edits) lpm_block_allocator.sv && \
	  test "$$(grep -c 'search_read_late' lpm_block_allocator.sv)" = 5 || \
	    { echo "FAIL memory clock faults: lpm_block_allocator.sv did not take the late search"; exit 1; }
	@printf '%s\n' $(addprefix $(MEMORY_CLOCK_FAULTS_OUT)/search-late/rtl/,$(notdir $(MEMORY_CLOCK_RTL))) \
	  sim/ICGx1_ASAP7_75t_R.v $(MEMORY_CLOCK_MODELS) $(MEMORY_CLOCK_BENCH) > $(MEMORY_CLOCK_FAULTS_OUT)/search-late/files.f
	$(CHECK_SIMULATE) hornet_lpm_memory_clock_tb $(MEMORY_CLOCK_FAULTS_OUT)/search-late/files.f \
	  $(MEMORY_CLOCK_FAULTS_OUT)/search-late/run.log +period_ns=$(MEMORY_CLOCK_PERIOD_NS) > /dev/null || true
	@log=$(MEMORY_CLOCK_FAULTS_OUT)/search-late/run.log; \
	  caught=$$(grep -m 1 '^ERROR' $$log | grep -F 'core edge ' | sed 's/.*core edge /core edge /' || true); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ -n "$$caught" ]; then \
	    echo "caught search-late (owner search decided a cycle late): $$caught"; \
	  else \
	    echo "MISSED search-late: the bench did not fail first by a result at the ports (last line: $$(tail -n 1 $$log))"; \
	    touch $(MEMORY_CLOCK_FAULTS_OUT)/missed; \
	  fi
endef

.PHONY: memory-clock-faults
memory-clock-faults:
	@rm -f $(MEMORY_CLOCK_FAULTS_OUT)/missed
	$(call memory_clock_fault,bank-open)
	$(call memory_clock_fault,bank-shut)
	$(call memory_clock_fault,table-open)
	$(call memory_clock_fault,table-shut)
	$(call memory_clock_late_search)
	@test ! -e $(MEMORY_CLOCK_FAULTS_OUT)/missed || { echo "FAIL memory clock faults"; exit 1; }
	@echo "PASS memory clock faults: every faulty copy failed the bench"
