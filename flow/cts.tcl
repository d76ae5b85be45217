source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT REGIONS
# The strips that held the SRAM pin registers have served their purpose.
# Later buffers may land in them, so they go before the tree is built.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# SRAM CLOCK GATES
# Each SRAM wrapper's own gate drives its SRAM's clock pin alone. The gates
# stay out of the registers' tree and get an earlier one of their own
# afterwards. Each is moved to the pin side of its SRAM first,
# because the placer, which saw no pin side, left some of them behind the
# SRAM, a detour that broke the clock pin's slew limit.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set sram_pin NULL
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set sram_pin $iterm }
  }
  if {$sram_pin eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  lappend bank_gates [$inst getName]
  $clock_pin disconnect

  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set sram_box [[$sram_pin getInst] getBBox]
  set clearance [expr {round($halo_y * $dbu)}]
  if {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2} {
    set y [expr {[$sram_box yMax] + $clearance}]
  } else {
    set y [expr {[$sram_box yMin] - $clearance - [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $pin_x $y
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $bank_gates] SRAM clock gates kept out of the tree"

# TREE
# The Liberty fanout limit of 8 holds on the tree too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# The SRAM gates get a tree of their own, from a buffer by the clock port.
# Its 15 sinks need few levels, so the SRAM clock pins see the edge well
# ahead of the registers, whose tree is over 12 levels deep.
set port_net [[$block findBTerm core_clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_root_buffer] sram_clock_root_buffer]
set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
$root setLocation [[[$block findBTerm core_clk] getBBox] xMin] [expr {round($halo_y * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
foreach name $bank_gates {
  [[$block findInst $name] findITerm CLK] connect $root_net
}
clock_tree_synthesis -clk_nets sram_clock_root -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement
estimate_parasitics -placement

# The lead is the mean arrival at a wrapper's capture registers less the
# arrival at its SRAM's clock pin, both the mean of early and late.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc leads {} {
  set leads {}
  foreach name $::bank_gates {
    set wrapper [string range $name 0 [expr {[string last .u_clock_gate $name] - 1}]]
    set capture [get_pins "$wrapper.rdata*/CLK $wrapper.read_pending*/CLK"]
    set local [expr {[tcl::mathop::+ {*}[lmap pin $capture { arrival $pin }]] / [llength $capture]}]
    set sram_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] \
      -filter "direction == input"] 0]
    dict set leads $name [list $local [expr {$local - [arrival $sram_pin]}] [get_property $sram_pin slew_max_rise]]
  }
  return $leads
}
proc mean_lead {leads} {
  expr {[tcl::mathop::+ {*}[lmap values [dict values $leads] { lindex $values 1 }]] / [dict size $leads]}
}

# The SRAM tree cannot come much earlier, since its far sinks lie 3 mm
# from the port, so the registers' trunk is made later instead: buffers go
# in between the port and the register tree's first cell until the mean
# lead reaches sram_clock_lead. The delay is common to all registers and
# costs neither setup nor the port budgets, which count from their mean
# clock arrival.
set trunk_count 0
while {[mean_lead [leads]] < $sram_clock_lead - 0.5 * $trunk_step && $trunk_count < 6} {
  set name register_trunk_[incr trunk_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $root} continue
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation {*}[$load getLocation]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $output
  estimate_parasitics -placement
}

# REGISTER-PORT TREE
# In the test modes test_clk drives both trees as one clock. The reg_clk tree
# is short, so its flops saw the edge about 1.9 ns before the core registers:
# the paths between the domains missed hold by 1.6 ns and the register-port
# flops sat far from the port registers' mean arrival. Delay cells between
# the reg_clk port and its tree bring the two insertion delays together.
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}
}
set core_sinks [all_registers -clock core_clk -clock_pins]
set core_sample [lmap index [lsearch -all $core_sinks *] {
  if {$index % 64} continue
  lindex $core_sinks $index
}]
set reg_sinks [all_registers -clock reg_clk -clock_pins]
set reg_port_net [[$block findBTerm reg_clk] getNet]
set delay_count 0
while {[mean_arrival $core_sample] - [mean_arrival $reg_sinks] > 0.5 * $reg_clk_delay_step && $delay_count < 12} {
  set name reg_clk_delay_[incr delay_count]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $reg_clk_delay_cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$reg_port_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  set pin_box [[$block findBTerm reg_clk] getBBox]
  $cell setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(20 * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $reg_port_net
  [$cell findITerm X] connect $output
  estimate_parasitics -placement
}
puts [format "cts: %d delay cells ahead of the reg_clk tree, core %.3f ns, reg_clk %.3f ns" $delay_count \
  [mean_arrival $core_sample] [mean_arrival $reg_sinks]]

detailed_placement
estimate_parasitics -placement

set lead_report [open $reports/cts_sram_lead.rpt w]
puts $lead_report "register trunk buffers: $trunk_count"
dict for {name values} [leads] {
  puts $lead_report [format "%-48s registers %.3f ns, SRAM clock %.3f ns ahead, slew %.3f ns" $name {*}$values]
  if {[lindex $values 2] > $sram_clock_slew} { error "SRAM clock slew of [lindex $values 2] ns behind $name" }
}
close $lead_report

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which
# the constraints find once the tree is built.
read_constraints_after_tree
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners; the cells it adds are counted against
# the hold-buffer allowance.
repair_timing -setup -skip_pin_swap
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin

# TEST-MODE HOLD AT THE REGISTER PORT
# In the test modes test_clk drives both trees as one clock, and they do not
# end together: once routed, the reg_clk tree ends up to 0.1 ns ahead of the
# core's on base 1.0's layout and about 0.2 ns behind it on base 1.2's. The
# functional constraints waive hold between the domains, so the repair above
# sees neither the paths from the reg_clk side into the core's first flops
# nor the output hold of reg_ack.
# One delay cell ahead of each such flop input, and after reg_ack, covers
# them; the functional bound of one core period leaves room for it.
set crossing_pattern {^u_reg_port\.(u_req_sync\.stage1|acc_we|acc_addr|acc_wdata)}
set crossing_count 0
foreach inst [$block getInsts] {
  if {![regexp $crossing_pattern [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL"} continue
  set pin_name [string map {[ \\[ ] \\] $ \\$} [$inst getName]]/D
  insert_buffer -buffer_cell $reg_clk_delay_cell -load_pins [get_pins $pin_name] \
    -buffer_name crossing_delay -net_name crossing_delayed
  incr crossing_count
}
foreach inst [$block getInsts] {
  if {![regexp {^u_reg_port\.reg_ack\$} [$inst getName]]} continue
  insert_buffer -buffer_cell $reg_clk_delay_cell -net [get_nets -of_objects \
    [get_pins [string map {$ \\$} [$inst getName]]/Q]] -buffer_name ack_delay -net_name ack_delayed
  incr crossing_count
}
puts "cts: $crossing_count delay cells on the register port for test-mode hold"
detailed_placement
check_placement

set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}

# SPARE FLOPS
# The tree builder stops on a dont_touch sink, so the spare flops are kept
# from repair and resizing only once the tree is built.
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) eq "1.2"} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
}

# REPORTS
estimate_parasitics -placement
report_slacks cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
set hold_file [open $reports/cts_hold_cells.rpt w]
puts $hold_file [format "hold cells %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $hold_file
foreach report {area hold_cells} {
  puts [string trim [read [set file [open $reports/cts_$report.rpt]]]]
  close $file
}

save_stage cts 1
