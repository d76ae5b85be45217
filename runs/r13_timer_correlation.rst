R13 Correlation of the flow's timer with sign-off's
===================================================

R07 found the flow's timer reading the test modes' worst output hold at
+0.022 ns where sign-off reads +0.098 ns, on the same path
(``u_reg_port.reg_rdata[11]`` to ``reg_rdata[11]``, fast corner). The cold ECO
decides on the flow's timer, so we traced the 76 ps. It has two causes that
partly cancel. The flow picks the port budgets' reference pin before it reads
the extracted wires, which gives the flow 26 ps of slack. The two timers also
take the reference pin's clock arrival from opposite sides of the 5% derates,
which costs the flow 102 ps. Extraction, loads, derates, uncertainty and the
data path agree.

What was run
------------

Everything ran on the base layout in build/ppc_rx (final.odb, final.def with
sha256 f1015a7b, final_slow.spef and final_fast.spef, the layout that R10
signed off), with the flow and constraints of commit ea78922. These files are
unchanged up to c9d3539.

- ``signoff run signoff/ppc_rx.toml --only timing --out build/h_timer/so -j 4``
  ran in about 23 minutes and ended ``SIGNOFF PARTIAL``, with parasitics,
  electrical, slack, corners, exceptions, clocks, constrained and sdc all
  passing. Its figures are R10's: setup +0.57948 ns and hold +0.076411 ns.
- flow/timer_modes.tcl (new) ran once for each mode through the layout tool,
  as ``make path-groups`` runs flow/path_groups.tcl, with ``PNR_THREADS=4``::

      FLOW_BUILD=build/h_timer/base FLOW_SDC=constraints/ppc_rx.MODE.sdc FLOW_HOOKS=tools/hooks \
        FLOW_INPUT=build/ppc_rx/final.odb FLOW_SPEF=build/ppc_rx/final $(PNR_RUN) flow/timer_modes.tcl

- The same path in full (``report_checks -format full_clock_expanded``) came
  from the layout tool on final.odb in the flow's reading order, and from
  OpenSTA in OpenROAD in sign-off's order (SPEF, constraints, SPEF again) on
  sign-off's database, once with sign-off's SPEF and once with the flow's.
- The proposed fix ran from a copy of the flow scripts in the build folder,
  through flow/timer_modes.tcl and flow/report.tcl. Nothing under flow/ or
  constraints/ was changed but the new flow/timer_modes.tcl.

The path, pin by pin
--------------------

Shift mode, fast corner, ``reg_rdata[11]``. Capture gives the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - flow (ns)
     - sign-off (ns)
   * - launch clock, reg_clk tree to ``reg_rdata[11]$_DFFE_PP_/CLK`` (early)
     - 0.9298
     - 0.9297
   * - clock to Q, output buffer ``output33016`` and wires
     - 0.2074
     - 0.2074
   * - data arrival
     - 1.1372
     - 1.1371
   * - reference pin of ``set_output_delay -min 0.0``
     - ``g_pair[0].u_pair.g_lane[0].u_lane.acc_i[0]$_DFFE_PP_/CLK``
     - ``u_seq.odd_beats[11]$_DFFE_PP_/CLK``
   * - its clock arrival without derates
     - 1.0240
     - 1.0513
   * - its clock arrival as the check takes it
     - 1.0752 (late, times 1.05)
     - 0.9988 (early, times 0.95)
   * - hold uncertainty
     - 0.040
     - 0.040
   * - clock reconvergence pessimism
     - 0
     - 0
   * - slack
     - +0.0220
     - +0.0984

