# CLOCKS
create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name reg_clk -period 31.25 [get_ports reg_clk]

# MODE
# Functional mode holds the scan muxes and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ppc_rx.common.sdc]

# SAMPLE INPUT (west edge)
set core [at_mean_arrival core_clk]
set sample_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 3.1 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# SOFT SYMBOLS (south edge)
set symbol_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 3.9 $symbol_out
set_output_delay {*}$core -min 0.0 $symbol_out
set_input_delay {*}$core -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# REGISTER PORT (north edge of the west arm)
set reg [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 14.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 14.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

# SCAN PORTS
# The chains carry no function here, but they are timed against core_clk so
# that no endpoint is left open once they are stitched.
set_input_delay {*}$core -max 3.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are released through a synchronizer in their own domain, so
# only the recovery path into the synchronizer is bounded, by one core period.
# Each also gets its own domain's clock so that no input is left without a delay.
set_max_delay 7.843 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg 0.0 [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The register port's request and acknowledge cross through two-flop
# synchronizers, and the held address, data and read data are stable for
# several cycles of the receiving clock when sampled. One core period bounds
# the skew between the bits of each crossing.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
