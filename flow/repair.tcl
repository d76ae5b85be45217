source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# REPAIR ON THE ROUTED DATABASE
# Repairs before routing see estimated wires. Here the routed wires are
# extracted at each corner's scaling, and the slew, capacitance and hold
# misses that they show are repaired as an ECO: new and resized cells are
# legalized with every other cell locked, the nets that they touch lose
# their wires, and the router reconnects those nets alone.
set block [ord::get_db_block]

# REGISTERS AHEAD OF THE COLD ECO
# The cold-grade ECO holds the tree's wires and stops where it sizes up a
# register, whose clock pin then moves. It did so on base 1.3 at an output
# slew of 0.679 ns against its 0.68 ns target, also after the tree stage had
# sized up the registers over 0.45 ns on placement estimates. So each
# register whose routed output slew at slow is still over register_buffer_slew gets
# a buffer on its output here, which leaves the register and its clock pin
# where they are.
set register_buffer_slew 0.55     ;# ns at slow on the routed wires
set register_buffer sg13g2_buf_4
proc buffer_register_outputs {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pin [get_pins [string map {[ \\[ ] \\] $ \\$} [$inst getName]]/Q]
    if {[get_property $pin slew_max] <= $::register_buffer_slew} continue
    insert_buffer -buffer_cell $::register_buffer -net [get_nets -of_objects $pin] \
      -buffer_name register_output -net_name register_output
    incr count
  }
  puts "repair: $count register outputs buffered for a slew over $::register_buffer_slew ns"
}

# Base 1.3 repairs only the ends under the hold margin: padding the ends
# that met it narrowly gave base 1.2 over 1,000 hold cells (runs/r27).
set hold_options {}
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) eq "1.3"} {
  source [file join $flow_dir settings_13.tcl]
  source $::env(FLOW_HOLD_HOOK)
  set hold_options $::hold_repair_options
}

# SKEW ON THE ROUTED TREE OF BASE 1.3
# Base 1.3's taps came out up to 100 ps apart in mean arrival once routed,
# where they had been within 60 ps on the global routes, and a resize three
# levels above a leaf reaches no tap (runs/r30). Resizes up to eight levels
# above a leaf brought the taps within 47 ps, but inner buffers sized up from
# buf_8 to buf_16 were legalized elsewhere, their nets routed again, and the
# leaves below them came out up to 60 ps later (runs/r31). So each tap's
# last pad and tap buffer alone are first sized to bring the tap's mean
# arrival to the taps' mean at both corners, and then each group is evened
# out at the leaves and the two levels above them, to 110 ps at slow and at
# fast, a fast-corner step standing only while slow stays within 120 ps.
set repair_skew_target 0.110
set repair_skew_guard 0.120
proc tap_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pins [get_pins [string map {[ \\[ ] \\] $ \\$} [$inst getName]]/[[$iterm getMTerm] getName]]
    } elseif {![[$inst getMaster] isBlock] && [$inst findITerm X] ne "NULL"} {
      lappend pins {*}[tap_sink_pins [[$inst findITerm X] getNet]]
    }
  }
  return $pins
}
proc align_taps {block} {
  set corners [dict keys $::corners]
  set samples {}
  foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    set pins [tap_sink_pins [[$inst findITerm X] getNet]]
    set step [expr {max(1, [llength $pins] / 64)}]
    dict set samples [$inst getName] [lmap index [lsearch -all $pins *] { if {$index % $step} continue; lindex $pins $index }]
  }
  proc tap_means {name} {
    lmap corner [dict keys $::corners] {
      set pins [dict get $::align_samples $name]
      expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / [llength $pins]}
    }
  }
  set ::align_samples $samples
  set means {}
  dict for {name pins} $samples { dict set means $name [tap_means $name] }
  set targets [lmap index {0 1} {
    expr {[tcl::mathop::+ {*}[lmap m [dict values $means] { lindex $m $index }]] / [dict size $means]}
  }]
  proc tap_error {name targets} {
    lassign [tap_means $name] slow fast
    expr {max(abs($slow - [lindex $targets 0]), abs($fast - [lindex $targets 1]))}
  }
  set resized 0
  dict for {name pins} $samples {
    set tap [$block findInst $name]
    set driver NULL
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set candidates [list $name $::tap_cells]
    if {$driver ne "NULL" && [string match clock_pad* [$driver getName]]} {
      lappend candidates [$driver getName] $::trim_cells
    }
    set before [tap_error $name $targets]
    foreach {cell cells} $candidates {
      set original [[[$block findInst $cell] getMaster] getName]
      set best [list $original [tap_error $name $targets]]
      foreach master $cells {
        if {$master eq $original} continue
        replace_cell $cell $master
        set error [tap_error $name $targets]
        if {$error < [lindex $best 1] - 0.002} { set best [list $master $error] }
      }
      replace_cell $cell [lindex $best 0]
      if {[lindex $best 0] ne $original} { incr resized }
    }
    puts [format "skew: tap %s %.1f ps from the taps' mean, then %.1f ps" $name [expr {1000 * $before}] \
      [expr {1000 * [tap_error $name $targets]}]]
  }
  puts "skew: $resized tap buffers and pads resized"
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
unset_case_analysis [get_ports $test_enables]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_in_electrical.rpt
read_constraints_after_tree
report_slacks repair_in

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
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) eq "1.3"} {
  align_taps $block
  set clock_skew_target $repair_skew_target
}
source [file join $flow_dir clock_skew.tcl]
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) in {1.2 1.3}} {
  source [file join $flow_dir settings_12.tcl]
  if {$::env(FLOW_STEPPING) eq "1.3"} {
    set clock_skew_target_fast $repair_skew_target
    set clock_skew_guard $repair_skew_guard
  }
  source [file join $flow_dir clock_skew_fast.tcl]
}
# The functional constraints hold the scan and test enables by case
# analysis, and the timer then reads no slew on their trees, which sign-off
# reads (21 scan-enable pins over the limit, up to 1.64 ns). Their limits are
# repaired with the case analysis lifted, and the constraints read again.
unset_case_analysis [get_ports $test_enables]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints_after_tree
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) eq "1.3"} {
  buffer_register_outputs $block
  # Registers keep their size, so that no clock pin moves after the tree
  # was evened out (runs/r28, T6).
  set held_registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held_registers $inst }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp {*}$::setup_repair_options
  foreach inst $held_registers { $inst setDoNotTouch 0 }
}
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_options
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) in {1.2 1.3}} {
  source [file join $flow_dir test_modes.tcl]
  repair_test_mode_holds
}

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

# Every net of a new, resized or moved cell, and every net that a removed
# cell or a moved pin left, is routed again.
set after [cell_state $block]
set reroute {}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  } elseif {[lrange $state 0 2] ne [lrange [dict get $after $name] 0 2] ||
            [lindex $state 4] ne [lindex [dict get $after $name] 4]} {
    foreach net_name [concat [lindex $state 4] [lindex [dict get $after $name] 4]] { dict set reroute $net_name 1 }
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
puts [format "repair: %d cells new or resized, %d removed, %d nets to route again" \
  [llength $changed] $removed [dict size $reroute]]
global_route -end_incremental

# ANTENNAS, FILL AND DETAILED ROUTE
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
set held_tree {}
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) eq "1.3"} {
  source [file join $flow_dir hold_tree.tcl]
  set held_tree [hold_clock_wires $block]
}
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
if {[llength $held_tree]} { release_clock_wires $held_tree }
check_antennas -report_file $reports/repair_antennas.rpt

save_stage repair 1
