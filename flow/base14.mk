# BASE 1.4
# Release 1.4's base, laid out in a folder of its own from the netlist of
# the mended RTL and base 1.0's floorplan, with release 1.3's stages
# unchanged (FLOW_STEPPING=1.3). They run base 1.2's stages (1.3 reads as
# 1.2, so spares, shared ties, chain ends, test-mode repair and wire order
# stay as they are) with the clock tree built from the floorplan
# (doc/plan.rst, Clock tree from the floorplan) in place of the tree
# builder's own.
BASE_14 := build/$(DESIGN)_14
ENV_14 = FLOW_BUILD=$(BASE_14) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_HOLD_HOOK=$(PNR_HOLD_HOOK) FLOW_STEPPING=1.3
TREE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/settings_12.tcl flow/settings_13.tcl flow/clock_tree.tcl flow/clock_report.tcl
SPARE_LIST_14 := signoff/$(DESIGN)_14.spares
BALANCE_SCRIPTS := flow/settings_13.tcl flow/hold_tree.tcl
TRIM_SCRIPTS := flow/setup.tcl flow/trim.tcl

.PHONY: place-14 cts-14 route-14 repair-14 trim-14 final-14 gds-14 spare-list-14
place-14: $(BASE_14)/place.def
cts-14: $(BASE_14)/cts.def
route-14: $(BASE_14)/route.def
repair-14: $(BASE_14)/repair.def
trim-14: $(BASE_14)/trim.def
final-14: $(BASE_14)/final.def
gds-14: $(BASE_14)/final.gds

