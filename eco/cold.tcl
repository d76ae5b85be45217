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
set hold_tree [expr {[info exists ::env(ECO_HOLD_TREE)] ? $::env(ECO_HOLD_TREE) : ""}]
if {$hold_tree eq ""} { set hold_tree 0 }
if {$hold_tree ni {0 1}} { error "ECO_HOLD_TREE is '$hold_tree', where 1 holds the tree's wires and 0 or nothing does not" }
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

# HELD TREE WIRES
# The detailed router moves tree wires to make way for the nets that it
# routes, whatever their dont-touch or wire type. With ECO_HOLD_TREE=1 each
# tree net is special until routing ends, with its wire's shapes as special
# shapes, which both routers and the legalizer keep clear of. The wire itself
# is detached meanwhile and attached again unchanged before the views are
# written.
# The routed tree has the track beside it mostly free, as the trunks' rule
# asks, but the router gives a special net no such room, and a bare held tree
# drew neighbours onto those tracks and far more coupling. The free stretches
# of the tracks beside each held wire on Metal3 to Metal5 are held with it.
set halo_layers {Metal3 Metal4 Metal5}

# Marks the stretches of the tracks that a shape on a halo layer leaves too
# little room for a halo.
proc occupy_tracks {occupied_name layers layer x0 y0 x1 y1} {
  upvar $occupied_name occupied
  if {![dict exists $layers $layer]} return
  lassign [dict get $layers $layer] horizontal pitch spacing half
  if {$horizontal} {
    lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
  } else {
    lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
  }
  set reach [expr {$spacing + $half}]
  set first [expr {int(ceil(double($across0 - $reach) / $pitch))}]
  set last [expr {int(floor(double($across1 + $reach) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    dict lappend occupied $layer,$track [list [expr {$along0 - $spacing}] [expr {$along1 + $spacing}]]
  }
}

# A special shape names its block via with getBlockVia, a wire's with getVia.
proc occupy_shape {occupied_name layers shape block_via} {
  upvar $occupied_name occupied
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape $block_via] }
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      occupy_tracks occupied $layers [$layer getName] {*}$box
    }
  } else {
    occupy_tracks occupied $layers [[$shape getTechLayer] getName] {*}$box
  }
}

# Returns the halos as a dict from net name to a list of {layer x0 y0 x1 y1}.
proc track_halos {block nets layer_names} {
  set tech [[$block getDataBase] getTech]
  set units [$block getDbUnitsPerMicron]
  set layers {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {round(($horizontal ? $::track_pitch_y : $::track_pitch_x) * $units)}]
    set width [$layer getWidth]
    set shortest [expr {max($pitch, int(ceil(double([$layer getArea]) / $width)))}]   ;# area in database units
    dict set layers $name [list $horizontal $pitch [$layer getSpacing] [expr {$width / 2}] $shortest]
  }

  # OCCUPIED TRACKS
  set occupied {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} { occupy_shape occupied $layers $shape getVia }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] { occupy_shape occupied $layers $sbox getBlockVia }
    }
  }
  # The SRAMs' obstructions cover them on Metal1 to Metal4.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {Metal3 Metal4} {
      occupy_tracks occupied $layers $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    occupy_tracks occupied $layers [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set merged {}
  dict for {key stretches} $occupied {
    set list {}
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch low high
      if {[llength $list] > 0 && $low <= [lindex $list end 1]} {
        if {$high > [lindex $list end 1]} { lset list end 1 $high }
      } else {
        lappend list [list $low $high]
      }
    }
    dict set merged $key $list
  }

  # HALOS
  # A straight wire of four pitches or more on a track gets the free
  # stretches of the tracks on either side that meet the layer's minimum
  # area. A halo that one tree net takes is taken from the others.
  set halos {}
  set taken {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set name [[$shape getTechLayer] getName]
      if {![dict exists $layers $name]} continue
      lassign [dict get $layers $name] horizontal pitch spacing half shortest
      if {$horizontal} {
        lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] along0 along1 across0 across1
      } else {
        lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] along0 along1 across0 across1
      }
      if {$along1 - $along0 < 4 * $pitch || ($across0 + $across1) % (2 * $pitch) != 0} continue
      set centre [expr {($across0 + $across1) / (2 * $pitch)}]
      foreach track [list [expr {$centre - 1}] [expr {$centre + 1}]] {
        set key $name,$track
        set blocked [expr {[dict exists $merged $key] ? [dict get $merged $key] : {}}]
        if {[dict exists $taken $key]} { lappend blocked {*}[dict get $taken $key] }
        set free [list [list $along0 $along1]]
        foreach stretch $blocked {
          lassign $stretch low high
          if {$high < $along0 || $low > $along1} continue
          set pieces {}
          foreach piece $free {
            lassign $piece a b
            if {$high <= $a || $low >= $b} {
              lappend pieces $piece
              continue
            }
            if {$low > $a} { lappend pieces [list $a $low] }
            if {$high < $b} { lappend pieces [list $high $b] }
          }
          set free $pieces
        }
        foreach piece $free {
          lassign $piece a b
          if {$b - $a < $shortest} continue
          set low [expr {$track * $pitch - $half}]
          set high [expr {$track * $pitch + $half}]
          if {$horizontal} {
            dict lappend halos [$net getName] [list $name $a $low $b $high]
          } else {
            dict lappend halos [$net getName] [list $name $low $a $high $b]
          }
          dict lappend taken $key [list [expr {$a - $spacing}] [expr {$b + $spacing}]]
        }
      }
    }
  }
  return $halos
}

