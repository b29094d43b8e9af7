DESIGN_TOP ?= hornet_lpm
LAYOUT ?= tall
FLOW_OUT ?= build/flow
# netlist reader of the LVS tool, for the sensor circuit read-back
NETGEN ?= netgen -noconsole
PYTHON_EXE ?= python3

# each layout hands off into its own folder, with the bump points of its own sign-off configuration and the pin list
# beside the specification under its own name
handoff_out_tall = build/handoff
handoff_out_wide = build/handoff-wide
handoff_sources_tall = signoff/$(DESIGN_TOP).toml
handoff_sources_wide = signoff/$(DESIGN_TOP)_wide.toml
handoff_settings_wide = flow/layout_wide.tcl
pin_list_tall = doc/pins.csv
pin_list_wide = doc/pins_wide.csv
HANDOFF_OUT ?= $(handoff_out_$(LAYOUT))
HANDOFF_SOURCES ?= $(handoff_sources_$(LAYOUT))
PIN_LIST ?= $(pin_list_$(LAYOUT))
ifeq ($(HANDOFF_OUT),)
$(error LAYOUT is $(LAYOUT), and only tall and wide have a hand-off)
endif
handoff_settings = flow/settings.tcl $(handoff_settings_$(LAYOUT))

handoff_corners = ss tt ff
handoff_modes = func shift
# speed grades of the core clock, named as in the file names: 1p4 is core_grade 1.4 of the constraints
handoff_grades = 1p4 1p2
handoff_libs_ss = $(SLOW_LIBS)
handoff_libs_tt = $(TYPICAL_LIBS)
handoff_libs_ff = $(FAST_LIBS)

# every view comes from one copy of the final database, which holds still while the flow runs again
handoff_final = $(HANDOFF_OUT)/final
handoff_checked = $(HANDOFF_OUT)/read
handoff_env = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_FINAL=$(handoff_final) HANDOFF_SOURCES=$(HANDOFF_SOURCES)

handoff_gds = $(HANDOFF_OUT)/$(DESIGN_TOP).gds
handoff_lef = $(HANDOFF_OUT)/$(DESIGN_TOP).lef
handoff_netlists = $(HANDOFF_OUT)/$(DESIGN_TOP).v $(HANDOFF_OUT)/$(DESIGN_TOP)_pg.v
handoff_spefs = $(foreach corner,$(handoff_corners),$(HANDOFF_OUT)/$(DESIGN_TOP)_$(corner).spef)
handoff_views_timed = $(foreach grade,$(handoff_grades),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_corners),$(grade)_$(mode)_$(corner))))
handoff_libs = $(foreach view,$(handoff_views_timed),$(HANDOFF_OUT)/$(DESIGN_TOP)_$(view).lib)
handoff_grade_sdcs = $(foreach mode,$(handoff_modes),$(HANDOFF_OUT)/$(DESIGN_TOP)_$(1)_$(mode).sdc)
handoff_sdcs = $(foreach grade,$(handoff_grades),$(call handoff_grade_sdcs,$(grade)))
handoff_sensor = $(addprefix $(HANDOFF_OUT)/,hornet_sensor.lef hornet_sensor_ss.lib hornet_sensor_tt.lib \
  hornet_sensor_ff.lib hornet_sensor.cdl)
handoff_views = $(handoff_gds) $(handoff_lef) $(handoff_netlists) $(handoff_spefs) $(handoff_libs) $(handoff_sdcs) \
  $(handoff_sensor) $(HANDOFF_OUT)/pins.csv $(HANDOFF_OUT)/spares.csv

# read-back: the router reads the LEF, KLayout the GDS, the LVS reader the sensor's circuit, and the timer every
# grade and mode at every corner, the model of each and the netlist with supply pins
handoff_timing_reads = $(addprefix timing_,$(handoff_views_timed)) timing_supply_tt
handoff_reads = $(addprefix $(handoff_checked)/,$(addsuffix .ok,lef gds cdl spares $(handoff_timing_reads) compare))

