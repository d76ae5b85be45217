R34 The bench at 12 lanes
=========================

The delivered build has 6 lanes, one a bank pair, and the sign-off command
runs the bench, its mutant draw and its coverage on that build alone. The
RTL's arms for two lanes a pair (the ``generate`` and function branches on
the lane count in ``bank_pair``, ``mac_lane`` and ``re_estimator``) are then
not built, and neither CI nor the sign-off command ran them.

The fault
---------

In ``rtl/bank_pair.sv``, line 157, a lane's error-store load enable::

    old: assign load_write = load_valid_q && (load_lane_q == {l[0], PAIR_BIT});
    new: assign load_write = load_valid_q || (load_lane_q == {l[0], PAIR_BIT});

From the RTL: with the fault every lane of a pair writes on every load
cycle, so each store ends with the last lane's errors, and since
``load_lane`` rests at 0 outside loads, lane 0 of pairs 0, 2 and 4 pushes its
store on every cycle between loads. At 6 lanes the line is not built:
``workload`` and ``acquire_end`` on a copy of the RTL with the fault pass
the bench in the simulator at 6 lanes (``6 lanes: block limit 52000``, BENCH PASS).

Test
----

``make bench-lanes12`` runs the sign-off bench's twelve plusarg lines
(``design.json``) on the 12-lane build. ``tb/lanes12.sv`` sets ``LANES`` of
the bench's ``ppc_rx`` instance with a ``defparam``, so the bench itself is
unchanged, and ``model/gen_cases.py --lanes 12`` writes the cases into the
run folder. Only ``regs`` differs from ``tests/cases`` at 12 lanes, in the
``CONFIG`` value that it reads; every case's expected symbols are the same
at both lane counts. A run passes only with exit 0, the bench's
``12 lanes:`` line and BENCH PASS (tools/README.rst, Bench at 12 lanes).

On the RTL, unchanged since commit 2cdae4a, ``make bench-lanes12`` ran four
runs at a time, and all twelve passed in 32 s of wall time. The bench's
figures at 12 lanes: 24,880 core cycles a
block on ``workload`` (limit 26,000) and ``s_axis_tready`` low for at most
17,159 cycles (limit 17,600)::

    bench-lanes12: workload PASS (exit 0) 156895 core cycles, 7572 beats accepted, longest tready low 17159 cycles
    bench-lanes12: 12 of 12 runs passed at 12 lanes

With the fault, all twelve runs failed, each on its first wrong symbol or
block (the same simulator command from a first script, before the make target),
for instance::

    workload exit 1 BENCH FAIL symbol 0: got 0ff39011e expected 0055a0a00
    regs exit 1 BENCH FAIL symbol 1: got 000010000 expected 0ffff0004
    backpressure exit 1 BENCH FAIL received block 0 (first symbol 000000000) matches no expected block from 0 on

``make test-bench-lanes12`` (``tests/bench_lanes12_faults.py``) makes the
fault in a copy of the RTL, runs ``workload`` through ``make
bench-lanes12`` and needs BENCH FAIL from a run that reached ``12 lanes:``;
it also needs an empty run list to fail::

    ok    fault 1: rtl/bank_pair.sv line 157 fails the 12-lane bench: BENCH FAIL symbol 0: got 0ff39011e expected 0055a0a00
    ok    an empty run list fails the 12-lane bench
    bench-lanes12 faults: 2 of 2 caught

A copy of the self-test whose fault leaves line 157 as it is failed, as
it should, with exit 1::

    MISS  fault 1: rtl/bank_pair.sv line 157: make exit 0, 0 of 1 runs ended in BENCH FAIL at 12 lanes

Both targets are CI steps (tools/README.rst, Continuous integration).
``.ci/run`` on a fresh clone of commit 340eada, with an empty ``HOME``,
passed all 37 steps in 1,618 s; the bench at 12 lanes took 31 s and its
self-test 12 s, and both final DEFs equal release 1.4's (sha256 2d579365 and
f62d52b6). No RTL changed, so the release 1.4 layouts and their sign-off
(runs R33) stand.

Not run
-------

* No mutant draw over the 12-lane arms: the sign-off command draws its
  mutants on the 6-lane build, and this record makes only the one fault
  above. Other one-line faults in those arms may survive every test.
* No line or branch coverage at 12 lanes: the simulator counts none, and Verilator
  5.046, in which the sign-off command measures coverage, refuses the
  ``defparam`` ("Unsupported: defparam with more than one dot").
* The 12-lane build is not synthesized or laid out here; the last time it
  was is runs R01 and R02.