$(BASE_14)/place.stamp: $(BUILD)/pins.def FORCE
	$(call stamp,$(BUILD)/pins.def $(PLACE_SCRIPTS) $(STEPPING_SCRIPTS) flow/spare_list.tcl $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

$(BASE_14)/cts.stamp: $(BASE_14)/place.def FORCE
	$(call stamp,$(BASE_14)/place.def $(TREE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

$(BASE_14)/route.stamp: $(BASE_14)/cts.def FORCE
	$(call stamp,$(BASE_14)/cts.def $(ROUTE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

$(BASE_14)/repair.stamp: $(BASE_14)/route.def FORCE
	$(call stamp,$(BASE_14)/route.def $(REPAIR_SCRIPTS) $(MODE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

$(BASE_14)/trim.stamp: $(BASE_14)/repair.def FORCE
	$(call stamp,$(BASE_14)/repair.def $(TRIM_SCRIPTS) $(MODE_SCRIPTS) $(SKEW_SCRIPTS) $(BALANCE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

$(BASE_14)/final.stamp: $(BASE_14)/trim.def FORCE
	$(call stamp,$(BASE_14)/trim.def $(FINAL_SCRIPTS) $(MODE_SCRIPTS) $(WIRE_ORDER) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_14))

# SCAN, GRID, PLACEMENT, SPARES AND TIES
# The spare stage's list of every spare cell, which the floorplan check
# holds the final layouts to, is written beside the placement.
$(BASE_14)/place.def: $(BASE_14)/place.stamp
	$(ENV_14) FLOW_INPUT=$(BUILD)/pins.odb $(PNR_RUN) flow/scan_swap.tcl > $(BASE_14)/scan.log 2>&1 || { tail -20 $(BASE_14)/scan.log; exit 1; }
	$(ENV_14) FLOW_INPUT=$(BASE_14)/scan.odb $(PNR_RUN) flow/pdn.tcl > $(BASE_14)/pdn.log 2>&1 || { tail -20 $(BASE_14)/pdn.log; exit 1; }
	$(ENV_14) FLOW_INPUT=$(BASE_14)/pdn.odb $(PNR_RUN) flow/place.tcl > $(BASE_14)/place.log 2>&1 || { tail -20 $(BASE_14)/place.log; exit 1; }
	$(ENV_14) FLOW_INPUT=$(BASE_14)/place.odb FLOW_SPARE_LIST=$(BASE_14)/spares.lst $(PNR_RUN) flow/spare_list.tcl \
	  > $(BASE_14)/spare_list.log 2>&1 || { tail -20 $(BASE_14)/spare_list.log; exit 1; }
	@grep -h '^spares:\|^ties:\|^scan:\|^spare list:' $(BASE_14)/place.log $(BASE_14)/spare_list.log
	@cat $(BASE_14)/reports/place_wns.rpt $(BASE_14)/reports/place_tns.rpt $(BASE_14)/reports/place_area.rpt

# The committed list is copied from the placement by hand, once, and the
# floorplan check then holds every later layout to it.
spare-list-14: $(BASE_14)/place.def
	cp $(BASE_14)/spares.lst $(SPARE_LIST_14)

# CLOCK TREE
$(BASE_14)/cts.def: $(BASE_14)/cts.stamp
	$(ENV_14) FLOW_INPUT=$(BASE_14)/place.odb $(PNR_RUN) flow/clock_tree.tcl > $(BASE_14)/cts.log 2>&1 || { tail -20 $(BASE_14)/cts.log; exit 1; }
	$(ENV_14) FLOW_INPUT=$(BASE_14)/cts.odb FLOW_STAGE=cts FLOW_ESTIMATE=global_routing FLOW_SKEW_GATE=0 $(PNR_RUN) flow/clock_report.tcl \
	  > $(BASE_14)/cts_clock.log 2>&1 \
	  || { tail -20 $(BASE_14)/cts_clock.log; exit 1; }
	@cat $(BASE_14)/reports/cts_tree.rpt $(BASE_14)/reports/cts_sram_lead.rpt $(BASE_14)/reports/cts_slack.rpt \
	  $(BASE_14)/reports/cts_hold_cells.rpt

# ROUTING
$(BASE_14)/route.def: $(BASE_14)/route.stamp
	$(ENV_14) FLOW_INPUT=$(BASE_14)/cts.odb $(PNR_RUN) flow/route.tcl > $(BASE_14)/route.log 2>&1 || { tail -20 $(BASE_14)/route.log; exit 1; }
	@grep -h '^skew:.*resized' $(BASE_14)/route.log
	@cat $(BASE_14)/reports/groute_slack.rpt

# REPAIR ON THE ROUTED WIRES
$(BASE_14)/repair.def: $(BASE_14)/repair.stamp
	$(call extract_in,$(BASE_14),route)
	$(ENV_14) FLOW_INPUT=$(BASE_14)/route.odb FLOW_SPEF=$(BASE_14)/route $(PNR_RUN) flow/repair.tcl > $(BASE_14)/repair.log 2>&1 \
	  || { tail -20 $(BASE_14)/repair.log; exit 1; }
	@grep -h '^repair:\|^skew:.*resized' $(BASE_14)/repair.log
	@cat $(BASE_14)/reports/repair_in_slack.rpt

# TRIM OF THE ROUTED TREE
# The repair's own wires are extracted, and the tree is evened out once more
# at its leaves (doc/plan.rst, Clock tree from the floorplan).
$(BASE_14)/trim.def: $(BASE_14)/trim.stamp
	$(call extract_in,$(BASE_14),repair)
	$(ENV_14) FLOW_INPUT=$(BASE_14)/repair.odb FLOW_SPEF=$(BASE_14)/repair $(PNR_RUN) flow/trim.tcl > $(BASE_14)/trim.log 2>&1 \
	  || { tail -20 $(BASE_14)/trim.log; exit 1; }
	@grep -h '^trim:\|^skew:.*after' $(BASE_14)/trim.log
	@cat $(BASE_14)/reports/trim_in_slack.rpt

# FINAL VIEWS AND EXTRACTED TIMING
$(BASE_14)/final.def: $(BASE_14)/final.stamp
	$(ENV_14) FLOW_INPUT=$(BASE_14)/trim.odb $(PNR_RUN) flow/final.tcl > $(BASE_14)/final.log 2>&1 || { tail -20 $(BASE_14)/final.log; exit 1; }
	python3 $(WIRE_ORDER) $@
	$(call extract_in,$(BASE_14),final)
	$(call report_in,$(BASE_14),,$(ENV_14))
	$(ENV_14) FLOW_INPUT=$(BASE_14)/final.odb FLOW_SPEF=$(BASE_14)/final FLOW_STAGE=final $(PNR_RUN) flow/report_modes.tcl \
	  > $(BASE_14)/final_modes.log 2>&1 || { tail -20 $(BASE_14)/final_modes.log; exit 1; }

$(eval $(call gds_in,$(BASE_14)))

# PICTURE
$(BASE_14)/picture.stamp: $(BASE_14)/final.def FORCE
	$(call stamp,$(BASE_14)/final.def flow/picture.tcl,)

doc/layout.png: $(BASE_14)/picture.stamp
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BASE_14)/final.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BASE_14)/picture.log 2>&1 || { tail -20 $(BASE_14)/picture.log; exit 1; }

# COLD 1.4
# The cold-grade ECO as release 1.2 runs it, with the tree held and three
# rounds, on base 1.4's final database.
COLD_14 := build/$(DESIGN)_cold_14
$(eval $(call cold_eco,$(BASE_14),$(COLD_14),ECO_HOLD_TREE=1,eco2,$(WIRE_ORDER)))

.PHONY: eco-14 eco-14-gds eco-14-modes
eco-14: $(COLD_14)/final.def
eco-14-gds: $(COLD_14)/final.gds

$(COLD_14)/modes.stamp: $(COLD_14)/final.def FORCE
	$(call stamp,$(COLD_14)/final.def $(MODE_SCRIPTS) $(SDC_COLD),$(PNR_RUN))

$(COLD_14)/reports/final_slack_capture.rpt: $(COLD_14)/modes.stamp
	$(call cold_env,$(COLD_14)) FLOW_INPUT=$(COLD_14)/final.odb FLOW_SPEF=$(COLD_14)/final FLOW_STAGE=final \
	  $(PNR_RUN) flow/report_modes.tcl > $(COLD_14)/final_modes.log 2>&1 || { tail -20 $(COLD_14)/final_modes.log; exit 1; }

eco-14-modes: $(COLD_14)/reports/final_slack_capture.rpt

# SLACK BETWEEN THE CLOCK DOMAINS IN THE TEST MODES
# Bounds the skew that the chip may leave between the two clock ports
# (doc/integration.rst, Clocks).
.PHONY: domain-slack-14
domain-slack-14: $(BASE_14)/reports/final_domain_slack.rpt $(COLD_14)/reports/final_domain_slack.rpt

$(BASE_14)/reports/final_domain_slack.rpt: $(BASE_14)/final.def flow/domain_slack.tcl
	$(ENV_14) FLOW_INPUT=$(BASE_14)/final.odb FLOW_SPEF=$(BASE_14)/final $(PNR_RUN) flow/domain_slack.tcl \
	  > $(BASE_14)/domain_slack.log 2>&1 || { tail -20 $(BASE_14)/domain_slack.log; exit 1; }

$(COLD_14)/reports/final_domain_slack.rpt: $(COLD_14)/final.def flow/domain_slack.tcl
	$(call cold_env,$(COLD_14)) FLOW_INPUT=$(COLD_14)/final.odb FLOW_SPEF=$(COLD_14)/final $(PNR_RUN) flow/domain_slack.tcl \
	  > $(COLD_14)/domain_slack.log 2>&1 || { tail -20 $(COLD_14)/domain_slack.log; exit 1; }

# POWER RECOVERY TRIAL
# Not part of release 1.4's chain: base 1.4's final database sized down
# where setup slack allows (flow/recover.tcl), its final stage and the
# unchanged cold ECO on it, each in a folder of its own. The figures in
# doc/plan.rst, Power, are those of base 1.3, on a checkout of commit
# 5963ce1 with recover-13-trial. Base 1.4's final files are named by absolute
# path, which no stage's rule matches, so make takes them as they stand.
REC_14 := build/$(DESIGN)_14_rec
COLD_REC_14 := build/$(DESIGN)_cold_14_rec
REC_14_FROM = $(abspath $(BASE_14))/final
ENV_REC_14 = FLOW_BUILD=$(REC_14) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_HOLD_HOOK=$(PNR_HOLD_HOOK) FLOW_STEPPING=1.3

.PHONY: recover-14-trial
recover-14-trial: $(COLD_REC_14)/reports/final_slack_capture.rpt

$(REC_14)/recover.stamp: $(REC_14_FROM).odb FORCE
	@mkdir -p $(REC_14)
	$(call stamp,$(REC_14_FROM).odb flow/recover.tcl $(FINAL_SCRIPTS) $(MODE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(ENV_REC_14))

$(REC_14)/final.def: $(REC_14)/recover.stamp
	$(ENV_REC_14) FLOW_INPUT=$(REC_14_FROM).odb FLOW_SPEF=$(REC_14_FROM) $(PNR_RUN) flow/recover.tcl > $(REC_14)/recover.log 2>&1 \
	  || { tail -20 $(REC_14)/recover.log; exit 1; }
	@grep -h '^recover:' $(REC_14)/recover.log
	$(ENV_REC_14) FLOW_INPUT=$(REC_14)/recover.odb $(PNR_RUN) flow/final.tcl > $(REC_14)/final.log 2>&1 || { tail -20 $(REC_14)/final.log; exit 1; }
	python3 $(WIRE_ORDER) $@
	$(call extract_in,$(REC_14),final)
	$(call report_in,$(REC_14),,$(ENV_REC_14))
	$(ENV_REC_14) FLOW_INPUT=$(REC_14)/final.odb FLOW_SPEF=$(REC_14)/final FLOW_STAGE=final $(PNR_RUN) flow/report_modes.tcl \
	  > $(REC_14)/final_modes.log 2>&1 || { tail -20 $(REC_14)/final_modes.log; exit 1; }

$(eval $(call cold_eco,$(REC_14),$(COLD_REC_14),ECO_HOLD_TREE=1,eco2,$(WIRE_ORDER)))

$(COLD_REC_14)/modes.stamp: $(COLD_REC_14)/final.def FORCE
	$(call stamp,$(COLD_REC_14)/final.def $(MODE_SCRIPTS) $(SDC_COLD),$(PNR_RUN))

$(COLD_REC_14)/reports/final_slack_capture.rpt: $(COLD_REC_14)/modes.stamp
	$(call cold_env,$(COLD_REC_14)) FLOW_INPUT=$(COLD_REC_14)/final.odb FLOW_SPEF=$(COLD_REC_14)/final FLOW_STAGE=final \
	  $(PNR_RUN) flow/report_modes.tcl > $(COLD_REC_14)/final_modes.log 2>&1 || { tail -20 $(COLD_REC_14)/final_modes.log; exit 1; }