# one step of the hand-off, with its log and run time: name, command
define handoff_step
	@mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/work
	@echo "handoff $(1)"
	@start=$$(date +%s); \
	  $(2) > $(HANDOFF_OUT)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/$(1).log; exit 1; }; \
	  echo "handoff $(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_OUT)/logs/$(1).time
endef

# one read-back: its own lines go to the terminal, and only a PASS line with a clean exit counts
define handoff_read
	@mkdir -p $(handoff_checked)
	@rm -f $@
	@start=$$(date +%s); status=0; \
	  $(2) > $(handoff_checked)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(readback|PASS|FAIL) ' $(handoff_checked)/$(1).log || tail -5 $(handoff_checked)/$(1).log; \
	  echo "read $(1): $$(( $$(date +%s) - start )) s" > $(handoff_checked)/$(1).time; \
	  test $$status -eq 0 && grep -q '^PASS ' $(handoff_checked)/$(1).log
	@touch $@
endef

.PHONY: handoff pin-list
.NOTPARALLEL: handoff

handoff: $(handoff_views) $(handoff_reads)
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_OUT), $(words $(handoff_reads)) read back"
	python3 checks/abstract_outline.py $(handoff_lef)

# copy of the final layout; the flow's own targets stay out of this, so that the hand-off never starts a layout run.
# a rerun of the final stage with unchanged inputs rewrites the DEF but not the GDS, so the GDS is matched to the
# stage by the hash record that it was merged under, not by date
$(handoff_final)/6_final.odb $(handoff_final)/6_final.def $(handoff_gds) &: $(FLOW_OUT)/6_final.def
	@mkdir -p $(handoff_final); \
	if cmp -s $(FLOW_OUT)/6_final.def $(handoff_final)/6_final.def && cmp -s $(FLOW_OUT)/6_final.odb $(handoff_final)/6_final.odb \
	    && test -f $(handoff_gds); then \
	  echo "handoff: the final layout in $(FLOW_OUT) is the copy's"; \
	else \
	  for file in $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds; do \
	    test -f $$file || { echo "$$file is missing: make final gds builds it"; exit 1; }; \
	  done; \
	  test ! $(FLOW_OUT)/6_final.odb -nt $(FLOW_OUT)/6_final.def || { echo "$(FLOW_OUT)/6_final.odb is newer than its DEF"; exit 1; }; \
	  grep -q "^$$(sha256sum < $(FLOW_OUT)/6_final.hash | cut -d ' ' -f 1) " $(FLOW_OUT)/6_final.gds.hash \
	    || { echo "$(FLOW_OUT)/6_final.gds is not merged from the final stage: make gds"; exit 1; }; \
	  before=$$(stat -c '%Y %s' $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.gds); \
	  cp $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(handoff_final)/; \
	  cp $(FLOW_OUT)/6_final.gds $(handoff_gds); \
	  after=$$(stat -c '%Y %s' $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.gds); \
	  test "$$before" = "$$after" || { echo "the final layout changed while it was copied"; rm -f $(handoff_final)/6_final.* $(handoff_gds); exit 1; }; \
	  echo "handoff: final layout of $$(date -r $(FLOW_OUT)/6_final.def '+%F %T') copied from $(FLOW_OUT)"; \
	fi

# parasitics as sign-off extracts them, by the open extractor with the kit's rules and via resistances; the router's
# own extraction of the same layout gave about 17% more capacitance and no via resistance
$(handoff_spefs) &: $(handoff_final)/6_final.def flow/handoff_spef.tcl $(handoff_settings)
	$(call handoff_step,spef,$(handoff_env) $(STA) flow/handoff_spef.tcl)

$(handoff_netlists) &: $(handoff_final)/6_final.odb flow/handoff_netlist.tcl
	$(call handoff_step,netlist,$(handoff_env) $(PNR) flow/handoff_netlist.tcl)

