source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir test_modes.tcl]
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
set test_modes::stage hold_trace
file delete $reports/hold_trace_test_budgets.rpt

# STAGES
# The stage views and logs beside the final database tell which stage added
# each cell, and each stage's cells are judged in the mode it repaired.
set summariser [file join $flow_dir .. scripts hold_trace.py]
set stage_dir [file dirname $::env(FLOW_INPUT)]
if {[catch {exec python3 $summariser --build $stage_dir --stages} stage_text]} {
  error "hold trace: the stages of $stage_dir are not known: $stage_text"
}
set stage_of {}
foreach line [split $stage_text \n] {
  if {[llength $line] != 2} { error "hold trace: unparsed stage line: $line" }
  dict set stage_of {*}$line
}

# CELLS TRACED
# Hold cells carry the repair's own names. The tree stage's delay cells on
# the register port are traced beside them, although the hold-buffer share
# does not count them.
set traced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold\d+|(crossing|ack)_delay\d*)$} $name]} continue
  if {![dict exists $stage_of $name]} { error "hold trace: $name is in no stage view of $stage_dir" }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [sta::db_to_sta_pin $iterm] }
  }
  if {$output eq ""} { error "hold trace: $name has no output pin" }
  dict set traced $name $output
}
if {[dict size $traced] != [dict size $stage_of]} {
  error "hold trace: [dict size $stage_of] cells in the stage views of $stage_dir, [dict size $traced] in\
 $::env(FLOW_INPUT)"
}

# GATE GROUPS
# Each sink's instance, by its database name, to its group and clock pin.
set sink_of {}
dict for {group pins} [clock_groups] {
  foreach pin $pins {
    dict set sink_of [[[sta::sta_to_db_pin $pin] getInst] getName] [list $group $pin]
  }
}

# Early and late arrival of the rising edge at a clock pin, cached for the
# constraints in force.
set edge_cache {}
proc clock_edges {pin corner} {
  set key "$corner [get_full_name $pin]"
  if {[dict exists $::edge_cache $key]} { return [dict get $::edge_cache $key] }
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "hold trace: no rising clock edge at [get_full_name $pin]"
  }
  dict set ::edge_cache $key [list $early $late]
  return [list $early $late]
}

# Kind, name and gate group of a path's start or end pin: a port, an SRAM
# pin, a sink of the tree, or another cell (the lockup latch).
proc pin_owner {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return [list port [get_full_name $pin] port ""] }
  set inst [$iterm getInst]
  set name [$inst getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "cell"}]
  if {[dict exists $::sink_of $name]} {
    lassign [dict get $::sink_of $name] group clock_pin
    return [list $kind $name $group $clock_pin]
  }
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {[$input isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return [list $kind $name [clock_group_of $net] [sta::db_to_sta_pin $input]]
    }
  }
  return [list $kind $name [[$inst getMaster] getName] ""]
}

proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }

# The traced cells on a path and the delay of each, as NAME:NS,...
proc path_chain {points} {
  set chain {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [dict exists $::traced [[$iterm getInst] getName]]} {
        lappend chain [[$iterm getInst] getName]:[format %.4f [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  expr {[llength $chain] ? [join $chain ,] : "-"}
}

proc read_mode {mode} {
  if {$mode eq "func"} {
    read_constraints_after_tree
  } else {
    read_test_mode $mode
  }
  set ::edge_cache {}
}

# WORST HOLD PATH THROUGH EACH CELL
# One line for each cell, mode and corner. The line gives the delay of
# every traced cell on the path, and the buffers and logic between them.
# The clock side is given as the check takes it (early launch, late
# capture, common-path credit, library hold time and uncertainty) and as
# the clock report counts it (mean arrivals).
set end_of {}
proc trace_cells {mode corner out} {
  set missing 0
  dict for {name output} $::traced {
    set master [[[$::block findInst $name] getMaster] getName]
    set worst ""
    foreach end [find_timing_paths -through $output -path_delay min -scenes $corner -group_path_count 1 \
                   -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
      puts $out [join [list $name $master $mode $corner none] " "]
      incr missing
      continue
    }

    set points [get_property $worst points]
    set end_pin [get_property $worst endpoint]
    dict set ::end_of "$name $mode $corner" $end_pin
    lassign [pin_owner [get_property [lindex $points 0] pin]] start_kind start_name launch_group launch_pin
    lassign [pin_owner $end_pin] end_kind end_name capture_group capture_pin

    set buffers 0
    set logic {}
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $::traced [$inst getName]]} continue
      set cell_master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $cell_master]} {
        incr buffers
      } else {
        lappend logic $cell_master
      }
    }

    if {$start_kind eq "port"} {
      set launch_early [get_property [lindex $points 0] arrival]
      set launch_mean -
    } else {
      if {$launch_pin eq ""} { error "hold trace: $start_name starts a path through $name but is no sink of the tree" }
      set launch_early [lindex [clock_edges $launch_pin $corner] 0]
      set launch_mean [format %.4f [clock_arrival $launch_pin $corner]]
    }
    set capture_mean -
    if {$capture_pin ne ""} { set capture_mean [format %.4f [clock_arrival $capture_pin $corner]] }
    set capture_late [ns [$worst target_clk_delay]]
    set credit [ns [$worst crpr]]
    set library [ns [$worst margin]]
    set uncertainty [expr {[get_property $worst required] - $capture_late - $credit - $library}]
    set data [expr {[get_property [lindex $points end] arrival] - $launch_early}]
    set gates [expr {[llength $logic] ? [join $logic ,] : "-"}]

    puts $out [join [list $name $master $mode $corner [format %.4f [get_property $worst slack]] \
      [path_chain $points] $start_kind $start_name $launch_group $end_kind [get_full_name $end_pin] \
      $capture_group [format %.4f $launch_early] $capture_late $credit $library [format %.4f $uncertainty] \
      $launch_mean $capture_mean [format %.4f $data] $buffers [llength $logic] $gates] " "]
  }
  return $missing
}

