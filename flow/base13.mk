# BASE 1.3
# Release 1.3's base, laid out again from base 1.0's netlist and floorplan
# in a folder of its own. It runs base 1.2's stages (FLOW_STEPPING=1.3 reads as 1.2, so
# spares, shared ties, chain ends, test-mode repair and wire order stay as
# they are) with the clock tree built from the floorplan (doc/plan.rst,
# Clock tree from the floorplan) in place of the tree builder's own.
BASE_13 := build/$(DESIGN)_13
ENV_13 = FLOW_BUILD=$(BASE_13) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_HOLD_HOOK=$(PNR_HOLD_HOOK) FLOW_STEPPING=1.3
TREE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/settings_12.tcl flow/settings_13.tcl flow/clock_tree.tcl flow/clock_report.tcl
SPARE_LIST_13 := signoff/$(DESIGN)_13.spares
BALANCE_SCRIPTS := flow/settings_13.tcl flow/hold_tree.tcl
TRIM_SCRIPTS := flow/setup.tcl flow/trim.tcl

.PHONY: place-13 cts-13 route-13 repair-13 trim-13 final-13 gds-13 spare-list-13
place-13: $(BASE_13)/place.def
cts-13: $(BASE_13)/cts.def
route-13: $(BASE_13)/route.def
repair-13: $(BASE_13)/repair.def
trim-13: $(BASE_13)/trim.def
final-13: $(BASE_13)/final.def
gds-13: $(BASE_13)/final.gds

