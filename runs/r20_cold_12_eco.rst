R20 Cold-grade ECO on base 1.2
==============================

The cold-grade ECO (eco/cold.tcl) ran unchanged on base 1.2's final database
(R19, F4, commit 6deb8ed), with the clock tree's wires held and three rounds
as release 1.1 runs it (``make eco-12 eco-12-modes``, 8 threads, 7 minutes
42 seconds in the development build).

=======  =========================  =====  =======  ==================
Round    slew misses found (15%)    added  resized  nets routed again
=======  =========================  =====  =======  ==================
eco1     785                        358    395      2,937
eco2     49                         37     22       403
final    6                          14     5        90
=======  =========================  =====  =======  ==================

``scripts/clock_wires.py --same`` passed after each round, and the router
and antenna reports of the last round are empty. The flow's reports read
func setup +0.751 ns at slow and hold +0.054 ns at fast with 60 ps, test-mode
hold +0.063 ns at fast, no transition, capacitance or fanout violator, and
147.2 ps of core_clk skew at slow (117.2 ps at fast). Both layout gates
(``--modes shift,capture``) passed, and so did the floorplan check with
``--stepping 1.2`` on the cold layout.

``make eco-touched`` against base 1.2::

    eco_touched: added 409 (buf 409) resized 409 removed 0 moved 3 largest_move 18.12 um (rebuffer30399) limit 3000 PASS
    eco_touched: spare and tie cells touched 0 of 2142 spares and 3062 ties in the base
    eco_touched: tie nets changed 0 of 3062, new 0

Touched cells against release 1.1
---------------------------------

Cold 1.2 touches 818 cells (409 added, 409 resized), against 726 on base
1.1 (295 added, 431 resized).

======================  =========  =========
Added cells             cold 1.1   cold 1.2
======================  =========  =========
slew buffers            293        369
hold buffers            2          40
======================  =========  =========

- Base 1.2 is placed and routed again, and its first round found 785 nets
  over the cold limit with the 15% margin, against 710 on base 1.1. The
  extra slew buffers sit on ordinary data nets (361 of 369, against 287 of
  293), and four on the longer scan links that now run from each chain's
  control register to its ``scan_out`` pin.
- Base 1.2's tree was evened out on the global routes, and its fast hold
  reads +0.075 ns with 40 ps, against +0.076 ns on base 1.1. The 20 ps more
  uncertainty needed 38 more hold cells than on base 1.1. We did not trace
  which ends they serve. (Measured later, at commit ab55442: the flow's
  timer at fast, on each base's final database with the cold functional
  SDC, finds no end under the ECO's hold target of 0.02 ns on either base,
  and 3 ends under 0.06 ns on base 1.1 against 4 on base 1.2; 279 against
  364 under 0.12 ns. So the uncertainty alone needs no hold cell on either
  base: each hold cell answers a miss that the ECO's own transition repair
  made, and base 1.2's first round changed 732 cells in that repair against
  674 on base 1.1, with 21 hold cells after it against 1. Which slew fixes
  made the misses was not traced.)
- No spare or tie cell was touched, and no tie net changed, since spare gates
  and flops are ``dont_touch`` and tie nets are ``dont_touch`` in the base's
  database, which the ECO reads.

The skew margin at slow is 2.8 ps, against 24.6 ps on cold 1.1. The tree's
wires are held, so the 2.2 ps over the base comes from the coupling of data
nets routed again beside it.