$(handoff_lef): $(handoff_final)/6_final.odb $(HANDOFF_SOURCES) flow/handoff_abstract.tcl $(handoff_settings)
	$(call handoff_step,lef,$(handoff_env) $(PNR) flow/handoff_abstract.tcl)

define handoff_sdc_rule
$(call handoff_grade_sdcs,$(1)) &: $(handoff_final)/6_final.odb $(handoff_spefs) $(SDC) flow/handoff_sdc.tcl
	$$(call handoff_step,sdc_$(1),$(handoff_env) HANDOFF_GRADE=$(1) HANDOFF_SLOW_LIBS="$(SLOW_LIBS)" \
	  HANDOFF_TYPICAL_LIBS="$(TYPICAL_LIBS)" HANDOFF_FAST_LIBS="$(FAST_LIBS)" $(PNR) flow/handoff_sdc.tcl)
endef
$(foreach grade,$(handoff_grades),$(eval $(call handoff_sdc_rule,$(grade))))

# models: as the timer writes them, then with the margins by which they were optimistic against the routed block
handoff_work = $(HANDOFF_OUT)/work
handoff_corner_of = $(call handoff_word,3,$(1))
handoff_sdc_of = $(HANDOFF_OUT)/$(DESIGN_TOP)_$(call handoff_word,1,$(1))_$(call handoff_word,2,$(1)).sdc
handoff_view_env = HANDOFF_GRADE=$(call handoff_word,1,$(1)) HANDOFF_MODE=$(call handoff_word,2,$(1)) \
  HANDOFF_CORNER=$(call handoff_corner_of,$(1)) HANDOFF_LIBS="$(call handoff_read_libs,$(call handoff_corner_of,$(1)))"
handoff_slack_env = $(handoff_env) $(call handoff_view_env,$(1))
handoff_slack_inputs = $(handoff_netlists) $(handoff_spefs) $(handoff_sdcs) $(handoff_lef) $(handoff_sensor) \
  flow/handoff_port_slack.tcl

