# MODE
# Shift holds every scan mux on the chain and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ppc_rx.test.sdc]
