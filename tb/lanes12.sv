// A second top beside ppc_rx_tb that builds the bench's ppc_rx at 12 lanes,
// two per bank pair. The bench reads the lane count from CONFIG and takes its
// block and input bounds from it; the cases come from the reference model at
// 12 lanes. Only a simulator that follows a hierarchical defparam runs it
// (make bench-lanes12).
`timescale 1ns/1ps

module ppc_rx_lanes12;
  defparam ppc_rx_tb.dut.LANES = 12;
endmodule
