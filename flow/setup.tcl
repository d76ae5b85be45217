set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build $::env(FLOW_BUILD)

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $sram_views/lef/$ram.lef
}

define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $views cells].lib
  foreach ram $rams {
    read_liberty -corner $corner $sram_views/lib/${ram}_[dict get $views rams].lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# The platform's estimates give a via a tenth of the resistance that the
# technology LEF gives a cut (20 ohm on Via1 to Via4), which extraction
# counts. Long routed nets step between layers often, so their vias are much
# of their resistance, and the tree came out 90 ps more skewed once
# extracted. The estimates take the LEF's values (Liberty's unit is the kilohm).
# The values are read from the LEF file, since set_layer_rc writes its own
# into the database, and a saved stage carries them.
set tech_lef [read [set file [open $platform/lef/sg13g2_tech.lef]]]
close $file
foreach layer $via_layers {
  set start [string first "\nLAYER $layer\n" $tech_lef]
  set end [string first "\nEND $layer\n" $tech_lef $start]
  if {$start < 0 || $end < 0 ||
      ![regexp {\sRESISTANCE\s+([0-9.]+)\s*;} [string range $tech_lef $start $end] -> resistance]} {
    error "the technology LEF gives $layer no resistance"
  }
  set_layer_rc -via $layer -resistance [expr {$resistance / 1000.0}]
}
unset tech_lef
set_dont_use $dont_use

# Settings that only the layout tool in use knows come from its hook.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/setup.tcl]} {
  source $::env(FLOW_HOOKS)/setup.tcl
}

# Pair p's delay-line and estimate banks, and error bank k, are told apart by
# their instance paths, whatever separator synthesis put in.
proc find_banks {} {
  set pair_pattern {g_pair\\?\[(\d+)\\?\]\\?[./]u_pair\\?[./]u_(dl|est)\\?[./]u_sram$}
  set error_pattern {g_err\\?\[(\d+)\\?\]\\?[./]u_err\\?[./]u_sram$}
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::rams} continue
    set name [$inst getName]
    if {[regexp $pair_pattern $name -> pair kind]} {
      dict set banks pair$pair$kind $inst
    } elseif {[regexp $error_pattern $name -> bank]} {
      dict set banks error$bank $inst
    } else {
      error "SRAM $name ($master) is neither a pair bank nor an error bank"
    }
  }
  foreach key {pair0dl pair0est pair1dl pair1est pair2dl pair2est pair3dl pair3est
               pair4dl pair4est pair5dl pair5est error0 error1 error2} {
    if {![dict exists $banks $key]} { error "no SRAM found for $key" }
  }
  if {[dict size $banks] != 15} { error "expected 15 SRAMs, found [dict size $banks]" }
  return $banks
}

proc save_stage {name {def 0}} {
  write_db $::build/$name.odb
  if {$def} { write_def $::build/$name.def }
}

# Worst slack and total negative slack of each corner, setup and hold, as
# one line each in REPORTS/STAGE_slack.rpt, with the worst paths beside it.
proc report_slacks {stage} {
  set reports $::build/reports
  file mkdir $reports
  set summary [open $reports/${stage}_slack.rpt w]
  foreach corner [dict keys $::corners] {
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
        > $reports/${stage}_${side}_$corner.rpt
    }
  }
  close $summary
  set file [open $reports/${stage}_slack.rpt]
  puts -nonewline [read $file]
  close $file
}

# Behind a built tree the constraints are read again, so that port budgets
# count from the mean clock arrival at the port registers.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Reads PREFIX_CORNER.spef, which flow/extract.tcl writes from a routed
# DEF, into each corner.
proc read_extracted {prefix} {
  foreach corner [dict keys $::corners] {
    set spef ${prefix}_$corner.spef
    if {![file exists $spef]} { error "no extracted view $spef" }
    read_spef -corner $corner $spef
  }
}

# CLOCK GATE GROUPS
# A sink belongs to the first clock gate above it, or to its clock port
# where no gate lies between.
proc clock_group_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} { return [$driver getName] }
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The SRAMs' clock pins count as sinks of their gates. Returns a dict from
# group name to its sinks' pins.
proc clock_groups {} {
  set sinks {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/A_CLK]
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set groups {}
  foreach pin [dict values $sinks] {
    set group [clock_group_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$group eq ""} { error "clock pin [get_full_name $pin] reaches neither a gate nor a clock port" }
    dict lappend groups $group $pin
  }
  return $groups
}

# ARRIVALS
# The mean of early and late arrival of the rising edge at each sink.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
