R07 Worst paths by path group on the routed base layout
=======================================================

R06's sign-off run lists one setup path for the whole block, the scan input
``scan_in[7]`` into ``u_reg_port.reg_rdata[4]/SCD``, which is a test port
timed in the functional mode against the crossing's bound. It says nothing of
the register paths, the SRAMs, the other ports, the crossings or the resets.
We timed the routed base layout once more, group by group.

The layout is build/ppc_rx/final.odb with its extracted views
final_slow.spef and final_fast.spef, built from commit 5eb829f; the flow
files are unchanged since. flow/path_groups.tcl (commit 8559c44) ran as
``make -j3 path-groups``: three runs of the layout tool side by side, one for
each mode's constraints, with four threads each. Each run took about 15 s
and wrote build/ppc_rx/reports/path_groups_MODE.rpt. All three passed.

The groups:

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - core_reg, reg_reg, test_reg
     - flop to flop of core_clk, reg_clk or (test modes) test_clk
   * - sram_read
     - SRAM clock through A_DOUT to a flop's data pin
   * - sram_in
     - into A_ADDR, A_DIN, A_BM, A_MEN, A_WEN and A_REN
   * - s_axis_in, m_axis_in, reg_in, scan_in
     - from the interface's input ports
   * - s_axis_out, m_axis_out, reg_out, scan_out
     - to the interface's output ports
   * - core_to_reg, reg_to_core
     - the crossings' set_max_delay of 7.843 ns, flops and SRAMs of one clock to the other's
   * - clock_gate
     - into the enable pins of the lane and bank clock gates
   * - async_reset
     - recovery and removal at the flops' RESET_B pins
   * - all
     - the whole design, to show that the groups account for its worst path

How they are measured:

- Paths are selected by their start, through and end objects: the flops'
  clock pins and data pins (D, SCD, SCE) of one clock, the SRAMs found by
  their masters, the ports by name, and the RESET_B pins.
- The worst path end of each selection gives slack, start and end. Its full
  report (kept in the .rpt) gives the rest.
- Stages are the cells from launch to capture, with the launching flop or
  SRAM counted as one and the capturing one left out.
- Wire share is the net delay over the data path delay, from the launch clock
  pin (or the input port, after its input delay) to the data arrival. Note
  that a wire's capacitance shows in its driver's delay, so the share counts
  only the RC delay of the nets themselves.
- A group that matches no path fails the run, unless it can't exist in the
  mode, which the report states: hold on the crossings is a false path in
  func, and removal in the test modes, where every reset pin follows the
  reset ports, whose hold is a false path.

Report lines (func, excerpt)::

    group all setup slow slack 0.599 start g_pair[4].u_pair.g_lane[0].u_lane.operand_b[1]$_DFF_P_/Q
          end g_pair[4].u_pair.g_lane[0].u_lane.product_rr[30]$_DFF_P_/D stages 40 wire_share 0.5
    group sram_read setup slow slack 1.071 start g_pair[5].u_pair.u_dl.u_sram/A_DOUT[60]
          end g_pair[5].u_pair.u_dl.rdata[60]$_DFFE_PP_/D stages 3 wire_share 0.1
    group core_to_reg hold fast absent (the constraints make hold between the asynchronous clocks a false path)

Functional mode
---------------

