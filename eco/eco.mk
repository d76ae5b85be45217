# COLD-GRADE ECO
# A scripted stage on a base revision's final routed database (doc/plan.rst,
# Cold-grade ECO). It writes the cold revision with the same stage names, so
# that the reports and checks read it as they read the base. Release 1.0's
# cold revision is built on base 1.0 (build/ppc_rx), and release 1.1's on
# base 1.1, the metal-only ECO below. Release 1.1's holds the clock tree's
# wires through the reroute as well, since release 1.0's moved them and its
# gate-group skew rose by 7 ps (doc/plan.rst, Cold-grade ECO). With the
# tree's tracks held, a buffer at the mouth of the channel between pair 5
# and the notch came out at 0.89 ns after two rounds, so release 1.1's takes
# a third round on the second's routed wires.
COLD := build/$(DESIGN)_cold
BASE_11 := build/$(DESIGN)_11
COLD_11 := build/$(DESIGN)_cold_11
SDC_COLD := $(wildcard constraints/$(DESIGN)_cold.*.sdc)
ECO_SCRIPTS := eco/cold.tcl eco/settings.tcl flow/setup.tcl flow/settings.tcl flow/report.tcl \
  flow/clock_report.tcl $(EXTRACT_SCRIPTS)

define extract_in
	FLOW_DEF=$(1)/$(2).def FLOW_SPEF=$(1)/$(2) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl \
	  > $(1)/$(2)_extract.log 2>&1 || { tail -20 $(1)/$(2)_extract.log; exit 1; }
	@grep -h '^scale_spef:' $(1)/$(2)_extract.log
endef

define report_in
	$(3) FLOW_INPUT=$(1)/final.odb FLOW_SPEF=$(1)/final FLOW_STAGE=final $(PNR_RUN) flow/report.tcl \
	  > $(1)/final_report.log 2>&1 || { tail -20 $(1)/final_report.log; exit 1; }
	$(3) FLOW_INPUT=$(1)/final.odb FLOW_SPEF=$(1)/final FLOW_STAGE=final $(PNR_RUN) flow/clock_report.tcl \
	  > $(1)/final_clock.log 2>&1 || { tail -20 $(1)/final_clock.log; exit 1; }
	@cat $(1)/reports/final_slack.rpt
endef

define gds_in
$(1)/gds.stamp: $(1)/final.def FORCE
	$$(call stamp,$(1)/final.def flow/merge_gds.py,)

$(1)/final.gds: $(1)/gds.stamp
	klayout -zz -r flow/merge_gds.py -rd design_def=$(1)/final.def -rd gds=$$@ -rd top=$(DESIGN) \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@tail -1 $(1)/gds.log
endef

# Where the tree is held, each round's DEF must carry every tree net's entry
# as the base has it.
define tree_same
$(if $(findstring ECO_HOLD_TREE=1,$(4)),python3 scripts/clock_wires.py $(1)/final.def $(2)/$(3).def --same \
	  > $(2)/reports/$(3)_tree_wires.rpt || { tail -1 $(2)/reports/$(3)_tree_wires.rpt; exit 1; })
endef

# Arguments: base folder, cold folder, settings for the ECO script, an
# extra round between the first and the last where one is needed, and a
# script that each round's DEF passes through before it is read (release
# 1.2's wire order), if any.
define cold_eco
$(2)/eco.stamp: $(1)/final.def FORCE
	$$(call stamp,$(1)/final.def $(1)/final.odb $$(ECO_SCRIPTS) $(5) $$(HOOKS) $$(SDC_ALL) $$(SDC_COLD),$$(PNR_RUN) $$(call cold_env,$(2)) $(3) $(4))

