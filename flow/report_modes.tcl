source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir test_modes.tcl]
set reports $build/reports
file mkdir $reports
set stage $::env(FLOW_STAGE)

# EXTRACTED TIMING OF THE TEST MODES
# As flow/report.tcl for the functional mode, one summary for each test mode
# in REPORTS/STAGE_slack_MODE.rpt. The output hold budgets are corrected at
# each corner on its own.
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
set test_modes::stage $stage
file delete $reports/${stage}_test_budgets.rpt

foreach mode {shift capture} {
  read_test_mode $mode
  set summary [open $reports/${stage}_slack_$mode.rpt w]
  foreach corner [dict keys $corners] {
    correct_output_holds $corner
    foreach {delay side} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 -digits 3
      }
      set worst ""
      set total 0.0
      foreach line [split $text \n] {
        if {[regexp {\s(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          if {$slack < 0} { set total [expr {$total + $slack}] }
        }
      }
      puts $summary [format "%s %s %s wns %s tns %.3f" $stage $corner $side $worst $total]
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/${stage}_${side}_${corner}_$mode.rpt
    }
  }
  close $summary
  puts [string trim [read [set file [open $reports/${stage}_slack_$mode.rpt]]]]
  close $file
}