Setup at the slow corner, hold at the fast corner, and hold on the SRAM
inputs at the slow corner too.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - corner
     - slack (ns)
     - start
     - end
     - stages
     - wire share (%)
   * - all
     - setup
     - slow
     - +0.599
     - ``g_pair[4].u_pair.g_lane[0].u_lane.operand_b[1]$_DFF_P_/Q``
     - ``g_pair[4].u_pair.g_lane[0].u_lane.product_rr[30]$_DFF_P_/D``
     - 40
     - 0.5
   * - all
     - hold
     - fast
     - +0.074
     - ``scan_in[4]``
     - ``u_sample_in.inst_data[596]$_DFFE_PP_/SCD``
     - 1
     - 23.4
   * - core_reg
     - setup
     - slow
     - +0.599
     - ``g_pair[4].u_pair.g_lane[0].u_lane.operand_b[1]$_DFF_P_/Q``
     - ``g_pair[4].u_pair.g_lane[0].u_lane.product_rr[30]$_DFF_P_/D``
     - 40
     - 0.5
   * - core_reg
     - hold
     - fast
     - +0.109
     - ``g_pair[2].u_pair.rotation_q[28]$_DFF_P_/Q``
     - ``g_pair[2].u_pair.g_lane[0].u_lane.acc_q[31]$_DFFE_PP_/SCD``
     - 1
     - 0.3
   * - sram_read
     - setup
     - slow
     - +1.071
     - ``g_pair[5].u_pair.u_dl.u_sram/A_DOUT[60]``
     - ``g_pair[5].u_pair.u_dl.rdata[60]$_DFFE_PP_/D``
     - 3
     - 0.1
   * - sram_read
     - hold
     - fast
     - +1.245
     - ``u_reest.g_err[0].u_err.u_sram/A_DOUT[3]``
     - ``u_reest.g_err[0].u_err.rdata[3]$_DFFE_PP_/D``
     - 3
     - 0.1
   * - sram_in
     - setup
     - slow
     - +5.250
     - ``u_reest.g_err[1].u_err.pin_req$_DFF_P_/Q``
     - ``u_reest.g_err[1].u_err.u_sram/A_MEN``
     - 1
     - 0.6
   * - sram_in
     - hold
     - slow
     - +0.259
     - ``g_pair[3].u_pair.u_dl.pin_wdata[31]$_DFF_P_/Q``
     - ``g_pair[3].u_pair.u_dl.u_sram/A_DIN[31]``
     - 1
     - 0.3
   * - sram_in
     - hold
     - fast
     - +0.139
     - ``g_pair[5].u_pair.u_dl.pin_wdata[35]$_DFF_P_/Q``
     - ``g_pair[5].u_pair.u_dl.u_sram/A_DIN[35]``
     - 1
     - 0.5
   * - s_axis_in
     - setup
     - slow
     - +1.042
     - ``s_axis_tdata[3]``
     - ``u_sample_in.inst_data[195]$_DFFE_PP_/D``
     - 6
     - 4.1
   * - s_axis_in
     - hold
     - fast
     - +0.097
     - ``s_axis_tdata[22]``
     - ``u_sample_in.inst_data[86]$_DFFE_PP_/D``
     - 3
     - 15.1
   * - s_axis_out
     - setup
     - slow
     - +3.464
     - ``u_sample_in.s_axis_tready$_DFF_PP0_/Q``
     - ``s_axis_tready``
     - 4
     - 1.3
   * - s_axis_out
     - hold
     - fast
     - +0.215
     - ``u_sample_in.s_axis_tready$_DFF_PP0_/Q``
     - ``s_axis_tready``
     - 4
     - 2.9
   * - m_axis_in
     - setup
     - slow
     - +0.871
     - ``m_axis_tready``
     - ``u_symbol_out.m_axis_tdata[20]$_DFFE_PP0P_/D``
     - 14
     - 4.1
   * - m_axis_in
     - hold
     - fast
     - +0.218
     - ``m_axis_tready``
     - ``u_symbol_out.read_ptr[0]$_DFF_PP0_/D``
     - 6
     - 19.5
   * - m_axis_out
     - setup
     - slow
     - +1.028
     - ``u_symbol_out.m_axis_tdata[30]$_DFFE_PP0P_/Q``
     - ``m_axis_tdata[30]``
     - 5
     - 2.3
   * - m_axis_out
     - hold
     - fast
     - +0.378
     - ``u_symbol_out.m_axis_tdata[1]$_DFFE_PP0P_/Q``
     - ``m_axis_tdata[1]``
     - 3
     - 7.8
   * - reg_in
     - setup
     - slow
     - +14.519
     - ``reg_req``
     - ``u_reg_port.held_wdata[13]$_DFFE_PP_/D``
     - 7
     - 0.6
   * - reg_in
     - hold
     - fast
     - +0.075
     - ``reg_addr[1]``
     - ``u_reg_port.held_addr[1]$_DFFE_PP_/D``
     - 3
     - 1.4
   * - reg_out
     - setup
     - slow
     - +15.756
     - ``u_reg_port.reg_ack$_DFF_PP0_/Q``
     - ``reg_ack``
     - 3
     - 0.2
   * - reg_out
     - hold
     - fast
     - +0.154
     - ``u_reg_port.reg_rdata[11]$_DFFE_PP_/Q``
     - ``reg_rdata[11]``
     - 2
     - 0.7
   * - scan_in
     - setup
     - slow
     - +0.637
     - ``scan_in[7]``
     - ``u_reg_port.reg_rdata[4]$_DFFE_PP_/SCD``
     - 5
     - 22.3
   * - scan_in
     - hold
     - fast
     - +0.074
     - ``scan_in[4]``
     - ``u_sample_in.inst_data[596]$_DFFE_PP_/SCD``
     - 1
     - 23.4
   * - scan_out
     - setup
     - slow
     - +1.024
     - ``g_pair[5].u_pair.g_lane[0].u_lane.store[0][20]$_DFFE_PP_/Q``
     - ``scan_out[6]``
     - 5
     - 7.5
   * - scan_out
     - hold
     - fast
     - +0.231
     - ``g_pair[1].u_pair.g_lane[0].u_lane.store[7][12]$_DFFE_PP_/Q``
     - ``scan_out[0]``
     - 2
     - 6.1
   * - clock_gate
     - setup
     - slow
     - +5.174
     - ``g_pair[1].u_pair.lanes_on_q$_DFF_PP0_/Q``
     - ``g_pair[1].u_pair.g_lane[0].u_lane.u_clock_gate.u_cell/GATE``
     - 1
     - 11.4
   * - clock_gate
     - hold
     - fast
     - +0.608
     - ``g_pair[3].u_pair.lanes_on_q$_DFF_PP0_/Q``
     - ``g_pair[3].u_pair.g_lane[0].u_lane.u_clock_gate.u_cell/GATE``
     - 1
     - 14.6
   * - reg_reg
     - setup
     - slow
     - +27.784
     - ``u_reg_port.reg_ack$_DFF_PP0_/Q``
     - ``u_reg_port.held_wdata[13]$_DFFE_PP_/D``
     - 9
     - 0.3
   * - reg_reg
     - hold
     - fast
     - +0.185
     - ``u_reg_rst.stage1$_DFF_PN0_/Q``
     - ``u_reg_port.held_wdata[11]$_DFFE_PP_/SCD``
     - 1
     - 0.5
   * - core_to_reg
     - setup
     - slow
     - +6.594
     - ``u_reg_port.rdata_hold[1]$_DFFE_PP_/Q``
     - ``u_reg_port.reg_rdata[1]$_DFFE_PP_/D``
     - 3
     - 1.0
   * - core_to_reg
     - hold
     - fast
     - none
     -
     -
     -
     -
   * - reg_to_core
     - setup
     - slow
     - +5.827
     - ``u_reg_port.held_wdata[5]$_DFFE_PP_/Q``
     - ``u_reg_port.acc_wdata[5]$_DFFE_PP_/D``
     - 4
     - 1.8
   * - reg_to_core
     - hold
     - fast
     - none
     -
     -
     -
     -
   * - async_reset
     - recovery
     - slow
     - +1.606
     - ``u_core_rst.stage2$_DFF_PN0_/Q``
     - ``u_dfe.product_qq[28]$_DFF_PP0_/RESET_B``
     - 21
     - 1.6
   * - async_reset
     - removal
     - fast
     - +0.334
     - ``u_reg_rst.stage2$_DFF_PN0_/Q``
     - ``u_reg_port.u_ack_sync.stage1$_DFF_PP0_/RESET_B``
     - 3
     - 1.5

