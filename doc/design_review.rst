Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later against the same two
documents. Each finding below names the case that fails, and the test or run that
now covers it. Findings R1 to R14 come from the first round, R15 to R19 from the
second, and R20 and R21 from the reference model's algorithm check. The fix column says what changed in the implementation plan
(doc/plan.rst) or the interface specification (doc/interface.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ring holds 256 samples per element while a block's 16 windows span 271. Writing all 16 new instants before combine overwrites 15 samples that early outputs still need.
     - serious
     - ``sample_in`` buffers one instant, written in the two cycles after each sweep; one instant may be written ahead after sweep 15; ``s_axis_tready`` bound published.
     - bench runs ``workload`` and ``regs`` (all 16 outputs of every block compared with the model, random data and estimates)
   * - R2
     - The decisions of a block belong to the oldest positions of its windows, which the interleaved writes overwrite, so predict has no reference sample.
     - serious
     - Each lane saves the oldest sample of every sweep into its error bank; predict uses the saved samples and never reads the delay line; the banks keep two blocks of positions.
     - bench runs ``workload``, ``acquire_end`` (symbols of later blocks depend on every written-back tap)
   * - R3
     - Prediction over 16 positions with 256 taps needs 271 positions of decisions; a 128-symbol history biases the last taps.
     - serious
     - History of 136 decisions covering offsets 6 down to -264.
     - bench run ``acquire_end`` (estimates after several updates feed the symbols); model unit tests
   * - R4
     - A long ``m_axis_tready`` stall fills the output buffer; stalling the loop breaks the input bound and overwriting loses symbols.
     - serious
     - The block never stalls on its output: 16-symbol buffer, whole-block drop decided at the block start, sticky ``STATUS.OVERFLOW``.
     - bench run ``backpressure``
   * - R5
     - In capture, ``test_clk`` reaches the reg_clk flops earlier than the core flops, so a crossing hold waiver in every mode hides real hold misses.
     - serious
     - Crossing exceptions in ``func`` only; the test modes time the crossings as one clock. The first sign-off run still missed hold by 1.58 ns there, because the reg_clk tree was 1.9 ns shorter; delay cells ahead of the reg_clk tree now bring it to the core's insertion.
     - sign-off slack in ``capture`` and ``shift`` at the fast corner; scan shift simulation
   * - R6
     - A mode or mask write lands mid-block, so tracking starts on a half-written estimate bank or an element joins part of an output.
     - serious
     - Working copies taken at each block start; acquisition ends after a complete pass over every estimate word.
     - bench run ``regs`` (writes in predict, update and combine, compared with the model's block-start rule)
   * - R7
     - A reset of one domain mid-access clears held address, data or read data while the other side still acts on them.
     - serious
     - Resets clear only the request and acknowledge levels; held address, data and read data have no reset.
     - bench runs ``core_reset``, ``reg_reset``, ``both_resets``, ``reset_min``
   * - R8
     - SRAM input hold of 0.85 to 1.05 ns at slow would cost about 1,000 hold buffers with a late SRAM clock.
     - serious
     - SRAM clock pins tapped about 0.9 ns early at slow.
     - hold slack at slow and fast in sign-off; hold-buffer share from the project's own script
   * - R9
     - ``reg_rdata`` from core flops is a crossing bounded at one core period, so its 14 ns output budget on reg_clk fails.
     - serious
     - ``reg_rdata`` from reg_clk flops loaded on the synchronized acknowledge; ``reg_ack`` one reg_clk cycle later.
     - register-port output budget in sign-off
   * - R10
     - Rows A and B need 3,303 um; 62% of a smaller netlist gives a narrower core and the rows no longer fit.
     - serious
     - Core at least 3,340 um wide, or the SRAM arrangement is redesigned before the outline is frozen. At six lanes the core came out 3,140 um wide, so the SRAMs now stand in three columns with two 260 um channels.
     - first-synthesis area against the outline, recorded in runs/
   * - R11
     - The read budget assumed 0.15 ns of setup; the scan flop needs 0.31 to 0.34 ns.
     - minor
     - Budget corrected to about 0.45 ns before the early clock.
     - SRAM read paths in placed and signed-off timing
   * - R12
     - 270 to 335 wires cross the row-B gaps against about 410 usable tracks.
     - minor
     - Placement blockages in the gaps.
     - global-route overflow map
   * - R13
     - Row heights matched the 191.34 um SRAMs with no halo.
     - minor
     - Halos on every row.
     - the project's floorplan check
   * - R14
     - A 4 mm route from the clock pin to the far corners makes 2 ns of insertion optimistic.
     - minor
     - Insertion planned at about 2.5 ns.
     - the project's clock insertion and skew script
   * - R15
     - A carrier offset rotates the saved samples while predict uses only decisions and estimates, so block LMS must chase the rotation and the estimate settles at a fraction of its amplitude, far behind in phase.
     - serious
     - Predict derotates each saved sample by the PLL phase of its symbol before subtracting the prediction.
     - model algorithm check with and without a 100 Hz offset and with derotation off; bench run ``acquire_end`` (offset present, symbols exact)
   * - R16
     - After acquisition the history holds zeros or stale symbols, so the first tracking updates write noise into good taps.
     - serious
     - The probe correlator fills the history with the probe symbols at their true positions during acquisition.
     - model algorithm check with the probe history against a cleared history; bench run ``acquire_end``
   * - R17
     - A core reset while ``reg_ack`` is high and the host still holds ``reg_req`` drops ``reg_ack`` early, repeats the access, and lets a stale acknowledge answer the next access.
     - serious
     - The reg_clk side drops its request when the acknowledge arrives, holds ``reg_ack`` until ``reg_req`` falls, and starts a new access only after the synchronized acknowledge has fallen.
     - bench run ``core_reset`` (reset in every cycle of an access, distinct data per access)
   * - R18
     - The south output budget of 3.7 ns leaves about 1 ns for clock-to-output and over 1 mm of wire once the 2.5 ns insertion delay is added.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, and ``m_axis`` is driven straight from output flops that are placed near the row-A gap.
     - output budgets in sign-off after the clock tree
   * - R19
     - ``s_axis_tready`` stays low from the buffer's last accepted beat until after the next block's first sweep, about 17,100 cycles at 12 lanes, more than the 16,384 once promised.
     - serious
     - The interface states the bound from the beat that filled the buffer to the next accepted beat, for both lane counts (34,700 cycles at 6 lanes; the bench measured 34,129).
     - bench run ``workload`` (backlogged source, longest low time measured and held to the bound)
   * - R20
     - Acquisition by correlation alone, over at most 15 blocks of 8 probe symbols, leaves the probe's sidelobes in every estimate. They add coherently across the elements, so the combined output stays at -8 to -1 dB of signal to interference and tracking never pulls in.
     - serious
     - The first acquisition block correlates and every later one trains: predict and a probe-directed block LMS run, and the DFE and PLL converge on the probe. ``ACQ_BLOCKS`` widened to 63 and a training step ``MU_ACQ`` added.
     - model algorithm check (symbol error rate with and without carrier offset); bench runs ``acquire_end`` and ``workload``
   * - R21
     - The first tracking block decides its first symbols from an empty feedforward line, because the DFE was reset at the acquisition start and never ran, and those wrong decisions enter the history.
     - serious
     - The DFE runs in the training blocks with the probe as its decisions, so its line, taps and PLL are primed when tracking starts.
     - model algorithm check; bench run ``acquire_end``

Next stepping
-------------

The next-stepping job (release 1.2) was reviewed before work began, by one
reviewer with the requirements, the job and the project as released in 1.1
(NS1 to NS5). Release 1.1's own review left four findings (V1 to V4). Faults
that we found while building the new stages are F1 to F12.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - NS1
     - The stitch, placement and repair scripts are hashed into base 1.0's stage stamps. Edited in place, they would rebuild base 1.0 differently, the metal-only ECO would stop because chain 0 already ends on a reset register, and base 1.2's frozen start would never be written.
     - serious
     - The new steps run only with ``FLOW_STEPPING=1.2`` and build in ``build/ppc_rx_12`` (``flow/base12.mk``). Base 1.2's ``[frozen]`` check starts from base 1.0's final DEF, which ``make signoff`` builds in the same checkout.
     - ``make releases`` on a clean checkout, four DEFs byte-identical (R23); base 1.2's frozen check (R22)
   * - NS2
     - A tie cell has no timing arc, so the library's defaults of 8 loads and 0.3 pF bind it. Above 8 loads sign-off's fanout check fails and repair buffers the constant net, which rebuilds the net that sign-off found at 1.40 ns.
     - serious
     - At most 8 loads within 40 um of each tie, under 0.27 pF. Tie cells are FIRM and their nets ``dont_touch``.
     - floorplan check, seen to fail on a ninth load (``make test-floorplan``); sign-off's electrical items at both grades (R22)
   * - NS3
     - The stitcher stops on a scan flop whose clock reaches no port, and the chain view refuses a scan flop in no chain, so a spare flop with its inputs tied stops the flow or breaks the shift.
     - serious
     - Spare flops take ``core_clk`` from the tree and ``scan_en`` on SCE and join the chains, so neither the stitcher nor the view needs an exception.
     - scan shift simulation from the chain view on both 1.2 layout netlists (R22)
   * - NS4
     - The frozen ``logic`` check allows sizes and buffers and the touched-cell count is one total, so a resized spare or a buffered tie net passes both.
     - serious
     - The touched-cell check fails on any spare or tie cell added, removed, resized or moved, and on any tie net whose pins change.
     - touched-cell check on cold 1.2 (R20, R22), seen to fail on five faults (``make test-eco-touched``)
   * - NS5
     - Hold repair in the test modes reads ``reg_rdata`` at -0.006 ns where sign-off reads +0.098 ns, and would add delay cells for a miss that sign-off does not see.
     - minor
     - The output ports whose hold budget has a reference pin get the reference pin's unshared spread added to their budget in the flow's session, for the repair and the report alike.
     - test-mode hold in sign-off (R22); one test-mode hold cell on base 1.2 (R19)
   * - V1
     - CI takes 81 minutes on a fresh clone.
     - minor
     - CI covers release 1.2 alone and runs its steps side by side as a graph.
     - CI on a fresh clone (tools/README.rst, Continuous integration)
   * - V2
     - The flow's repair and CI's layout gate do not time the test modes, which are first seen at sign-off.
     - serious
     - Base 1.2's routed repair and final reports take shift and capture at both corners, and the gate reads them (``--modes``).
     - layout gate on both 1.2 revisions, seen to fail on a negative mode slack and a missing report
   * - V3
     - The README says the two timers agree within 2 ps (runs R13, R17) while the release run R18 reads 3 ps.
     - minor
     - Each figure in the README names the run it comes from.
     - README
   * - V4
     - Chain 3 of release 1.1 ends on a DFE feedback tap, a data register.
     - minor
     - The stitcher ends every chain on a one-bit control register with a reset, nearest its ``scan_out`` pin.
     - chain view and four-state check on both 1.2 layout netlists (R22)
   * - F1
     - Spares placed after legalization spread over 200 um in the dense rows between the south SRAM columns, and their tie cells found no free site within reach.
     - serious
     - Spares go in after global placement on sites free of fixed cells, with their own tie cells, and the legalizer makes room.
     - floorplan check (reach, mix) on both 1.2 revisions
   * - F2
     - Tie loads grouped along two-row bands gave 4,439 tie cells, most with two to four loads.
     - minor
     - Hilbert-ordered seeds that take their nearest free loads (3,062 tie cells on base 1.2, 1,769 with 8 loads).
     - place log and floorplan check (R19)
   * - F3
     - A spare gate made ``dont_touch`` before its pins were connected, or while its tie was replaced, stopped the flow (ODB-0369, ODB-0370).
     - minor
     - ``dont_touch`` is set once the gate is connected and lifted while the tie step changes its pins.
     - base 1.2's place stage
   * - F4
     - A test mode read as a mode of its own gets a timing scene without parasitics, and hold read -0.49 ns there.
     - serious
     - The test modes are read in turn into the session's own corners, and func is read again after them.
     - flow against sign-off on base 1.0 and 1.1, within 3 ps (plan, Test modes in the flow)
   * - F5
     - With the budgets corrected, the layout tool's hold repair still padded every ``reg_rdata`` port at +0.10 ns (64 cells in shift on base 1.0).
     - serious
     - The tool's hook keeps the test-mode repair to ends under the 0.05 ns margin (tools/hooks_hold.tcl).
     - base 1.2's repair log: one test-mode cell (R19)
   * - F6
     - Removing one spare cluster leaves every row site within reach of the others, so the reach item alone misses it.
     - minor
     - Clusters must be numbered without a gap. Removing the highest-numbered cluster still passes, and this stays open.
     - ``make test-floorplan`` (a middle cluster removed)
   * - F7
     - The stage stamps hold the thread count, so a cold ECO started at 4 threads rebuilt base 1.2 under a running sign-off.
     - minor
     - Every run of the development build and of ``make signoff`` uses the default of 8 threads. The rebuild was stopped and its stamp restored.
     - none; the thread count in the stamps stands
   * - F8
     - The spare trial's equivalence target rebuilt the trial, and two make runs that reached one stamp at once raced on it.
     - minor
     - ``make equiv`` on the trial's netlist rebuilds nothing, and the trial's steps run one after another.
     - R21
   * - F9
     - Each shared tie cell was named like its own net (``tie_high_1``), which stops the netlist reader that sign-off uses; the layout gate failed on 3,050 of them.
     - serious
     - The tie nets are named ``tie_high_<n>_net`` and ``tie_low_<n>_net``.
     - layout gate on both 1.2 revisions (R19, R22)
   * - F10
     - A spare cluster at the mouth of the channel east of pair 5 took the room where the cold-grade ECO legalizes its channel buffers, and the ECO moved a resized buffer 23.4 um, over the touched-cell check's 20 um.
     - serious
     - Spares keep 40 um clear of every channel and gap, and the floorplan check holds it (it fails on the first layout, 84 spares).
     - touched-cell check on cold 1.2 (R20, R22); floorplan check
   * - F11
     - The routed repair's resizes sent a zig-zag branch of base 1.2's tree to the router again, and its new routes left the core_clk group at 157 ps at fast, over the 150 ps that the flow holds.
     - serious
     - The route stage evens the tree out on the global routes before the detailed routes, and both skew repairs also take the fast corner with the slow one held to 135 ps.
     - the flow's final clock report at both corners (R19, R22)
   * - F12
     - OpenRCX, in the flow and in the sign-off command's parasitics, left pin ``spare_138_inv0/A`` of ``tie_low_479_net`` on a node of its own, where four Metal2 ends and a Via1 meet and the router listed the path that starts there before those that reach it. The wires join (routing and LVS checks, ``scripts/net_connectivity.py``), but both 1.2 revisions failed sign-off on it.
     - serious
     - Each final DEF of release 1.2, and each of the cold ECO's round DEFs, lists every net with a four-way junction in connection order (``flow/wire_order.py``, doc/plan.rst, Wire order). The shapes stay the same.
     - ``make test-wire-order`` (split as routed, whole in order); the flow's extraction of both final DEFs (R24); sign-off parasitics (R25)

Power recovery
--------------

The power recovery job (release 1.3) was reviewed before it was filed, by
one reviewer with the requirements, the job and the project as released in
1.2 (PR1 to PR5). Faults that the work found while building base 1.3 are P1 on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - Cells sized down on base 1.3 to +0.30 ns, judged on the base alone, feed the unchanged cold ECO, which repairs slew to 0.68 ns by slew alone. One of its slew buffers cost a path 0.55 ns on base 1.0, so such a path ends negative on cold 1.3, and every downsized net between 0.68 and 1.2 ns adds a touched cell.
     - serious
     - A cell is sized down only where its net stays under the cold ECO's slew target with the cold constraints, and each recovery trial is judged on cold 1.3 as well. No cell was sized down in release 1.3; the larger registers (1,142) are there for the cold ECO's sake (doc/plan.rst, Power recovery, Power). The sizing trial kept every resized cell's nets under 0.60 ns at slow, yet the cold ECO on it touched 1,351 cells and ended at +0.286 ns, so it was not taken.
     - cold 1.3's sign-off slack (+0.416 ns, runs/r31); the touched-cell check; the sizing trial and its cold ECO (runs/r32)
   * - PR2
     - A configuration that includes a revision's and sets ``extra_rules = true`` ends in SIGNOFF ERROR, since common.toml sets the key already; markers listed under ppc_rx_13 would fail the release run, which leaves the extra rules out.
     - serious
     - ``signoff/ppc_rx_13_extra_drc.toml`` and ``signoff/ppc_rx_cold_13_extra_drc.toml`` include the locked limits and not common.toml; any marker is listed under their names alone.
     - the extra-rules runs with ``--only drc`` (runs/r29; on both 1.3 GDS files, no marker, runs/r32); the release run of both revisions
   * - PR3
     - Counting the SRAMs' clock pins in the clock network puts their access energy into the clock row, a register's clock-pin energy cannot be split from its figure, and a target of 147.2 mW is only 4.97% below 154.9 mW.
     - serious
     - The clock network is sign-off's clock class, which ``scripts/power_breakdown.py`` rebuilds exactly; the unit table sums to ``power_mw``; the target is 147.1 mW.
     - the breakdown (runs/r26); sign-off's ``power_mw`` and ``clock_power_mw`` on both 1.3 revisions
   * - PR4
     - The traffic variant of the four-state check finds an unknown while the job bars RTL changes, and in the 1.2 Makefile a failing check on base 1.3 stops make before cold 1.3's sign-off.
     - serious
     - An unknown would be a failing test and the reason for an RTL patch in eco/; none was found. ``make signoff`` runs every check of both revisions and fails at the end if any failed (``SIGNOFF_FAILED``).
     - the four-state check with traffic on the RTL and both 1.3 layout netlists
   * - PR5
     - A copy without a middle spare cluster already fails the numbering-gap test, so it cannot show that the list comparison works.
     - minor
     - The fault cases are a copy without the highest-numbered cluster and a copy with one spare moved by three sites. The first also fails the reach item, since the last clusters are those added for reach; the second fails the list alone.
     - ``make test-floorplan`` (8 cases)
   * - P1
     - Base 1.3's trunk with double width and spacing came out up to 100 ps later at the far taps once extracted than on the global routes, whose estimates price the default width.
     - serious
     - The trunk keeps the default wire rule.
     - runs/r28, T1 to T3
   * - P2
     - The repair stage's detailed route moved the trunk and tap wires to make room for its own nets, and the group's skew rose by 38 ps between the routed repair and the final stage.
     - serious
     - The repair stage of base 1.3 holds the trunk and tap wires as special wiring through its detailed route (``flow/hold_tree.tcl``). Holding every tree net left a repair buffer's pin without access (DRT-0073).
     - runs/r28, T4 and T5; the final clock report
   * - P3
     - The cold ECO, which holds the tree's wires, stopped on base 1.3's first layout because it sized up a register (output slew 0.679 ns against its 0.68 ns target), whose clock pin then moves. Sized up in the base's repair stage instead, 304 registers left the group at 187 ps.
     - serious
     - The tree stage gives every register whose output slew on placement estimates is over 0.45 ns the larger flop before the tap trees are built.
     - the cold ECO's held-tree stage and clock wiring comparison (``--same``); runs/r28, T6
   * - P4
     - Built with ``-clk_nets`` on the taps alone, the register port's clock got no tree: one delay cell drove all 77 flops and the lockup latch, and their clock pins read 2.26 ns of slew against 1.2 ns.
     - serious
     - The ``reg_clk`` net is built in the same tree run, and its delay cells go in ahead of that tree.
     - the layout gate's electrical report (CI)
   * - P5
     - The tree stage sized up a spare flop (``spare_57_dff0`` to ``sg13g2_sdfrbp_2``), which the spare mix and the spare list then failed.
     - serious
     - Spare cells are left out of the sizing.
     - the floorplan check with ``--spares`` (CI)
   * - P6
     - The clock wire comparison's fault test named base 1.2's trunk net, which base 1.3's tree does not have.
     - minor
     - The test takes the trunk net by name (``CLOCK_TRUNK``, base 1.3's ``clock_root_out``) and the first wire segment on any layer.
     - ``make test-clock-wires`` (7 of 7 cases)
   * - P7
     - Under a tap of about 850 registers the tree builder put up to 23 first-level buffers, and two spine nets had nine loads: eight clock pins over the Liberty fanout limit of 8, which sign-off's electrical check fails. A buffer level added afterwards split the tree builder's balanced branches unevenly (one tap's halves 73 ps apart).
     - serious
     - The fanout limit is set for the tree builder's run, each trunk net takes at most eight loads, and each band's spine point has two buf_16.
     - sign-off's electrical check (runs/r31, 0 pins over); the layout gate
   * - P8
     - Base 1.3's global routes read setup 0.28 ns better than its extracted routes, so no repair before the routed repair saw a miss, and the layout ended at +0.156 ns against release 1.3's +0.30 ns, on an operand carried through eight buf_1 repair buffers.
     - serious
     - The routed repair repairs setup to 0.40 ns on the extracted routes by sizing and buffering alone, with registers held.
     - sign-off's slack on both revisions (+0.416 ns, runs/r31)
   * - P9
     - The routed repair judges each tree resize on the wires extracted before it, and inner buffers sized up to buf_16 were legalized elsewhere and rerouted: 102.9 ps after the repair read 163.8 ps at the final stage, over the flow's 150 ps gate.
     - serious
     - The repair sizes only each tap's last delay cell and tap buffer and the leaves with two levels above them; a trim stage evens the tree out once more on the repair's own extracted wires and gives early leaves a buffer ahead.
     - the final clock report of both revisions (runs/r31); the skew target of 110 ps stays missed
   * - P10
     - Band A's second spine buffer, added so that no trunk net has more than eight loads, got no load and switches for nothing.
     - minor
     - Not mended in release 1.3: the buffer should be made only where a band's loads need it.
     - listed in runs/r31
   * - P11
     - The base stages hold the trunk's wires as bare special wiring, without the neighbouring tracks that the cold ECO holds with the tree, so nets routed again take those tracks: the trunk nets gained 0.071 pF from the route stage's extraction to the repair's (``clock_tap_A_1_out`` 18%), and up to 27% in the sizing trial, whose ``core_clk`` skew rose from 119.7 to 176.8 ps.
     - serious
     - Not mended in release 1.3, whose layouts are signed off; a layout made again should hold the trunk with its tracks, as ``eco/cold.tcl`` does.
     - the extracted capacitance of the trunk nets per stage (runs/r32); listed with the skew target in signoff/pending
   * - P12
     - The hold trace knew neither the trim stage, whose repair adds cells in func, shift and capture, nor a stage whose repair is taken back in full (base 1.3's route stage logs 24 hold buffers and keeps 23), so base 1.3's hold cells could not be traced.
     - minor
     - The trace reads the trim stage's view and log where its stamp stands, and a stage that repaired func alone gives its view's new cells to func.
     - the trace of release 1.3's base (161 cells, runs/r32) and its three fault cases
   * - P13
     - Base 1.3's route and trim stages, mostly skew loops, take 37 of CI's 63 minutes: each trial resize makes the timer bring the data paths behind the registers up to date before a clock arrival can be read.
     - minor
     - Not mended in release 1.3: disabling the registers' clock-to-output arcs during the loops cut a trial tenfold in a session, but read 17 arrivals differently in the fourth decimal, which can change the signed-off layouts.
     - CI's summary (tools/README.rst); listed in signoff/pending
