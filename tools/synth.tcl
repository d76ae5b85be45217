lassign $argv file_list netlist report_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES
# The standard-cell view comes first, since it sets the units.
set_thread_count 4
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams {
  read_liberty $sram/lib/${ram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $sram/lef/$ram.lef
}

# Pads, antenna diodes, fill, the hold cell and the double-drive flop stay
# out, and so do the scan flops, which the layout swaps in after the
# floorplan. The delay cells are left to hold repair after the clock tree.
# The clock gate stays free because the RTL places it.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# REGISTERS
# Every register of the RTL is kept under its own name and polarity, so that
# the register checks and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list
read_rtl -top ppc_rx {*}$sources
link_design ppc_rx

# Instantiated clock gates stay, also those whose enable is tied.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff constraints/ppc_rx.func.sdc

# SYNTHESIS
synthesize
write_netlist $netlist

# REPORTS
file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_design_area > $report_dir/synth_area.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