Test modes
----------

Hold at the fast corner. The two test modes gave the same paths and slacks,
line for line. They differ only in scan_en, which reaches the flops' SCE pins
and the clock gates' test enables, and the timer keeps the D checks with SCE
held high. Shift is therefore timed like capture, which is pessimistic for its
D and SRAM read paths.

Shift:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - corner
     - slack (ns)
     - start
     - end
     - stages
     - wire share (%)
   * - all
     - setup
     - slow
     - +17.779
     - ``scan_lockup/Q``
     - ``g_pair[5].u_pair.g_lane[0].u_lane.store[0][8]$_DFFE_PP_/SCD``
     - 2
     - 7.1
   * - all
     - hold
     - fast
     - +0.022
     - ``u_reg_port.reg_rdata[11]$_DFFE_PP_/Q``
     - ``reg_rdata[11]``
     - 2
     - 0.7
   * - test_reg
     - hold
     - fast
     - +0.109
     - ``g_pair[2].u_pair.rotation_q[28]$_DFF_P_/Q``
     - ``g_pair[2].u_pair.g_lane[0].u_lane.acc_q[31]$_DFFE_PP_/SCD``
     - 1
     - 0.3
   * - clock_gate
     - hold
     - fast
     - +0.608
     - ``g_pair[3].u_pair.lanes_on_q$_DFF_PP0_/Q``
     - ``g_pair[3].u_pair.g_lane[0].u_lane.u_clock_gate.u_cell/GATE``
     - 1
     - 14.6
   * - sram_read
     - hold
     - fast
     - +1.245
     - ``u_reest.g_err[0].u_err.u_sram/A_DOUT[3]``
     - ``u_reest.g_err[0].u_err.rdata[3]$_DFFE_PP_/D``
     - 3
     - 0.1
   * - sram_in
     - hold
     - fast
     - +0.139
     - ``g_pair[5].u_pair.u_dl.pin_wdata[35]$_DFF_P_/Q``
     - ``g_pair[5].u_pair.u_dl.u_sram/A_DIN[35]``
     - 1
     - 0.5
   * - s_axis_in
     - hold
     - fast
     - +0.097
     - ``s_axis_tdata[22]``
     - ``u_sample_in.inst_data[86]$_DFFE_PP_/D``
     - 3
     - 15.1
   * - s_axis_out
     - hold
     - fast
     - +0.215
     - ``u_sample_in.s_axis_tready$_DFF_PP0_/Q``
     - ``s_axis_tready``
     - 4
     - 2.9
   * - m_axis_in
     - hold
     - fast
     - +0.218
     - ``m_axis_tready``
     - ``u_symbol_out.read_ptr[0]$_DFF_PP0_/D``
     - 6
     - 19.5
   * - m_axis_out
     - hold
     - fast
     - +0.378
     - ``u_symbol_out.m_axis_tdata[1]$_DFFE_PP0P_/Q``
     - ``m_axis_tdata[1]``
     - 3
     - 7.8
   * - reg_in
     - hold
     - fast
     - +0.116
     - ``reg_addr[1]``
     - ``u_reg_port.held_addr[1]$_DFFE_PP_/D``
     - 3
     - 1.4
   * - reg_out
     - hold
     - fast
     - +0.022
     - ``u_reg_port.reg_rdata[11]$_DFFE_PP_/Q``
     - ``reg_rdata[11]``
     - 2
     - 0.7
   * - scan_in
     - hold
     - fast
     - +0.074
     - ``scan_in[4]``
     - ``u_sample_in.inst_data[596]$_DFFE_PP_/SCD``
     - 1
     - 23.4
   * - scan_out
     - hold
     - fast
     - +0.231
     - ``g_pair[1].u_pair.g_lane[0].u_lane.store[7][12]$_DFFE_PP_/Q``
     - ``scan_out[0]``
     - 2
     - 6.1
   * - async_reset
     - removal
     - fast
     - none
     -
     -
     -
     -