The launch is on the reg_clk port and the reference on the core_clk port.
test_clk has both ports as sources, so the two clock paths share no pin and
no common-path credit applies. The port load is the SDC's 10 fF in both
(10.6 fF at the buffer's output with the wire). Both apply the SDC's 0.95 and
1.05 derates to cells and nets. The ``sg13g2_buf_4`` driving cell on the
clock ports gives the same total in both, although the flow's timer books the
driver's delay in the first wire and sign-off on the port's own line
(0.0982 ns late against 0.0889 ns early up to ``register_trunk_4/X``, a ratio
of 1.105). Extraction agrees. The flow and sign-off use the same rules file,
the same cut resistances and the same 0.88 capacitance scaling at fast.
Sign-off's timer on the flow's final_fast.spef gives +0.0984 ns, as it does
on its own SPEF (it picks ``u_symbol_out.count[4]``, as near the mean as
``odd_beats[11]``).

Cause
-----

The 76.4 ps is the difference in the reference term, 1.0752 against
0.9988 ns. It has two parts:

- **Reference pin, 26 ps in the flow's favour.** ``at_mean_arrival test_clk`` picks the register
  nearest the mean clock arrival while the SDC is read. flow/report.tcl and
  flow/path_groups.tcl call ``read_constraints_after_tree`` before
  ``read_extracted``, so the clock nets have no parasitics yet. At that point
  the mean is 0.649 ns at fast and 1.487 ns at slow, and ``acc_i[0]`` lies
  within 2 and 4 ps of it. Once the SPEF is read the means are 1.051 and
  2.352 ns. The pin stays as picked, 27 ps early at fast and 54 ps early at
  slow. Sign-off reads the SPEF before the constraints and picks
  ``odd_beats[11]``, 0.6 ps from the fast mean. With the flow's pin forced
  into sign-off's timer, the path reads +0.1244 ns, which is 26 ps more.
- **Side of the derate, 102 ps against the flow.** In a hold check the flow's
  timer takes the reference pin's late arrival, as for a capture clock.
  OpenSTA follows the reference pin with the data path's own side, which is
  early for hold. The two differ by the 10% derate spread on the reference
  clock path, 0.1 x 1.024 ns on the flow's pin (+0.1244 against +0.0220 ns).
  For setup the sides swap. Where the launch shares part of the
  tree with the reference pin, the flow's timer gives common-path credit on
  the shared part and sign-off needs none, so the difference is 10% of the
  unshared part only.

The scan output shows both parts as well. ``scan_out[0]`` from
``g_pair[1]...store[7][12]`` reads +0.2308 ns in the flow and +0.2533 ns in
sign-off (sign-off's worst scan output is ``scan_out[1]`` at +0.2476 ns).
Here the flow's timer gives back 54.0 ps of common-path credit on the shared
core_clk tree, so the gap is 22 ps. Input ports time the reference pin on the
data's side in both timers, so only the pin differs. ``scan_in[4]`` reads
+0.0745 ns against +0.1004 ns, 26 ps apart.

Fix
---

The reference pin is a fault of the flow. The flow's reports time the budgets
against a register that was near the mean of unextracted clocks, and
flow/repair.tcl and eco/cold.tcl already read the constraints again after
``read_extracted``. We propose the same read in ``read_extracted`` of
flow/setup.tcl, after the loop over the corners, so that flow/report.tcl,
flow/path_groups.tcl, eco/headroom.tcl and flow/timer_modes.tcl all get it::

      read_spef -corner $corner $spef
    }
    # Behind a built tree the constraints are read once more, so that the
    # reference pins of the port budgets are picked on the extracted clock
    # arrivals, as sign-off picks them.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { read_constraints_after_tree }
  }

In the copy, the flow then picks ``g_pair[4].u_pair.sum_i[28]`` for test_clk
(1.0509 ns at fast, 0.1 ps from the mean), and ``u_symbol_out.store[0][11]``
for core_clk in func. It made a run of flow/timer_modes.tcl in func take
22 s against 13 s.
flow/report.tcl from the copy gives final_slack.rpt as::

    final slow setup wns 0.580 tns 0.000
    final slow hold wns 0.259 tns 0.000
    final fast setup wns 2.435 tns 0.000
    final fast hold wns 0.075 tns 0.000

Every worst figure of the side-by-side table that is not at an output port
now agrees with sign-off within 2 ps. The side of the derate is the timer's own rule, and no command in the
flow's scripts changes it. The constraints stay as they are, since sign-off
requires the 5% derates and the mean-arrival budgets. That part of the gap
stands. With the fix, the flow reads the test modes' output hold at
``reg_rdata[11]`` as -0.006 ns at fast and +0.176 ns at slow, where sign-off
reads +0.098 and +0.410 ns. Note that this reading errs on the safe side: a
hold repair in a test mode would pad a path that sign-off passes. The ECO
times the functional mode only, where the reference pin of the reg_clk
outputs shares most of their tree, so ``reg_rdata[11]`` differs by 11 ps
there at fast (+0.154 against +0.165 ns) and 25 ps at slow.

