# accesses of each memory in the bench's workload run at both grades, and the clock pin power that they predict
MEMORY_ACCESS_OUT ?= build/memory-access
MEMORY_ACCESS_RTL ?= $(RTL_FILES)
MEMORY_ACCESS_HARNESS ?= checks/memory_access_tb.sv
MEMORY_ACCESS_SIGNOFF ?=
MEMORY_ACCESS_GATE_LIB = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
MEMORY_ACCESS_GATE_CELL = ICGx8DC_ASAP7_75t_L

design_field = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print($(2))')
MEMORY_ACCESS_TOP = $(call design_field,design.json,design["bench"]["top"])
MEMORY_ACCESS_BENCH = $(call design_field,design.json," ".join(design["bench"]["files"]))
MEMORY_ACCESS_PLUSARGS = $(call design_field,design.json,next(entry for entry in design["bench"]["plusargs"] if entry.startswith("+test=workload")))
memory_access_design_1.4 = design_fast.json
memory_access_design_1.2 = design.json
memory_access_period = $(call design_field,$(memory_access_design_$(1)),design["clocks"][0]["period_ns"])

# the run passes only when its last line is BENCH PASS, which the script checks with the trace
define memory_access_run
	@mkdir -p $(MEMORY_ACCESS_OUT)/grade-$(1)
	@rm -f $(MEMORY_ACCESS_OUT)/grade-$(1)/run.log $(MEMORY_ACCESS_OUT)/grade-$(1)/trace.txt
	@printf '%s\n' $(MEMORY_ACCESS_RTL) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(MEMORY_ACCESS_BENCH) \
	  $(MEMORY_ACCESS_HARNESS) > $(MEMORY_ACCESS_OUT)/grade-$(1)/files.f
	$(CHECK_SIMULATE) $(MEMORY_ACCESS_TOP) $(MEMORY_ACCESS_OUT)/grade-$(1)/files.f \
	  $(MEMORY_ACCESS_OUT)/grade-$(1)/run.log $(MEMORY_ACCESS_PLUSARGS) \
	  +memory_access_trace=$(MEMORY_ACCESS_OUT)/grade-$(1)/trace.txt +period_ns=$(call memory_access_period,$(1)) \
	  > /dev/null || true
endef

.PHONY: memory-access
memory-access:
	$(call memory_access_run,1.4)
	$(call memory_access_run,1.2)
	python3 checks/memory_access.py \
	  --run 1.4:$(call memory_access_period,1.4):$(MEMORY_ACCESS_OUT)/grade-1.4 \
	  --run 1.2:$(call memory_access_period,1.2):$(MEMORY_ACCESS_OUT)/grade-1.2 \
	  $(addprefix --memory-lib ,$(MACRO_LIBS)) \
	  --gate-lib $(MEMORY_ACCESS_GATE_LIB) --gate-cell $(MEMORY_ACCESS_GATE_CELL) \
	  $(if $(MEMORY_ACCESS_SIGNOFF),--signoff $(MEMORY_ACCESS_SIGNOFF)) --out $(MEMORY_ACCESS_OUT)
