DESIGN := ppc_rx
BUILD ?= build/$(DESIGN)
FILES ?= rtl/files.f
FLOW_CELL_AREA ?=

include tools/tools.mk

SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_ALL := $(wildcard constraints/$(DESIGN).*.sdc)
RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FILES))

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth.v FLOW_SDC=$(SDC_FUNC) \
  $(if $(FLOW_CELL_AREA),FLOW_CELL_AREA=$(FLOW_CELL_AREA))
FLOOR_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan_swap.tcl flow/pdn.tcl flow/place.tcl \
  flow/scan_stitch.tcl

.PHONY: synth floorplan place picture FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pins.def
place: $(BUILD)/place.def
picture: doc/layout.png

# CONTENT STAMPS
# A stage's stamp holds the sha256 of its inputs and settings, and is
# rewritten only when that changes, so a stage reruns on new content alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(FILES) $(RTL) tools/synth.tcl tools/tools.mk $(SDC_ALL),$(SYNTH_RUN))

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOOR_SCRIPTS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/place.stamp: $(BUILD)/pins.def FORCE
	$(call stamp,$(BUILD)/pins.def $(PLACE_SCRIPTS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/picture.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.def flow/picture.tcl,)

# SYNTHESIS
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) $(FILES) $@ $(BUILD)/reports > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/synth.log

# FLOORPLAN, MACROS AND PINS
$(BUILD)/pins.def: $(BUILD)/floorplan.stamp
	$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/floorplan.odb $(PNR_RUN) flow/macros.tcl > $(BUILD)/macros.log 2>&1 || { tail -20 $(BUILD)/macros.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/macros.odb $(PNR_RUN) flow/pins.tcl > $(BUILD)/pins.log 2>&1 || { tail -20 $(BUILD)/pins.log; exit 1; }
	@grep -h '^outline:\|^macros:' $(BUILD)/floorplan.log $(BUILD)/macros.log

# SCAN, GRID AND PLACEMENT
$(BUILD)/place.def: $(BUILD)/place.stamp
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/pins.odb $(PNR_RUN) flow/scan_swap.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/scan.odb $(PNR_RUN) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/pdn.odb $(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place_wns.rpt $(BUILD)/reports/place_tns.rpt $(BUILD)/reports/place_area.rpt

# PICTURE
doc/layout.png: $(BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/place.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
