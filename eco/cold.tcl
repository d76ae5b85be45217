source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
set reports $build/reports
file mkdir $reports
set stage $::env(ECO_STAGE)

# COLD-GRADE ECO ON THE ROUTED BASE
# The base's final database is timed on its own extracted wires with the
# cold grade's constraints. A second round repeats this on the first
# round's routed and extracted wires, because a buffer that legalization
# took out of a channel to its mouth drives a longer wire than estimated. Slew and hold misses are repaired by resizing
# and buffering data nets only. The SRAMs, pins, grid and clock tree stay as
# they are, new and resized cells are legalized with every other cell
# locked, and only the nets that they touch are routed again.
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
report_slacks ${stage}_in
unset_case_analysis [get_ports $test_enables]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_in_electrical.rpt
read_constraints_after_tree

# Each cell's master, place, status and signal nets.
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $nets]
  }
  return $state
}

# Cells that are new or have another master than at the start.
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# FROZEN CLOCK TREE
# Every buffer, inverter, delay cell and clock gate reached from a clock port
# before a register or SRAM is held, with its nets, so that no repair
# resizes or buffers it.
set tree_cells {}
set tree_nets {}
set pending {}
foreach port {core_clk reg_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $tree_nets [$net getName]]} continue
  dict set tree_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp $eco_clock_cells [[$inst getMaster] getName]]} continue
    dict set tree_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
dict for {name inst} $tree_cells { $inst setDoNotTouch 1 }
dict for {name net} $tree_nets { $net setDoNotTouch 1 }
puts [format "eco: clock tree held, %d cells and %d nets" [dict size $tree_cells] [dict size $tree_nets]]

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# TRANSITION
# The scan and test enables are freed, since the timer reads no slew on a
# net under case analysis, and sign-off reads their trees too.
unset_case_analysis [get_ports $test_enables]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints_after_tree
puts [format "eco: %d cells new or resized after the transition repair" [llength [changed_cells $block $before]]]

# HOLD
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
puts [format "eco: %d cells new or resized after the hold repair" [llength [changed_cells $block $before]]]

# The hold repair can leave an endpoint (RSZ-0064). A delay cell goes in
# front of each such capturing pin alone.
set leftover 0
foreach corner [dict keys $corners] {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -load_pins [get_full_name $pin] -buffer_cell $eco_delay_cell -buffer_name hold_eco -net_name hold_eco
    incr leftover
  }
}
puts "eco: $leftover hold endpoints given a delay cell after the repair"

set changed [changed_cells $block $before]
if {[llength $changed] > $eco_cell_limit} {
  error "the ECO changes [llength $changed] cells, over the limit of $eco_cell_limit"
}

# Only new and resized cells are legalized; the rest stay where they are.
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $state 3] }
}
dict for {name inst} $tree_cells { $inst setDoNotTouch 0 }
dict for {name net} $tree_nets { $net setDoNotTouch 0 }

# Every net of a new, resized or moved cell, and every net that a removed
# cell left, is routed again.
set after [cell_state $block]
set reroute {}
set removed 0
set moved 0
set rewired 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
    continue
  }
  set now [dict get $after $name]
  if {[lindex $state 0] eq [lindex $now 0] && [lrange $state 1 2] ne [lrange $now 1 2]} { incr moved }
  if {[lindex $state 0] eq [lindex $now 0] && [lindex $state 4] ne [lindex $now 4]} { incr rewired }
  if {[lrange $state 0 2] ne [lrange $now 0 2] || [lindex $state 4] ne [lindex $now 4]} {
    foreach net_name [concat [lindex $state 4] [lindex $now 4]] { dict set reroute $net_name 1 }
  }
}
set added 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  }
}
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "eco: %d added, %d resized, %d removed, %d moved, %d rewired, %d nets to route again" \
  $added [expr {[llength $changed] - $added}] $removed $moved $rewired [dict size $reroute]]
global_route -end_incremental

# ANTENNAS, FILL AND DETAILED ROUTE
# Rerouted long nets can break the antenna rules again, so repair and
# routing repeat until the check is clean.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
# An empty report is a clean check; each violating net starts a line with "Net".
proc antenna_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*Net\M} $text]
}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  check_antennas -report_file $reports/${stage}_antennas.rpt
  set violations [antenna_violations $reports/${stage}_antennas.rpt]
  if {$violations == 0} break
  puts "eco: antenna round $round for $violations nets"
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${stage}_antennas.rpt

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $stage 1
write_verilog -remove_cells $fill_cells $build/$stage.v
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
