source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_12.tcl]
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set started [clock milliseconds]

# SPARE-CELL TRIAL
set trial_setup_slack 1.0         ;# ns, worst of both corners, at the buffer's pins
set trial_hold_slack 0.2
set trial_reach 150.0             ;# um, Manhattan, buffer to each spare inverter
# A buffer beside its cluster is rewired in a few microns, so the trial takes
# one at least trial_least from the farther inverter, to route through the
# held wiring over a distance that an ECO will meet.
set trial_least 100.0
set trial_spares {inv0 inv1}      ;# in series, first to second
set trial_min_layer Metal2
set trial_max_layer Metal5
# Sink pins that mark a reset, scan, clock or latch-enable tree.
set trial_excluded_pins {RESET_B SET_B SCE SCD CLK GATE GATE_N}

# VIEWS AND TIMING
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $sram_views/lef/$ram.lef }
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $views cells].lib
  foreach ram $rams { read_liberty -corner $corner $sram_views/lib/${ram}_[dict get $views rams].lib }
}
# The base is read from its DEF, since holding the wires crashed on a
# database read back from a saved one (eco/scan_end.tcl).
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)_$corner.spef
}

proc fail {message} {
  puts "spare_trial: ERROR $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tie {inst} { expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} }

# FREE SPARE INVERTERS
# A pair is free while both inputs hang on tie nets and both outputs are open.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_[lindex $trial_spares 0]\$" [$inst getName] -> cluster]} continue
  set pair {}
  foreach kind $trial_spares {
    set spare [$block findInst $spare_prefix${cluster}_$kind]
    if {$spare eq "NULL"} break
    set input [[$spare findITerm A] getNet]
    set output [[$spare findITerm Y] getNet]
    if {$input eq "NULL" || [driver_of $input] eq "NULL" || ![is_tie [[driver_of $input] getInst]]} break
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} break
    lappend pair $spare
  }
  if {[llength $pair] == [llength $trial_spares]} { dict set pairs $cluster $pair }
}
puts "spare_trial: [dict size $pairs] clusters with free [join $trial_spares { and }]"

# BUFFERS IN REACH
set reach [expr {round($trial_reach * $dbu)}]
set least [expr {round($trial_least * $dbu)}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set usable 1
  foreach net [list $input $output] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { set usable 0 }
  }
  set driver [driver_of $input]
  if {!$usable || $driver eq "NULL" || [is_tie [$driver getInst]]} continue
  set here [centre $inst]
  dict for {cluster pair} $pairs {
    set farthest 0
    set total 0
    foreach spare $pair {
      set length [distance $here [centre $spare]]
      set farthest [expr {max($farthest, $length)}]
      incr total $length
    }
    if {$farthest >= $least && $farthest <= $reach} { lappend candidates [list $total $inst $cluster] }
  }
}
set candidates [lsort -integer -index 0 $candidates]
puts "spare_trial: [llength $candidates] buffer and cluster pairs $trial_least to $trial_reach um apart"

# TIE NETS WITH ROOM
set tie_nets {}
foreach inst [$block getInsts] {
  if {![is_tie $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [$iterm getNet] $inst }
  }
}

proc load_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $skip [$iterm getInst]] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  return $points
}

# The nearest tie net whose cell lies within tie_reach of the buffer's input
# and which keeps to tie_max_loads and tie_span once the spares are off it.
proc tie_for {buffer pair} {
  lassign [[$buffer findITerm A] getAvgXY] found x y
  set best ""
  foreach {net tie} $::tie_nets {
    set length [distance [list $x $y] [centre $tie]]
    if {$length > round($::tie_reach * $::dbu)} continue
    set points [concat [load_points $net $pair] [list [list $x $y]]]
    if {[llength $points] > $::tie_max_loads} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > round($::tie_span * $::dbu)} continue
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
  }
  return [lindex $best 1]
}

proc slack_of {inst side} {
  set worst INF
  foreach name {A X} {
    set value [get_property [sta::db_to_sta_pin [$inst findITerm $name]] slack_$side]
    if {$value eq "INF" || $value eq "-INF"} { return $value }
    if {$worst eq "INF" || $value < $worst} { set worst $value }
  }
  return $worst
}

