R31 Base 1.3: fanout, setup margin and skew on the routed tree
==============================================================

Release 1.3's layouts of R30 (commit a1a2ee1) left three faults that block
sign-off or a target: eight clock pins over the Liberty fanout limit of 8,
func setup of +0.156 ns at slow against the +0.30 ns that release 1.3
keeps, and ``core_clk`` skew of 139.9 / 90.8 ps against its 110 ps. These
runs mend the first two and try the third. Every run starts from base 1.2's
placement (``place.def`` sha256 2afd5363), which base 1.3's place stage
reproduces. Skew figures are the flow's, for the ``core_clk`` gate group,
at slow / fast.

What the R30 layout showed
--------------------------

- The setup path of +0.156 ns runs from ``g_pair[1]...operand_a[5]`` to
  ``product_ri[30]`` of the same lane. Eight repair buffers, six of them
  buf_1, carry the operand 1.76 ns to its first gate; base 1.2's worst path
  into the same register reaches its first gate in 0.20 ns. The global
  routes had read base 1.3's setup at +0.434 ns and the extracted routes at
  +0.157 ns, so no setup repair before the routed repair saw a miss; base
  1.2's global routes had read -0.223 ns and been repaired.
- Per tap at the final stage, the taps' mean arrivals at slow spread from
  2.437 to 2.535 ns, and within a tap the registers spread 22 to 115 ps.

Trials
------

==========  ==========================================================  ====================================
run         change                                                      result
==========  ==========================================================  ====================================
T8          over-limit clock nets split after the tree builder by a     20 split buffers; the tree stage's
            buf_8 at each half of the loads' box; trunk nets to eight   report on global routes read
            loads, two spine buffers a band; flops sized up from        196.3 / 94.4 ps, the split groups
            0.35 ns of estimated slew (1,142); setup repair to 0.40 ns  of one tap up to 73 ps apart; the
            on the extracted routes                                     route stage's skew repair had
                                                                        reached 113.4 ps at slow when it
                                                                        was stopped for T9
T8b         taps of 850 registers cut into subtaps of 280 below a hub   the tree builder put up to 59
            buffer                                                      first-level buffers under a subtap;
                                                                        stopped in the tree stage
T9          T8 with the fanout limit set for the tree builder's run     no clock net over 8 loads, none
            (``set_max_fanout 8``)                                      split; tree stage 139.2 / 104.4 ps
                                                                        on global routes
==========  ==========================================================  ====================================

T9's tree is kept. The runs below are clean-checkout builds at 8 threads of
the commits named; their global-route stage matched a 6-thread scratch run
of T9 line for line.

==========  ==========================================================  ====================================
commit      routed repair and what follows it                           final stage
==========  ==========================================================  ====================================
6c5038f     resizes up to eight levels above a leaf (taps and pads      setup +0.415 ns; skew 163.8 /
            included), to 100 ps at both corners; the repair read       135.9 ps, over the flow's 150 ps
            143.1 and left 102.9 ps at slow (72 resizes) and 122.0 ps   gate; the taps' means within 47 ps,
            at fast (29); 484 register outputs buffered, 666 cells      but band A's taps spread 105 and
            new or resized, 3,201 nets routed again                     137 ps inside
8cd39b4     a trim stage on the repair's extracted wires, resizing      449 leaf resizes that left the
            leaf buffers and their drivers, to 100 ps                   group at 163.8 ps; final 163.9 /
                                                                        133.1 ps
578edc9     the repair sizes each tap's last pad and tap buffer alone   final 147.3 / 137.3 ps; cold 1.3's
            to the taps' mean at both corners (7 resized; band A's      ECO on it ended at 152.7 / 136.4
            west tap stayed 57.6 ps off), then the leaves and two       ps and the flow's 150 ps gate
            levels above to 110 ps (122.6 ps at slow, 61 resizes;       stopped it
            no fast step stood, since its guard of 120 ps lay under
            the slow skew); the trim read 142.9 ps and left 137.8 /
            137.4 ps (140 + 43 resizes)
245294b     the trim guards fast steps at the wider of 120 ps and the   base 119.7 / 120.2 ps, cold 122.0
            slow pass's result, and gives an early leaf that resizes    / 119.9 ps (below)
            cannot lift a buffer ahead of its input where that widens
            the group at neither corner: 19 leaves, 109.8 / 120.7 ps
            on the repair's extraction
==========  ==========================================================  ====================================

A session of the early-leaf step alone on 578edc9's final layout, with its
extraction, took the group from 147.3 / 137.3 ps to 112.9 / 119.9 ps with 66
leaf buffers; a first version that asked each step to narrow the group
stood once in 16 tries, since several leaves share the earliest arrival.

Per tap at 578edc9's final stage, band A's west tap (``clock_tap_A_0``)
arrived 0.916 ns at fast against 0.962 to 0.998 ns for the others, and
2.200 ns at slow against 2.206 to 2.249 ns. Its clock path runs through the
root, band A's spine buffer and nine delay cells, where the other taps'
run through up to a millimetre of rib wire: cells speed up 2.3 times from
slow to fast and wires about 1.3 times, so no delay added to it evens both
corners. Without it, that layout's group would have read 72 ps at fast.

At 6c5038f the latest registers hung on leaves of band A's east tap that the
repair had not resized; above them, ``clkbuf_1_3_0`` of that tap had been
sized from buf_8 to buf_16, which the legalizer placed elsewhere, and its
nets were routed again. The repair judges a resize on the wires that it
extracted before, so such moves stand on delays that the new wires do not
keep.
