source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings_12.tcl]
source [file join $flow_dir settings_13.tcl]
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

proc um {value} { expr {round($value * $::dbu)} }

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# FLOORPLAN
# The bands and channels come from the SRAMs' places: band A lies between
# rows A and B, the centre strip between rows C and D, band C between rows
# D and E. Channel 1 parts the first two SRAM columns, and the gap of row D
# parts pair 4's and pair 5's delay lines.
set banks [find_banks]
proc box {key} {
  set b [[dict get $::banks $key] getBBox]
  lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { expr {double($v) / $::dbu} }
}
lassign [box pair0dl] - - row_a_x1 row_a_y1
lassign [box pair1dl] row_a_x2
lassign [box pair0est] - row_b_y0
lassign [box pair3dl] - - - row_c_y1
lassign [box pair4dl] - row_d_y0 gap_d_x1 row_d_y1
lassign [box pair5dl] gap_d_x2
lassign [box pair4est] - row_e_y0
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set notch_x [expr {[lindex [box pair5dl] 2] + $macro_edge_x}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set spine_x [expr {($row_a_x1 + $row_a_x2) / 2.0}]
set gap_x [expr {($gap_d_x1 + $gap_d_x2) / 2.0}]
# name, y of the rib, x range of the band, x where the spine meets it
set bands [list \
  A [expr {($row_a_y1 + $row_b_y0) / 2.0}] $core_x0 $core_x1 $spine_x \
  M [expr {($row_c_y1 + $row_d_y0) / 2.0}] $core_x0 $core_x1 $spine_x \
  C [expr {($row_d_y1 + $row_e_y0) / 2.0}] $core_x0 $notch_x $gap_x]
proc band_of {y} {
  if {$y < $::row_b_y0} { return A }
  if {$y < $::row_d_y0} { return M }
  return C
}

# SINKS AND GATES
# Found by query: the SRAM gates drive an SRAM clock pin, the lane gates
# drive registers, and every other load of the clock port is a register.
set port_net [[$block findBTerm core_clk] getNet]
set sram_gates {}
set lane_gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set drives_sram 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set drives_sram 1 }
    }
    if {$drives_sram} { lappend sram_gates $inst } else { lappend lane_gates $inst }
  } elseif {[[$inst getMaster] isSequential]} {
    lappend registers $iterm
  } else {
    error "core_clk drives [$inst getName] ([[$inst getMaster] getName]), neither a gate nor a register"
  }
}
puts "clock_tree: [llength $registers] registers, [llength $lane_gates] lane gates, [llength $sram_gates] SRAM gates"

