source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
if {![regexp {\.(\w+)\.sdc$} $::env(FLOW_SDC) -> mode]} {
  error "FLOW_SDC names no mode: $::env(FLOW_SDC)"
}

read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
read_constraints_after_tree

# Every object list must match something, since an empty -from, -through or
# -to list is no restriction at all and would select the whole design.
proc require {what objects} {
  if {![llength $objects]} { error "path groups: $what matches nothing" }
  return $objects
}

proc sram_pins {pattern} {
  require "SRAM pins $pattern" [get_pins -of_objects $::srams -filter "lib_pin_name =~ $pattern"]
}

# Pins of the edge-triggered flops of a clock (all clocks if empty), SRAMs left out.
proc flop_pins {clock kind names} {
  set options [list -edge_triggered -$kind]
  if {$clock ne ""} { lappend options -clock $clock }
  set pins {}
  foreach pin [all_registers {*}$options] {
    if {[get_property $pin lib_pin_name] in $names} { lappend pins $pin }
  }
  require "$kind $names of the flops of clock '$clock'" $pins
}

proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[require "port $pattern" [get_ports -quiet $pattern]]
  }
  return $found
}

# SRAMS
set srams {}
foreach ram $rams {
  lappend srams {*}[get_cells -quiet -filter "ref_name == $ram" *]
}
if {[llength $srams] != 15} { error "path groups: expected 15 SRAMs, found [llength $srams]" }
set sram_clock [sram_pins A_CLK]
set sram_out [sram_pins A_DOUT*]
set sram_in {}
foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
  lappend sram_in {*}[sram_pins $pattern]
}

# CLOCK GATES
set gates [require "clock gates $clock_gate_cell" [get_cells -quiet -filter "ref_name == $clock_gate_cell" *]]
set gate_enable [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]

