# CLOCKS
# The tester drives one clock into both trees, so the paths between the two
# domains are timed as one clock in the test modes.
create_clock -name test_clk -period 40.0 [get_ports {core_clk reg_clk}]

source [file join [file dirname [info script]] ppc_rx.common.sdc]

set test [at_mean_arrival test_clk]

# SAMPLE INPUT AND SOFT SYMBOLS
# The functional budgets hold against the tester's clock as well.
set sample_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$test -max 3.1 $sample_in
set_input_delay {*}$test -min 0.0 $sample_in
set_output_delay {*}$test -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$test -min 0.0 [get_ports s_axis_tready]
set symbol_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$test -max 3.9 $symbol_out
set_output_delay {*}$test -min 0.0 $symbol_out
set_input_delay {*}$test -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$test -min 0.0 [get_ports m_axis_tready]

# REGISTER PORT
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$test -max 14.0 $reg_in
set_input_delay {*}$test -min 0.0 $reg_in
set_output_delay {*}$test -max 14.0 $reg_out
set_output_delay {*}$test -min 0.0 $reg_out

# RESETS
# With test_mode high the resets bypass their synchronizers and reach every
# flop. The tester holds them steady over a test_clk period, so their bound is
# that period rather than the functional core period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$test 0.0 [get_ports {core_rst_n reg_rst_n}]

# SCAN PORTS
set_input_delay {*}$test -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]