# The placer saw no pin side, so each SRAM gate goes to its SRAM's pin edge.
foreach inst $sram_gates {
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set sram_pin $load }
  }
  lassign [$sram_pin getAvgXY] - pin_x pin_y
  set sram_box [[$sram_pin getInst] getBBox]
  if {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2} {
    set y [expr {[$sram_box yMax] + [um $halo_y]}]
  } else {
    set y [expr {[$sram_box yMin] - [um $halo_y] - [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $pin_x $y
  $inst setPlacementStatus PLACED
}

# TRUNK
# The root sits by the port; the spine has a buffer in band A, the centre
# strip and band C, and each band's rib a buffer every trunk_segment east
# and west of the spine. Each trunk buffer drives its own net, which the
# loads nearest to it join.
set trunk {}
set root [new_cell $trunk_cell clock_root $port_x [expr {$row_a_y1 / 2.0}]]
[$root findITerm A] connect $port_net
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root} { $iterm disconnect }
}
set root_net [new_net clock_root_out]
[$root findITerm X] connect $root_net
# Band A's and the centre strip's spine buffers hang on the root, band C's
# on the centre strip's, so that no band waits for two spine stages.
set spine_driver [dict create A $root_net M $root_net C ""]
foreach {band rib_y x0 x1 join_x} $bands {
  set driver_net [dict get $spine_driver $band]
  if {$driver_net eq ""} { set driver_net $hub_net }
  # A second spine buffer beside the first shares its loads, since one
  # net takes at most trunk_fanout of them and band C's spine net alone had
  # nine (runs/r30).
  set twin [new_cell $trunk_cell clock_spine_${band}_b $join_x $rib_y]
  [$twin findITerm A] connect $driver_net
  set twin_net [new_net clock_spine_${band}_b_out]
  [$twin findITerm X] connect $twin_net
  set hub [new_cell $trunk_cell clock_spine_$band $join_x $rib_y]
  [$hub findITerm A] connect $driver_net
  set hub_net [new_net clock_spine_${band}_out]
  [$hub findITerm X] connect $hub_net
  dict set trunk $hub_net [list $join_x $rib_y]
  dict set trunk $twin_net [list $join_x $rib_y]
  foreach {side step} {west -1 east 1} {
    set from $hub_net
    set index 0
    set x [expr {$join_x + $step * $trunk_segment}]
    while {$x > $x0 + 0.3 * $trunk_segment && $x < $x1 - 0.3 * $trunk_segment} {
      set name clock_rib_${band}_${side}_[incr index]
      set buffer [new_cell $trunk_cell $name $x $rib_y]
      [$buffer findITerm A] connect $from
      set from [new_net ${name}_out]
      [$buffer findITerm X] connect $from
      dict set trunk $from [list $x $rib_y]
      set x [expr {$x + $step * $trunk_segment}]
    }
  }
}

# A trunk net takes at most trunk_fanout loads, the Liberty limit: a load
# goes to the nearest trunk net of its band that still has room (two spine
# buffers drove nine loads on the first layouts, runs/r30).
proc nearest_trunk {x y} {
  set best ""
  set best_distance 1e12
  dict for {net place} $::trunk {
    lassign $place tx ty
    if {[band_of $ty] ne [band_of $y]} continue
    if {[llength [$net getITerms]] > $::trunk_fanout} continue
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { error "no trunk net with room for a load at $x $y" }
  return $best
}

set taps {}
# Lane gates are taps of their own, moved to their registers' centroid.
# They join the trunk first, since the latest of them sets every tap's
# target, then the SRAM gates and the taps.
foreach inst $lane_gates {
  set sx 0.0; set sy 0.0; set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $inst} continue
    lassign [$load getAvgXY] - lx ly
    set sx [expr {$sx + $lx}]; set sy [expr {$sy + $ly}]; incr count
  }
  set x [expr {$sx / $count}]
  set y [expr {$sy / $count}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  [$inst findITerm CLK] connect [nearest_trunk [expr {$x / $dbu}] [expr {$y / $dbu}]]
  dict set taps [$inst getName] [list [[$inst findITerm GCLK] getNet] lane]
}
# SRAM gates join the trunk directly.
foreach inst $sram_gates {
  lassign [[$inst findITerm CLK] getAvgXY] - x y
  [$inst findITerm CLK] connect [nearest_trunk [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# TAPS
# Each band's registers, in order of x, are cut into taps of about
# tap_sinks registers.
foreach {band rib_y x0 x1 join_x} $bands {
  set members {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - x y
    if {[band_of [expr {$y / $dbu}]] eq $band} { lappend members [list [expr {$x / $dbu}] [expr {$y / $dbu}] $iterm] }
  }
  set members [lsort -real -index 0 $members]
  set count [expr {max(1, round(double([llength $members]) / $tap_sinks))}]
  for {set tap 0} {$tap < $count} {incr tap} {
    set first [expr {$tap * [llength $members] / $count}]
    set last [expr {($tap + 1) * [llength $members] / $count - 1}]
    set part [lrange $members $first $last]
    set sx [tcl::mathop::+ {*}[lmap m $part { lindex $m 0 }]]
    set sy [tcl::mathop::+ {*}[lmap m $part { lindex $m 1 }]]
    set cx [expr {$sx / [llength $part]}]
    set cy [expr {$sy / [llength $part]}]
    set name clock_tap_${band}_$tap
    set buffer [new_cell $tap_cell $name $cx $cy]
    set net [new_net ${name}_out]
    [$buffer findITerm X] connect $net
    foreach m $part { [lindex $m 2] connect $net }
    [$buffer findITerm A] connect [nearest_trunk $cx $cy]
    dict set taps $name [list $net [llength $part]]
  }
}

dict for {name value} $taps { puts "clock_tree: tap $name [lindex $value 1]" }

# The trunk keeps the default wire rule. With double width and spacing on
# Metal4 and Metal5 the far taps came out up to 100 ps later once extracted
# than the global routes estimated, since the estimates price the default
# width (runs/r28).
detailed_placement
estimate_parasitics -placement

# REGISTERS AHEAD OF THE COLD ECO
# The cold-grade ECO holds the tree's wires, so it stops where it would size
# up a register, whose clock pin then moves; on base 1.3's first layout it
# sized up one whose output slew was 0.679 ns at slow against its 0.68 ns
# target. Sized up in the repair stage, 304 registers moved their clock
# pins after the tree was evened out, and the group's skew rose by 67 ps.
# Every register whose output slew on placement estimates is over
# register_slew is therefore given the larger flop before the tap trees are
# built.
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $register_upsize $master] || [string match $spare_prefix* [$inst getName]]} continue
  set pin [get_pins [string map {[ \\[ ] \\] $ \\$} [$inst getName]]/Q]
  if {[get_property $pin slew_max] <= $register_slew} continue
  replace_cell [$inst getName] [dict get $register_upsize $master]
  incr upsized
}
puts "clock_tree: $upsized registers sized up for an output slew over $register_slew ns"
detailed_placement
estimate_parasitics -placement

# TAP TREES
# The register port's clock gets its tree here too; its delay cells go in
# ahead of that tree below.
set tap_nets [lmap value [dict values $taps] { [lindex $value 0] getName }]
lappend tap_nets [[[$block findBTerm reg_clk] getNet] getName]
# Without a fanout limit in the constraints the tree builder put up to 23
# first-level buffers under one tap net (runs/r30). With the Liberty limit
# set here it keeps every net of the tree to eight loads.
set_max_fanout $cts_cluster_size [current_design]
clock_tree_synthesis -clk_nets $tap_nets -buf_list $tree_cells -sink_clustering_buffer $leaf_cell \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $leaf_diameter -max_skew $tree_max_skew \
  -max_slew $leaf_slew
detailed_placement
estimate_parasitics -placement

# FANOUT UNDER THE TAPS
# Should the tree builder still leave a clock net over the Liberty fanout
# limit of 8, its loads are halved across the longer side of their box until
# each part has at most cts_cluster_size, and each part gets a split_cell
# at its centroid. The balance below sizes these with the tap's other top
# buffers.
proc split_parts {loads} {
  if {[llength $loads] <= $::cts_cluster_size} { return [list $loads] }
  set xs [lmap l $loads { lindex $l 0 }]
  set ys [lmap l $loads { lindex $l 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_parts [lrange $sorted 0 [expr {$half - 1}]]] [split_parts [lrange $sorted $half end]]
}
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1; continue }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $x $y $iterm]
  }
  if {!$driven || [llength $loads] <= $cts_cluster_size} continue
  foreach part [split_parts $loads] {
    set pins [lmap l $part {
      set iterm [lindex $l 2]
      get_pins [string map {[ \\[ ] \\] $ \\$} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    set buffer [get_full_name [insert_buffer -buffer_cell $split_cell -load_pins $pins \
      -buffer_name clock_split -net_name clock_split]]
    set cx [expr {round([tcl::mathop::+ {*}[lmap l $part { lindex $l 0 }]] / double([llength $part]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap l $part { lindex $l 1 }]] / double([llength $part]))}]
    set inst [$block findInst $buffer]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    [[$inst findITerm X] getNet] setSigType CLOCK
    incr split_count
  }
  puts "clock_tree: [$net getName] had [llength $loads] loads, now [expr {[llength [$net getITerms]] - 1}]"
}
puts "clock_tree: $split_count buffers split nets over the fanout limit"
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each tap's registers and each SRAM pin are timed on global routes, which
# go round the SRAMs as the detailed routes will: on placement estimates
# the taps came out balanced within 60 ps and were 110 ps apart once routed. All taps are brought to one arrival, the later of
# the latest tap and the latest SRAM pin plus sram_clock_lead.
set_propagated_clock [all_clocks]
set corner [lindex [dict keys $corners] 0]

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[[$inst getMaster] getName] ni [list $::clock_gate_cell]} {
      set output [$inst findITerm X]
      if {$output ne "NULL"} { lappend pins {*}[sink_pins [$output getNet]] }
    }
  }
  return $pins
}

