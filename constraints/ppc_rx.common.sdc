# DERATES AND UNCERTAINTY
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

# DESIGN RULES
set_max_transition 1.2 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# RESETS
# An asynchronous assertion has no hold relation to any clock edge.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

source /opt/signoff/sdc.tcl