$(2)/final.def: $(2)/eco.stamp
	$$(call cold_env,$(2)) $(3) FLOW_INPUT=$(1)/final.odb FLOW_SPEF=$(1)/final ECO_STAGE=eco1 $$(PNR_RUN) eco/cold.tcl \
	  > $(2)/eco1.log 2>&1 || { tail -20 $(2)/eco1.log; exit 1; }
	@grep -h '^eco:' $(2)/eco1.log
	$(if $(5),python3 $(5) $(2)/eco1.def)
	$$(call tree_same,$(1),$(2),eco1,$(3))
	$$(call extract_in,$(2),eco1)
	$(if $(4),$$(call cold_env,$(2)) $(3) FLOW_INPUT=$(2)/eco1.odb FLOW_SPEF=$(2)/eco1 ECO_STAGE=$(4) $$(PNR_RUN) eco/cold.tcl \
	  > $(2)/$(4).log 2>&1 || { tail -20 $(2)/$(4).log; exit 1; })
	$(if $(4),@grep -h '^eco:' $(2)/$(4).log)
	$(if $(4),$(if $(5),python3 $(5) $(2)/$(4).def))
	$(if $(4),$$(call tree_same,$(1),$(2),$(4),$(3)))
	$(if $(4),$$(call extract_in,$(2),$(4)))
	$$(call cold_env,$(2)) $(3) FLOW_INPUT=$(2)/$(or $(4),eco1).odb FLOW_SPEF=$(2)/$(or $(4),eco1) ECO_STAGE=final $$(PNR_RUN) eco/cold.tcl \
	  > $(2)/final_eco.log 2>&1 || { tail -20 $(2)/final_eco.log; exit 1; }
	@grep -h '^eco:' $(2)/final_eco.log
	$(if $(5),python3 $(5) $(2)/final.def)
	$$(call tree_same,$(1),$(2),final,$(3))
	$$(call extract_in,$(2),final)
	$$(call report_in,$(2),,$$(call cold_env,$(2)))

$$(eval $$(call gds_in,$(2)))
endef
cold_env = FLOW_BUILD=$(1) FLOW_SDC=constraints/$(DESIGN)_cold.func.sdc FLOW_HOOKS=$(PNR_HOOKS)

$(eval $(call cold_eco,$(BUILD),$(COLD),))
$(eval $(call cold_eco,$(BASE_11),$(COLD_11),ECO_HOLD_TREE=1,eco2))

.PHONY: eco eco-gds eco-11 eco-11-gds
eco: $(COLD)/final.def
eco-gds: $(COLD)/final.gds
eco-11: $(COLD_11)/final.def
eco-11-gds: $(COLD_11)/final.gds

# METAL-ONLY ECO
# Release 1.1's base (doc/plan.rst, Metal-only ECO): scan links rewired on
# base 1.0's final routed layout, with no cell changed and every other wire
# held. The layer comparison fails where a layer outside those that the
# changed nets were routed on differs from base 1.0.
SCAN_END_SCRIPTS := eco/scan_end.tcl eco/scan_end_final.tcl eco/scan_end_moves.txt eco/settings.tcl \
  flow/settings.tcl scripts/def_splice.py flow/setup.tcl flow/report.tcl flow/clock_report.tcl $(EXTRACT_SCRIPTS)
BASE_11_ENV = FLOW_BUILD=$(BASE_11) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS)
METAL_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: metal-eco metal-eco-gds metal-eco-layers metal-eco-links test-gds-xor
metal-eco: $(BASE_11)/final.def
metal-eco-gds: $(BASE_11)/final.gds

$(BASE_11)/scan_end.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def $(SCAN_END_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(BASE_11_ENV))

$(BASE_11)/final.def: $(BASE_11)/scan_end.stamp
	$(BASE_11_ENV) ECO_BASE_DEF=$(BUILD)/final.def ECO_MOVES=eco/scan_end_moves.txt $(PNR_RUN) eco/scan_end.tcl \
	  > $(BASE_11)/scan_end.log 2>&1 || { tail -20 $(BASE_11)/scan_end.log; exit 1; }
	@grep -h '^scan_end:' $(BASE_11)/scan_end.log
	python3 scripts/def_splice.py $(BUILD)/final.def $(BASE_11)/scan_end_scratch.def $(BASE_11)/scan_end_nets.txt $@
	$(BASE_11_ENV) $(PNR_RUN) eco/scan_end_final.tcl > $(BASE_11)/final.log 2>&1 || { tail -20 $(BASE_11)/final.log; exit 1; }
	$(call extract_in,$(BASE_11),final)
	$(call report_in,$(BASE_11),,$(BASE_11_ENV))

$(eval $(call gds_in,$(BASE_11)))

