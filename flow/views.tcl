source [file join [file dirname [file normalize [info script]]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set views $::env(FLOW_VIEWS)
set revision $::env(FLOW_REVISION)
set view $::env(FLOW_VIEW)
file mkdir $views/work

source $flow_dir/view_corners.tcl

# PARASITICS
# Slow and fast are the flow's own extraction. The extraction rules are
# nominal and the corners scale the wire capacitance (rc_scale), so the
# typical view is the slow one scaled back by the same factor.
if {$view eq "spef"} {
  set prefix $::env(FLOW_SPEF)
  foreach corner {slow fast} {
    file copy -force ${prefix}_$corner.spef $views/${revision}_$corner.spef
  }
  set factor [expr {1.0 / [dict get $rc_scale slow]}]
  puts [exec python3 $flow_dir/scale_spef.py ${prefix}_slow.spef $views/${revision}_typ.spef $factor]
  exit
}

# LIBRARIES AND DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $sram_views/lef/$ram.lef
}

switch $view {
  liberty {
    set corner $::env(FLOW_CORNER)
    define_corners $corner
    read_corner_libraries $corner
  }
  sdc {
    define_corners slow fast
    read_corner_libraries slow
    read_corner_libraries fast
  }
}
read_db $::env(FLOW_INPUT)

switch $view {
  netlist {
    write_verilog -remove_cells $fill_cells $views/$revision.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${revision}_pg.v
  }

  lef {
    # The obstructions are replaced by scripts/views_lef.py, which cuts the
    # notch out of them.
    write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef
  }

  liberty {
    # One corner a session, since with several loaded the fast model took the
    # slow corner's clock-to-output.
    read_sdc $::env(FLOW_SDC)
    read_spef $views/${revision}_$corner.spef
    write_timing_model -library_name ${revision}_$corner $views/${revision}_$corner.lib
  }

  sdc {
    # The mode's SDC is read behind the built tree and the extracted wires,
    # as sign-off reads it, so that the port budgets name the register
    # nearest the mean clock arrival. The timer then writes it back as plain
    # SDC. Its driving cells name the slow library, which the chip's other
    # corners do not load, so that name is taken out.
    read_spef -corner slow $::env(FLOW_SPEF)_slow.spef
    read_spef -corner fast $::env(FLOW_SPEF)_fast.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set mode $::env(FLOW_MODE)
    write_sdc -digits 4 $views/work/$revision.$mode.sdc
    set file [open $views/work/$revision.$mode.sdc]
    set text [read $file]
    close $file
    set file [open $views/$revision.$mode.sdc w]
    puts $file "# $revision $mode mode, from [file tail $::env(FLOW_SDC)] on the routed layout"
    puts -nonewline $file [regsub -all -line {(^set_driving_cell.*) -library \S+} $text {\1}]
    close $file
  }

  default {
    error "unknown view $view"
  }
}
