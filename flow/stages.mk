ifndef PNR
-include tools/tools.mk
endif

FLOW_OUT ?= build/flow
NETLIST ?= build/synth/hornet_lpm.v
SDC ?= constraints/hornet_lpm.sdc
SENSOR_VIEWS ?= views
FLOW_THREADS ?= 4
export NETLIST SDC SENSOR_VIEWS FLOW_OUT FLOW_THREADS LAYOUT

# the router's own steps, at the stages' hook points
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_HOOKS

LAYOUT ?= tall
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(LAYOUT_HOOKS) $(filter-out flow/layout_tall.tcl,flow/layout_$(LAYOUT).tcl)
SENSOR_FILES := $(SENSOR_VIEWS)/hornet_sensor.lef $(SENSOR_VIEWS)/hornet_sensor_ss.lib

# a stage reruns when the hash of its inputs changes, whatever their dates
# stage name, files it reads, stage it follows, script
define stage
$(FLOW_OUT)/$(1).hash: $(if $(3),$(FLOW_OUT)/$(3).hash) FORCE
	@mkdir -p $(FLOW_OUT)/logs
	@{ echo "$(PNR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(DONT_USE_CELLS)"; sha256sum $(FLOW_COMMON) $(4) $(2) $(if $(3),$(FLOW_OUT)/$(3).hash); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).hash | $(if $(3),$(FLOW_OUT)/$(3).odb)
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@rm -f $$@
	@echo "$(1): $(PNR) $(4)"
	@start=$$$$(date +%s); \
	  $(PNR) $(4) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_OUT)/logs/$(1).time
	@grep -h "setup wns" $(FLOW_OUT)/logs/$(1).log || true
endef

$(FLOW_OUT)/1_floorplan.hash: $(NETLIST) $(TECH_LEF)

$(eval $(call stage,1_floorplan,$(NETLIST) $(SDC) $(SENSOR_FILES) flow/scan_swap.tcl,,flow/floorplan.tcl))
$(eval $(call stage,2_pdn,,1_floorplan,flow/pdn.tcl))
$(eval $(call stage,3_1_global_place,$(SDC) flow/scan_stitch.tcl,2_pdn,flow/global_place.tcl))
$(eval $(call stage,3_1_spare,flow/spare_sites.py,3_1_global_place,flow/spare_cells.tcl))
$(eval $(call stage,3_2_resize,$(SDC),3_1_spare,flow/resize.tcl))
$(eval $(call stage,3_place,$(SDC),3_2_resize,flow/detail_place.tcl))

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
place: $(FLOW_OUT)/3_place.odb

floorplan_check: $(FLOW_OUT)/3_place.odb
	PLACED_DEF=$(FLOW_OUT)/3_place.def $(STA) checks/floorplan_check.tcl

$(FLOW_OUT)/layout.png: $(FLOW_OUT)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/3_place.def PICTURE=$@ \
	  $(STA) flow/picture.tcl > $(FLOW_OUT)/logs/picture.log 2>&1

picture: $(FLOW_OUT)/layout.png

FORCE:

.PHONY: floorplan pdn place floorplan_check picture FORCE