Capture:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - corner
     - slack (ns)
     - start
     - end
     - stages
     - wire share (%)
   * - all
     - setup
     - slow
     - +17.779
     - ``scan_lockup/Q``
     - ``g_pair[5].u_pair.g_lane[0].u_lane.store[0][8]$_DFFE_PP_/SCD``
     - 2
     - 7.1
   * - all
     - hold
     - fast
     - +0.022
     - ``u_reg_port.reg_rdata[11]$_DFFE_PP_/Q``
     - ``reg_rdata[11]``
     - 2
     - 0.7
   * - test_reg
     - hold
     - fast
     - +0.109
     - ``g_pair[2].u_pair.rotation_q[28]$_DFF_P_/Q``
     - ``g_pair[2].u_pair.g_lane[0].u_lane.acc_q[31]$_DFFE_PP_/SCD``
     - 1
     - 0.3
   * - clock_gate
     - hold
     - fast
     - +0.608
     - ``g_pair[3].u_pair.lanes_on_q$_DFF_PP0_/Q``
     - ``g_pair[3].u_pair.g_lane[0].u_lane.u_clock_gate.u_cell/GATE``
     - 1
     - 14.6
   * - sram_read
     - hold
     - fast
     - +1.245
     - ``u_reest.g_err[0].u_err.u_sram/A_DOUT[3]``
     - ``u_reest.g_err[0].u_err.rdata[3]$_DFFE_PP_/D``
     - 3
     - 0.1
   * - sram_in
     - hold
     - fast
     - +0.139
     - ``g_pair[5].u_pair.u_dl.pin_wdata[35]$_DFF_P_/Q``
     - ``g_pair[5].u_pair.u_dl.u_sram/A_DIN[35]``
     - 1
     - 0.5
   * - s_axis_in
     - hold
     - fast
     - +0.097
     - ``s_axis_tdata[22]``
     - ``u_sample_in.inst_data[86]$_DFFE_PP_/D``
     - 3
     - 15.1
   * - s_axis_out
     - hold
     - fast
     - +0.215
     - ``u_sample_in.s_axis_tready$_DFF_PP0_/Q``
     - ``s_axis_tready``
     - 4
     - 2.9
   * - m_axis_in
     - hold
     - fast
     - +0.218
     - ``m_axis_tready``
     - ``u_symbol_out.read_ptr[0]$_DFF_PP0_/D``
     - 6
     - 19.5
   * - m_axis_out
     - hold
     - fast
     - +0.378
     - ``u_symbol_out.m_axis_tdata[1]$_DFFE_PP0P_/Q``
     - ``m_axis_tdata[1]``
     - 3
     - 7.8
   * - reg_in
     - hold
     - fast
     - +0.116
     - ``reg_addr[1]``
     - ``u_reg_port.held_addr[1]$_DFFE_PP_/D``
     - 3
     - 1.4
   * - reg_out
     - hold
     - fast
     - +0.022
     - ``u_reg_port.reg_rdata[11]$_DFFE_PP_/Q``
     - ``reg_rdata[11]``
     - 2
     - 0.7
   * - scan_in
     - hold
     - fast
     - +0.074
     - ``scan_in[4]``
     - ``u_sample_in.inst_data[596]$_DFFE_PP_/SCD``
     - 1
     - 23.4
   * - scan_out
     - hold
     - fast
     - +0.231
     - ``g_pair[1].u_pair.g_lane[0].u_lane.store[7][12]$_DFFE_PP_/Q``
     - ``scan_out[0]``
     - 2
     - 6.1
   * - async_reset
     - removal
     - fast
     - none
     -
     -
     -
     -