# HOLD ENDS IN FUNC
# Every functional hold end under census_limit at a corner, with the traced
# cells on its worst path, so that the share of ends that a repair padded
# can be read against their slack before it.
set census_limit 0.25
proc census {tag corner out} {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::census_limit]
  foreach end $ends {
    puts $out [join [list end $tag $corner [get_full_name [get_property $end endpoint]] \
      [format %.4f [get_property $end slack]] [path_chain [get_property $end points]]] " "]
  }
  return [llength $ends]
}

set out [open $reports/hold_trace.rpt w]
puts $out "# input $::env(FLOW_INPUT) $::env(FLOW_SPEF)_{[join [dict keys $corners] ,]}.spef $::env(FLOW_SDC)"
puts $out "# margin $hold_margin"
puts $out "# census func $census_limit"
puts $out "# cell master mode corner slack chain start_kind start launch_group end_kind end_pin\
 capture_group launch_early capture_late crpr library_hold uncertainty launch_mean capture_mean data buffers\
 logic_count logic"
set missing 0
foreach mode {func shift capture} {
  read_mode $mode
  foreach corner [dict keys $corners] {
    if {$mode ne "func"} { correct_output_holds $corner }
    set start [clock milliseconds]
    set count [trace_cells $mode $corner $out]
    incr missing $count
    puts [format "hold trace: %s %s, %d cells, %d without a hold path, %.1f s" $mode $corner [dict size $traced] \
      $count [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {$mode eq "func"} {
      puts "hold trace: func $corner, [census final $corner $out] hold ends under $census_limit ns"
    }
  }
}

# SLACK BEFORE EACH STAGE
# The stages' cells are taken out in turn, the latest stage first, and the
# ends that each cell's worst paths reached are timed again in the mode of
# its stage (the register-port cells in shift). The nets that a removal
# joins lose their extracted wires and are estimated from the placement.
# The spare flops are dont_touch, which would keep the hold cells ahead of
# their scan inputs, so the session lifts it. Nothing is saved.
dict for {name output} $traced {
  foreach iterm [[[sta::sta_to_db_pin $output] getNet] getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} { [$iterm getInst] setDoNotTouch 0 }
  }
}
set current_mode ""
foreach {stage mode} {trim_capture capture trim_shift shift trim func capture capture shift shift routed func global func
                      port shift tree func} {
  set cells [lmap {name value} $stage_of { expr {$value eq $stage ? $name : [continue]} }]
  if {![llength $cells]} continue
  if {$mode ne $current_mode} {
    read_mode $mode
    set current_mode $mode
  }
  remove_buffers $cells
  set kept [lmap name $cells { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
  foreach corner [dict keys $corners] {
    if {$mode ne "func"} { correct_output_holds $corner }
    foreach name $cells {
      set worst ""
      if {$name ni $kept && [dict exists $end_of "$name $mode $corner"]} {
        foreach end [find_timing_paths -to [dict get $end_of "$name $mode $corner"] -path_delay min -scenes $corner \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
        }
      }
      if {$name in $kept} {
        set result {kept -}
      } elseif {$worst eq ""} {
        set result {none -}
      } else {
        set result [list [format %.4f [get_property $worst slack]] [ns [$worst margin]]]
      }
      puts $out [join [list removed $name $stage $mode $corner {*}$result] " "]
    }
    if {$mode eq "func" && $stage in {trim routed global}} {
      puts "hold trace: func $corner, [census before_$stage $corner $out] hold ends under $census_limit ns\
 before the $stage stage"
    }
  }
  puts "hold trace: $stage stage, [llength $cells] cells taken out in $mode, [llength $kept] kept"
}
close $out
puts "hold trace: [dict size $traced] cells, $missing cell, mode and corner triples without a hold path,\
 $reports/hold_trace.rpt"

# SUMMARY
set summary $reports/hold_trace_summary.rpt
set failed [catch {exec python3 $summariser $reports/hold_trace.rpt --build $stage_dir > $summary} message]
puts [string trim [read [set file [open $summary]]]]
close $file
if {$failed} {
  puts "hold trace: the summary failed: $message"
  exit 1
}
