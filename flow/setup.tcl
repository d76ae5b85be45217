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
set_dont_use $dont_use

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