Reading the tight paths
-----------------------

No group has less than 0.25 ns of setup margin at the slow corner. The
tightest five, as their paths read:

- core_reg (+0.599 ns) is logic depth. Lane 0 of pair 4 goes from
  ``operand_b[1]`` to ``product_rr[30]`` through 40 cells, 6.63 ns of data
  path with only 0.5% of it in the nets. It is local to the lane.
- scan_in (+0.637 ns) is the path that sign-off names. The 3.9 ns input delay
  counts from the core clock's mean arrival (2.43 ns at slow), so the data is
  at the port 6.33 ns after the edge, while the crossing's 7.843 ns bound
  ignores only the capturing flop's latency. The path itself is 0.52 ns, a
  port buffer and four inverters to ``u_reg_port.reg_rdata[4]/SCD``, the
  first flop of chain 7. The scan chains carry nothing in this mode.
- m_axis_in (+0.871 ns) is logic depth behind a late input. ``m_axis_tready``
  arrives at 6.31 ns and passes 14 cells (2.33 ns) into the enable and select
  logic of the output registers (``u_symbol_out.m_axis_tdata[20]``).
- s_axis_in (+1.042 ns) is wire load. The nets behind ``s_axis_tdata[3]``
  are long, and four small drivers each carry 0.075 to 0.134 pF (an inv_1
  with a single load takes 0.78 ns for 0.129 pF). That load sits in the
  cells' delays, so the wire share shows only 4.1%.