$(BASE_13)/place.stamp: $(BUILD)/pins.def FORCE
	$(call stamp,$(BUILD)/pins.def $(PLACE_SCRIPTS) $(STEPPING_SCRIPTS) flow/spare_list.tcl $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

$(BASE_13)/cts.stamp: $(BASE_13)/place.def FORCE
	$(call stamp,$(BASE_13)/place.def $(TREE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

$(BASE_13)/route.stamp: $(BASE_13)/cts.def FORCE
	$(call stamp,$(BASE_13)/cts.def $(ROUTE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

$(BASE_13)/repair.stamp: $(BASE_13)/route.def FORCE
	$(call stamp,$(BASE_13)/route.def $(REPAIR_SCRIPTS) $(MODE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

$(BASE_13)/trim.stamp: $(BASE_13)/repair.def FORCE
	$(call stamp,$(BASE_13)/repair.def $(TRIM_SCRIPTS) $(MODE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

$(BASE_13)/final.stamp: $(BASE_13)/trim.def FORCE
	$(call stamp,$(BASE_13)/trim.def $(FINAL_SCRIPTS) $(MODE_SCRIPTS) $(WIRE_ORDER) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_13))

# SCAN, GRID, PLACEMENT, SPARES AND TIES
# The spare stage's list of every spare cell, which the floorplan check
# holds the final layouts to, is written beside the placement.
$(BASE_13)/place.def: $(BASE_13)/place.stamp
	$(ENV_13) FLOW_INPUT=$(BUILD)/pins.odb $(PNR_RUN) flow/scan_swap.tcl > $(BASE_13)/scan.log 2>&1 || { tail -20 $(BASE_13)/scan.log; exit 1; }
	$(ENV_13) FLOW_INPUT=$(BASE_13)/scan.odb $(PNR_RUN) flow/pdn.tcl > $(BASE_13)/pdn.log 2>&1 || { tail -20 $(BASE_13)/pdn.log; exit 1; }
	$(ENV_13) FLOW_INPUT=$(BASE_13)/pdn.odb $(PNR_RUN) flow/place.tcl > $(BASE_13)/place.log 2>&1 || { tail -20 $(BASE_13)/place.log; exit 1; }
	$(ENV_13) FLOW_INPUT=$(BASE_13)/place.odb FLOW_SPARE_LIST=$(BASE_13)/spares.lst $(PNR_RUN) flow/spare_list.tcl \
	  > $(BASE_13)/spare_list.log 2>&1 || { tail -20 $(BASE_13)/spare_list.log; exit 1; }
	@grep -h '^spares:\|^ties:\|^scan:\|^spare list:' $(BASE_13)/place.log $(BASE_13)/spare_list.log
	@cat $(BASE_13)/reports/place_wns.rpt $(BASE_13)/reports/place_tns.rpt $(BASE_13)/reports/place_area.rpt

# The committed list is copied from the placement by hand, once, and the
# floorplan check then holds every later layout to it.
spare-list-13: $(BASE_13)/place.def
	cp $(BASE_13)/spares.lst $(SPARE_LIST_13)

# CLOCK TREE
$(BASE_13)/cts.def: $(BASE_13)/cts.stamp
	$(ENV_13) FLOW_INPUT=$(BASE_13)/place.odb $(PNR_RUN) flow/clock_tree.tcl > $(BASE_13)/cts.log 2>&1 || { tail -20 $(BASE_13)/cts.log; exit 1; }
	$(ENV_13) FLOW_INPUT=$(BASE_13)/cts.odb FLOW_STAGE=cts FLOW_ESTIMATE=global_routing FLOW_SKEW_GATE=0 $(PNR_RUN) flow/clock_report.tcl \
	  > $(BASE_13)/cts_clock.log 2>&1 \
	  || { tail -20 $(BASE_13)/cts_clock.log; exit 1; }
	@cat $(BASE_13)/reports/cts_tree.rpt $(BASE_13)/reports/cts_sram_lead.rpt $(BASE_13)/reports/cts_slack.rpt \
	  $(BASE_13)/reports/cts_hold_cells.rpt

# ROUTING
$(BASE_13)/route.def: $(BASE_13)/route.stamp
	$(ENV_13) FLOW_INPUT=$(BASE_13)/cts.odb $(PNR_RUN) flow/route.tcl > $(BASE_13)/route.log 2>&1 || { tail -20 $(BASE_13)/route.log; exit 1; }
	@grep -h '^skew:.*resized' $(BASE_13)/route.log
	@cat $(BASE_13)/reports/groute_slack.rpt

# REPAIR ON THE ROUTED WIRES
$(BASE_13)/repair.def: $(BASE_13)/repair.stamp
	$(call extract_in,$(BASE_13),route)
	$(ENV_13) FLOW_INPUT=$(BASE_13)/route.odb FLOW_SPEF=$(BASE_13)/route $(PNR_RUN) flow/repair.tcl > $(BASE_13)/repair.log 2>&1 \
	  || { tail -20 $(BASE_13)/repair.log; exit 1; }
	@grep -h '^repair:\|^skew:.*resized' $(BASE_13)/repair.log
	@cat $(BASE_13)/reports/repair_in_slack.rpt

# TRIM OF THE ROUTED TREE
# The repair's own wires are extracted, and the tree is evened out once more
# at its leaves (doc/plan.rst, Clock tree from the floorplan).
$(BASE_13)/trim.def: $(BASE_13)/trim.stamp
	$(call extract_in,$(BASE_13),repair)
	$(ENV_13) FLOW_INPUT=$(BASE_13)/repair.odb FLOW_SPEF=$(BASE_13)/repair $(PNR_RUN) flow/trim.tcl > $(BASE_13)/trim.log 2>&1 \
	  || { tail -20 $(BASE_13)/trim.log; exit 1; }
	@grep -h '^trim:\|^skew:.*after' $(BASE_13)/trim.log
	@cat $(BASE_13)/reports/trim_in_slack.rpt

# FINAL VIEWS AND EXTRACTED TIMING
$(BASE_13)/final.def: $(BASE_13)/final.stamp
	$(ENV_13) FLOW_INPUT=$(BASE_13)/trim.odb $(PNR_RUN) flow/final.tcl > $(BASE_13)/final.log 2>&1 || { tail -20 $(BASE_13)/final.log; exit 1; }
	python3 $(WIRE_ORDER) $@
	$(call extract_in,$(BASE_13),final)
	$(call report_in,$(BASE_13),,$(ENV_13))
	$(ENV_13) FLOW_INPUT=$(BASE_13)/final.odb FLOW_SPEF=$(BASE_13)/final FLOW_STAGE=final $(PNR_RUN) flow/report_modes.tcl \
	  > $(BASE_13)/final_modes.log 2>&1 || { tail -20 $(BASE_13)/final_modes.log; exit 1; }

$(eval $(call gds_in,$(BASE_13)))

# PICTURE
$(BASE_13)/picture.stamp: $(BASE_13)/final.def FORCE
	$(call stamp,$(BASE_13)/final.def flow/picture.tcl,)

doc/layout.png: $(BASE_13)/picture.stamp
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BASE_13)/final.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BASE_13)/picture.log 2>&1 || { tail -20 $(BASE_13)/picture.log; exit 1; }

# COLD 1.3
# The cold-grade ECO as release 1.2 runs it, with the tree held and three
# rounds, on base 1.3's final database.
COLD_13 := build/$(DESIGN)_cold_13
$(eval $(call cold_eco,$(BASE_13),$(COLD_13),ECO_HOLD_TREE=1,eco2,$(WIRE_ORDER)))

.PHONY: eco-13 eco-13-gds eco-13-modes
eco-13: $(COLD_13)/final.def
eco-13-gds: $(COLD_13)/final.gds

$(COLD_13)/modes.stamp: $(COLD_13)/final.def FORCE
	$(call stamp,$(COLD_13)/final.def $(MODE_SCRIPTS) $(SDC_COLD),$(PNR_RUN))

$(COLD_13)/reports/final_slack_capture.rpt: $(COLD_13)/modes.stamp
	$(call cold_env,$(COLD_13)) FLOW_INPUT=$(COLD_13)/final.odb FLOW_SPEF=$(COLD_13)/final FLOW_STAGE=final \
	  $(PNR_RUN) flow/report_modes.tcl > $(COLD_13)/final_modes.log 2>&1 || { tail -20 $(COLD_13)/final_modes.log; exit 1; }

eco-13-modes: $(COLD_13)/reports/final_slack_capture.rpt

# POWER RECOVERY TRIAL
# Not part of release 1.3's chain: base 1.3's final database sized down
# where setup slack allows (flow/recover.tcl), its final stage and the
# unchanged cold ECO on it, each in a folder of its own, for the figures
# of doc/plan.rst, Power. Base 1.3's final files are named by absolute
# path, which no stage's rule matches, so make takes them as they stand.
REC_13 := build/$(DESIGN)_13_rec
COLD_REC_13 := build/$(DESIGN)_cold_13_rec
REC_13_FROM = $(abspath $(BASE_13))/final
ENV_REC_13 = FLOW_BUILD=$(REC_13) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_HOLD_HOOK=$(PNR_HOLD_HOOK) FLOW_STEPPING=1.3

.PHONY: recover-13-trial
recover-13-trial: $(COLD_REC_13)/reports/final_slack_capture.rpt

$(REC_13)/recover.stamp: $(REC_13_FROM).odb FORCE
	@mkdir -p $(REC_13)
	$(call stamp,$(REC_13_FROM).odb flow/recover.tcl $(FINAL_SCRIPTS) $(MODE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_REC_13))

$(REC_13)/final.def: $(REC_13)/recover.stamp
	$(ENV_REC_13) FLOW_INPUT=$(REC_13_FROM).odb FLOW_SPEF=$(REC_13_FROM) $(PNR_RUN) flow/recover.tcl > $(REC_13)/recover.log 2>&1 \
	  || { tail -20 $(REC_13)/recover.log; exit 1; }
	@grep -h '^recover:' $(REC_13)/recover.log
	$(ENV_REC_13) FLOW_INPUT=$(REC_13)/recover.odb $(PNR_RUN) flow/final.tcl > $(REC_13)/final.log 2>&1 || { tail -20 $(REC_13)/final.log; exit 1; }
	python3 $(WIRE_ORDER) $@
	$(call extract_in,$(REC_13),final)
	$(call report_in,$(REC_13),,$(ENV_REC_13))
	$(ENV_REC_13) FLOW_INPUT=$(REC_13)/final.odb FLOW_SPEF=$(REC_13)/final FLOW_STAGE=final $(PNR_RUN) flow/report_modes.tcl \
	  > $(REC_13)/final_modes.log 2>&1 || { tail -20 $(REC_13)/final_modes.log; exit 1; }

$(eval $(call cold_eco,$(REC_13),$(COLD_REC_13),ECO_HOLD_TREE=1,eco2,$(WIRE_ORDER)))

$(COLD_REC_13)/modes.stamp: $(COLD_REC_13)/final.def FORCE
	$(call stamp,$(COLD_REC_13)/final.def $(MODE_SCRIPTS) $(SDC_COLD),$(PNR_RUN))

$(COLD_REC_13)/reports/final_slack_capture.rpt: $(COLD_REC_13)/modes.stamp
	$(call cold_env,$(COLD_REC_13)) FLOW_INPUT=$(COLD_REC_13)/final.odb FLOW_SPEF=$(COLD_REC_13)/final FLOW_STAGE=final \
	  $(PNR_RUN) flow/report_modes.tcl > $(COLD_REC_13)/final_modes.log 2>&1 || { tail -20 $(COLD_REC_13)/final_modes.log; exit 1; }
