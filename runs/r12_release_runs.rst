R12 Release runs of both revisions
==================================

After R10 and R11, their recorded figures were committed (runs/signoff.csv),
and a clean checkout of commit c918d01 beside the locked limits, with the
build folder of those runs, ran ``signoff run CONFIG --release -j 10`` on
each configuration in turn. A release run applies the release bars, so an
open item fails, and it compares the main figures with runs/signoff.csv.

Base, ``signoff run signoff/ppc_rx.toml --release`` (53 minutes)::

    PASS  lock         2 of 2 items passed
    PASS  design, size, bench, placement, coverage, structure, antenna, grid,
          equiv, crossings, macros, parasitics, electrical, slack, corners,
          exceptions, constrained, clocks, sdc, gatesim, power, rtl, lvs,
          routing, mutants, drc, ir, goals
    PASS  drc          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppc_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Cold, ``signoff run signoff/ppc_rx_cold.toml --release``::

    PASS  lock, frozen (8), goals (3: eco_cells 710 at most 3000), record (18),
          drc (extra rules not run at a release of this size), ir, and the rest
    SIGNOFF PASS ppc_rx_cold: 31 passed; not applicable: rebuilt, levels, faults

Both runs timed the same layouts as R10 and R11, so their figures are those
of the two records. The views of both revisions were built in the same
checkout with ``make views`` and read back by ``make check-views``: 0 faults,
762 model arcs at each corner, worst model difference +11.0 ps at slow,
-6.2 ps at typical and -3.7 ps at fast against a tolerance of 20 ps, for each
revision.
