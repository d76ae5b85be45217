DESIGN := ppc_rx
comma := ,
BUILD ?= build/$(DESIGN)
FILES ?= rtl/files.f
FLOW_CELL_AREA ?=

include tools/tools.mk

SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_ALL := $(wildcard constraints/$(DESIGN).*.sdc)
RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FILES))

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth.v FLOW_SDC=$(SDC_FUNC) FLOW_HOOKS=$(PNR_HOOKS) \
  $(if $(FLOW_CELL_AREA),FLOW_CELL_AREA=$(FLOW_CELL_AREA))
HOOKS = $(wildcard $(PNR_HOOKS)/*.tcl)
FLOOR_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan_swap.tcl flow/pdn.tcl flow/place.tcl \
  flow/scan_stitch.tcl
CTS_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/cts.tcl flow/clock_report.tcl
ROUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/route.tcl
EXTRACT_SCRIPTS := flow/settings.tcl flow/extract.tcl flow/scale_spef.py
REPAIR_SCRIPTS := flow/setup.tcl flow/repair.tcl flow/clock_skew.tcl flow/report.tcl $(EXTRACT_SCRIPTS)
FINAL_SCRIPTS := flow/setup.tcl flow/final.tcl flow/report.tcl flow/clock_report.tcl $(EXTRACT_SCRIPTS)

.PHONY: synth floorplan place cts route repair final gds picture FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pins.def
place: $(BUILD)/place.def
cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
repair: $(BUILD)/repair.def
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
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
	$(call stamp,$(BUILD)/synth.v $(FLOOR_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/place.stamp: $(BUILD)/pins.def FORCE
	$(call stamp,$(BUILD)/pins.def $(PLACE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.def $(CTS_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/route.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.def $(ROUTE_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/repair.stamp: $(BUILD)/route.def FORCE
	$(call stamp,$(BUILD)/route.def $(REPAIR_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/final.stamp: $(BUILD)/repair.def FORCE
	$(call stamp,$(BUILD)/repair.def $(FINAL_SCRIPTS) $(HOOKS) $(SDC_ALL),$(PNR_RUN) $(FLOW_ENV))

$(BUILD)/gds.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def flow/merge_gds.py,)


# EXTRACTION
# OpenROAD extracts a stage's routed DEF with the kit's rules into
# BUILD/STAGE_CORNER.spef (tools/README.rst says why this step runs there).
define extract
	FLOW_DEF=$(BUILD)/$(1).def FLOW_SPEF=$(BUILD)/$(1) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl \
	  > $(BUILD)/$(1)_extract.log 2>&1 || { tail -20 $(BUILD)/$(1)_extract.log; exit 1; }
	@grep -h '^scale_spef:' $(BUILD)/$(1)_extract.log
endef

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

# CLOCK TREE
# The clock report fails the stage where a gate group's skew is over the limit.
$(BUILD)/cts.def: $(BUILD)/cts.stamp
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/place.odb $(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/cts.odb FLOW_STAGE=cts $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/cts_clock.log 2>&1 \
	  || { tail -20 $(BUILD)/cts_clock.log; exit 1; }
	@cat $(BUILD)/reports/cts_slack.rpt $(BUILD)/reports/cts_hold_cells.rpt

# ROUTING
$(BUILD)/route.def: $(BUILD)/route.stamp
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/cts.odb $(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@cat $(BUILD)/reports/groute_slack.rpt

# REPAIR ON THE ROUTED WIRES
# Slew, capacitance and hold misses that the extracted wires show are
# repaired as an ECO on the routed database.
$(BUILD)/repair.def: $(BUILD)/repair.stamp
	$(call extract,route)
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/route.odb FLOW_SPEF=$(BUILD)/route $(PNR_RUN) flow/repair.tcl > $(BUILD)/repair.log 2>&1 || { tail -20 $(BUILD)/repair.log; exit 1; }
	@grep -h '^repair:' $(BUILD)/repair.log
	@cat $(BUILD)/reports/repair_in_slack.rpt

# FINAL VIEWS AND EXTRACTED TIMING
$(BUILD)/final.def: $(BUILD)/final.stamp
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/repair.odb $(PNR_RUN) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }
	$(call extract,final)
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final FLOW_STAGE=final $(PNR_RUN) flow/report.tcl \
	  > $(BUILD)/final_report.log 2>&1 || { tail -20 $(BUILD)/final_report.log; exit 1; }
	$(FLOW_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final FLOW_STAGE=final $(PNR_RUN) flow/clock_report.tcl \
	  > $(BUILD)/final_clock.log 2>&1 || { tail -20 $(BUILD)/final_clock.log; exit 1; }
	@cat $(BUILD)/reports/final_slack.rpt

# PATH GROUPS
# The worst path of each path group on the extracted final layout, one run
# for each mode with four threads, so that make -j3 runs the three side by
# side. The layout is read as it stands: the thread count must not reach the
# stages' stamps, which would rebuild them.
MODES := func shift capture
PATH_GROUPS := $(MODES:%=path-groups-%)
.PHONY: path-groups $(PATH_GROUPS)
path-groups: $(PATH_GROUPS)
$(PATH_GROUPS): PNR_THREADS = 4
$(PATH_GROUPS): path-groups-%: $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
	FLOW_BUILD=$(BUILD) FLOW_SDC=constraints/$(DESIGN).$*.sdc FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(BUILD)/final.odb \
	  FLOW_SPEF=$(BUILD)/final $(PNR_RUN) flow/path_groups.tcl > $(BUILD)/path_groups_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/path_groups_$*.log; exit 1; }
	@grep -h '^group' $(BUILD)/reports/path_groups_$*.rpt

# FLOW AGAINST SIGN-OFF
# The flow's worst setup and hold of each mode and corner on one revision's
# final layout (TIMER_REV, a folder under build), beside those of that
# revision's last sign-off run.
TIMER_REV ?= $(DESIGN)
timer_sdc = $(if $(findstring _cold,$(1)),$(DESIGN)_cold,$(DESIGN))
.PHONY: timer-compare
timer-compare: PNR_THREADS = 4
timer-compare:
	for mode in $(MODES); do \
	  FLOW_BUILD=build/$(TIMER_REV) FLOW_SDC=constraints/$(call timer_sdc,$(TIMER_REV)).$$mode.sdc FLOW_HOOKS=$(PNR_HOOKS) \
	    FLOW_INPUT=build/$(TIMER_REV)/final.odb FLOW_SPEF=build/$(TIMER_REV)/final $(PNR_RUN) flow/timer_modes.tcl \
	    > build/$(TIMER_REV)/timer_modes_$$mode.log 2>&1 || { tail -5 build/$(TIMER_REV)/timer_modes_$$mode.log; exit 1; }; \
	done
	python3 scripts/timer_compare.py build/$(TIMER_REV)/reports build/signoff/$(TIMER_REV)/report.json \
	  > build/$(TIMER_REV)/reports/timer_compare.rpt || { cat build/$(TIMER_REV)/reports/timer_compare.rpt; exit 1; }
	@cat build/$(TIMER_REV)/reports/timer_compare.rpt

# GDS
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -zz -r flow/merge_gds.py -rd design_def=$(BUILD)/final.def -rd gds=$@ -rd top=$(DESIGN) \
	  > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

include tools/equiv.mk tools/verify.mk
include eco/eco.mk

# SIGN-OFF
# Release 1.4: base 1.4, laid out again with the clock tree built from the
# floorplan, and cold 1.4, the cold-grade ECO on base 1.4, each to GDS, the
# whole sign-off run, then the project's own checks of what the command does
# not measure. Base 1.0's final DEF is built too, since base 1.4's frozen
# check starts from it. Every check of both revisions runs even when an
# earlier one fails; each failure is written to SIGNOFF_FAILED, and the run
# fails at the end if any is there.
SIGNOFF_FAILED := build/signoff_failed.txt
try = $(2) || echo "$(1)" >> $(SIGNOFF_FAILED)
SPARE_CHECK_14 = --stepping 1.3 --spares $(SPARE_LIST_14)

.PHONY: signoff signoff-14 signoff-base-14 signoff-cold-14 signoff-12 signoff-base-12 signoff-cold-12 \
  signoff-base-11 signoff-cold-11 signoff-base signoff-cold
signoff: signoff-14

signoff-14:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	$(call try,base 1.4,$(MAKE) signoff-base-14)
	$(call try,cold 1.4,$(MAKE) signoff-cold-14)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: release 1.4, every check passed"

signoff-base-14: gds-14 picture $(BUILD)/final.def
	$(call try,base 1.4 sign-off run,signoff run signoff/$(DESIGN)_14.toml -j 10 $(SIGNOFF_FLAGS))
	$(call try,base 1.4 split nets,python3 scripts/net_connectivity.py $(BASE_14)/final.def $(SPLIT_NETS))
	$(call try,base 1.4 layout gate,python3 scripts/layout_gate.py --build $(BASE_14) --routed trim --modes shift$(comma)capture --prefix base14/)
	$(call try,base 1.4 hold share,python3 scripts/check_hold_share.py $(BASE_14)/final.def)
	$(call try,base 1.4 floorplan,python3 scripts/check_floorplan.py $(BASE_14)/final.def $(SPARE_CHECK_14) --spef $(BASE_14)/final_slow.spef)
	$(call try,base 1.4 TopMetal2,$(PYTHON_EXE) scripts/check_topmetal2.py $(BASE_14)/final.gds)
	$(call try,base 1.4 equivalence,$(MAKE) equiv NETLIST=$(BASE_14)/final.v CHECKS=$(BASE_14)/checks)
	$(call try,base 1.4 scan shift,$(MAKE) scan SCAN_NETLIST=$(BASE_14)/final.v CHECKS=$(BASE_14)/checks)
	$(call try,base 1.4 four-state,$(MAKE) xcheck XCHECK_NETLIST=$(BASE_14)/final.v CHECKS=$(BASE_14)/checks)
	$(call try,base 1.4 four-state with traffic,$(MAKE) xcheck-traffic XCHECK_NETLIST=$(BASE_14)/final.v CHECKS=$(BASE_14)/checks)

signoff-cold-14: eco-14-gds eco-14-modes
	$(call try,cold 1.4 sign-off run,signoff run signoff/$(DESIGN)_cold_14.toml -j 10 $(SIGNOFF_FLAGS))
	$(call try,cold 1.4 split nets,python3 scripts/net_connectivity.py $(COLD_14)/final.def $(SPLIT_NETS))
	$(call try,cold 1.4 layout gate,python3 scripts/layout_gate.py --build $(COLD_14) --routed final --modes shift$(comma)capture --prefix cold14/)
	$(call try,cold 1.4 touched cells,$(MAKE) eco-touched ECO_BASE_DEF=$(BASE_14)/final.def ECO_DEF=$(COLD_14)/final.def)
	$(call try,cold 1.4 hold share,python3 scripts/check_hold_share.py $(COLD_14)/final.def)
	$(call try,cold 1.4 floorplan,python3 scripts/check_floorplan.py $(COLD_14)/final.def $(SPARE_CHECK_14) --spef $(COLD_14)/final_slow.spef)
	$(call try,cold 1.4 TopMetal2,$(PYTHON_EXE) scripts/check_topmetal2.py $(COLD_14)/final.gds)
	$(call try,cold 1.4 equivalence,$(MAKE) equiv NETLIST=$(COLD_14)/final.v CHECKS=$(COLD_14)/checks)
	$(call try,cold 1.4 scan shift,$(MAKE) scan SCAN_NETLIST=$(COLD_14)/final.v CHECKS=$(COLD_14)/checks)
	$(call try,cold 1.4 four-state,$(MAKE) xcheck XCHECK_NETLIST=$(COLD_14)/final.v CHECKS=$(COLD_14)/checks)
	$(call try,cold 1.4 four-state with traffic,$(MAKE) xcheck-traffic XCHECK_NETLIST=$(COLD_14)/final.v CHECKS=$(COLD_14)/checks)

# Release 1.2, on a checkout of commit 5963ce1 (EARLIER RELEASES below).
signoff-12: signoff-base-12
	$(MAKE) signoff-cold-12

signoff-base-12: gds-12 picture $(BUILD)/final.def
	signoff run signoff/$(DESIGN)_12.toml -j 10 $(SIGNOFF_FLAGS)
	python3 scripts/net_connectivity.py $(BASE_12)/final.def $(SPLIT_NETS)
	python3 scripts/layout_gate.py --build $(BASE_12) --modes shift,capture --prefix base12/
	python3 scripts/check_hold_share.py $(BASE_12)/final.def
	python3 scripts/check_floorplan.py $(BASE_12)/final.def --stepping 1.2 --spef $(BASE_12)/final_slow.spef
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BASE_12)/final.gds
	$(MAKE) equiv NETLIST=$(BASE_12)/final.v CHECKS=$(BASE_12)/checks
	$(MAKE) scan SCAN_NETLIST=$(BASE_12)/final.v CHECKS=$(BASE_12)/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(BASE_12)/final.v CHECKS=$(BASE_12)/checks

signoff-cold-12: eco-12-gds eco-12-modes
	signoff run signoff/$(DESIGN)_cold_12.toml -j 10 $(SIGNOFF_FLAGS)
	python3 scripts/net_connectivity.py $(COLD_12)/final.def $(SPLIT_NETS)
	python3 scripts/layout_gate.py --build $(COLD_12) --routed final --modes shift,capture --prefix cold12/
	$(MAKE) eco-touched ECO_BASE_DEF=$(BASE_12)/final.def ECO_DEF=$(COLD_12)/final.def
	python3 scripts/check_hold_share.py $(COLD_12)/final.def
	python3 scripts/check_floorplan.py $(COLD_12)/final.def --stepping 1.2 --spef $(COLD_12)/final_slow.spef
	$(PYTHON_EXE) scripts/check_topmetal2.py $(COLD_12)/final.gds
	$(MAKE) equiv NETLIST=$(COLD_12)/final.v CHECKS=$(COLD_12)/checks
	$(MAKE) scan SCAN_NETLIST=$(COLD_12)/final.v CHECKS=$(COLD_12)/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(COLD_12)/final.v CHECKS=$(COLD_12)/checks

# Release 1.1, on a checkout of commit 5963ce1 (EARLIER RELEASES below).
signoff-base-11: metal-eco-gds gds
	signoff run signoff/$(DESIGN)_11.toml -j 10 $(SIGNOFF_FLAGS)
	$(MAKE) metal-eco-layers metal-eco-links
	python3 scripts/layout_gate.py --build $(BASE_11) --routed scan_end --prefix base11/
	python3 scripts/check_hold_share.py $(BASE_11)/final.def
	python3 scripts/check_floorplan.py $(BASE_11)/final.def
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BASE_11)/final.gds
	$(MAKE) equiv NETLIST=$(BASE_11)/final.v CHECKS=$(BASE_11)/checks
	$(MAKE) scan SCAN_NETLIST=$(BASE_11)/final.v CHECKS=$(BASE_11)/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(BASE_11)/final.v CHECKS=$(BASE_11)/checks

signoff-cold-11: eco-11-gds
	signoff run signoff/$(DESIGN)_cold_11.toml -j 10 $(SIGNOFF_FLAGS)
	python3 scripts/layout_gate.py --build $(COLD_11) --routed final --prefix cold11/
	$(MAKE) eco-touched ECO_BASE_DEF=$(BASE_11)/final.def ECO_DEF=$(COLD_11)/final.def
	python3 scripts/check_hold_share.py $(COLD_11)/final.def
	python3 scripts/check_floorplan.py $(COLD_11)/final.def
	$(PYTHON_EXE) scripts/check_topmetal2.py $(COLD_11)/final.gds
	$(MAKE) equiv NETLIST=$(COLD_11)/final.v CHECKS=$(COLD_11)/checks
	$(MAKE) scan SCAN_NETLIST=$(COLD_11)/final.v CHECKS=$(COLD_11)/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(COLD_11)/final.v CHECKS=$(COLD_11)/checks

# EARLIER RELEASES
# Releases 1.0, 1.1 and 1.2 rebuilt: their six final DEFs must equal the
# released ones byte for byte. They, and release 1.3, were laid out from the
# RTL of commit 54e4a40, so they are rebuilt on a checkout of commit 5963ce1,
# the last before the RTL changes; from there on the netlist differs.
.PHONY: releases
releases: $(BUILD)/final.def $(COLD)/final.def $(BASE_11)/final.def $(COLD_11)/final.def \
  build/$(DESIGN)_12/final.def build/$(DESIGN)_cold_12/final.def
	sha256sum -c signoff/released_defs.sha256

# Release 1.0, on a checkout of commit 5963ce1 (EARLIER RELEASES). Its
# layout netlists read scan_out unknown after reset in the four-state check,
# the miss that release 1.1 mends
# (doc/release.rst), so a failure there is printed and does not stop these
# targets.
signoff-base: gds
	signoff run signoff/$(DESIGN).toml -j 10 $(SIGNOFF_FLAGS)
	python3 scripts/layout_gate.py --build $(BUILD)
	python3 scripts/check_hold_share.py $(BUILD)/final.def
	python3 scripts/check_floorplan.py $(BUILD)/place.def
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD)/final.gds
	$(MAKE) equiv NETLIST=$(BUILD)/final.v
	$(MAKE) scan SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/final.v || echo "xcheck: FAIL on release 1.0's base layout netlist (doc/release.rst, Release 1.0)"

signoff-cold: eco-gds
	signoff run signoff/$(DESIGN)_cold.toml -j 10 $(SIGNOFF_FLAGS)
	python3 scripts/layout_gate.py --build $(COLD) --routed final --prefix cold/
	$(MAKE) eco-touched
	python3 scripts/check_hold_share.py $(COLD)/final.def
	python3 scripts/check_floorplan.py $(COLD)/final.def
	$(PYTHON_EXE) scripts/check_topmetal2.py $(COLD)/final.gds
	$(MAKE) equiv NETLIST=$(COLD)/final.v CHECKS=$(COLD)/checks
	$(MAKE) scan SCAN_NETLIST=$(COLD)/final.v CHECKS=$(COLD)/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(COLD)/final.v CHECKS=$(COLD)/checks \
	  || echo "xcheck: FAIL on release 1.0's cold layout netlist (doc/release.rst, Release 1.0)"

# ECO TOUCHED CELLS
# The cold-grade ECO's added, resized, removed and moved cells against the
# base, with its frozen SRAMs, pins, clock tree and outline.
ECO_BASE_DEF ?= $(BUILD)/final.def
ECO_DEF ?= build/$(DESIGN)_cold/final.def
ECO_LIMIT ?= 3000
.PHONY: eco-touched test-eco-touched
eco-touched:
	python3 scripts/eco_touched.py $(ECO_BASE_DEF) $(ECO_DEF) --limit $(ECO_LIMIT) \
	  --report $(dir $(ECO_DEF))reports/eco_touched.rpt

# Faults made from the base DEF at run time, since it is too large to keep.
.PHONY: test-clock-wires
CLOCK_TRUNK ?= clock_root_out
test-clock-wires:
	python3 tests/clock_wires_faults.py $(ECO_BASE_DEF) --trunk $(CLOCK_TRUNK) --work build/clock_wires_faults

# Faults made from the base DEF at run time, since it is too large to keep.
test-eco-touched:
	python3 tests/eco_touched_faults.py $(ECO_BASE_DEF) --work build/eco_touched_faults

# NETS THAT THE EXTRACTION SPLIT AS ROUTED
# As the router lists its wiring, OpenRCX, and the sign-off command's
# extraction with it, left a pin of these nets on a node of its own (runs/r22).
# The final DEFs list such nets in connection order (flow/wire_order.py). This
# check holds their routed wiring, from the DEF's geometry, to join every pin,
# and test-wire-order extracts the first of them as routed and as ordered.
# The tie nets are numbered from the netlist: the net that base 1.2 and 1.3
# named tie_low_479_net is tie_low_490_net on base 1.4 (runs/r33).
SPLIT_NETS := tie_low_490_net
.PHONY: test-net-connectivity test-wire-order
test-net-connectivity:
	python3 tests/net_connectivity_faults.py $(FLOORPLAN_DEF) $(firstword $(SPLIT_NETS)) --work build/net_connectivity_faults

WIRE_ORDER_DEF ?= build/$(DESIGN)_12/repair.def
test-wire-order:
	python3 tests/wire_order_case.py $(WIRE_ORDER_DEF) $(firstword $(SPLIT_NETS)) --work build/wire_order_case

# Faults that only the 12-lane build holds, each run through the 12-lane
# bench (make bench-lanes12), which must fail on it.
.PHONY: test-bench-lanes12
test-bench-lanes12:
	python3 tests/bench_lanes12_faults.py --work build/bench_lanes12_faults

# Spare and tie faults made from base 1.2's DEF at run time.
FLOORPLAN_DEF ?= build/$(DESIGN)_12/final.def
SPARE_LIST ?= build/spare_list/$(DESIGN)_12.spares
.PHONY: test-floorplan
test-floorplan:
	python3 tests/floorplan_faults.py $(FLOORPLAN_DEF) --spares $(SPARE_LIST) --work build/floorplan_faults

include flow/views.mk
include flow/base12.mk
include flow/base14.mk
