R03 Coverage and mutants
========================

The sign-off command's coverage and mutant checks were run on the RTL with
``--only bench,coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (10 bench runs)
     - after the new tests (12 runs)
   * - branches
     - 86.8% (421 of 485)
     - 99.8% (482 of 483, 2 excluded)
   * - lines
     - 93.0%
     - 99.7% (1,170 of 1,173)
   * - mutants over all modules
     - 27 of 30
     - 29 of 30
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
   * - simulation time of all runs
     - 24 s
     - 27 s

The first coverage run missed most of the PLL's sine table, because the phase
never moved far, every clamp, and the sequencer's return to idle while blocks
run. The saturate case drives full-scale samples with zero shifts, so that the
combined output, estimates, errors, soft symbols and taps clamp, and its PLL
gains walk the phase through the table. The reacquire case runs tracking, a
second acquisition, idle during a block, and a restart.

The uncovered branch left is the first quadrant arm of the sine table
(rtl/pll.sv, line 147). A search of several thousand seeds and gains in the
model found none that reaches every table entry and both quadrants 1 and 2
within a run of the allowed length.

Survivors and their answers:

- 18, ``tracking`` stuck at 1 in front of the symbol buffer: caught by
  reacquire, where the training block after tracking must send nothing.
- 31, the STATUS address compare of the clear stuck at 1: caught by regs, which
  writes other registers with bits 1 and 2 set while FRAMING is set.
- 111, ``ring_full`` stuck at 1: caught by regs, which reads RING_FULL at 255
  instants and checks that a track write starts no block then.
- 23, ``block_start`` stuck at 0: changes no output. It only clears a 3-bit
  count of the DFE's symbols, which is already 0 at every block start because
  a block that runs the DFE waits for exactly 8 symbols and others get none. An
  assertion of that, in a scratch copy of the RTL, held in all 12 runs.
- 92, the held save offset loaded every cycle: changes no output. The held value
  is read only in the cycles right after a save, which fall within the same
  sweep, where the offset has not changed.
- 95, the pair sum loaded every cycle: changes no output. The lane sum and its
  valid change on the same edge, so the reload writes the same value.

The model's tests grew from 28 to 34 with the properties that the new cases
rely on. Netlist simulation (gatesim) was not run on the new runs.
