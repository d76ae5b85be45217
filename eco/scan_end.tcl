# The changed nets alone are routed. Every other routed net is held as
# special wiring, which the routers only avoid, and scripts/def_splice.py
# then puts the changed nets' entries into the base DEF, so that no other
# net's text changes.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $sram_views/lef/$ram.lef }
# The hold below is made on a database read from the DEF, since it is
# known to crash on one read back from a saved database.
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  puts "scan_end: ERROR $message"
  exit 1
}

proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  foreach bterm [$net getBTerms] { lappend sinks $bterm }
  return $sinks
}

# A register has a reset when its RESET_B is not tied high.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set pin [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A chain traced back from scan_out: the path cells from the port to the
# last register, and the registers in shift order.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set path {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { fail "scan_out\[$chain\] has a net without a driver" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} break
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      fail "scan_out\[$chain\] is driven through [[$inst getMaster] getName] [$inst getName]"
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  set flops {}
  set visited {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} break
      fail "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} { fail "chain $chain loops at [$inst getName]" }
    dict set visited [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_dllrq} $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      fail "chain $chain passes through $master [$inst getName]"
    }
    if {$net eq "NULL"} { fail "chain $chain is open at [$inst getName]" }
  }
  return [list $path [lreverse $flops]]
}

# MOVES
set moves {}
set file [open $::env(ECO_MOVES)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line chain register
  dict set moves $chain $register
}
close $file

set changed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] path flops
  set last [lindex $flops end]
  if {[has_reset $last]} {
    if {[dict exists $moves $chain]} { fail "chain $chain already ends on a reset register, [$last getName]" }
    puts "scan_end: chain $chain ends on [$last getName], which has a reset; unchanged"
    continue
  }
  if {![dict exists $moves $chain]} { fail "chain $chain ends on [$last getName] without a reset, and no move is listed" }
  set name [dict get $moves $chain]
  set register [$block findInst $name]
  if {$register eq "NULL"} { fail "chain $chain: no register $name" }
  set position [lsearch -exact $flops $register]
  if {$position < 0} { fail "chain $chain: $name is not in the chain" }
  if {$position == [llength $flops] - 1} { fail "chain $chain: $name is already last" }
  if {![has_reset $register]} { fail "chain $chain: $name has no reset" }
  set domain [clock_port [[$register findITerm CLK] getNet]]
  if {$domain ne "core_clk"} { fail "chain $chain: $name is clocked from '$domain'" }

  # The successor must read the register's output straight, so that no
  # cell is left driving nothing.
  set successor [lindex $flops [expr {$position + 1}]]
  set q_net [[$register findITerm Q] getNet]
  set successor_scd [$successor findITerm SCD]
  if {[$successor_scd getNet] ne $q_net} {
    fail "chain $chain: [$successor getName] does not read $name directly"
  }
  set feed_net [[$register findITerm SCD] getNet]
  set last_net [[$last findITerm Q] getNet]

  # The first path cell from which every net to the port has one sink.
  set first [lindex $path end]
  for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
    set cell [lindex $path $i]
    set exclusive 1
    for {set j $i} {$j >= 0} {incr j -1} {
      foreach output [[lindex $path $j] getITerms] {
        if {[$output isOutputSignal] && [llength [sinks_of [$output getNet]]] != 1} { set exclusive 0 }
      }
    }
    if {$exclusive} { set first $cell; break }
  }
  set first_input [$first findITerm A]
  set first_net [$first_input getNet]

  foreach net [list $feed_net $q_net $last_net $first_net] { dict set changed [$net getName] $net }
  $successor_scd disconnect
  $successor_scd connect $feed_net
  set scd [$register findITerm SCD]
  $scd disconnect
  $scd connect $last_net
  $first_input disconnect
  $first_input connect $q_net
  lassign [$register getLocation] rx ry
  lassign [$last getLocation] lx ly
  lassign [$first getLocation] fx fy
  puts [format "scan_end: chain %d moves %s from %d of %d to the end, after %s; %s %s now reads it (%.1f um from it, %.1f um from the old end)" \
    $chain $name [expr {$position + 1}] [llength $flops] [$last getName] [[$first getMaster] getName] [$first getName] \
    [expr {(abs($rx - $fx) + abs($ry - $fy)) / 1000.0}] [expr {(abs($rx - $lx) + abs($ry - $ly)) / 1000.0}]]
}
if {[dict size $changed] == 0} { fail "no chain was changed" }

# HELD WIRES
# Each routed net that did not change becomes special, with its wire's
# shapes as special shapes, so that neither router touches it.
set layers_before {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      dict set layers_before [$via getName] 1
    } else {
      dict set layers_before [[$shape getTechLayer] getName] 1
    }
  }
  odb::dbWire_destroy $wire
}
puts "scan_end: [dict size $changed] nets changed, whose old wires were on [lsort [dict keys $layers_before]]"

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
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "scan_end: $held nets held as special wiring, $held_shapes shapes"

set file [open $build/scan_end_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# ROUTE THE CHANGED NETS
# The held wires leave the new links few free tracks, and the first routes
# ran beside other wires for most of their length: coupling was two thirds
# of a long link's load and took its transition over the limit. The links
# get twice the usual spacing.
set_routing_layers -signal $scan_end_min_layer-$scan_end_max_layer
create_ndr -name scan_link -spacing [list $scan_end_min_layer:$scan_end_max_layer *$scan_end_spacing]
dict for {name net} $changed { assign_ndr -ndr scan_link -net [$net getName] }
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/scan_end_congestion.rpt -verbose
detailed_route -output_drc $reports/scan_end_drc.rpt -verbose 1
check_antennas -report_file $reports/scan_end_scratch_antennas.rpt

# Only the changed nets' entries are read from this DEF, so the held nets
# are written back without wiring: some of their shapes have odd widths,
# which a special path can't carry.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $build/scan_end_scratch.def
