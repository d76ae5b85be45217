# TEST MODES
# Shift and capture are read in turn in place of the functional constraints,
# in the session's own corners, so that each corner keeps its extracted wires
# and the estimates of nets that a repair changed. A new mode would get a
# scene of its own, and such a scene starts without parasitics.
namespace eval test_modes {
  variable budgets {}
  variable mode ""
  variable stage repair             ;# names REPORTS/STAGE_test_budgets.rpt
}

proc test_mode_sdc {mode} {
  set sdc [regsub {\.\w+\.sdc$} $::env(FLOW_SDC) .$mode.sdc]
  if {$sdc eq $::env(FLOW_SDC) || ![file exists $sdc]} {
    error "test modes: no constraints for mode $mode beside $::env(FLOW_SDC)"
  }
  return $sdc
}

# OUTPUT HOLD BUDGETS
# The timer takes the reference pin of an output budget
# (set_output_delay -reference_pin) at its late arrival in a hold check, less
# the common path with the launch, where sign-off takes its early arrival.
# The session reads hold at such a port pessimistic by the late-to-early
# spread of the reference pin's unshared clock path, in the test modes up to
# 0.10 ns at fast and 0.23 ns at slow, since the launch and the reference
# clocks enter at different ports there. The -min budget of each such port is
# raised by that spread in the session, so that the flow's hold figure there
# is sign-off's, and a repair pads no path that sign-off passes.
proc test_modes::note_budget {words} {
  variable budgets
  set options {}
  set side both
  set reference ""
  set add 0
  foreach word [lrange $words 0 end-2] {
    if {[info exists next]} {
      if {$next eq "-reference_pin"} { set reference $word }
      lappend options $next $word
      unset next
      continue
    }
    switch -- $word {
      -clock - -reference_pin { set next $word }
      -min { set side min }
      -max { set side max }
      -add_delay { set add 1 }
      default { lappend options $word }
    }
  }
  if {$reference eq "" || $side eq "max"} return
  foreach pin [sta::get_port_pins_error objects [lindex $words end]] {
    set port [get_full_name $pin]
    # A budget added beside another can't be raised alone, so it stays as read.
    if {$add} {
      dict unset budgets $port
      puts "test modes: $port has an added output budget, its hold is not corrected"
      continue
    }
    dict set budgets $port [list $options $reference [lindex $words end-1]]
  }
}

# Reads MODE's constraints in place of those of the session, noting each
# output budget with a reference pin, and corrects their hold for CORNERS.
proc read_test_mode {mode {corners ""}} {
  set sdc [test_mode_sdc $mode]
  set test_modes::mode $mode
  set test_modes::budgets {}
  rename ::set_output_delay ::test_modes::set_output_delay
  proc ::set_output_delay {args} {
    test_modes::note_budget $args
    uplevel 1 [list ::test_modes::set_output_delay {*}$args]
  }
  set ::clock_tree_built 1
  set failed [catch {read_sdc $sdc} message options]
  rename ::set_output_delay ""
  rename ::test_modes::set_output_delay ::set_output_delay
  if {$failed} { return -options $options $message }
  set_propagated_clock [all_clocks]
  correct_output_holds $corners
}

# The spread of a reference pin's clock at a corner, less the largest
# common-path credit of any hold path that ends at the port. The timer gives
# the credit of an early check as a negative number.
proc test_modes::hold_gap {port reference corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $reference }
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "test modes: no rising clock edge at [get_full_name $reference]"
  }
  set ends [find_timing_paths -path_delay min -to [get_ports $port] -scenes $corner \
    -group_path_count 1000 -endpoint_path_count 1000]
  if {![llength $ends]} { return "" }
  set credit 0.0
  foreach end $ends {
    set credit [expr {max($credit, abs([sta::time_sta_ui [$end crpr]]))}]
  }
  expr {max(0.0, $late - $early - $credit)}
}

# Sets each noted port's -min budget to its value as read plus the least gap
# over CORNERS (every corner if empty), and adds the gaps in ns to
# REPORTS/STAGE_test_budgets.rpt. Every gap is measured before any budget
# changes, since each change sends the timer back to a full update.
proc correct_output_holds {{corners ""}} {
  if {$corners eq ""} { set corners [dict keys $::corners] }
  set gaps {}
  dict for {port budget} $test_modes::budgets {
    set reference [lindex $budget 1]
    set least ""
    foreach corner $corners {
      set gap [test_modes::hold_gap $port $reference $corner]
      if {$gap ne "" && ($least eq "" || $gap < $least)} { set least $gap }
    }
    if {$least ne ""} { dict set gaps $port $least }
  }

  set lines {}
  dict for {port gap} $gaps {
    lassign [dict get $test_modes::budgets $port] options reference value
    set_output_delay {*}$options -min [expr {$value + $gap}] [get_ports $port]
    lappend lines [format "%-8s %-10s %-20s %.4f %s" $test_modes::mode [join $corners ,] $port $gap \
      [get_full_name $reference]]
  }
  file mkdir $::build/reports
  set file [open $::build/reports/${test_modes::stage}_test_budgets.rpt a]
  puts $file [join $lines \n]
  close $file
  puts "test modes: [llength $lines] output hold budgets corrected at [join $corners ,]"
}

# HOLD REPAIR
# Each test mode in turn, at both corners, then the functional constraints
# again. Note that the repair sees the setup of the mode in force only.
# Only ends under the margin may be repaired. The layout tool in use would
# otherwise pad every end that meets hold narrowly for its clock path's
# variation, and an output port timed against a register of the other clock
# tree counts that whole path, so all 32 reg_rdata ports of base 1.0 got hold
# cells at +0.10 ns. The option that stops it comes from the tool's hook.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOLD_HOOK)]} { source $::env(FLOW_HOLD_HOOK) }
proc repair_test_mode_holds {{modes {shift capture}}} {
  file delete $::build/reports/${test_modes::stage}_test_budgets.rpt
  foreach mode $modes {
    set start [clock milliseconds]
    read_test_mode $mode
    repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap {*}$::hold_repair_options
    puts [format "test modes: %s hold repaired in %.0f s" $mode [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
  read_constraints_after_tree
}
