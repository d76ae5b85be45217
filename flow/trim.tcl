source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings_12.tcl]
source [file join $flow_dir settings_13.tcl]
source $::env(FLOW_HOLD_HOOK)
set reports $build/reports
file mkdir $reports

# TRIM OF THE ROUTED TREE (base 1.3)
# The routed repair evens the tree out on the extracted wires of the route
# stage and then routes its own nets again. On base 1.3 that left the
# core_clk group at 102.9 ps at slow, and the final stage, extracted once
# more, read 163.8 ps: inner tree buffers that the repair had sized up
# (buf_8 to buf_16) were legalized elsewhere, their nets routed again, and
# the leaves below them moved by up to 60 ps (runs/r31). This stage reads
# the repair's own extraction and evens each group out once more, at the
# leaves and the three levels above them, and then repairs the hold ends that the change leaves under the margin. New
# and resized cells are legalized with every other cell locked, and only
# their nets are routed again, with the trunk and tap wires held.
set trim_skew_target 0.110        ;# ns, each group at slow, then at fast
set trim_skew_guard 0.120         ;# ns, slow-corner skew that a fast-corner step may not pass
set trim_skew_levels 3            ;# the leaf buffer and the three levels above it, as in the repair
set trim_early_cells {sg13g2_buf_1 sg13g2_buf_2}

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
report_slacks trim_in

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

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# SKEW
set clock_skew_target $trim_skew_target
set clock_skew_levels $trim_skew_levels
source [file join $flow_dir clock_skew.tcl]
# A fast-corner step stands while the slow corner stays within the guard,
# or within what the slow pass left where that is wider: the routed repair's
# guard of 120 ps, under the 122.6 ps that its slow pass had left, stopped
# every fast step (runs/r31).
set slow_worst 0.0
dict for {group pins} [clock_groups] {
  set times [lmap pin $pins { clock_arrival $pin [lindex [dict keys $corners] 0] }]
  set slow_worst [expr {max($slow_worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
}
set clock_skew_target_fast $trim_skew_target
set clock_skew_guard [expr {max($trim_skew_guard, $slow_worst)}]
puts [format "trim: fast-corner steps guarded at %.1f ps at slow" [expr {1000 * $clock_skew_guard}]]
source [file join $flow_dir clock_skew_fast.tcl]

# EARLY LEAVES
# The resizes above stop where the earliest leaf can be made no weaker within
# the slew limit (band A's west tap and the centre strip's fifth on base
# 1.3, runs/r31). Such a leaf gets a buffer ahead of its input, placed at
# the leaf, where that widens the group at neither corner. Each trial
# removes the parent net's wire, which the detailed route below restores.
proc leaf_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc group_span {times index} {
  set values [lmap {pin pair} $times { lindex $pair $index }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set slow_corner [lindex [dict keys $corners] 0]
set fast_corner [lindex [dict keys $corners] end]
set early_count 0
dict for {group pins} [clock_groups] {
  if {[llength $pins] < 2} continue
  set times {}
  set leaves {}
  foreach pin $pins {
    dict set times [get_full_name $pin] [list [clock_arrival $pin $slow_corner] [clock_arrival $pin $fast_corner]]
    set driver [leaf_driver $pin]
    if {$driver ne "NULL" && [lsearch -exact $clock_buffer_sizes [[$driver getMaster] getName]] >= 0} {
      dict lappend leaves [$driver getName] $pin
    }
  }
  set tried {}
  while 1 {
    lassign [group_span $times 0] slow_low slow_high
    lassign [group_span $times 1] fast_low fast_high
    set slow_skew [expr {$slow_high - $slow_low}]
    set fast_skew [expr {$fast_high - $fast_low}]
    if {$slow_skew <= $trim_skew_target && $fast_skew <= $trim_skew_target} break
    # The earliest leaf at slow not yet tried that lies below the window.
    set candidate ""
    set candidate_low 1e9
    dict for {leaf leaf_pins} $leaves {
      if {[dict exists $tried $leaf]} continue
      set low [tcl::mathfunc::min {*}[lmap pin $leaf_pins { lindex [dict get $times [get_full_name $pin]] 0 }]]
      if {$low < $slow_high - $trim_skew_target && $low < $candidate_low} { set candidate $leaf; set candidate_low $low }
    }
    if {$candidate eq ""} break
    dict set tried $candidate 1
    set leaf_inst [$block findInst $candidate]
    set input [$leaf_inst findITerm A]
    set parent_net [$input getNet]
    # Pins whose arrival the new cell can change: those of every leaf on the
    # same parent net.
    set affected {}
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $leaves $name]} { lappend affected {*}[dict get $leaves $name] }
    }
    set best ""
    foreach cell $trim_early_cells {
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [string map {[ \\[ ] \\] $ \\$} $candidate]/A] -buffer_name clock_early -net_name clock_early]]]
      $buffer setLocation {*}[$leaf_inst getLocation]
      $buffer setPlacementStatus PLACED
      set new_net [[$buffer findITerm X] getNet]
      $new_net setSigType CLOCK
      set trial $times
      foreach pin $affected {
        dict set trial [get_full_name $pin] [list [clock_arrival $pin $slow_corner] [clock_arrival $pin $fast_corner]]
      }
      lassign [group_span $trial 0] low high
      set new_slow [expr {$high - $low}]
      lassign [group_span $trial 1] low high
      set new_fast [expr {$high - $low}]
      # The leaf's earliest register after the change; several leaves may
      # share the group's earliest arrival, so a step stands if it widens
      # neither corner and lifts this leaf.
      set lifted [tcl::mathfunc::min {*}[lmap pin [dict get $leaves $candidate] { lindex [dict get $trial [get_full_name $pin]] 0 }]]
      if {$new_slow <= $slow_skew + 0.0005 && $new_fast <= $fast_skew + 0.0005 && $lifted > $candidate_low + 0.005 &&
          ($best eq "" || max($new_slow, $new_fast) < [lindex $best 1])} {
        set best [list $cell [expr {max($new_slow, $new_fast)}] $trial]
      }
      # Taken out again; the best is put back below.
      $input disconnect
      $input connect $parent_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
    }
    if {$best eq ""} continue
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $best 0] \
      -load_pins [get_pins [string map {[ \\[ ] \\] $ \\$} $candidate]/A] -buffer_name clock_early -net_name clock_early]]]
    $buffer setLocation {*}[$leaf_inst getLocation]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set times [lindex $best 2]
    incr early_count
    lassign [group_span $times 0] low high
    set new_slow [expr {$high - $low}]
    lassign [group_span $times 1] low high
    puts [format "skew: %s %s gets a %s ahead, %.1f / %.1f ps to %.1f / %.1f" $group $candidate [lindex $best 0] \
      [expr {1000 * $slow_skew}] [expr {1000 * $fast_skew}] [expr {1000 * $new_slow}] [expr {1000 * ($high - $low)}]]
  }
}
puts "trim: $early_count early leaves given a buffer ahead"

