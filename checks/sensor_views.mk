SENSOR_VIEWS ?= views
OPENROAD ?= openroad

.PHONY: sensor-views
sensor-views:
	SENSOR_VIEWS=$(SENSOR_VIEWS) $(OPENROAD) -no_init -exit checks/sensor_views.tcl
