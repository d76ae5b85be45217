source [file join $flow_dir free_sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# The channels and gaps are the blockages that abut an SRAM's side. Spares
# keep spare_channel_clearance from them, since the cold-grade ECO legalizes
# the buffers that it plans inside a channel to its mouth.
set sram_sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_sides [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
}
set clearance [expr {round($spare_channel_clearance * $dbu)}]
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] in $sram_sides || [$box xMax] in $sram_sides} {
    lappend channels [box_of $box $clearance]
  }
}
free_sites_map 1 0 $channels

# SPARE CLUSTERS
# Clusters are placed after global placement, on the sites that fixed
# cells, blockages, channel clearances and wrapper strips leave free, and the
# legalizer makes room round them. Widest cells go first, each on the
# nearest free site to the cluster's point. A grid point with no room within
# spare_search, on an SRAM or in a channel, is left out.
set cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind$index [$db findMaster $master]]
  }
}

# Each cluster brings tie cells for its own inputs, RESET_B high and the
# rest low, so that free sites remain beside it when the shared ties are
# placed. CLK, SCE and SCD are connected to the tree, scan_en and the chain.
set tied {low 0 high 0}
foreach cell $cells {
  foreach mterm [[lindex $cell 1] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getName] {
      CLK - SCE - SCD {}
      RESET_B { dict incr tied high }
      default { dict incr tied low }
    }
  }
}
foreach {polarity master} {low sg13g2_tielo high sg13g2_tiehi} {
  set needed [expr {([dict get $tied $polarity] + $tie_max_loads - 1) / $tie_max_loads}]
  for {set index 0} {$index < $needed} {incr index} {
    lappend cells [list tie$polarity$index [$db findMaster $master]]
  }
}
set cells [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells]
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set clusters {}
proc place_cluster {x y search} {
  set radius [expr {round($search * $::dbu)}]
  set saved {}
  set spots {}
  foreach cell $::cells {
    set width [[lindex $cell 1] getWidth]
    set spot [nearest_free $x $y $width $radius]
    if {$spot eq ""} {
      foreach {line taken} $saved { set ::free_taken($line) $taken }
      return 0
    }
    set line [lindex $spot 2]
    if {![dict exists $saved $line]} { dict set saved $line $::free_taken($line) }
    claim_free $spot $width
    lappend spots $spot
  }

  set number [llength $::clusters]
  set sum_x 0
  set sum_y 0
  set spares {}
  set ties {low {} high {}}
  foreach cell $::cells spot $spots {
    lassign $cell name master
    lassign $spot distance spot_x spot_y orient
    set inst [odb::dbInst_create $::block $master $::spare_prefix${number}_$name]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    if {[regexp {^tie(low|high)} $name -> polarity]} {
      set net [odb::dbNet_create $::block $::spare_prefix${number}_${name}_net]
      [$inst findITerm [expr {$polarity eq "high" ? "L_HI" : "L_LO"}]] connect $net
      dict lappend ties $polarity $net
      continue
    }
    lappend spares $inst
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend ::clusters [list [expr {$sum_x / [llength $spares]}] [expr {$sum_y / [llength $spares]}]]

  set used {low 0 high 0}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $::clock }
        SCE { $iterm connect $::scan_enable }
        SCD {}
        default {
          set polarity [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "high" : "low"}]
          set index [expr {[dict get $used $polarity] / $::tie_max_loads}]
          $iterm connect [lindex [dict get $ties $polarity] $index]
          dict incr used $polarity
        }
      }
    }
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  return 1
}

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    place_cluster $x $y $spare_search
  }
}
set grid_clusters [llength $clusters]

# REACH
# Row sites outside the channels' blockages that lie further than
# spare_reach from every cluster get a cluster of their own, the furthest
# first.
set reach [expr {round($spare_reach * $dbu)}]
set probe [expr {round($spare_probe * $dbu)}]
proc nearest_cluster {x y clusters} {
  set nearest ""
  foreach cluster $clusters {
    set distance [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc blocked {x y} {
  foreach box $::blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
set uncovered {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $probe} {
    if {[blocked $x $y]} continue
    set distance [nearest_cluster $x $y $clusters]
    if {$distance > $reach} { lappend uncovered [list $distance $x $y] }
  }
}
set uncovered [lsort -integer -decreasing -index 0 $uncovered]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] distance x y
  set search $spare_search
  while {![place_cluster $x $y $search]} {
    if {$search >= $spare_reach} {
      error [format "spares: no room for a cluster within %.0f um of (%.1f, %.1f)" $spare_reach \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set search [expr {min($search + $spare_search, $spare_reach)}]
  }
  if {[nearest_cluster $x $y [lrange $clusters end end]] > $reach} {
    error [format "spares: the cluster placed for (%.1f, %.1f) lies further than %.0f um from it" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spare_reach]
  }
  set newest [list [lindex $clusters end]]
  set left {}
  foreach sample $uncovered {
    if {[nearest_cluster [lindex $sample 1] [lindex $sample 2] $newest] > $reach} { lappend left $sample }
  }
  set uncovered $left
}

# SUMMARY
set area 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![string match ${spare_prefix}*_tie* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
puts [format "spares: %d clusters (%d on the grid), %d cells, %.0f um2" \
  [llength $clusters] $grid_clusters $count $area]
