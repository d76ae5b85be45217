# KIT MODELS
CHECKS ?= $(BUILD)/checks
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four states, no delays and no timing checks.
SIM_RUN = $(SIM) sim --top $(1) -nospecify --timescale 1ns/1ps

# LAST LAYOUT NETLIST
# A stage that leaves a database and no netlist gets one in $(CHECKS).
LAYOUT_STAGES := place cts route final
LAYOUT_STAGE ?= $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb $(BUILD)/$(stage).v),$(stage))))
LAYOUT_NETLIST ?= $(if $(wildcard $(BUILD)/$(LAYOUT_STAGE).v),$(BUILD)/$(LAYOUT_STAGE).v,$(CHECKS)/$(LAYOUT_STAGE).v)

# SCAN SHIFT
# The chain view is written from the netlist next to the run, unless
# SCAN_VIEW names one, and the bench takes the chain order from the view.
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_DIR = $(CHECKS)/scan/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_VIEW ?=
SCAN_THREADS ?= 4

.PHONY: scan test-scan-view
scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.f $(SCAN_DIR)/scan_registers.svh $(if $(SCAN_VIEW),,$(SCAN_DIR)/scan_chains.txt)
	$(if $(SCAN_VIEW),,python3 scripts/scan_view.py $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.txt --models $(CELL_MODELS))
	python3 scripts/scan_shift $(or $(SCAN_VIEW),$(SCAN_DIR)/scan_chains.txt) $(SCAN_DIR)
	$(call SIM_RUN,scan_shift_tb) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -f $(SCAN_DIR)/chains.f +incdir+$(SCAN_DIR) \
	  tb/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) > $(SCAN_DIR)/sim.log 2>&1; sim=$$?; \
	  grep -h '^chain\|BENCH\|ERROR\|[Ee]rror' $(SCAN_DIR)/sim.log | head -40; \
	  echo "scan: $(SCAN_NETLIST) simulation exit $$sim"; exit $$sim

# Faults made at run time from a netlist and its true view, each run through
# the view script or the bench.
SCAN_FAULT_NETLIST ?= build/$(DESIGN)/final.v
SCAN_FAULT_WORK ?= build/scan_view_faults
test-scan-view:
	python3 tests/scan_view_faults.py $(SCAN_FAULT_NETLIST) --work $(SCAN_FAULT_WORK) --models $(CELL_MODELS)

# FOUR-STATE RESET
XCHECK_RTL ?= $(RTL)
XCHECK_NETLIST ?= $(BUILD)/synth.v
XCHECK_DIR = $(CHECKS)/xcheck

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	$(call SIM_RUN,xcheck_tb) tb/xcheck_tb.sv $(XCHECK_RTL) $(CELL_MODELS) > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -h 'xcheck:\|BENCH\|ERROR\|[Ee]rror:' $(XCHECK_DIR)/rtl.log | head -12; \
	  echo "xcheck: RTL exit $$status"; exit $$status

# The netlist is not a prerequisite, so that this check never starts synthesis.
xcheck-netlist:
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	$(call SIM_RUN,xcheck_tb) tb/xcheck_tb.sv $(XCHECK_NETLIST) $(CELL_MODELS) > $(XCHECK_DIR)/netlist.log 2>&1; status=$$?; \
	  grep -h 'xcheck:\|BENCH\|ERROR\|[Ee]rror:' $(XCHECK_DIR)/netlist.log | head -12; \
	  echo "xcheck: $(XCHECK_NETLIST) exit $$status"; exit $$status

# FOUR-STATE RESET WITH TRAFFIC
# Same RTL and netlist variables as above. A log without BENCH PASS fails
# whatever the simulator's exit status.
XTRAFFIC_DIR = $(CHECKS)/xcheck_traffic
XTRAFFIC_SEED ?= 1
XTRAFFIC_THREADS ?= 4
XTRAFFIC_RUN = $(call SIM_RUN,xcheck_traffic_tb) --threads $(XTRAFFIC_THREADS) --build-threads $(XTRAFFIC_THREADS) \
  +seed=$(XTRAFFIC_SEED) tb/xcheck_traffic_tb.sv $(1) $(CELL_MODELS) > $(2) 2>&1; status=$$?; \
  grep -q '^BENCH PASS' $(2) || status=1; \
  grep -h 'ERROR\|[Ee]rror:' $(2) | grep -v BENCH | cut -c1-400 | head -12; grep -h '^xcheck:\|BENCH' $(2)

.PHONY: xcheck-traffic xcheck-traffic-rtl xcheck-traffic-netlist
xcheck-traffic: xcheck-traffic-rtl xcheck-traffic-netlist

xcheck-traffic-rtl:
	@mkdir -p $(XTRAFFIC_DIR)
	start=$$(date +%s); $(call XTRAFFIC_RUN,$(XCHECK_RTL),$(XTRAFFIC_DIR)/rtl.log); \
	  echo "xcheck-traffic: RTL seed $(XTRAFFIC_SEED) exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

xcheck-traffic-netlist:
	@mkdir -p $(XTRAFFIC_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-traffic: no netlist $(XCHECK_NETLIST)"; exit 1; }
	start=$$(date +%s); $(call XTRAFFIC_RUN,$(XCHECK_NETLIST),$(XTRAFFIC_DIR)/netlist.log); \
	  echo "xcheck-traffic: $(XCHECK_NETLIST) seed $(XTRAFFIC_SEED) exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

# BENCH AT 12 LANES
# The sign-off command runs the bench on the default build, 6 lanes, in which
# the RTL's 12-lane arms are not built. This runs the sign-off bench's plusarg
# lines (design.json, or the file BENCH12_RUNS) on the 12-lane build:
# tb/lanes12.sv sets LANES of the bench's ppc_rx instance, and the reference
# model writes its cases at 12 lanes into the run folder, from which the bench
# reads tests/cases.
BENCH12_DIR = $(CHECKS)/bench_lanes12
BENCH12_RTL ?= $(RTL)
BENCH12_RUNS ?=
BENCH12_JOBS ?= 4

.PHONY: bench-lanes12
bench-lanes12:
	@rm -rf $(BENCH12_DIR)
	@mkdir -p $(BENCH12_DIR)
	$(if $(BENCH12_RUNS),cp $(BENCH12_RUNS) $(BENCH12_DIR)/plusargs.txt,python3 -c \
	  'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH12_DIR)/plusargs.txt)
	python3 model/gen_cases.py --lanes 12 --out $(BENCH12_DIR)/tests/cases > $(BENCH12_DIR)/cases.log
	SIM=$(SIM) sh tools/bench_lanes12.sh $(BENCH12_DIR) $(BENCH12_JOBS) $(BENCH12_DIR)/plusargs.txt $(BENCH12_RTL)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	python3 scripts/ci.py --build $(BUILD) --checks $(CHECKS)