.. list-table:: Worst slack, flow against sign-off (ns)
   :header-rows: 1

   * - mode, check, corner
     - flow now
     - flow with the fix
     - sign-off
   * - func, setup, slow
     - +0.599
     - +0.580
     - +0.579
   * - func, setup, fast
     - +2.463
     - +2.435
     - +2.434
   * - func, hold, fast
     - +0.074
     - +0.075
     - +0.076
   * - shift and capture, hold, fast
     - +0.022
     - -0.006
     - +0.098
   * - shift and capture, hold, slow
     - +0.232
     - +0.176 (capture +0.175)
     - +0.258

Side by side
------------

scripts/timer_compare.py prints the worst setup and hold of each mode and
corner from the flow's timer_modes_MODE.rpt beside the figures of sign-off's
report.json, and names the worst end of each. It exits 1 on a missing report,
a line that it can't read, a mode or corner that is absent, or a figure that
differs from sign-off's worst item. The flow does not time the typical
corner, and the table says so. On the base (``python3 scripts/timer_compare.py
build/h_timer/base/reports build/h_timer/so/report.json``, ends cut)::

    mode     corner           check  flow (ns)  sign-off (ns)  difference (ns)  flow end
    func     slow_1p08V_125C  setup  +0.599     +0.579         +0.020           ...product_rr[30]$_DFF_P_/D
    func     slow_1p08V_125C  hold   +0.259     +0.258         +0.001           ...u_sram/A_DIN[31]
    func     fast_1p32V_m40C  setup  +2.463     +2.434         +0.029           u_reg_port.reg_rdata[4]$_DFFE_PP_/SCD
    func     fast_1p32V_m40C  hold   +0.074     +0.076         -0.002           u_sample_in.inst_data[596]$_DFFE_PP_/SCD
    func     typ_1p20V_25C    setup  not timed  +1.757
    func     typ_1p20V_25C    hold   not timed  +0.142
    shift    slow_1p08V_125C  setup  +17.779    +17.779        +0.000           ...store[0][8]$_DFFE_PP_/SCD
    shift    slow_1p08V_125C  hold   +0.232     +0.258         -0.026           reg_rdata[11]
    shift    fast_1p32V_m40C  setup  +19.088    +19.089        +0.000           ...store[0][8]$_DFFE_PP_/SCD
    shift    fast_1p32V_m40C  hold   +0.022     +0.098         -0.076           reg_rdata[11]
    shift    typ_1p20V_25C    setup  not timed  +18.640
    shift    typ_1p20V_25C    hold   not timed  +0.187
    capture  (as shift, line for line)

tests/timer_compare_faults.py makes 13 faulty inputs from a revision's
reports and report.json at run time, and checks that each fails with its
message and that the unchanged inputs pass. On the base, all 14 cases came out
as expected. Its first version made the slack of a comment line unreadable,
not that of a timer line, and the comparison passed. The test reported that
case as wrong, and the fault was corrected. flow/timer_modes.tcl was seen to
fail too. With a missing SPEF it stopped at ``no extracted view``, and with
constraints that create no clock it reported ``4 checks in mode noclock match
no path``, both with exit code 1.

Not covered
-----------

- The typical corner is timed by sign-off alone.
- Only the worst path of each mode and corner is compared, and the output
  ports one by one only for ``reg_rdata[11]``, ``scan_out[0]`` and
  ``scan_out[1]``. The derate side was not checked port by port for setup.
- The fix was not run through flow/repair.tcl or eco/cold.tcl, which read the
  constraints again already and would read them once more with it.

Applied
-------

The read was put after ``read_extracted`` in flow/report.tcl,
flow/path_groups.tcl, flow/timer_modes.tcl, eco/headroom.tcl and
eco/scan_links.tcl rather than in flow/setup.tcl, so that no stage before
the repair had a new input (commit 304e2d2). The repair and
final stages ran again on the new flow/report.tcl and wrote a DEF
byte-identical to R10's (sha256 f1015a7b). ``make timer-compare
TIMER_REV=ppc_rx_11`` on base 1.1 against its first whole sign-off run
(R15) then read every worst figure within 2 ps of sign-off, and the test
modes' output hold at fast 104 ps under it (-0.006 against +0.098 ns),
which is the derate side that stands.