# PORTS
set s_axis_in [ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set s_axis_out [ports s_axis_tready]
set m_axis_in [ports m_axis_tready]
set m_axis_out [ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set reg_in [ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [ports {reg_ack reg_rdata[*]}]
set scan_in [ports {scan_in[*]}]
set scan_out [ports {scan_out[*]}]

# GROUPS
# Each group is a name, its path selection and the checks to report as
# {check corner}, or {check corner absent REASON} where no path can exist.
set data_pins {D SCD SCE}
set async_pins [flop_pins "" async_pins RESET_B]
# The whole design comes first, as the worst that the groups must account for.
set groups [list all {} {{setup slow} {hold fast}}]
if {$mode eq "func"} {
  set core_clock [flop_pins core_clk clock_pins CLK]
  set core_data [flop_pins core_clk data_pins $data_pins]
  set reg_clock [flop_pins reg_clk clock_pins CLK]
  set reg_data [flop_pins reg_clk data_pins $data_pins]
  set both {{setup slow} {hold fast}}
  lappend groups \
    core_reg [list -from $core_clock -to $core_data] $both \
    sram_read [list -from $sram_clock -through $sram_out -to $core_data] $both \
    sram_in [list -to $sram_in] {{setup slow} {hold slow} {hold fast}} \
    s_axis_in [list -from $s_axis_in] $both \
    s_axis_out [list -to $s_axis_out] $both \
    m_axis_in [list -from $m_axis_in] $both \
    m_axis_out [list -to $m_axis_out] $both \
    reg_in [list -from $reg_in] $both \
    reg_out [list -to $reg_out] $both \
    scan_in [list -from $scan_in] $both \
    scan_out [list -to $scan_out] $both \
    clock_gate [list -to $gate_enable] $both \
    reg_reg [list -from $reg_clock -to $reg_data] $both \
    core_to_reg [list -from [concat $core_clock $sram_clock] -to $reg_data] \
      {{setup slow} {hold fast absent "the constraints make hold between the asynchronous clocks a false path"}} \
    reg_to_core [list -from $reg_clock -to [concat $core_data $sram_in]] \
      {{setup slow} {hold fast absent "the constraints make hold between the asynchronous clocks a false path"}} \
    async_reset [list -to $async_pins] {{recovery slow} {removal fast}}
} else {
  # The test modes run both trees from test_clk, so there is neither reg_clk
  # nor a crossing, and only hold at the fast corner is reported.
  set test_clock [flop_pins test_clk clock_pins CLK]
  set test_data [flop_pins test_clk data_pins $data_pins]
  set hold {{hold fast}}
  lappend groups \
    test_reg [list -from $test_clock -to $test_data] $hold \
    clock_gate [list -to $gate_enable] $hold \
    sram_read [list -from $sram_clock -through $sram_out -to $test_data] $hold \
    sram_in [list -to $sram_in] $hold \
    s_axis_in [list -from $s_axis_in] $hold \
    s_axis_out [list -to $s_axis_out] $hold \
    m_axis_in [list -from $m_axis_in] $hold \
    m_axis_out [list -to $m_axis_out] $hold \
    reg_in [list -from $reg_in] $hold \
    reg_out [list -to $reg_out] $hold \
    scan_in [list -from $scan_in] $hold \
    scan_out [list -to $scan_out] $hold \
    async_reset [list -to $async_pins] \
      {{removal fast absent "with test_mode high every reset pin follows the reset ports, whose hold is a false path"}}
}

# WORST PATH OF A GROUP
# The worst path end of the selection gives slack, start and end. Its full
# report gives stages and wire share: a pin whose instance differs from the
# row above is the load of a wire arc, and the data path runs from the launch
# (the clock pin, or the input port before its driving cell) to the data arrival.
proc worst_path {selection check corner} {
  set delay [dict get {setup max recovery max hold min removal min} $check]
  set worst ""
  foreach end [find_timing_paths {*}$selection -path_delay $delay -scenes $corner] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { return {} }
  set slack [get_property $worst slack]
  with_output_to_variable text {
    report_checks {*}$selection -path_delay $delay -scenes $corner -path_group [list [$worst path_group_name]] \
      -fields {input_pin slew cap fanout} -digits 4
  }

  set launch ""
  set previous ""
  set stages 0
  set wire 0.0
  set arrival ""
  foreach line [split $text \n] {
    if {[regexp {(-?\d+\.\d+)\s+data arrival time} $line -> arrival]} break
    if {![regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(} $line -> arc time pin]} continue
    set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
    if {$launch eq ""} {
      set launch [expr {$time - $arc}]
    } elseif {$instance ne "" && $instance eq $previous} {
      incr stages
    } else {
      set wire [expr {$wire + $arc}]
    }
    set previous $instance
  }
  if {$launch eq "" || $arrival eq "" || $arrival <= $launch} {
    error "path groups: no data path read from the report of [get_full_name [get_property $worst endpoint]]"
  }
  if {![regexp {(-?\d+\.\d+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.0005} {
    error "path groups: the report's slack differs from the path end's ($slack)"
  }
  dict create slack $slack start [get_full_name [get_property $worst startpoint]] \
    end [get_full_name [get_property $worst endpoint]] stages $stages \
    wire_share [expr {100.0 * $wire / ($arrival - $launch)}] report $text
}

# REPORT
set summary {}
set paths {}
set failures 0
foreach {name selection checks} $groups {
  foreach entry $checks {
    lassign $entry check corner absent reason
    set head "group $name $check $corner"
    if {$absent eq "absent"} {
      lappend summary "$head absent ($reason)"
      continue
    }
    set path [worst_path $selection $check $corner]
    if {![dict size $path]} {
      lappend summary "$head error: matches no path"
      puts "error: $head matches no path"
      incr failures
      continue
    }
    lappend summary [format "%s slack %.3f start %s end %s stages %d wire_share %.1f" $head \
      [dict get $path slack] [dict get $path start] [dict get $path end] [dict get $path stages] \
      [dict get $path wire_share]]
    lappend paths "path $name $check $corner\n[string trim [dict get $path report] \n]"
  }
}

set file [open $reports/path_groups_$mode.rpt w]
puts $file "# mode $mode: $::env(FLOW_INPUT), $::env(FLOW_SPEF)_{[join [dict keys $corners] ,]}.spef, $::env(FLOW_SDC)"
puts $file "# slack in ns; stages are the cells from launch to capture, the launching register or SRAM included;"
puts $file "# wire share is the net delay in percent of the data path delay, from the launch to the data arrival"
puts $file [join $summary \n]
puts $file "\n[join $paths \n\n]"
close $file
puts [join $summary \n]

if {$failures} {
  puts "path groups: $failures group checks in mode $mode match no path"
  exit 1
}
