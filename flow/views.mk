# HAND-OFF VIEWS
# Each revision's views are written from build/REVISION into
# build/views/REVISION, then read back by scripts/check_views.py.
# Release 1.4's revisions by default; release 1.2's are $(DESIGN)_12 and
# $(DESIGN)_cold_12, release 1.1's $(DESIGN)_11 and
# $(DESIGN)_cold_11, release 1.0's $(DESIGN) and $(DESIGN)_cold.
REVISION ?= $(DESIGN)_14 $(DESIGN)_cold_14
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_THREADS ?= 4
TIMING_MODEL_SDC := constraints/timing_model.sdc
VIEW_SCRIPTS := flow/views.tcl flow/view_corners.tcl flow/settings.tcl

# The layout is taken as it stands. Its files are named by absolute path,
# which no stage's rule matches, so that make never reruns a stage or the ECO
# for them and stops where one is missing.
layout_file = $(abspath build/$(1)/$(2))

# Each step's wall time is added to build/views/REVISION/times.log.
VIEW_TIME = /usr/bin/time -a -o $(patsubst %/work,%,$(@D))/times.log -f '%e s $(@F)'
$(VIEWS)/%: PNR_THREADS = $(VIEW_THREADS)

view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _pg.v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=.%.sdc) _scan_chains.txt)

define revision_views
$(VIEWS)/$(1)/$(1).gds: $(call layout_file,$(1),final.gds)
	@mkdir -p $$(@D)
	$$(VIEW_TIME) cp $$< $$@

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_pg.v &: $(call layout_file,$(1),final.odb) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)/work
	FLOW_VIEW=netlist $(call view_env,$(1)) $$(VIEW_TIME) $$(PNR_RUN) flow/views.tcl > $$(@D)/work/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/work/netlist.log; exit 1; }

$(VIEWS)/$(1)/work/abstract.lef: $(call layout_file,$(1),final.odb) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	FLOW_VIEW=lef $(call view_env,$(1)) $$(VIEW_TIME) $$(PNR_RUN) flow/views.tcl > $$(@D)/lef.log 2>&1 \
	  || { tail -20 $$(@D)/lef.log; exit 1; }

$(VIEWS)/$(1)/$(1).lef: $(VIEWS)/$(1)/work/abstract.lef $(call layout_file,$(1),final.def) scripts/views_lef.py
	$$(VIEW_TIME) python3 scripts/views_lef.py $$< $(call layout_file,$(1),final.def) $$@

$(VIEWS)/$(1)/$(1)_slow.spef $(VIEWS)/$(1)/$(1)_typ.spef $(VIEWS)/$(1)/$(1)_fast.spef &: \
  $(call layout_file,$(1),final_slow.spef) $(call layout_file,$(1),final_fast.spef) flow/scale_spef.py $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)/work
	FLOW_VIEW=spef $(call view_env,$(1)) $$(VIEW_TIME) $$(PNR_RUN) flow/views.tcl > $$(@D)/work/spef.log 2>&1 \
	  || { tail -20 $$(@D)/work/spef.log; exit 1; }
	@grep -h '^scale_spef:' $$(@D)/work/spef.log

$(VIEWS)/$(1)/$(1)_%.lib: $(call layout_file,$(1),final.odb) $(VIEWS)/$(1)/$(1)_%.spef $(TIMING_MODEL_SDC) $(VIEW_SCRIPTS)
	FLOW_VIEW=liberty FLOW_CORNER=$$* FLOW_SDC=$(TIMING_MODEL_SDC) $(call view_env,$(1)) $$(VIEW_TIME) $$(PNR_RUN) flow/views.tcl \
	  > $$(@D)/work/liberty_$$*.log 2>&1 || { tail -20 $$(@D)/work/liberty_$$*.log; exit 1; }

$(VIEWS)/$(1)/$(1).%.sdc: $(call layout_file,$(1),final.odb) $(call layout_file,$(1),final_slow.spef) $(call layout_file,$(1),final_fast.spef) \
  $(wildcard constraints/$(DESIGN)*.sdc) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)/work
	FLOW_VIEW=sdc FLOW_MODE=$$* FLOW_SDC=constraints/$(call revision_sdc,$(1)).$$*.sdc $(call view_env,$(1)) $$(VIEW_TIME) $$(PNR_RUN) flow/views.tcl \
	  > $$(@D)/work/sdc_$$*.log 2>&1 || { tail -20 $$(@D)/work/sdc_$$*.log; exit 1; }

$(VIEWS)/$(1)/$(1)_scan_chains.txt: $(call layout_file,$(1),final.v) scripts/scan_view.py scripts/netlist.py
	@mkdir -p $$(@D)
	$$(VIEW_TIME) python3 scripts/scan_view.py $$< $$@ --models $$(CELL_MODELS)
endef

# A revision takes the constraints of its grade.
revision_sdc = $(if $(findstring _cold,$(1)),$(DESIGN)_cold,$(DESIGN))

view_env = FLOW_VIEWS=$(VIEWS)/$(1) FLOW_REVISION=$(1) FLOW_BUILD=build/$(1) FLOW_INPUT=$(call layout_file,$(1),final.odb) \
  FLOW_SPEF=build/$(1)/final
$(foreach revision,$(REVISION),$(eval $(call revision_views,$(revision))))

.PHONY: views check-views
views: $(foreach revision,$(REVISION),$(call view_files,$(revision)))
	python3 scripts/check_views.py --views $(VIEWS) $(REVISION)

check-views:
	python3 scripts/check_views.py --views $(VIEWS) $(REVISION)
