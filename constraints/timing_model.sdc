# CLOCKS
create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name reg_clk -period 31.25 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# MODE
# Functional mode, with the scan muxes and the reset bypass held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# No driving cell is set, because the timing model would count it into every
# arc from its port, the clock's too. Derates and uncertainty are left to the
# chip as well, which applies its own to the model.
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# RESETS
# An asynchronous assertion has no hold relation to any clock edge, so the
# models carry no removal arc on the reset ports. The crossing exceptions of
# the functional mode bound only paths between the block's own registers,
# which a model does not contain, and are left out.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
