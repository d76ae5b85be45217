# EQUIVALENCE OF A NETLIST TO THE RTL
NETLIST ?= $(BUILD)/synth.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
CHECKS ?= $(BUILD)/checks

# eqcheck refuses paths through a symbolic link, and build/ is one.
EQUIV_DIR = $(shell realpath -m $(CHECKS))/equiv/$(basename $(notdir $(NETLIST)))

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
space := $(subst x,,x x)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

.PHONY: equiv
equiv: $(NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py $(DESIGN) $(NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out

	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(call quoted,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "threads: $(EQUIV_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQUIV_DIR)/job.yaml

# Exit 2 means no answer, and fails like a difference.
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict\|Found difference\|diagnosis' $(EQUIV_DIR)/run.log; \
	  echo "equiv: $(NETLIST) exit $$status"; exit $$status

# NETLIST OF A LAYOUT STAGE
# Written from the stage's database for a stage that leaves no netlist.
$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -threads 1 -exit tools/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	  || { tail -20 $(@D)/$*_netlist.log; exit 1; }