proc sta_pin {name} { get_pins [string map {[ \\[ ] \\] $ \\$} $name] }

proc mean_arrival {names {corner ""}} {
  if {$corner eq ""} { set corner $::corner }
  set total 0.0
  foreach name $names { set total [expr {$total + [clock_arrival [sta_pin $name] $corner]}] }
  expr {$total / [llength $names]}
}

# Up to 64 registers a tap, spread over its tree, stand for it.
set tap_sample {}
dict for {name value} $taps {
  set pins [sink_pins [lindex $value 0]]
  set step [expr {max(1, [llength $pins] / 64)}]
  dict set tap_sample $name [lmap index [lsearch -all $pins *] { if {$index % $step} continue; lindex $pins $index }]
}
proc tap_arrival {name {corner ""}} { mean_arrival [dict get $::tap_sample $name] $corner }

# How far a tap lies from the targets: at the slow corner alone until the
# fast corner's target is known, then at both.
proc tap_error {name} {
  set error [expr {abs([tap_arrival $name] - $::target)}]
  if {$::target_fast ne ""} {
    set error [expr {max($error, abs([tap_arrival $name $::fast_corner] - $::target_fast))}]
  }
  return $error
}
proc tap_input {name} {
  set inst [$::block findInst $name]
  expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}
}

