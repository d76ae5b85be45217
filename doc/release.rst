Release 1.0
===========

Release 1.0 of ``ppc_rx`` delivers two revisions of the receiver from one
RTL, frozen at commit 54e4a40: the base revision ``ppc_rx`` for the current
stepping, and the cold-grade revision ``ppc_rx_cold`` for the next, an ECO on
the base's routed database with hold uncertainty 60 ps and a transition limit
of 0.8 ns. Both have the same outline, pins, supply grid and clock tree.

The release is commit 18793e9. The base layout was built from a
clean checkout of commit 9fef8ef and the cold layout from one of commit
f9bff6b, and the release runs ran on commit c918d01 with those builds. From
9fef8ef to the release, no file that a flow stage, the ECO or a sign-off
configuration reads was changed. The commits in between add the hand-off
views, documents and run records, and a row of the project's own in
signoff/pending.

Contents
--------

The repository holds what a build needs, and the built products are made by
``make``, never committed.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module per file
     - ``rtl/`` (file list ``rtl/files.f``)
   * - specification and reference model
     - ``doc/interface.rst``, ``doc/plan.rst``, ``model/``
   * - testbench and its cases
     - ``tb/``, ``tests/cases``
   * - constraints by mode, both revisions
     - ``constraints/ppc_rx.{func,shift,capture}.sdc``, ``constraints/ppc_rx_cold.*.sdc``
   * - flow: synthesis, scan, floorplan, grid, placement, clock tree, routing, repair
     - ``flow/``, ``tools/``, ``Makefile``
   * - cold-grade ECO
     - ``eco/`` (``make eco``)
   * - sign-off configurations
     - ``signoff/ppc_rx.toml``, ``signoff/ppc_rx_cold.toml`` and their includes
   * - GDS of each revision
     - ``build/ppc_rx/final.gds``, ``build/ppc_rx_cold/final.gds``
   * - hand-off views of each revision (GDS, LEF abstract, Liberty at slow,
       typical and fast, netlists with and without supplies, SPEF at three
       corners, SDC of each mode)
     - ``build/views/ppc_rx``, ``build/views/ppc_rx_cold`` (``make views``)
   * - integration notes
     - ``doc/integration.rst``
   * - run records
     - ``runs/``

Figures
-------

Both revisions were built from clean checkouts and signed off at their own
limits: ``SIGNOFF PASS`` in the whole runs of ``make signoff-base`` (runs/r10,
commit 9fef8ef) and ``make signoff-cold`` (runs/r11, commit f9bff6b, the same
flow and ECO), and again in ``signoff run --release`` on both configurations
(runs/r12).

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - ``ppc_rx``
     - ``ppc_rx_cold``
   * - func setup, slow, 5% OCV, 235 ps
     - no negative slack
     - +0.579 ns
     - +0.357 ns
   * - func hold, fast
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.056 ns
   * - shift and capture hold, fast
     - 40 / 60 ps
     - +0.098 ns
     - +0.076 ns
   * - worst core-net transition
     - 1.2 / 0.8 ns
     - 1.073 ns
     - 0.752 ns
   * - static IR drop, VDD and VSS, fed at the assumed TopMetal2 crossings
     - 2% per rail
     - 0.042%, 0.041%
     - 0.042%, 0.041%
   * - hold buffers
     - under 2% of cell area
     - 0.03% (84 cells)
     - 0.03% (89 cells)
   * - cells added and resized by the ECO
     - 3,000
     - 
     - 294 added, 416 resized
   * - DRC (main deck), LVS, router, antennas
     - clean
     - clean
     - clean
   * - die bounding box
     - 6,650,000 um2
     - 6,619,788 um2
     - the same
   * - block period
     - 52,000 cycles
     - 49,530
     - 49,530
   * - power on the workload, typical corner
     - 
     - 151.9 mW
     - 151.9 mW

What was not run
----------------

- The kit's extra DRC rules and the density check. ``decks.extra_rules`` is
  false, as a release of over 10,000 cells leaves them out; the main deck of
  590 rules ran clean on both GDS files.
- The stricter copy of the kit's antenna deck; ``check_antennas`` on the
  routed wires is clean.
- The inside of the SRAMs, which DRC and LVS take as the kit's black boxes.
- Glitch power, since the workload's activity comes from a run without
  delays, and crosstalk, which no limit asks for.
- A DRC of the block abutted to the wake-up detector, and timing at the chip.
- Timing models for the shift and capture modes; the Liberty views cover the
  functional mode.
- ATPG. The scan shift is simulated through all eight chains; capture is not.

One miss stands, listed in signoff/pending. The four-state reset check reads
``scan_out`` unknown on both layout netlists, because the chains end on data
registers without a reset, while it passes on the RTL and the synthesized
netlist. No check was left failing after three attempts.