metal-eco-layers: $(BUILD)/final.gds $(BASE_11)/final.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/final.gds $(BASE_11)/final.gds --may-change $(METAL_LAYERS) \
	  --report $(BASE_11)/reports/gds_xor.rpt

# Slack at every scan input on a changed net, and at every scan output, in
# each mode.
metal-eco-links: $(BASE_11)/final.def
	for mode in $(MODES); do \
	  FLOW_BUILD=$(BASE_11) FLOW_SDC=constraints/$(DESIGN).$$mode.sdc FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(BASE_11)/final.odb \
	    FLOW_SPEF=$(BASE_11)/final $(PNR_RUN) eco/scan_links.tcl > $(BASE_11)/scan_links_$$mode.log 2>&1 \
	    || { tail -5 $(BASE_11)/scan_links_$$mode.log; exit 1; }; \
	  grep -h '^scan links:' $(BASE_11)/scan_links_$$mode.log; \
	done

test-gds-xor:
	$(PYTHON_EXE) tests/gds_xor_faults.py --work build/gds_xor_faults

# SPARE-CELL TRIAL
# A metal-only ECO on base 1.2 that is not released. One buffer on a net with
# wide slack is taken out in place, with its input tied and its output open,
# and two spare inverters of a cluster within reach take its place in series.
# The changed nets alone are routed with every other wire held, as in the
# metal-only ECO above, and the new net between the inverters is spliced in
# beside them. flow/base12.mk is read after this file, so base 1.2's folder
# is named here again.
TRIAL_BASE := build/$(DESIGN)_12
TRIAL := build/$(DESIGN)_trial
TRIAL_ENV = FLOW_BUILD=$(TRIAL) FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS)
TRIAL_SCRIPTS := eco/spare_trial.tcl eco/scan_end_final.tcl flow/settings.tcl flow/settings_12.tcl \
  scripts/def_splice_nets.py flow/setup.tcl flow/report.tcl flow/clock_report.tcl $(EXTRACT_SCRIPTS)

.PHONY: spare-trial spare-trial-gds spare-trial-layers spare-trial-equiv
spare-trial: $(TRIAL)/final.def
spare-trial-gds: $(TRIAL)/final.gds

$(TRIAL)/eco.stamp: $(TRIAL_BASE)/final.def FORCE
	$(call stamp,$(TRIAL_BASE)/final.def $(TRIAL_BASE)/final_slow.spef $(TRIAL_BASE)/final_fast.spef $(TRIAL_SCRIPTS) \
	  $(HOOKS) $(SDC_FUNC),$(PNR_RUN) $(TRIAL_ENV))

$(TRIAL)/final.def: $(TRIAL)/eco.stamp
	$(TRIAL_ENV) ECO_BASE_DEF=$(TRIAL_BASE)/final.def ECO_BASE_SPEF=$(TRIAL_BASE)/final $(PNR_RUN) eco/spare_trial.tcl \
	  > $(TRIAL)/spare_trial.log 2>&1 || { tail -20 $(TRIAL)/spare_trial.log; exit 1; }
	@grep -h '^spare_trial:' $(TRIAL)/spare_trial.log
	python3 scripts/def_splice_nets.py $(TRIAL_BASE)/final.def $(TRIAL)/spare_trial_scratch.def $(TRIAL)/spare_trial_nets.txt $@
	$(TRIAL_ENV) $(PNR_RUN) eco/scan_end_final.tcl > $(TRIAL)/final.log 2>&1 || { tail -20 $(TRIAL)/final.log; exit 1; }
	$(call extract_in,$(TRIAL),final)
	$(call report_in,$(TRIAL),,$(TRIAL_ENV))

$(eval $(call gds_in,$(TRIAL)))

spare-trial-layers: $(TRIAL_BASE)/final.gds $(TRIAL)/final.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(TRIAL_BASE)/final.gds $(TRIAL)/final.gds --may-change $(METAL_LAYERS) \
	  --report $(TRIAL)/reports/gds_xor.rpt

spare-trial-equiv: $(TRIAL)/final.def
	$(MAKE) equiv NETLIST=$(TRIAL)/final.v CHECKS=$(TRIAL)/checks
