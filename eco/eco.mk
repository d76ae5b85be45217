# COLD-GRADE ECO
# A scripted stage on the base's final routed database (doc/plan.rst,
# Cold-grade ECO). It writes the cold revision under build/ppc_rx_cold with
# the same stage names, so that the reports and checks read it as they read
# the base.
COLD := build/$(DESIGN)_cold
SDC_COLD := $(wildcard constraints/$(DESIGN)_cold.*.sdc)
ECO_SCRIPTS := eco/cold.tcl eco/settings.tcl flow/setup.tcl flow/settings.tcl flow/report.tcl \
  flow/clock_report.tcl $(EXTRACT_SCRIPTS)
COLD_ENV = FLOW_BUILD=$(COLD) FLOW_SDC=constraints/$(DESIGN)_cold.func.sdc FLOW_HOOKS=$(PNR_HOOKS)

.PHONY: eco eco-gds
eco: $(COLD)/final.def
eco-gds: $(COLD)/final.gds

define extract_in
	FLOW_DEF=$(1)/$(2).def FLOW_SPEF=$(1)/$(2) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl \
	  > $(1)/$(2)_extract.log 2>&1 || { tail -20 $(1)/$(2)_extract.log; exit 1; }
	@grep -h '^scale_spef:' $(1)/$(2)_extract.log
endef

$(COLD)/eco.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def $(ECO_SCRIPTS) $(HOOKS) $(SDC_ALL) $(SDC_COLD),$(PNR_RUN) $(COLD_ENV))

$(COLD)/final.def: $(COLD)/eco.stamp
	$(COLD_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final ECO_STAGE=eco1 $(PNR_RUN) eco/cold.tcl \
	  > $(COLD)/eco1.log 2>&1 || { tail -20 $(COLD)/eco1.log; exit 1; }
	@grep -h '^eco:' $(COLD)/eco1.log
	$(call extract_in,$(COLD),eco1)
	$(COLD_ENV) FLOW_INPUT=$(COLD)/eco1.odb FLOW_SPEF=$(COLD)/eco1 ECO_STAGE=final $(PNR_RUN) eco/cold.tcl \
	  > $(COLD)/eco2.log 2>&1 || { tail -20 $(COLD)/eco2.log; exit 1; }
	@grep -h '^eco:' $(COLD)/eco2.log
	$(call extract_in,$(COLD),final)
	$(COLD_ENV) FLOW_INPUT=$(COLD)/final.odb FLOW_SPEF=$(COLD)/final FLOW_STAGE=final $(PNR_RUN) flow/report.tcl \
	  > $(COLD)/final_report.log 2>&1 || { tail -20 $(COLD)/final_report.log; exit 1; }
	$(COLD_ENV) FLOW_INPUT=$(COLD)/final.odb FLOW_SPEF=$(COLD)/final FLOW_STAGE=final $(PNR_RUN) flow/clock_report.tcl \
	  > $(COLD)/final_clock.log 2>&1 || { tail -20 $(COLD)/final_clock.log; exit 1; }
	@cat $(COLD)/reports/final_slack.rpt

$(COLD)/gds.stamp: $(COLD)/final.def FORCE
	$(call stamp,$(COLD)/final.def flow/merge_gds.py,)

$(COLD)/final.gds: $(COLD)/gds.stamp
	klayout -zz -r flow/merge_gds.py -rd design_def=$(COLD)/final.def -rd gds=$@ -rd top=$(DESIGN) \
	  > $(COLD)/gds.log 2>&1 || { tail -20 $(COLD)/gds.log; exit 1; }
	@tail -1 $(COLD)/gds.log
