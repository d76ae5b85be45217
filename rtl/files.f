rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_256x32.sv
rtl/sample_in.sv
rtl/symbol_out.sv
rtl/reg_port.sv
rtl/reg_file.sv
rtl/pll.sv
rtl/slicer.sv
rtl/dfe.sv
rtl/mac_lane.sv
rtl/bank_pair.sv
rtl/sum_tree.sv
rtl/re_estimator.sv
rtl/probe_correlator.sv
rtl/block_sequencer.sv
rtl/ppc_rx.sv