- sram_read (+1.071 ns) is the SRAM's access time. The 512x64 bank of pair 5
  takes 6.807 ns from A_CLK to ``A_DOUT[60]`` at slow, and two cells follow.
  The SRAM clock's lead of about 0.95 ns over the capturing flop gives back
  what the access time would otherwise cost.

The smallest hold margins are at ports whose minimum delay is 0 ns against
the mean clock arrival, where the capturing flop is clocked later than that
mean: scan_in +0.074 ns and reg_in +0.075 ns in func, and reg_out +0.022 ns
in the test modes. There the output's reference pin is a core flop at
1.075 ns (fast) while ``u_reg_port.reg_rdata[11]`` is clocked at 0.930 ns
from the register-port tree. The SRAM inputs keep +0.139 ns at fast and
+0.259 ns at slow against the SRAMs' hold time (0.369 ns at fast), with
the SRAM clock leading their pin registers.

Checks of the script
--------------------

- A plain ``report_checks -format end`` in a session of its own on the same
  layout and constraints gave the same worst paths: core_clk group +0.599 ns
  at ``product_rr[30]/D``, +0.074 ns hold at fast over the whole design, the
  register-port hold +0.075 ns at ``held_addr[1]/D``, removal +0.334 ns,
  recovery +1.606 ns, the test port +0.637 ns, and +0.259 ns hold at slow at
  ``A_DIN[31]`` of pair 3's delay line. The final stage's own slack report
  (final_slack.rpt) gives +0.599, +0.259 and +0.074 ns as well.
- Stages and wire share were counted by hand on the core_to_reg path (three
  cells, 8.7 ps of net delay in 0.902 ns, 1.0%) and on the recovery path
  (21 cells).
- The script was seen to fail. With the SRAM read group's through pins set
  to A_DIN* instead of A_DOUT*, both of its checks matched no path, the
  report said ``group sram_read setup slow error: matches no path`` and the
  run ended with exit code 1. With the port pattern ``s_axi_tdata[*]`` it
  stopped at once with ``path groups: port s_axi_tdata[*] matches nothing``
  and exit code 1. An empty object list would otherwise lift the restriction
  and select the whole design.

Against sign-off
----------------

The figures are the flow's own: the layout tool's timer on the flow's OpenRCX
extraction. The sign-off command was not run for this record, because other
sign-off runs (one of them whole) held the machine while it was made. We
compare with R06's sign-off run on the same layout instead, from its report
lines and the README's results:

.. list-table::
   :header-rows: 1

   * - path
     - sign-off (ns)
     - this run (ns)
   * - setup, func, slow: ``scan_in[7]`` to ``u_reg_port.reg_rdata[4]/SCD``
     - +0.579
     - +0.637
   * - hold, func, fast: ``reg_addr[1]`` to ``u_reg_port.held_addr[1]/D``
     - +0.076
     - +0.075
   * - hold, shift, fast: ``scan_in[4]`` to ``u_sample_in.inst_data[596]/SCD``
     - +0.100
     - +0.074
   * - recovery, func, slow, worst
     - +1.608
     - +1.606
   * - output hold, test modes, worst
     - +0.098
     - +0.022 (``reg_rdata[11]``)

Functional hold and recovery agree within 2 ps. Sign-off's worst setup path
is the test port, 58 ps tighter than here, where core_reg comes first at
+0.599 ns. The test modes' port holds differ by 26 and 76 ps, which points to
the reference pin of test_clk's mean arrival (test_clk spans both trees)
rather than to extraction. That cause is not checked.

Not covered
-----------

- The scan lockup latch is in no group. Its paths show only in the ``all``
  lines (setup +17.779 ns in the test modes).
- The test modes are reported for hold at fast only. Hold at slow is
  reported for the SRAM inputs alone, and the typical corner not at all.
  Pulse width is not reported.
- The port figures depend on the reference pin that the constraints' mean
  clock arrival picks in the layout tool.