# HOLD
# Only the ends under the margin, as in every hold repair of base 1.3.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
source [file join $flow_dir test_modes.tcl]
repair_test_mode_holds

# Only new and resized cells are legalized; the rest stay where they are.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# Every net of a new, resized or moved cell is routed again.
set after [cell_state $block]
set reroute {}
set moved 0.0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  } elseif {[lrange $state 0 2] ne [lrange [dict get $after $name] 0 2] ||
            [lindex $state 4] ne [lindex [dict get $after $name] 4]} {
    foreach net_name [concat [lindex $state 4] [lindex [dict get $after $name] 4]] { dict set reroute $net_name 1 }
    lassign [lindex $state 1] x0 y0
    lassign [lindex [dict get $after $name] 1] x1 y1
    set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]))}]
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  }
}
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "trim: %d cells new or resized, %d nets to route again, largest move %.2f um" \
  [llength $changed] [dict size $reroute] $moved]
global_route -end_incremental

# ANTENNAS, FILL AND DETAILED ROUTE
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
source [file join $flow_dir hold_tree.tcl]
set held_tree [hold_clock_wires $block]
detailed_route -output_drc $reports/trim_drc.rpt -verbose 1
release_clock_wires $held_tree
check_antennas -report_file $reports/trim_antennas.rpt

save_stage trim 1
