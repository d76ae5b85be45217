# FREE SITES
# Each row line's taken spans (dbu). Fixed cells, placement blockages and
# the extra boxes {x1 y1 x2 y2} count as taken, and so do placed cells and
# placement regions where asked. Rows that cut_rows split keep one line per
# y, with a piece for each part.
proc free_sites_map {keep_out_regions movable {extra {}}} {
  set block [ord::get_db_block]
  array unset ::free_pieces
  array unset ::free_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::free_pieces([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set ::free_height [expr {[$box yMax] - [$box yMin]}]
  }
  set ::free_lines [lsort -integer [array names ::free_pieces]]
  foreach y $::free_lines { set ::free_taken($y) {} }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {$movable || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend boxes [box_of [$inst getBBox] 0] }
  }
  foreach blockage [$block getBlockages] { lappend boxes [box_of [$blockage getBBox] 0] }
  lappend boxes {*}$extra
  if {$keep_out_regions} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] { lappend boxes [box_of $box 0] }
    }
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach y [lines_across $y1 $y2] {
      lappend ::free_taken($y) [list $x1 $x2]
    }
  }
  foreach y $::free_lines {
    set merged {}
    foreach span [lsort -integer -index 0 $::free_taken($y)] {
      lassign $span x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged $span
      }
    }
    set ::free_taken($y) $merged
  }
}

proc box_of {rect grow} {
  list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]
}

# Lines whose rows overlap y1 to y2.
proc lines_across {y1 y2} {
  set first [lsearch -bisect -integer $::free_lines [expr {$y1 - $::free_height}]]
  set found {}
  foreach y [lrange $::free_lines [expr {max(0, $first)}] end] {
    if {$y >= $y2} break
    if {$y + $::free_height > $y1} { lappend found $y }
  }
  return $found
}

# Nearest legal place to x, y (the cell's centre, dbu) for a cell of the
# given width within radius (Manhattan), as {distance x y orient}, or {}.
proc nearest_free {x y width radius} {
  set best {}
  foreach line [lines_across [expr {$y - $radius}] [expr {$y + $radius}]] {
    set dy [expr {abs($line + $::free_height / 2 - $y)}]
    if {$dy > $radius} continue
    set reach [expr {$radius - $dy}]
    set low [expr {$x - $reach - $width}]
    set high [expr {$x + $reach + $width}]
    set taken $::free_taken($line)
    set start [expr {max(0, [lsearch -bisect -integer -index 0 $taken $low])}]
    foreach piece $::free_pieces($line) {
      lassign $piece piece_x1 piece_x2 site orient
      if {$piece_x2 <= $low || $piece_x1 >= $high} continue
      set cursor $piece_x1
      foreach span [concat [lrange $taken $start end] [list [list $piece_x2 $piece_x2]]] {
        lassign $span span_x1 span_x2
        if {$span_x2 <= $cursor} continue
        set gap_end [expr {min($span_x1, $piece_x2)}]
        if {$gap_end > $cursor && $gap_end - $cursor >= $width} {
          set first [expr {$piece_x1 + (($cursor - $piece_x1 + $site - 1) / $site) * $site}]
          set last [expr {$piece_x1 + (($gap_end - $width - $piece_x1) / $site) * $site}]
          if {$last >= $first} {
            set want [expr {$piece_x1 + round(double($x - $width / 2 - $piece_x1) / $site) * $site}]
            set place [expr {min(max($want, $first), $last)}]
            set distance [expr {abs($place + $width / 2 - $x) + $dy}]
            if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
              set best [list $distance $place $line $orient]
            }
          }
        }
        set cursor [expr {max($cursor, $span_x2)}]
        if {$cursor >= min($high, $piece_x2)} break
      }
    }
  }
  return $best
}

# Marks a spot's sites taken by a cell of the given width.
proc claim_free {spot width} {
  lassign $spot distance x line
  set taken $::free_taken($line)
  set index [lsearch -bisect -integer -index 0 $taken $x]
  set ::free_taken($line) [linsert $taken [expr {$index + 1}] [list $x [expr {$x + $width}]]]
}