proc sram_arrivals {} {
  set arrivals {}
  foreach inst $::sram_gates {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        dict set arrivals [$inst getName] [mean_arrival [list [[$load getInst] getName]/[[$load getMTerm] getName]]]
      }
    }
  }
  return $arrivals
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
global_route -start_incremental
set arrivals {}
dict for {name value} $taps { dict set arrivals $name [tap_arrival $name] }
set sram_latest [tcl::mathfunc::max {*}[dict values [sram_arrivals]]]
set target [tcl::mathfunc::max {*}[dict values $arrivals] [expr {$sram_latest + $sram_clock_lead}]]
puts [format "clock_tree: taps %.3f to %.3f ns, latest SRAM pin %.3f ns, target %.3f ns" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $sram_latest $target]

# Delay cells go in ahead of a tap, the slowest that does not overshoot
# first; a tap that came out late loses its last one. Then the last pad
# cell, or a tap buffer's size, is chosen to bring the tap closest to the
# target. A pad changes the load on its trunk net, so the taps are passed
# over balance_passes times.
set pad_delay {}
foreach cell $pad_cells { dict set pad_delay $cell [expr {[string match *dlygate4sd3* $cell] ? 0.64 : [string match *dlygate* $cell] ? 0.27 : 0.15}] }
set pads {}
set target_fast ""
set fast_corner [lindex [dict keys $corners] 1]
proc closest {name inst cells} {
  set best ""
  foreach cell $cells {
    replace_cell $inst $cell
    estimate_parasitics -global_routing
    set error [tap_error $name]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
  }
  replace_cell $inst [lindex $best 0]
}
proc top_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::tap_cells} { lappend buffers [$inst getName] }
  }
  return $buffers
}
proc closest_all {name insts cells} {
  set best ""
  set original [lmap inst $insts { [[$::block findInst $inst] getMaster] getName }]
  foreach cell $cells {
    foreach inst $insts { replace_cell $inst $cell }
    estimate_parasitics -global_routing
    set error [tap_error $name]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
  }
  foreach inst $insts { replace_cell $inst [lindex $best 0] }
}
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  estimate_parasitics -global_routing
  dict for {name value} $taps {
    set arrival [tap_arrival $name]
    while {$arrival < $target - $pad_least && [llength [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]] < $pad_limit} {
      set deficit [expr {$target - $arrival}]
      set cell [lindex $pad_cells end]
      foreach candidate $pad_cells {
        if {[dict get $pad_delay $candidate] <= $deficit + $balance_window} { set cell $candidate; break }
      }
      set input [tap_input $name]
      set pin [sta_pin [[$input getInst] getName]/[[$input getMTerm] getName]]
      dict lappend pads $name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name clock_pad -net_name clock_pad]]
      estimate_parasitics -global_routing
      set arrival [tap_arrival $name]
    }
    set chain [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
    foreach index {end end-1 end} {
      if {[llength $chain] >= ($index eq "end" ? 1 : 2)} { closest $name [lindex $chain $index] $trim_cells }
    }
    if {[string match clock_tap_* $name]} { closest $name $name $tap_cells }
    # The first buffers of the tap's tree, sized together, are the finest step.
    set top [top_buffers [lindex [dict get $taps $name] 0]]
    if {[llength $top]} { closest_all $name $top $tap_cells }
  }
  estimate_parasitics -global_routing
  set fast_arrivals {}
  dict for {name value} $taps {
    dict set arrivals $name [tap_arrival $name]
    dict set fast_arrivals $name [tap_arrival $name $fast_corner]
  }
  set target_fast [expr {[tcl::mathop::+ {*}[dict values $fast_arrivals]] / [dict size $fast_arrivals]}]
  dict for {name value} $taps {
    puts [format "clock_tree: pass %d %-58s %.3f %.3f %s" $pass $name [dict get $arrivals $name] [dict get $fast_arrivals $name] \
      [lmap pad [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}] { string range [[[$block findInst $pad] getMaster] getName] 7 end }]]
  }
  puts [format "clock_tree: pass %d, %d pad cells, taps %.3f to %.3f ns, at the fast corner %.3f to %.3f ns" $pass \
    [llength [concat {*}[dict values $pads]]] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] [tcl::mathfunc::min {*}[dict values $fast_arrivals]] \
    [tcl::mathfunc::max {*}[dict values $fast_arrivals]]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -placement

