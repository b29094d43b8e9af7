ifndef stage
include flow/stages.mk
endif

DESIGN_TOP ?= hornet_lpm
PYTHON_EXE ?= python3
export FAST_LIBS

ROUTE_COMMON := flow/scenes.tcl $(SDC) $(FAST_LIBS)

$(eval $(call stage,4_cts,$(ROUTE_COMMON),3_place,flow/cts.tcl))
$(eval $(call stage,5_1_grt,$(ROUTE_COMMON),4_cts,flow/grt.tcl))
$(eval $(call stage,5_2_drt,$(ROUTE_COMMON),5_1_grt,flow/drt.tcl))
$(eval $(call stage,5_2_threshold,$(ROUTE_COMMON),5_2_drt,flow/threshold_recovery.tcl))
$(eval $(call stage,5_2_clock,$(ROUTE_COMMON) $(TYPICAL_LIBS) checks/clock_bounds.txt checks/clock_bounds_wide.txt,5_2_threshold,flow/clock_balance.tcl))
$(eval $(call stage,5_3_eco,$(ROUTE_COMMON),5_2_clock,flow/eco.tcl))
$(eval $(call stage,6_final,$(ROUTE_COMMON),5_3_eco,flow/finish.tcl))

cts: $(FLOW_OUT)/4_cts.odb
grt: $(FLOW_OUT)/5_1_grt.odb
drt: $(FLOW_OUT)/5_2_drt.odb
threshold: $(FLOW_OUT)/5_2_threshold.odb
clock-balance: $(FLOW_OUT)/5_2_clock.odb
eco: $(FLOW_OUT)/5_3_eco.odb

# the final layout with the kit's cell layouts; the banks and the sensor have none and stay black boxes
CELL_GDS = $(patsubst %_1x_220121a.lef,%_220121a.gds,$(subst /lef/,/gds/,$(CELL_LEFS)))
GDS_INPUTS = flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)

$(FLOW_OUT)/6_final.gds.hash: $(FLOW_OUT)/6_final.hash FORCE
	@{ sha256sum $(GDS_INPUTS) $(FLOW_OUT)/6_final.hash; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.gds.hash | $(FLOW_OUT)/6_final.odb
	@rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_OUT)/6_final.def --top $(DESIGN_TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box-lef $(MACRO_LEFS) --out $@ > $(FLOW_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_OUT)/logs/gds.log

gds: $(FLOW_OUT)/6_final.gds
final: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds

.PHONY: cts grt drt threshold clock-balance eco final gds

# picture of the routed layout: M3 to M7, with the rails and the upper mesh hidden
$(FLOW_OUT)/layout_final.png: $(FLOW_OUT)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/6_final.def PICTURE=$@ \
	  PICTURE_HIDDEN="M1 M2 M8 M9 V1 V2 V7 V8" PICTURE_RESOLUTION=0.5 $(STA) flow/picture.tcl > $(FLOW_OUT)/logs/picture_final.log 2>&1

picture-final: $(FLOW_OUT)/layout_final.png

.PHONY: picture-final

# the final layout with each spare cluster marked
$(FLOW_OUT)/layout_spares.png: $(FLOW_OUT)/6_final.gds flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py --gds $(FLOW_OUT)/6_final.gds --def $(FLOW_OUT)/6_final.def --out $@

picture-spares: $(FLOW_OUT)/layout_spares.png

.PHONY: picture-spares
