# MODE
# Capture takes the functional data into the flops with the reset
# synchronizers still bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ppc_rx.test.sdc]