set held {}
set held_wires {}
if {$hold_tree} {
  set halos [track_halos $block [dict values $tree_nets] $halo_layers]
  set tech [[ord::get_db] getTech]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held_shapes 0
  set halo_count 0
  dict for {name net} $tree_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "tree net $name has no wire" }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    if {[dict exists $halos $name]} {
      foreach halo [dict get $halos $name] {
        lassign $halo layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr halo_count
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net
    dict set held_wires $name $wire
  }
  puts [format "eco: %d tree nets held as special wiring, %d shapes and %d track halos" \
    [llength $held] $held_shapes $halo_count]
}

# Held nets are plain nets to the cell record below and to the placement
# check, which counts a special shape on Metal2 over a cell as a blocked layer.
proc unheld {script} {
  foreach net $::held { $net clearSpecial }
  set result [uplevel 1 $script]
  foreach net $::held { $net setSpecial }
  return $result
}

detailed_placement

# FAR LEGALIZATION MOVES
# With every unchanged cell locked, a resized cell in a full row goes to the
# nearest free sites, which among the port buffers lay over 20 um away on base
# 1.4. Such a cell gets its old master and place back and is held, and the
# transition repair then buffers its net instead; new buffers go where there
# is room.
set units [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set far_cells {}
  foreach inst [changed_cells $block $before] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [lindex [dict get $before $name] 1] x0 y0
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > $eco_far_move * $units} {
      lappend far_cells $inst
    }
  }
  if {![llength $far_cells]} break
  foreach inst $far_cells {
    set state [dict get $before [$inst getName]]
    $inst swapMaster [[ord::get_db] findMaster [lindex $state 0]]
    $inst setOrient [lindex $state 2]
    $inst setLocation {*}[lindex $state 1]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  unheld {
    unset_case_analysis [get_ports $test_enables]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    read_constraints_after_tree
  }
  detailed_placement
  foreach inst $far_cells { $inst setDoNotTouch 0 }
  puts [format "eco: %d resized cells over %.1f um from their place kept as they were, %d cells new or resized" \
    [llength $far_cells] $eco_far_move [llength [changed_cells $block $before]]]
}

dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $state 3] }
}
dict for {name inst} $tree_cells { $inst setDoNotTouch 0 }
dict for {name net} $tree_nets { $net setDoNotTouch 0 }

# Every net of a new, resized or moved cell, and every net that a removed
# cell left, is routed again.
set after [unheld {cell_state $block}]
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
# A held tree net is listed only because a cell on it changed another of
# its nets (a buffer on a gate's enable or a register's data pin). It stays
# off the list where every cell on it kept its master and place.
if {$hold_tree} {
  set kept 0
  dict for {name net} $tree_nets {
    if {![dict exists $reroute $name]} continue
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {![dict exists $before $cell] || [lrange [dict get $before $cell] 0 2] ne [lrange [dict get $after $cell] 0 2]} {
        error "tree net $name has a new, resized or moved cell, $cell, so its wires can't be held"
      }
    }
    dict unset reroute $name
    incr kept
  }
  puts "eco: $kept tree nets taken off the nets to route again"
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
unheld check_placement
filler_placement $fill_cells
global_connect
unheld check_placement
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

# The held nets take back their own wires, which special wiring can't carry
# into a DEF where a shape has an odd width.
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "held tree net [$net getName] was given a wire" }
  [dict get $held_wires [$net getName]] attach $net
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $stage 1
write_verilog -remove_cells $fill_cells $build/$stage.v
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
