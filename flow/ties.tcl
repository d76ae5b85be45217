source [file join $flow_dir free_sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TIED PINS
# Every tie cell goes, and its loads are shared out again by place. A tie
# cell has no timing arc, so the library's default limits bind its net,
# and the flow's timer reads no slew on it: the loads per tie and their
# distance are held here, and the net is kept from repair. The spare gates'
# dont_touch is lifted while their ties change.
set ties_before 0
set kept {}
set loads {high {} low {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set polarity [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
  set net [[$inst findITerm [expr {$polarity eq "high" ? "L_HI" : "L_LO"}]] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {[[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend kept [$iterm getInst]
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place" }
      dict lappend loads $polarity [list $x $y $iterm]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend loads $polarity [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr ties_before
}
free_sites_map 0 1

# SHARED TIES
# Seeds are taken in the order of a Hilbert curve over the core, and each
# gathers its nearest free loads, up to tie_max_loads, while their box stays
# within tie_span. A group whose loads do not all lie within tie_reach of
# the nearest free site is split in two.
set reach [expr {round($tie_reach * $dbu)}]
set count {high 0 low 0}
set worst_distance 0
proc place_tie {polarity group} {
  set master [$::db findMaster [expr {$polarity eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set xs [lmap load $group { lindex $load 0 }]
  set ys [lmap load $group { lindex $load 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spot [nearest_free $x $y [$master getWidth] $::reach]
  set farthest 0
  if {$spot ne ""} {
    lassign $spot distance spot_x line
    set centre_x [expr {$spot_x + [$master getWidth] / 2}]
    set centre_y [expr {$line + $::free_height / 2}]
    foreach load $group {
      set farthest [expr {max($farthest, abs([lindex $load 0] - $centre_x) + abs([lindex $load 1] - $centre_y))}]
    }
  }
  if {$spot eq "" || $farthest > $::reach} {
    if {[llength $group] == 1} {
      error "ties: no free site within $::tie_reach um of [[lindex $group 0 2] getName]"
    }
    set half [expr {[llength $group] / 2}]
    place_tie $polarity [lrange $group 0 [expr {$half - 1}]]
    place_tie $polarity [lrange $group $half end]
    return
  }

  dict incr ::count $polarity
  set name tie_${polarity}_[dict get $::count $polarity]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  claim_free $spot [$master getWidth]
  lassign $spot distance spot_x line orient
  $inst setOrient $orient
  $inst setLocation $spot_x $line
  $inst setPlacementStatus FIRM
  [$inst findITerm [expr {$polarity eq "high" ? "L_HI" : "L_LO"}]] connect $net
  foreach load $group { [lindex $load 2] connect $net }
  $net setDoNotTouch 1
  set ::worst_distance [expr {max($::worst_distance, $farthest)}]
}

proc hilbert {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set step [expr {round($tie_step * $dbu)}]
set span [expr {round($tie_span * $dbu)}]
set bucket [expr {round($tie_bucket * $dbu)}]
dict for {polarity list} $loads {
  set order {}
  array unset buckets
  set index 0
  foreach load $list {
    lassign $load x y
    lappend order [list [hilbert [expr {$x / $step}] [expr {$y / $step}] 12] $index]
    lappend buckets([expr {$x / $bucket}],[expr {$y / $bucket}]) $index
    incr index
  }
  set assigned [lrepeat [llength $list] 0]
  set around [expr {$span / $bucket + 1}]
  foreach item [lsort -integer -index 0 $order] {
    set seed [lindex $item 1]
    if {[lindex $assigned $seed]} continue
    lassign [lindex $list $seed] seed_x seed_y
    set near {}
    for {set bx [expr {$seed_x / $bucket - $around}]} {$bx <= $seed_x / $bucket + $around} {incr bx} {
      for {set by [expr {$seed_y / $bucket - $around}]} {$by <= $seed_y / $bucket + $around} {incr by} {
        if {![info exists buckets($bx,$by)]} continue
        foreach other $buckets($bx,$by) {
          if {[lindex $assigned $other]} continue
          lassign [lindex $list $other] x y
          lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $other]
        }
      }
    }
    set group {}
    lassign [list $seed_x $seed_x $seed_y $seed_y] x1 x2 y1 y2
    foreach candidate [lsort -integer -index 0 $near] {
      set other [lindex $candidate 1]
      lassign [lindex $list $other] x y
      set wider [list [expr {min($x1, $x)}] [expr {max($x2, $x)}] [expr {min($y1, $y)}] [expr {max($y2, $y)}]]
      if {[lindex $wider 1] - [lindex $wider 0] + [lindex $wider 3] - [lindex $wider 2] > $span} continue
      lassign $wider x1 x2 y1 y2
      lappend group [lindex $list $other]
      lset assigned $other 1
      if {[llength $group] == $tie_max_loads} break
    }
    place_tie $polarity $group
  }
}

foreach inst [lsort -unique $kept] { $inst setDoNotTouch 1 }

set tied [expr {[llength [dict get $loads high]] + [llength [dict get $loads low]]}]
set ties [expr {[dict get $count high] + [dict get $count low]}]
puts [format "ties: %d tied pins, %d tie cells before, %d after (%d high, %d low), farthest load %.1f um" \
  $tied $ties_before $ties [dict get $count high] [dict get $count low] [expr {double($worst_distance) / $dbu}]]
