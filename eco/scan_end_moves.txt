# Registers moved to the end of their scan chain by the metal-only ECO
# (doc/plan.rst, Metal-only ECO), as chain and register. Chains 2 and 7 end
# on reset registers already.
#
# Each is a core_clk register with an asynchronous reset. Five are control
# bits (valid, request, framing and state), chosen among the chain's reset
# registers for the least wire added to its scan links. Chain 3's control
# registers lie 1,400 um from its scan_out buffer, too far for a single-drive
# flop within the 1.2 ns transition limit, so it takes a DFE feedback tap,
# which resets to zero like the taps that end chains 2 and 7.
0 g_pair[0].u_pair.line_we_q$_DFF_PP0_
1 g_pair[0].u_pair.g_lane[0].u_lane.delta_valid$_DFF_PP0_
3 u_dfe.fb_tap[560]$_DFFE_PP0P_
4 u_seq.tracking$_DFFE_PP0P_
5 u_sample_in.framing_set$_DFF_PP0_
6 g_pair[5].u_pair.g_lane[0].u_lane.sum_valid$_DFF_PP0_