# The pins that a net reaches through buffers and inverters, and the
# driver that it comes from through them, so that a buffer inside a reset,
# scan-enable or clock tree is seen from any of its levels.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks [[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return [[$inst getMaster] getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# CHOICE
# Candidates are taken nearest first. A buffer without finite slack, which
# holds for constant and clock nets, is passed over, and so is one on a
# tree that reaches a reset, scan, clock or enable pin or comes from a port.
set choice ""
foreach candidate $candidates {
  lassign $candidate total buffer cluster
  set setup [slack_of $buffer max]
  set hold [slack_of $buffer min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
  if {$setup < $trial_setup_slack || $hold < $trial_hold_slack} continue
  set input [[$buffer findITerm A] getNet]
  set root [tree_root $input]
  if {[$block findBTerm $root] ne "NULL" || $root in {sg13g2_tiehi sg13g2_tielo ""}} continue
  set excluded 0
  foreach pin [tree_sinks $input] {
    if {$pin in $trial_excluded_pins || [$block findBTerm $pin] ne "NULL"} { set excluded 1 }
  }
  if {$excluded} continue
  set tie_net [tie_for $buffer [dict get $pairs $cluster]]
  if {$tie_net eq ""} continue
  set choice [list $buffer $cluster $tie_net $setup $hold]
  break
}
if {$choice eq ""} { fail "no buffer meets the slack, reach and tie conditions" }
lassign $choice buffer cluster tie_net setup hold
lassign [dict get $pairs $cluster] first second
set input [[$buffer findITerm A] getNet]
set output [[$buffer findITerm X] getNet]
puts [format "spare_trial: %s %s on %s -> %s, setup %.3f ns, hold %.3f ns; %s and %s at %s and %s um" \
  [[$buffer getMaster] getName] [$buffer getName] [$input getName] [$output getName] $setup $hold \
  [$first getName] [$second getName] [microns [distance [centre $buffer] [centre $first]]] \
  [microns [distance [centre $buffer] [centre $second]]]]
puts "spare_trial: [$buffer getName]/A goes to [$tie_net getName]\
  ([microns [distance [lrange [[$buffer findITerm A] getAvgXY] 1 2] [centre [[driver_of $tie_net] getInst]]]] um)"
set chosen [clock milliseconds]

# REWIRE
set changed {}
foreach net [list $input $output $tie_net [[$first findITerm A] getNet] [[$second findITerm A] getNet]] {
  dict set changed [$net getName] $net
}

# Spares and tie nets are dont_touch, which the database enforces on every
# connect and disconnect, so it is lifted for the change and set again.
set untouched {}
foreach object [concat [list $first $second] [dict values $changed]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}

set link_name $spare_prefix${cluster}_link
set link [odb::dbNet_create $block $link_name]
if {$link eq "NULL"} { fail "net $link_name exists" }
dict set changed $link_name $link
[$buffer findITerm A] disconnect
[$buffer findITerm X] disconnect
[$first findITerm A] disconnect
[$first findITerm A] connect $input
[$first findITerm Y] connect $link
[$second findITerm A] disconnect
[$second findITerm A] connect $link
[$second findITerm Y] connect $output
[$buffer findITerm A] connect $tie_net
foreach object $untouched { $object setDoNotTouch 1 }

# HELD WIRES
# As in eco/scan_end.tcl, every routed net that did not change becomes
# special, with its wire's shapes as special shapes, so that neither router
# touches it.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_layers {wire} {
  set layers {}
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      dict incr layers [$via getName]
    } else {
      dict incr layers [[$::shape getTechLayer] getName] [expr {max([$::shape getDX], [$::shape getDY])}]
    }
  }
  return $layers
}

set layers_before {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  dict for {layer amount} [wire_layers $wire] { dict set layers_before $layer 1 }
  odb::dbWire_destroy $wire
}
puts "spare_trial: [dict size $changed] nets changed, whose old wires were on [lsort [dict keys $layers_before]]"

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "net [$net getName] has several pins and no wire"
    }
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
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "spare_trial: $held nets held as special wiring, $held_shapes shapes"
set held_time [clock milliseconds]

# ROUTE THE CHANGED NETS
set_routing_layers -signal $trial_min_layer-$trial_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/spare_trial_congestion.rpt -verbose
detailed_route -output_drc $reports/spare_trial_drc.rpt -verbose 1
check_antennas -report_file $reports/spare_trial_scratch_antennas.rpt
set file [open $reports/spare_trial_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} { fail "the router left $violations violations" }
set routed [clock milliseconds]

set file [open $build/spare_trial_nets.txt w]
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$pins > 1 && $wire eq "NULL"} { fail "changed net $name is not routed" }
  puts $file $name
  if {$wire eq "NULL"} {
    puts "spare_trial: $name keeps $pins pin and no wire"
    continue
  }
  set vias 0
  set lengths {}
  dict for {layer amount} [wire_layers $wire] {
    if {[string match Via* $layer]} { incr vias $amount } else { lappend lengths "$layer [microns $amount]" }
  }
  puts "spare_trial: $name routed, $pins pins, $vias vias, um by layer: [join $lengths {, }]"
}
close $file

# Only the changed nets' entries are read from this DEF, so the held nets
# are written back without wiring, as in eco/scan_end.tcl.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $build/spare_trial_scratch.def
puts [format "spare_trial: choice %.1f s, hold %.1f s, routing %.1f s, all %.1f s" \
  [expr {($chosen - $started) / 1000.0}] [expr {($held_time - $chosen) / 1000.0}] \
  [expr {($routed - $held_time) / 1000.0}] [expr {([clock milliseconds] - $started) / 1000.0}]]