define handoff_written_rule
$(handoff_work)/$(DESIGN_TOP)_%_$(1)_written.lib: $(handoff_final)/6_final.odb $(HANDOFF_OUT)/$(DESIGN_TOP)_$(1).spef $(SDC) \
  flow/handoff_model.tcl
	$$(call handoff_step,lib_$$*_$(1),$(handoff_env) HANDOFF_GRADE=$$(call handoff_word,1,$$*) \
	  HANDOFF_MODE=$$(call handoff_word,2,$$*) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(handoff_libs_$(1))" \
	  $(PNR) flow/handoff_model.tcl)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_written_rule,$(corner))))

$(handoff_work)/port_slack_%_block.csv: $(handoff_slack_inputs)
	$(call handoff_step,slack_$*_block,$(call handoff_slack_env,$*) HANDOFF_SIDE=block HANDOFF_SLACKS=$@ \
	  $(STA) flow/handoff_port_slack.tcl)

$(handoff_work)/port_slack_%_written.csv: $(handoff_work)/$(DESIGN_TOP)_%_written.lib $(handoff_slack_inputs)
	$(call handoff_step,slack_$*_written,$(call handoff_slack_env,$*) HANDOFF_SIDE=model HANDOFF_MODEL=$< HANDOFF_SLACKS=$@ \
	  $(STA) flow/handoff_port_slack.tcl)

$(HANDOFF_OUT)/$(DESIGN_TOP)_%.lib: $(handoff_work)/$(DESIGN_TOP)_%_written.lib $(handoff_work)/port_slack_%_block.csv \
  $(handoff_work)/port_slack_%_written.csv $(handoff_sdcs) flow/handoff_model_margin.py
	$(call handoff_step,margin_$*,$(PYTHON_EXE) flow/handoff_model_margin.py --model $< --block $(word 2,$^) \
	  --timed $(word 3,$^) --sdc $(call handoff_sdc_of,$*) --out $@ \
	  --log $(handoff_work)/margin_$*.txt)
.SECONDARY: $(foreach view,$(handoff_views_timed),$(handoff_work)/$(DESIGN_TOP)_$(view)_written.lib)

$(handoff_work)/port_slack_%_model.csv: $(HANDOFF_OUT)/$(DESIGN_TOP)_%.lib $(handoff_slack_inputs)
	$(call handoff_step,slack_$*_model,$(call handoff_slack_env,$*) HANDOFF_SIDE=model HANDOFF_MODEL=$< HANDOFF_SLACKS=$@ \
	  $(STA) flow/handoff_port_slack.tcl)

$(handoff_sensor): $(HANDOFF_OUT)/%: $(SENSOR_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/pins.csv: $(handoff_final)/6_final.def flow/pin_list.py
	$(PYTHON_EXE) flow/pin_list.py $< --out $@

# spare cells for metal-only changes, with the prefix that the layout's settings give them
handoff_spare_prefix = $(shell printf 'source flow/settings.tcl\nputs $$spare_prefix\n' | LAYOUT=$(LAYOUT) tclsh)

$(HANDOFF_OUT)/spares.csv: $(handoff_final)/6_final.def flow/handoff_spares.py $(handoff_settings)
	$(PYTHON_EXE) flow/handoff_spares.py $< --prefix "$(handoff_spare_prefix)" --out $@

# read-back
handoff_read_libs = $(patsubst $(SENSOR_VIEWS)/%,$(HANDOFF_OUT)/%,$(handoff_libs_$(1)))
handoff_word = $(word $(1),$(subst _, ,$(2)))

$(handoff_checked)/lef.ok: $(handoff_lef) $(HANDOFF_OUT)/hornet_sensor.lef flow/handoff_read_lef.tcl
	$(call handoff_read,lef,$(handoff_env) $(PNR) flow/handoff_read_lef.tcl)

$(handoff_checked)/gds.ok: $(handoff_gds) flow/handoff_read_gds.py
	$(call handoff_read,gds,$(PYTHON_EXE) flow/handoff_read_gds.py --gds $< --def $(handoff_final)/6_final.def \
	  --top $(DESIGN_TOP) --black-box-lef $(MACRO_LEFS))

$(handoff_checked)/spares.ok: $(HANDOFF_OUT)/spares.csv flow/handoff_spares.py
	$(call handoff_read,spares,$(PYTHON_EXE) flow/handoff_spares.py $(handoff_final)/6_final.def \
	  --prefix "$(handoff_spare_prefix)" --check $<)

$(handoff_checked)/cdl.ok: $(HANDOFF_OUT)/hornet_sensor.cdl
	$(call handoff_read,cdl,{ printf 'readnet spice %s\nports "%s hornet_sensor"\nquit\n' $< $< | $(NETGEN) \
	  | sed -E -n 's/^(Cell hornet_sensor contains [0-9]+ ports)\.$$/readback cdl: \1\nPASS handoff cdl/p'; })

# the models against the routed block, as written and with their margins; only the latter must hold
$(handoff_checked)/compare.ok: $(foreach view,$(handoff_views_timed),$(addprefix $(handoff_work)/port_slack_$(view)_,\
  block.csv written.csv model.csv)) flow/handoff_compare.py
	@$(PYTHON_EXE) flow/handoff_compare.py --work $(handoff_work) --views $(handoff_views_timed) --model written \
	  --report-only --out $(HANDOFF_OUT)/model_compare_written.rst > $(handoff_checked)/compare_written.log 2>&1 \
	  || { cat $(handoff_checked)/compare_written.log; exit 1; }
	$(call handoff_read,compare,$(PYTHON_EXE) flow/handoff_compare.py --work $(handoff_work) --views $(handoff_views_timed) \
	  --model model --out $(HANDOFF_OUT)/model_compare.rst)

$(handoff_checked)/timing_%.ok: $(handoff_netlists) $(handoff_spefs) $(handoff_sdcs) $(handoff_libs) \
  $(filter %.lib,$(handoff_sensor)) flow/handoff_read_timing.tcl
	$(call handoff_read,timing_$*,$(handoff_env) $(call handoff_view_env,$*) $(STA) flow/handoff_read_timing.tcl)

$(handoff_checked)/timing_supply_tt.ok: $(handoff_netlists) $(filter %.lib,$(handoff_sensor)) flow/handoff_read_timing.tcl
	$(call handoff_read,timing_supply_tt,$(handoff_env) HANDOFF_MODE=supply HANDOFF_CORNER=tt \
	  HANDOFF_LIBS="$(call handoff_read_libs,tt)" $(STA) flow/handoff_read_timing.tcl)

# pin list for the neighbours, committed beside the specification
pin-list: $(FLOW_OUT)/6_final.def
	$(PYTHON_EXE) flow/pin_list.py $< --out $(PIN_LIST)

# the func models at SS against the block with the constraints' input driver replaced; BUFx4 is the constraints' own
# driver and gives the hand-off's tables again. A report only, since the margins are written for BUFx4.
handoff_drivers = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx16f_ASAP7_75t_R
.PHONY: handoff-drivers
handoff-drivers: $(foreach driver,$(handoff_drivers),$(HANDOFF_OUT)/drivers/$(driver)/compare.rst)

$(HANDOFF_OUT)/drivers/%/compare.rst: $(handoff_views) flow/handoff_port_slack.tcl flow/handoff_compare.py
	rm -rf $(@D)
	mkdir -p $(@D)/work
	for file in $(DESIGN_TOP).v $(DESIGN_TOP)_ss.spef $(DESIGN_TOP).lef hornet_sensor.lef hornet_sensor_ss.lib; do \
	  ln -s ../../$$file $(@D)/$$file || exit 1; \
	done
	for grade in $(handoff_grades); do \
	  ln -s ../../$(DESIGN_TOP)_$${grade}_func_ss.lib $(@D)/ || exit 1; \
	  sdc=$(@D)/$(DESIGN_TOP)_$${grade}_func.sdc; \
	  sed 's/-lib_cell BUFx4_ASAP7_75t_R /-lib_cell $* /' $(HANDOFF_OUT)/$(DESIGN_TOP)_$${grade}_func.sdc > $$sdc; \
	  if [ "$*" != BUFx4_ASAP7_75t_R ] && grep -q 'lib_cell BUFx4_ASAP7_75t_R ' $$sdc; then echo "$$sdc: BUFx4 left"; exit 1; fi; \
	  grep -q -- '-lib_cell $* ' $$sdc || { echo "$$sdc: no driver $*"; exit 1; }; \
	  for side in block model; do \
	    HANDOFF_OUT=$(@D) HANDOFF_GRADE=$$grade HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_SIDE=$$side \
	      HANDOFF_LIBS="$(call handoff_read_libs,ss)" HANDOFF_MODEL=$(@D)/$(DESIGN_TOP)_$${grade}_func_ss.lib \
	      HANDOFF_SLACKS=$(@D)/work/port_slack_$${grade}_func_ss_$$side.csv \
	      $(STA) flow/handoff_port_slack.tcl > $(@D)/work/$${grade}_$$side.log 2>&1 \
	      || { tail -20 $(@D)/work/$${grade}_$$side.log; exit 1; }; \
	  done; \
	done
	$(PYTHON_EXE) flow/handoff_compare.py --work $(@D)/work --views $(foreach grade,$(handoff_grades),$(grade)_func_ss) \
	  --model model --report-only --out $@ > $(@D)/compare.log 2>&1 || { cat $(@D)/compare.log; exit 1; }
	cat $(@D)/compare.log