# REGISTER-PORT TREE
# In the test modes test_clk drives both trees as one clock. The reg_clk tree
# is short, so its flops saw the edge about 1.9 ns before the core registers:
# the paths between the domains missed hold by 1.6 ns and the register-port
# flops sat far from the port registers' mean arrival. Delay cells between
# the reg_clk port and its tree bring the two insertion delays together.
proc pin_mean {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $::corner }]] / [llength $pins]}
}
set core_sinks [all_registers -clock core_clk -clock_pins]
set core_sample [lmap index [lsearch -all $core_sinks *] {
  if {$index % 64} continue
  lindex $core_sinks $index
}]
set reg_sinks [all_registers -clock reg_clk -clock_pins]
set reg_port_net [[$block findBTerm reg_clk] getNet]
set delay_count 0
while {[pin_mean $core_sample] - [pin_mean $reg_sinks] > 0.5 * $reg_clk_delay_step && $delay_count < 12} {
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
  [pin_mean $core_sample] [pin_mean $reg_sinks]]

detailed_placement
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The lead is the mean arrival at a wrapper's capture registers less the
# arrival at its SRAM's clock pin.
set lead_report [open $reports/cts_sram_lead.rpt w]
puts $lead_report "pad cells ahead of taps and lane gates: [llength [concat {*}[dict values $pads]]]"
set leads {}
foreach inst $sram_gates {
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string last .u_clock_gate $name] - 1}]]
  set capture [lmap pin [get_pins "$wrapper.rdata*/CLK $wrapper.read_pending*/CLK"] { get_full_name $pin }]
  set local [mean_arrival $capture]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set sram_pin [sta_pin [[$load getInst] getName]/[[$load getMTerm] getName]] }
  }
  set lead [expr {$local - [clock_arrival $sram_pin $corner]}]
  lappend leads $lead
  set slew [get_property $sram_pin slew_max_rise]
  puts $lead_report [format "%-48s registers %.3f ns, SRAM clock %.3f ns ahead, slew %.3f ns" $name $local $lead $slew]
  if {$slew > $sram_clock_slew} { error "SRAM clock slew of $slew ns behind $name" }
  if {$lead < $sram_clock_lead - $balance_window - 0.03} { error "SRAM clock lead of [format %.3f $lead] ns behind $name" }
}
puts $lead_report [format "mean lead %.3f ns, least %.3f ns" [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
  [tcl::mathfunc::min {*}$leads]]
close $lead_report

# TREE REPORT
set tree_report [open $reports/cts_tree.rpt w]
puts $tree_report [format "target %.3f ns at the slow corner, latest SRAM pin %.3f ns" $target $sram_latest]
dict for {name value} $taps {
  set chain [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
  puts $tree_report [format "%-60s %5s sinks %.3f ns, pads %s" $name [lindex $value 1] [tap_arrival $name] \
    [join [lmap pad $chain { [[$block findInst $pad] getMaster] getName }] ,]]
}
set counts {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts { puts $tree_report "clock cells $master $count" }
close $tree_report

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
# Only the ends under the margin are repaired (runs/r27).
source $::env(FLOW_HOLD_HOOK)
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options

# TEST-MODE HOLD AT THE REGISTER PORT
# In the test modes test_clk drives both trees as one clock, and they do not
# end together: once routed, the reg_clk tree ends up to 0.08 ns ahead of the
# core's (doc/integration.rst, Clocks). The functional constraints waive hold
# between the domains, so the repair above sees neither the paths from the
# reg_clk side into the core's first flops nor the output hold of reg_ack.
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
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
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
