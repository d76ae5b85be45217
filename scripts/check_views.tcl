source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow view_corners.tcl]
set views $::env(CHECK_VIEWS)
set revision $::env(CHECK_REVISION)
set task $::env(CHECK_TASK)
set out [open $::env(CHECK_OUT) w]

proc record {args} {
  puts $::out [join $args "\t"]
}

proc read_cell_views {corner} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach ram $::rams {
    read_lef $::sram_views/lef/$ram.lef
  }
  define_corners $corner
  read_corner_libraries $corner
}

proc read_netlist {file} {
  read_verilog $file
  link_design $::design
  foreach port [get_ports *] {
    record port [get_full_name $port] [get_property $port direction]
  }
}

# The data arrival, the clock latency and the library check of one path end,
# as a model takes them: the port's own requirement against the clock port.
proc port_requirement {end side} {
  set arrival [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set check [$end margin]
  if {$side eq "setup"} {
    return [expr {$arrival - $latency + $check}]
  }
  return [expr {$latency + $check - $arrival}]
}

switch $task {
  abstract {
    # LEF AND LIBERTY AS THE CHIP READS THEM
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/$revision.lef
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        record macro [$master getName] [$master getType] \
          [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
        foreach mterm [$master getMTerms] {
          record pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              record shape [$mterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
          }
        }
        foreach box [$master getObstructions] {
          record obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    record units $units
    foreach corner [dict keys $view_corners] {
      set library [read_liberty $views/${revision}_$corner.lib]
      foreach cell [get_lib_cells ${revision}_$corner/*] {
        record liberty_cell $corner [get_name $cell]
        foreach pin [get_lib_pins ${revision}_$corner/[get_name $cell]/*] {
          record liberty_pin $corner [get_name $pin] [get_property $pin direction]
        }
      }
    }
  }

  netlist {
    read_cell_views slow
    read_netlist $::env(CHECK_NETLIST)
    record instances [llength [get_cells *]]
    record fill [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
  }

  sdc {
    # Read on the bare netlist, with a marker around it so that every
    # message of the read and of check_setup can be told apart.
    read_cell_views slow
    read_netlist $views/$revision.v
    puts "check_views: reading $views/$revision.$::env(CHECK_MODE).sdc"
    read_sdc $views/$revision.$::env(CHECK_MODE).sdc
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    puts "check_views: read"
    record clocks {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]
  }

  timing {
    # BLOCK TIMING WITH THE MODELS' CONSTRAINTS
    set corner $::env(CHECK_CORNER)
    read_cell_views $corner
    read_netlist $views/$revision.v
    read_sdc $::env(CHECK_SDC)
    read_spef $views/${revision}_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "report_parasitic_annotation gave no count"
    }
    record unannotated $unannotated {*}[lrange [split [string trim $annotation] \n] 1 $unannotated]

    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach port $outputs {
      record load [get_full_name $port] [sta::port_ext_pin_cap $port max]
    }

    # Each clock in turn launches every input and captures every output at
    # time zero, so that an input's requirement and an output's arrival read
    # against the clock port.
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set_input_delay 0 -clock $clock $inputs
      set_output_delay 0 -clock $clock $outputs

      foreach port $inputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
          foreach {delay side} {max setup min hold} {
            foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $delay \
                           -group_path_count 20 -endpoint_path_count 1] {
              if {![$end is_check]} continue
              record check $name $clock [string map {^ rise v fall} [[$end target_clk_edge] transition]] $side $transition \
                [port_requirement $end $side] [get_full_name [[$end vertex] pin]]
              break
            }
          }
        }
      }

      foreach port $outputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
          foreach delay {max min} {
            foreach end [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to $port -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1] {
              record output $name $clock $delay $transition [$end data_arrival_time]
            }
          }
        }
      }

      foreach end [find_timing_paths -from $inputs -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
        record through [get_full_name [[$end vertex] pin]] $clock
      }

      unset_input_delay -clock $clock $inputs
      unset_output_delay -clock $clock $outputs
    }
  }

  default {
    error "unknown task $task"
  }
}

record done
close $out
