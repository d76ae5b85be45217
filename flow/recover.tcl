source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings_12.tcl]
source [file join $flow_dir settings_13.tcl]
source $::env(FLOW_HOLD_HOOK)
set reports $build/reports
file mkdir $reports

# POWER RECOVERY BY SIZING DOWN (trial on base 1.3, doc/plan.rst, Power)
# Reads base 1.3's final database and its extraction, sizes logic cells
# down where setup slack allows, and routes the changed nets again, as the
# trim stage does. The clock network, the registers (whose clock pins would
# move), the spares and ties, and every hold and delay cell are held. A
# resized cell stands only if every net it drives or loads stays under
# recover_slew at slow, below the cold ECO's own slew target of 0.68 ns, so
# that the unchanged cold ECO finds nothing to repair there.
set recover_setup_margin 0.40   ;# ns, func setup slack that a resized cell's paths keep at slow
set recover_slew 0.60           ;# ns at slow, under the cold ECO's 0.68 ns for rerouted wires
set recover_limit [expr {[info exists ::env(FLOW_RECOVER_LIMIT)] ? $::env(FLOW_RECOVER_LIMIT) : -1}]

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
report_slacks recover_in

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

# HELD CELLS
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set held [[$iterm getInst] getName] 1 }
  }
}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  dict set held [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(hold\d+|(crossing|ack)_delay\d*|tie\w*|spare_.*)$} $name] ||
      [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    dict set held $name 1
  }
}
set was_dont_touch {}
dict for {name flag} $held {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} { dict set was_dont_touch $name 1 } else { $inst setDoNotTouch 1 }
}
puts "recover: [dict size $held] cells held"

# SIZING
# The timer's own power recovery keeps no setup margin here: at a margin of
# 0.20 ns it sized 1,994 cells down and left 0.21 ns, and at 0.29 ns or
# more it changed nothing (runs/r32). So each cell is sized one step down
# in turn, from the most setup slack at its output to the least, and stands
# only if the worst path through it keeps recover_setup_margin at slow and
# its nets stay under recover_slew.
proc smaller_master {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}_(\\d+)\$" $name -> other]} continue
    if {$other < $drive && $other > $best_drive} { set best $name; set best_drive $other }
  }
  return $best
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [sta::db_to_sta_pin $iterm] }
  }
  return ""
}
proc worst_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}
proc nets_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set worst [expr {max($worst, [worst_net_slew $net])}]
  }
  return $worst
}
set candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] || [$inst isDoNotTouch]} continue
  set smaller [smaller_master [[$inst getMaster] getName]]
  if {$smaller eq ""} continue
  set pin [output_pin $inst]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack < $recover_setup_margin + 0.02} continue
  lappend candidates [list [$inst getName] $smaller $slack]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "recover: [llength $candidates] candidates with setup slack over [expr {$recover_setup_margin + 0.02}] ns"
set down 0
set tried 0
set by_slack 0
set by_slew 0
set start [clock seconds]
foreach item $candidates {
  if {$recover_limit >= 0 && $tried >= $recover_limit} break
  lassign $item name smaller
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  incr tried
  replace_cell $name $smaller
  set pin [output_pin $inst]
  if {[get_property $pin slack_max] < $recover_setup_margin} {
    replace_cell $name $old
    incr by_slack
  } elseif {[nets_slew $inst] > $recover_slew} {
    replace_cell $name $old
    incr by_slew
  } else {
    incr down
  }
}
puts "recover: $down of $tried cells sized one step down in [expr {[clock seconds] - $start}] s;\
 $by_slack put back for setup, $by_slew for slew"
report_worst_slack -max
dict for {name flag} $held {
  if {![dict exists $was_dont_touch $name]} { [$block findInst $name] setDoNotTouch 0 }
}
# HOLD
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
source [file join $flow_dir test_modes.tcl]
repair_test_mode_holds

# LEGALIZING AND ROUTING
# Only new and resized cells are legalized; every net of a new, resized or
# moved cell is routed again, with the trunk and tap wires held.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 3] }
}
set after [cell_state $block]
set reroute {}
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  } elseif {[lrange $state 0 2] ne [lrange [dict get $after $name] 0 2] ||
            [lindex $state 4] ne [lindex [dict get $after $name] 4]} {
    incr changed
    foreach net_name [concat [lindex $state 4] [lindex [dict get $after $name] 4]] { dict set reroute $net_name 1 }
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr changed
    foreach net_name [lindex $state 4] { dict set reroute $net_name 1 }
  }
}
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "recover: $changed cells new, resized or moved, [dict size $reroute] nets to route again"
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
# The trunk and tap nets keep their wires, as in the trim stage. With
# FLOW_RECOVER_HOLD_LEAVES=1 every tree net keeps its wire, the leaves' too;
# on base 1.3 that left 30 pins with no access (DRT-0073, runs/r32).
source [file join $flow_dir hold_tree.tcl]
if {[info exists ::env(FLOW_RECOVER_HOLD_LEAVES)] && $::env(FLOW_RECOVER_HOLD_LEAVES)} {
  proc hold_all_clock_wires {block} [string map {{![string match clock_* [$net getName]]} 0} [info body hold_clock_wires]]
  if {[info body hold_all_clock_wires] eq [info body hold_clock_wires]} { error "recover: the tree hold takes no leaf net" }
  set held_tree [hold_all_clock_wires $block]
} else {
  set held_tree [hold_clock_wires $block]
}
detailed_route -output_drc $reports/recover_drc.rpt -verbose 1
release_clock_wires $held_tree
check_antennas -report_file $reports/recover_antennas.rpt

save_stage recover 1
