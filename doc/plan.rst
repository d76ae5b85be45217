ppc_rx implementation plan
==========================

``ppc_rx`` is the 24-element phase-conjugation array receiver of the underwater
modem SoC, built in IHP SG13G2 at 127.5 MHz. Six bank pairs each serve four
hydrophones of the vertical array. Each pair holds a delay-line bank and a
channel-estimate bank (both 512x64 single-port SRAMs) and two complex MAC lanes.
The lanes convolve every element's samples with its time-reversed conjugate
channel estimate, an adder tree sums the elements, and a fractionally spaced DFE
with a second-order PLL slices QPSK. After each block of 8 symbols a re-estimator
predicts every element from the decisions and writes block-LMS corrections back
into the estimate banks. A probe correlator forms the first estimates.

The block is one flat level of about 110,000 cells and 15 SRAMs on an L-shaped
outline. The block loop ties every bank pair to the centre in every block, so a
partition would cut the busiest nets. The current stepping is signed off as
``ppc_rx``. The cold-grade stepping is an ECO on its routed database, signed off
as ``ppc_rx_cold``.

The ports, the stream formats and the register map are given in the interface
specification (doc/interface.rst). This document is the design: data flow,
arithmetic, schedule, clocking, floorplan and budgets.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - elements
     - 24 (element ``e`` belongs to pair ``e / 4``)
   * - bank pairs
     - 6
   * - lanes (``LANES``)
     - 12, two per pair (the plan); 6, one per pair at half rate, is accepted
   * - element slots per lane (``SLOTS``)
     - 24 / ``LANES``, so 2 at 12 lanes and 4 at 6
   * - taps per element
     - 256 at T/2
   * - block
     - 8 symbols, 16 combined outputs at T/2
   * - modes
     - ``func``, ``shift``, ``capture`` (``func`` is the main mode)
   * - clocks
     - ``core_clk`` 7.843 ns, ``reg_clk`` 31.25 ns, ``test_clk`` 40 ns on both clock ports in the test modes

Size
----

The lanes set the size. The first synthesis of the whole design at the slow
corner gave the counts below (synthesis of the RTL as first written, with the
functional constraints; logic cells leave out buffers and ties).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - logic cells
     - registers
     - cell area
     - block period
   * - 12
     - 157,154
     - 149,147
     - 22,413
     - 2.35 mm2
     - 24,880 cycles
   * - 6
     - 97,728
     - 92,408
     - 15,550
     - 1.52 mm2
     - 49,530 cycles

A lane came out at about 9,200 cells, not the 6,000 that the first estimate
allowed, because its error store, operand selects and 44-bit accumulators cost as
much again as the four 16x16 multipliers. Six lanes come nearest the planned
110,000 cells, so ``LANES`` is 6 and the planned size is about 98,000 cells and
1.5 mm2 of standard cells. At 12 lanes the block would also pass the 150,000
synthesized cells that one sign-off level of this size fits on the build machine.
Six lanes run at half the rate, 19.6 ksymbol/s, which the requirements accept.
The specification's 26,000 cycles a block hold at 12 lanes. With six lanes,
one per bank pair at half the rate, a block takes at most 52,000 cycles, and
that is the throughput goal of this build (``bench_block_cycles``).

Numbers
-------

All data are two's complement. A complex value is a pair of 16-bit numbers,
I in the low half and Q in the high half of a 32-bit word. Taps, rotations and
decisions are in Q2.14, so 16384 stands for 1.0. Every sum below is exact (the
accumulators are wide enough that no partial sum wraps) until one of the two
functions below is applied.

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``x`` for
  ``s = 0``: round half up.
- ``sat16(x)`` clamps to -32768 to 32767.

Both apply to I and Q separately. ``a*b`` is the complex product and
``a*conj(b)`` is ``(ar*br + ai*bi) + j(ai*br - ar*bi)``.

A decision is ``(±16384, ±16384)`` and is carried as two sign bits (bit 0 set
for negative I, bit 1 set for negative Q). Sign 0 gives +16384.

Positions
---------

Samples are numbered by their arrival (one sample instant is 12 beats and
carries all 24 elements). Block ``b`` starts when the newest written instant is
``w0``. Its 16 windows end at instants ``w0`` to ``w0 + 15``, and the window of
output ``i`` starts at instant ``T + i`` with ``T = w0 - 255``. We call ``o = P - T``
the offset of position ``P`` within its block. Output ``i`` estimates the symbol
whose direct path arrived at offset ``i``, because the conjugate tap 0 meets the
oldest sample of the window. Symbols sit at even offsets.

Blocks that follow each other advance ``w0`` by exactly 16, and the sequencer
waits for that instant before the first sweep. A block started from idle takes
the newest written instant as ``w0``.

The DFE decides the symbol at offset ``i - 9`` after output ``i`` for each odd
``i``, so block ``b`` decides offsets -8, -6, ..., 6. Predict and update of block
``b`` use offsets -8 to 7. Offsets -8 to -1 were saved by the block before, so the
error banks keep two blocks of positions. In the first block after idle (after
core reset, or after a block start whose working mode was idle) those eight saved
samples do not exist and are taken as zero. The block parity ``c`` that selects
the error-bank half toggles at every block that runs.

Data flow of one block
----------------------

Combine
~~~~~~~

For output ``i`` (0 to 15), with ``x_e[n]`` the sample of element ``e`` at instant
``n`` and ``h_e[k]`` its estimate tap::

    total_i = sum over unmasked e, k = 0..255 of x_e[w0 - 255 + i + k] * conj(h_e[k])
    y_i     = sat16(rnd(total_i, COMB_SHIFT))

A masked element adds nothing. During the sweep of output ``i`` every lane saves
the oldest sample of each of its elements (``k = 0``) into its error bank, at the
slot of offset ``i``. After the sweep the next sample instant is written into the
ring slot that held that oldest sample.

Equalize
~~~~~~~~

The DFE keeps the 16 newest outputs ``Y[0..15]`` (``Y[0]`` newest), the 32 newest
decisions ``D[1..32]`` (``D[1]`` newest, a decision not yet made counts as zero),
feedforward taps ``f[0..15]``, feedback taps ``g[1..32]``, and the PLL phase ``PH``
and frequency ``FR`` (both 32 bits, wrapping). Each output shifts into ``Y``. After
each odd output it processes one symbol::

    v    = sat16(rnd(sum j=0..15 of f[j] * Y[j], 14))
    r    = (COS[PH[31:24]], SIN[PH[31:24]])
    z    = sat16(rnd(v * conj(r) - sum j=1..32 of g[j] * D[j], 14))
    d    = (zI >= 0 ? +16384 : -16384, zQ >= 0 ? +16384 : -16384)
    e    = sat16(d - z)
    pd   = (dI > 0 ? zQ : -zQ) - (dQ > 0 ? zI : -zI)
    FR   = FR + ((pd * 4096) >>> KI_SHIFT)
    PH   = PH + FR + ((pd * 4096) >>> KP_SHIFT)
    er   = sat16(rnd(e * r, 14))
    f[j] = sat16(f[j] + rnd(er * conj(Y[j]), 14 + MU_FF))      j = 0..15
    g[j] = sat16(g[j] - rnd(e * conj(D[j]), 14 + MU_FB))       j = 1..32
    D    = shift in d

``>>>`` is an arithmetic shift (floor). ``FR`` takes its new value before ``PH``
uses it. ``COS[n]`` and ``SIN[n]`` are ``16384 cos(2 pi n / 256)`` and
``16384 sin(2 pi n / 256)`` rounded to the nearest integer. The soft symbol is
``z``. The decision ``d`` and the rotation ``r`` go to the re-estimator.

In the training blocks of an acquisition ``d`` is the probe symbol that the
re-estimator presents instead of the slicer's output, and everything else is the
same.

The DFE starts from ``f[9] = 16384``, every other tap zero, ``Y`` and ``D`` empty
and ``PH = FR = 0``. It returns to that state at core reset and at the start of
every acquisition. It runs in tracking and training blocks and ignores the
outputs of every other block.

Predict
~~~~~~~

Tracking blocks and the training blocks of an acquisition. For each element ``e`` and offset ``o`` from -8 to 7, with
``xs`` the saved sample, ``rot`` the rotation of the block's symbol ``(o + 8) / 2``
(integer division) and ``dh[o']`` the decision history (zero at odd offsets)::

    err_e[o] = sat16(rnd(xs_e[o] * conj(rot) - sum k=0..255 of h_e[k] * dh[o - k], 14))

Derotating the saved sample by the PLL phase of its symbol puts the error into
the frame of the decisions, so the estimate follows the channel and the PLL
follows the carrier.

Update
~~~~~~

For each element and tap, in every block that is not idle::

    delta_e[k] = rnd(sum o=-8..7 of err_e[o] * conj(dh[o - k]), 14 + SHIFT)
    h_e[k]     = sat16(h_e[k] + delta_e[k])

``SHIFT`` is ``MU_EST`` in tracking, ``ACQ_SHIFT`` in the first block of an
acquisition and ``MU_ACQ`` in its later blocks. In the first block of an
acquisition the old tap is taken as zero. The mask does not apply to predict and
update, so every element is estimated.

Acquisition
~~~~~~~~~~~

An acquisition runs ``ACQ_BLOCKS`` blocks, in which the decision history holds
probe symbols instead of slicer decisions. At the start of the acquisition the
probe correlator loads probe symbols 0 to 135, so that ``dh[6]`` is symbol 135
and probe symbol 0 sits at offset -264 of the first acquisition block. Each later
acquisition block shifts in the next 8 probe symbols at its start.

- The first block correlates. Predict is skipped, the error is the saved sample
  itself, the old tap is taken as zero and ``SHIFT`` is ``ACQ_SHIFT``. The DFE
  ignores this block's outputs, because they were combined with estimates that
  no block has written yet.
- Every later acquisition block trains. The DFE runs with the probe symbol in
  place of the slicer's decision (symbol ``n`` of the block uses history entry
  ``7 - n``, the probe symbol at offset ``2n - 8``), so its taps and the PLL
  converge on known data. No symbols leave the block, and the DFE's decisions do
  not enter the history. Predict runs as in tracking, with the rotations of the
  training symbols, and the update uses ``SHIFT = MU_ACQ``.

When the last acquisition block has written its last estimate word, the block
sets ``STATUS.ACQUIRED`` and changes ``CTRL.MODE`` to tracking, unless the host
has written ``CTRL`` since that block started (``reg_file`` keeps a flag that
such a write sets and the sequencer's ``START`` state clears). The history then
holds the probe symbols at their true positions, and the DFE has been trained on
them, so the first tracking block starts with a primed feedforward line, trained
taps and a locked PLL.

A correlation alone is not enough. Over ``N`` probe symbols the aperiodic
sidelobes of the probe leave an error of about ``128 / N`` of the signal power in
each element's estimate, and since every element sees the same probe the
conjugate combine adds those errors coherently. The reference model measured
-8.2 dB of combined signal to interference after a two-block correlation and
-0.8 dB after fifteen, which the DFE cannot equalize. The training blocks turn
the correlation into a probe-directed block LMS. Each training block adds only 8
probe symbols per tap phase against 128 taps, so the estimate error falls by
about a quarter of a decibel a block. On the reference model's test channel 32
acquisition blocks left the tracking blocks at a symbol error rate of 0.2%
without and 0.7% with the 0.13 rad per block carrier offset, and 24 blocks left
4%.

The probe is PRBS15. The generator state ``s[14:0]`` starts at all ones at each
acquisition start. Each step outputs ``b = s[14] ^ s[13]`` and shifts
``s = {s[13:0], b}``. Probe symbol ``j`` is made of output bits ``2j`` (I sign)
and ``2j + 1`` (Q sign), where bit value 1 means negative.

Decision history
~~~~~~~~~~~~~~~~

The history is a shift register of 136 decisions (272 bits). Entry 0 is the
symbol at offset 6 of the current block once the block's eighth decision is in,
and entry ``n`` is offset ``6 - 2n``. Predict and update read
``dh[o'] = entry (6 - o') / 2`` for even ``o'`` from 6 down to -264. Each decision
from the DFE shifts in at entry 0, and the sequencer starts predict only after the
eighth decision of the block has arrived. Core reset clears the history (every
entry +16384, +16384).

Block schedule
--------------

Each block runs the phases below. ``s_axis`` keeps being served throughout, and
the sequencer waits only where a sample instant is needed.

.. list-table:: Cycles at 12 lanes (6 lanes in brackets)
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - start
     - working copies of mode, mask and gains; probe load (overlaps combine)
     - 2
   * - combine
     - 16 sweeps of ``SLOTS`` x 256 reads, each followed by a two-cycle write of one instant
     - 16 x 514 = 8,224 (16,416)
   * - drain
     - pipeline to the combined sum, then the DFE's eighth decision
     - about 80
   * - per slot, load
     - 16 saved samples into each lane's error store, lanes of one bank in turn
     - 64 + 8 (32 + 8)
   * - per slot, predict
     - 16 positions of 256 taps and one derotation (not in the first acquisition block)
     - 16 x 257 = 4,112
   * - per slot, update
     - 256 estimate words of 16 cycles each, read and write interleaved
     - 4,096 + 10
   * - block
     - 
     - about 24,900 (49,500)

The loop is serial because the next block needs the written-back estimates, so
the fill from SRAM address to combined sum is 11 register stages or fewer and
deeper pipelining buys nothing. The stages are the address register, the SRAM
read and capture register, the lane operand, the multiply, the complex add, the
accumulator, the lane sum, the pair sum, the band sum, the total and the scaled
output, 11 in all.

Ring writes
~~~~~~~~~~~

The ring holds exactly 256 samples per element, but the 16 windows of one block
span 271. A new instant may only be written after the sweep that read the oldest
sample of the slot it replaces. ``sample_in`` buffers one instant and the
sequencer writes it into all six pairs in the two cycles after each sweep
(``m = 0`` then ``m = 1``). After sweep 15 the instant ending the next block's first
window can be written at any time until that block starts, because predict and
update never read the delay line. The instant after it must wait for the first
sweep of the next block. ``s_axis_tready`` therefore stays low from the moment the
buffer fills with that instant until the next block's first sweep ends. The bound
published in the interface specification is that time plus margin, for both lane
counts.

While the mode is idle no block runs, and each complete instant is written as soon
as it is buffered. A block starts only once 256 instants have been written since
core reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word ``{m, n}`` (address ``m * 256 + n``)
   * - delay line, one per pair
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - elements ``4p + 2m`` (bits 31:0) and ``4p + 2m + 1`` (bits 63:32) at ring position ``n``
   * - estimate bank, one per pair
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - the same two elements' tap ``k = n``
   * - error bank, three
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - word ``{l, q}`` (address ``l * 32 + q``) is element ``8b + l`` at slot ``q``

Input beat ``j`` of an instant is delay word ``{j mod 2, n}`` of pair ``j / 2``, so
one beat is one word. Ring position ``n`` of instant ``w`` is ``w mod 256``. The
error-bank slot of offset ``o`` in a block of parity ``c`` (toggling each block) is
``(16c + o) mod 32``.

A lane takes one 32-bit half of each word. At 12 lanes lane ``l`` of a pair takes
half ``l``, and its slot ``s`` is ``m = s``. At 6 lanes the single lane's slot ``s``
is ``m = s mod 2`` and half ``s / 2``. An update rewrites the other half of the
word unchanged.

Every SRAM wrapper ties ``A_DLY`` to 1, the BIST inputs to 0 and the bit mask to
all ones, registers address, data and enables at the pins, and captures
``A_DOUT`` in registers placed at the pins. The slow-corner read takes 6.45 to
6.6 ns of the 7.843 ns period, and the SRAM's input hold is 0.85 to 1.05 ns at the
slow corner and 0.35 to 0.40 ns at the fast one.

Why the error store
~~~~~~~~~~~~~~~~~~~

One 32-bit error bank cannot feed four lanes a new error in every update cycle.
Each lane therefore has a 16-entry store. At the start of each slot the bank
loads the 16 saved samples of each of its lanes in turn, predict replaces each
sample with its error in the store, and the update of that slot reads the store.
Predict of a slot uses estimate words that no earlier slot of the same block has
changed, so predict and update can alternate slot by slot and the errors never go
back to the bank.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - job
   * - ``mac_lane``
     - ``LANES``
     - operand select, complex 16x16 multiply with conjugate and sign control, I/Q accumulators wide enough to stay exact (44 bits), the 16-entry error store, rounding and saturation of errors and taps
   * - ``bank_pair``
     - 6
     - delay-line and estimate wrappers, their clock gates, address and write-data registers, capture registers, one or two lanes, the pair sum
   * - ``sum_tree``
     - 1
     - band sums (pairs 0 to 3 in band A, pairs 4 and 5 in band C), the total, rounding and saturation to 16 bits
   * - ``dfe``
     - 1
     - the feedforward and feedback filters, LMS, ``pll`` (phase, frequency and the sine and cosine table) and ``slicer``
   * - ``re_estimator``
     - 1
     - the decision history, the rotations of the block's symbols, the three error-bank wrappers and their arbitration
   * - ``probe_correlator``
     - 1
     - the PRBS15 probe and the history load during acquisition
   * - ``sample_in``, ``symbol_out``
     - 1 each
     - stream slave with framing check and a 12-beat buffer; stream master with a 16-symbol buffer and whole-block drop
   * - ``block_sequencer``
     - 1
     - the schedule above, broadcast to every pair, the ring pointer, and the working copies taken at each block start
   * - ``reg_port``, ``reg_file``
     - 1 each
     - reg_clk front end and crossing; the registers in the core domain
   * - wrappers
     - 
     - ``sram_512x64``, ``sram_256x32``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff``, ``reset_sync``

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The units meet at the signals below (core clock, active-high strobes of one
cycle unless noted).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``sample_in``
     - ``block_sequencer``
     - ``inst_ready`` (level, a complete instant is buffered), ``inst_data`` (768 bits, beat ``j`` at bits ``64j + 63 : 64j``, stable while ``inst_ready``)
   * - ``block_sequencer``
     - ``sample_in``
     - ``inst_done`` (the instant is written; the buffer may refill from the next cycle)
   * - ``sum_tree``
     - ``dfe``
     - ``y_valid``, ``y_data`` (32 bits), ``y_odd`` (output index is odd)
   * - ``block_sequencer``
     - ``dfe``
     - ``dfe_init`` (return to the start state), ``dfe_run`` (level, tracking or training block), ``dfe_train`` (level, training block), gains ``mu_ff``, ``mu_fb``, ``kp_shift``, ``ki_shift`` (5 bits each, stable in a block)
   * - ``re_estimator``
     - ``dfe``
     - ``ref_dec`` (2 bits, the probe symbol of the DFE's next symbol in a training block)
   * - ``dfe``
     - ``re_estimator``, ``symbol_out``
     - ``sym_valid``, ``sym_soft`` (32 bits), ``sym_dec`` (2 bits), ``sym_rot`` (32 bits), within 64 cycles of the odd output; ``symbol_out`` takes them in tracking blocks only
   * - ``dfe``
     - ``reg_file``
     - ``pll_freq`` (32 bits, level)
   * - ``block_sequencer``
     - ``symbol_out``
     - ``blk_start`` (start of a tracking block)
   * - ``symbol_out``
     - ``reg_file``
     - ``overflow_set``
   * - ``sample_in``
     - ``reg_file``
     - ``framing_set``
   * - ``reg_port``
     - ``reg_file``
     - ``acc_valid``, ``acc_we``, ``acc_addr`` (8), ``acc_wdata`` (32); ``acc_rdata`` (32) returns in the same cycle
   * - ``reg_file``
     - ``block_sequencer``
     - ``mode`` (2), ``acq_blocks`` (6), ``mask`` (24), ``comb_shift`` (6), ``acq_shift``, ``mu_acq``, ``mu_est``, ``mu_ff``, ``mu_fb``, ``kp_shift``, ``ki_shift`` (5 each)
   * - ``block_sequencer``
     - ``reg_file``
     - ``set_track`` (write ``CTRL.MODE = 2``), ``acquired``, ``ring_full``, ``active_mode`` (2) (levels), ``block_done``

The DFE accepts a new output at least 500 cycles after the last, which the sweep
length guarantees.

Clocks, resets and test
-----------------------

``core_clk`` enters in the gap of row A on the south edge and is buffered north
to a trunk in the centre strip, with branches to band A, the centre and band C.
The SRAM clock gates get a tree of their own from a buffer at the clock port,
so the SRAM clock pins arrive about 1.0 to 1.06 ns ahead of their wrapper
registers at the slow corner (about 0.5 ns at the fast one). The early tap covers
the SRAMs' slow-corner input hold of up to 1.05 ns without delay cells, so the
roughly 1,000 SRAM input pins cost neither the hold-buffer allowance nor the
cold-grade ECO, and the read gains the same margin. The target is 1.1 ns rather
than the 0.9 ns first planned, because the two trees part at the port and the 5%
derates get no common-path credit; at 0.9 ns hold repair still put 480 buffers on
SRAM data pins. SRAM input setup keeps more than 5 ns.

Each lane and each SRAM wrapper has its own clock gate (12 lane and 15 bank
gates) with ``scan_en`` on the test pin. A lane's gate opens in every block that
is not idle. A bank's gate opens in every cycle in which the sequencer issues an
access to that bank. Skew among the registers of one gate group is held to 150 ps
at the slow corner. The farthest sinks lie about 4 mm of route from the clock
pin. The routed tree has about 2.35 ns of insertion at the slow corner.

The tree builder balances on estimated wires, and a vertical tree wire that
meets an SRAM (which blocks Metal1 to Metal4) has to go round it once routed:
such branches came out up to 0.14 ns late in extraction, and the ungated
group's skew 230 ps. The repair on the routed wires therefore evens out each
gate group over 125 ps at the slow corner by resizing the tree's buffers on the
extracted wires (``flow/clock_skew.tcl``), which took the ungated group to
137 ps at slow and 128 ps at fast with 28 buffers resized.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. When ``test_mode`` is 1 the
synchronizer is bypassed and the port drives the reset directly. What each reset
does alone, and its minimum length, are in the interface specification.

Scan is full, in eight chains balanced to within one flop, stitched by location
after global placement. The few reg_clk flops open one chain, and a lockup latch
(sg13g2_dllrq_1) follows them where that chain enters the core flops, so every
chain ends on a core_clk flop. No chain ends on a synchronizer's first stage.
In ``shift`` the constraints hold ``scan_en`` and ``test_mode`` at 1, in
``capture`` at 0 and 1, in ``func`` at 0 and 0.

The register port is the only crossing. The reg_clk side holds the request, the
core side synchronizes it with two flops and performs the access, and a level
acknowledge returns through a synchronizer into reg_clk. ``reg_rdata`` comes from
reg_clk flops loaded when the synchronized acknowledge arrives, and ``reg_ack``
rises one reg_clk cycle later, so the port's 14 ns budget is met from reg_clk.
The reg_clk side drops its request as soon as the acknowledge arrives and holds
``reg_ack`` itself until ``reg_req`` falls. A core reset therefore can neither
repeat an acknowledged access nor pull ``reg_ack`` down early, and a new access
starts only after the synchronized acknowledge has fallen.

Each crossing gets ``set_max_delay -ignore_clock_latency`` of one core period
and ``set_false_path -hold`` in ``func`` only. In ``shift`` and ``capture``
``test_clk`` drives both trees, so the paths between the two domains are timed
as one clock and are repaired for hold like any other path.

Floorplan
---------

The outline is an L in a bounding box of 1.5 to 1 (width to height), with the
north-east 35% of the width by 40% of the height cut out for the wake-up
detector. Die and core are given to the floorplan as polygons, and rows exist
only inside the L.

62% of the synthesized cell area (1.555 mm2 at six lanes) plus the SRAMs
(1.950 mm2) gives an L core of 5.653 mm2. With the L at 0.86 of its box, the core
is 3,140 um by 2,094 um, the notch starts at x = 2,041 um and y = 1,255 um, and
the die is 3,150 um by 2,102 um (5.70 mm2 of L, within 7 mm2). The outline is
frozen with the RTL, and the specification holds the die's bounding box
(``die_area_um2``) to 6,650,000 um2. That width takes
three 784.5 um SRAMs in a row, not four, so the arrangement of the first plan
(rows of four, review finding R10) was redesigned before the outline was fixed.

SRAMs stay in R0 or MX, because their pins are Metal2 stubs along one long edge.
Over an SRAM only Metal5 is free and it runs east-west, so a row of SRAMs blocks
every north-south route except at its gaps. The SRAMs stand in three columns
(x 90 to 875, 1,135 to 1,919 and 2,179 to 2,964 um) with two 260 um channels
between them. With one lane per pair, each lane sits between its delay line
below and its estimate bank above, pins facing it.

.. list-table:: Die coordinates, south to north
   :header-rows: 1

   * - region
     - y (um)
     - content
   * - row A
     - 8 to 199
     - delay lines of pairs 0 to 2 in MX (pins up); south pins in the gap below channel 1
   * - band A
     - 199 to 507
     - lanes 0 to 2
   * - row B
     - 507 to 698
     - estimate banks of pairs 0 to 2 in R0 (pins down)
   * - row C
     - 711 to 902
     - back to back with row B: error bank 0 and pair 3's two SRAMs side by side, in MX (pins up)
   * - centre strip
     - 902 to 1,270
     - lane 3, ``sample_in`` at the west edge, the total, ``dfe``, ``re_estimator``, sequencer, probe correlator, ``symbol_out``; error banks 2 and 1 along its top in R0
   * - row D
     - 1,270 to 1,461
     - west arm: delay lines of pairs 4 and 5 in MX, a 347 um gap between them
   * - band C
     - 1,461 to 1,901
     - lanes 4 and 5, ``reg_port`` and ``reg_file``
   * - row E
     - 1,901 to 2,093
     - estimate banks of pairs 4 and 5 in R0 (pins down); register pins on the north edge in its gap

Each pair exchanges about 299 wires with the centre: 64 of delay-line write data,
47 of control, 35 of rotation and decision, 32 of saved samples, 32 of error-store
loads, 88 of sums and a valid. Across rows B and C go those of pairs 0 to 2 plus
the south stream, clock, reset and scan, about 840 wires against 2 x 1,083 Metal2
and Metal4 tracks in the two channels. Across row D go pairs 4 and 5 and the
register port, about 590 wires, through the 347 um gap (1,445 tracks) and the
channels at its ends. The routed design used 247 and 272 wires in the two
channels. Every channel and gap carries a placement blockage and no rows. The
wrapper registers of each SRAM are held in a 40 um strip along its pin edge.

Power grid
----------

The grid uses Metal1 rails joined to TopMetal1 straps running north-south (8 um
wide every 50.4 um, VDD and VSS alternating), which are the block's supply pins,
and Metal5 straps over the SRAMs that join their Metal4 supply pins to TopMetal1.
TopMetal2 belongs to the chip and stays empty. Static drop is held to 2% per
rail, for block and chip together.

The chip feeds the block from its own TopMetal2 grid, whose straps run
east-west across the TopMetal1 straps. We assume VDD and VSS TopMetal2 straps
alternating every 100.8 um, so that each net has a strap every 201.6 um (VDD at
y = 50.4 + 201.6k um, VSS at y = 151.2 + 201.6k um, die coordinates), with a
via stack at every crossing of a strap of its own net. The sign-off IR check is
fed at exactly those crossings (595 points on VDD and 542 on VSS, written from
the routed DEF by ``scripts/chip_feeds.py`` into ``signoff/ppc_rx.feeds.toml``),
so that the block's own drop is judged as the chip will feed it. A chip grid
with a wider pitch must be checked again with its own points.

.. list-table:: Static drop of the base layout (layout of commit 5eb829f)
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - whole length of every TopMetal1 strap (fourth whole sign-off run)
     - 0.039% (0.469 mV)
     - 0.041% (0.491 mV)
   * - TopMetal2 crossings every 201.6 um (sign-off ``power`` and ``ir`` checks alone)
     - 0.042% (0.501 mV)
     - 0.041% (0.494 mV)

The drop stays far under the limit because the TopMetal1 straps are wide and
dense against the block's 152 mW, so nearly all of the 2% is left to the chip's
own grid.

Timing budgets
--------------

.. list-table:: Slow corner, 5% OCV, 235 ps setup uncertainty
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to capture
     - 7.843 - 0.235 - 6.83 (derated access) - 0.33 (scan flop setup) leaves about 0.45 ns, plus about 0.85 ns of early SRAM clock after derate
   * - register to SRAM input
     - hold of up to 1.05 ns at slow, covered by the early SRAM clock; setup keeps more than 5 ns
   * - west input to first register
     - 7.843 - 3.1 - 0.235, about 4.5 ns
   * - register to south output
     - 7.843 - 3.9 - 0.235, about 3.7 ns, counted from the mean clock arrival at the port registers
   * - register port
     - 31.25 - 14 - 0.235, about 17 ns each way, launched and captured by reg_clk flops
   * - lane sum hops
     - one cycle for up to 1.6 mm, registered at both ends

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of about 2.5 ns does not come out of the south budget as long as
the port registers sit near their pins on one branch. Long paths are fixed in the
RTL until placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, is within 5% of the period.

RTL freeze
----------

Releases 1.0 to 1.3 were laid out from the RTL of commit 54e4a40. Commit
2cdae4a changes ``rtl/`` for a failing test written from the interface
specification (Operation): a host write of ``CTRL`` during the last block of
an acquisition was overwritten by the change to tracking at the block's end
(runs/r33_release_14.rst). The RTL is frozen again at 2cdae4a, and release
1.4 is laid out from it. In release 1.4's sign-off run the coverage check
read 99.7% of lines (1,177 of 1,180) and 99.8% of branches (486 of 487),
against 90% for each. The lines left are the arm for quadrant 1 of the PLL's
sine table (``rtl/pll.sv``, lines 147 to 149), which no run of the bench
reaches (runs/r03_coverage_mutants.rst). A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and the commit
that makes it names that reason.

Cold-grade ECO
--------------

The next stepping raises the hold uncertainty to 60 ps and tightens the
transition limit to 0.8 ns. It runs as a scripted stage (``make eco``,
``eco/cold.tcl``) on the routed ``ppc_rx`` database with macros, pins, clock
tree and grid frozen. At most 3,000 cells are added or resized, existing cells
move only to legalize, setup still closes, and equivalence to the frozen RTL
is proven. ``ppc_rx_cold`` includes the same locked limits, tightens the hold
uncertainty with its own clock entry, sets 0.8 ns in its own constraints
(``constraints/ppc_rx_cold.*.sdc``, which source the base's and change only
those two values), and adds a ``[frozen]`` table and a goal on cells added
plus resized.

The base layout at the cold grade has 342 pins on 110 nets over 0.8 ns and no
negative hold endpoint (runs/r08_cold_headroom.rst). Of those nets, 18 cross a
kept-clear channel, 8 belong to the scan enable and reset trees and 84 are
long nets on small drivers. The ECO holds every cell and net of the clock tree
with dont-touch, repairs slew and capacitance with a 15% margin and the scan
and test enables freed, repairs hold with a 20 ps margin, and puts a delay
cell in front of any hold endpoint that the repair leaves. Only new and
resized cells are legalized, and only their nets lose their wires before the
router reconnects them. A buffer that the repair plans inside a channel is
legalized to the channel mouth, where it drives a longer wire than the repair
priced, so a second round runs on the first round's routed and extracted
wires. The cold revision adds 294 buffers and resizes 416 cells
(runs/r09_cold_eco.rst).

Release 1.0's cold revision read 144.3 ps of gate-group skew at slow against
137.4 ps on the base, with every tree cell held. The tree kept its cells but
not its wires: 63 tree nets were routed again, 40 of them because the ECO's
reroute list took every net of a cell whose nets changed, and data nets
rerouted beside the tree added 477 fF of coupling to it (runs/r14_cold_skew.rst).
Release 1.1's cold revision therefore runs the same script with
``ECO_HOLD_TREE=1``, which keeps tree nets off the reroute list, holds their
wires as special wiring together with the free tracks beside them on Metal3
to Metal5, and gives each tree net back its own wires before the views are
written. ``scripts/clock_wires.py --same`` checks after every round that each
tree net's DEF entry is the base's. With the tree's tracks held, two rounds
left one buffer at the mouth of the channel between pair 5 and the notch at
0.89 ns, so release 1.1 runs a third round on the second round's routed
wires. Cold 1.1 adds 295 buffers and resizes 431 cells, 16 more than cold 1.0.
Three of the new buffers sit on long scan links of the metal-only ECO
(``delta_valid``, ``sum_valid`` and ``line_data_q[60]``), and the third round
adds one buffer and resizes seven cells. The rest comes from routes that
differ in detail once the tree's tracks are held; on base 1.0 the held ECO
touched 710 cells as well (297 added, 413 resized).

Metal-only ECO
--------------

Release 1.0's scan chains 0, 1 and 3 to 6 end on data registers whose reset
is tied off, so ``scan_out`` is unknown after reset in the four-state check of
the layout netlist. The chip simulates that netlist with its own reset and X
checks, and release 1.0 is treated as taped out. Release 1.1 therefore mends
its base by metal alone (``make metal-eco``, ``eco/scan_end.tcl``), and the
cold-grade ECO runs again, unchanged, on the mended base.

For each such chain, one ``core_clk`` register with an asynchronous reset is
moved to the end of the chain by rewiring three pins: its successor's scan
input takes the net that fed its own, its scan input takes the old last
register's output, and the first cell of the path to ``scan_out`` that serves
no other load takes its output. No cell is added, removed, resized or moved,
and fill stays. The registers (``eco/scan_end_moves.txt``) are control bits
where a control bit is close enough:

=====  =================================================  =================  =====================
Chain  Moved register                                     From old end (um)  To scan_out path (um)
=====  =================================================  =================  =====================
0      ``g_pair[0].u_pair.line_we_q``                     117                745
1      ``g_pair[0].u_pair.g_lane[0].u_lane.delta_valid``  469                765
3      ``u_dfe.fb_tap[560]``                              548                578
4      ``u_seq.tracking``                                 250                364
5      ``u_sample_in.framing_set``                        96                 105
6      ``g_pair[5].u_pair.g_lane[0].u_lane.sum_valid``    261                701
=====  =================================================  =================  =====================

Chain 3's control registers lie 1,400 um from its ``scan_out`` buffer, and a
single-drive flop reached 1.47 ns of transition there, so chain 3 takes a DFE
feedback tap, which resets to zero like the taps that end chains 2 and 7.

Only the changed nets may be routed again. The script reads base 1.0's DEF,
makes every other routed net special with its own shapes, which the routers
avoid but never move, and routes the 19 changed nets. A first run routed them
beside held wires for most of their length. Coupling was then two thirds of
the load of chain 1's new link, whose transition reached 1.25 ns against the
1.2 ns limit, so the changed nets get a rule of twice the usual spacing on
Metal2 to Metal5. ``scripts/def_splice.py`` puts the changed nets' entries and
the new rule into base 1.0's DEF and leaves every other line as it was.
``scripts/gds_xor.py`` compares the two GDS files layer by layer, and
``make metal-eco-layers`` fails where a layer other than Metal1 to Metal5 and
Via1 to Via4 differs, which holds every base layer, TopVia1, TopMetal1 and
TopMetal2. The new scan links need no hold cell, since the flow's timer reads
+0.170 ns or more of shift hold at fast with 40 ps at every scan input on a
changed net (``make metal-eco-links``).

Next stepping
-------------

The next stepping carries the cold grade and is a full-mask spin, so its base
(base 1.2, ``make final-12``) is laid out again from the frozen RTL with what a
production block should have had from the start: spare cells, shared tie
cells and scan chains that end on control registers. It starts from base
1.0's netlist and floorplan, so the outline, the pins and their order, the
SRAMs' places and orientations and the grid stay as in release 1.1. The new
steps run only with ``FLOW_STEPPING=1.2`` (``flow/base12.mk``), so base 1.0's
stages and their stamps are unchanged, and base 1.2 builds in
``build/ppc_rx_12``.

Spare cells
~~~~~~~~~~~

A metal-only fix in this design is most often one of these: an inverted or
delayed signal, a term added to an enable or a valid (a NAND or NOR with an
inverter), a select (AOI, OAI or a mux), a parity or polarity fix (XOR), or one
more register bit. Each cluster therefore holds 14 cells:

==========================  =====  ==============================
Cell                        Count  Use
==========================  =====  ==============================
``sg13g2_inv_1``            2      inversion, two in series as a delay or buffer
``sg13g2_inv_2``            1      inversion of a longer net
``sg13g2_buf_2``            1      buffer
``sg13g2_buf_4``            1      buffer of a long net
``sg13g2_nand2_1``          2      AND terms
``sg13g2_nor2_1``           2      OR terms
``sg13g2_a21oi_1``          1      enable or select
``sg13g2_o21ai_1``          1      enable or select
``sg13g2_xor2_1``           1      polarity, parity
``sg13g2_mux2_1``           1      select
``sg13g2_sdfrbp_1``         1      register bit with reset, Q and QN
==========================  =====  ==============================

A cluster covers 190.5 um2. The reach of a spare is set by the wire that a
fix adds: 200 um (Manhattan) is about 40 fF, which an ``inv_1`` at the slow
corner drives with its loads well inside the cold grade's 0.8 ns. Clusters
stand on a 160 um grid over the core, which leaves every point within 160 um
of a grid point and 40 um for the move to a free site. ``flow/spares.tcl``
runs after global placement. It takes the sites that no fixed cell, placement
blockage or wrapper strip covers (a query of the rows, ``flow/free_sites.tcl``),
places each cluster's cells widest first on the free sites nearest its grid
point, and leaves out a point with no room within 60 um, which drops those on
SRAMs and in channels. The legalizer then makes room round the clusters.
Every row site outside the channels that still lies further than 200 um from
a cluster centre gets a cluster of its own, the furthest first. Spares also
keep 40 um clear of the channels and gaps (the blockages that abut an SRAM's
side). The cold-grade ECO legalizes the buffers that it plans inside a
channel to the channel's mouth, and in a first layout a cluster at the mouth
east of pair 5 left so little room there that the ECO moved a resized buffer
23.4 um, over the touched-cell check's 20 um (runs R19). On base 1.2, 139 grid
points and 14 added points give 153 clusters, 2,142 cells and 29,148 um2,
1.49% of the standard-cell area. The furthest usable row site is 199.1 um from
a cluster. No spare stands in a channel, a gap, a channel's clearance or a
wrapper strip.

Spares are named ``spare_<cluster>_<kind><n>`` (``spare_17_nand1``). Gate
inputs are tied low and outputs stay open. The gates are ``dont_touch``, and
every spare is FIXED. The flop's D is tied low and RESET_B high. It takes
``core_clk`` from the tree and ``scan_en`` on SCE, and joins a scan chain like
any other flop, for two reasons. A register added by a metal-only change then
needs no clock wiring, which could not be balanced by metal alone. And a
spare flop in a chain is tested by the shift like the rest, so the stitcher
and the chain view need no exception. The tree builder stops on a
``dont_touch`` sink, so the flops are made ``dont_touch`` only once the tree is
built (``flow/cts.tcl``).

Shared tie cells
~~~~~~~~~~~~~~~~

Release 1.1 has one tie cell for each tied pin, 15,368 cells and 111,575 um2
(5.6% of the standard-cell area), because buffering the one constant net that
synthesis leaves rebuilt chains of inverters whose transition sign-off found
at 1.40 ns while the flow's timer read no slew (runs R06). A tie cell has no
timing arc, so the library's default limits bind its net: 8 loads and
0.3 pF. Less the cold-grade ECO's 10% capacitance margin that is 0.27 pF.
Within 40 um of the tie, 8 loads are about 8 x 3 fF of pins and at most
320 um of wire, under 0.1 pF, so the fanout binds and the capacitance keeps
a margin of nearly three. The 40 um is a balance between tie count and wire:
on base 1.0's placement the ties came to 4,101 at 30 um, 3,237 at 38 um and
2,747 at 48 um (runs R19), and base 1.2 has 3,062 at 40 um.

``flow/ties.tcl`` runs at the end of placement, on a legal placement. It
removes every tie cell and shares out their loads again. Seeds are taken in
the order of a Hilbert curve over the core, and each gathers its nearest free
loads, up to 8, while their box stays within 64 um of width plus height. A
tie cell goes on the free site nearest the box's centre, and a group whose
loads do not all lie within 40 um of it is split in two. Tie cells are FIRM
and their nets ``dont_touch``, so no repair buffers a constant net. Each spare
cluster brings its own tie cells when it is placed, so that free sites remain
beside it when they are shared out.

On base 1.2, 19,344 pins are tied, 3,978 of them on spares. At least 2,418
tie cells are needed at 8 loads; the flow places 3,062 (22,223 um2), 1,769 of
them with 8 loads. The design's own 15,366 tied pins would need at least
1,921. The largest tie net is 0.068 pF in the slow extraction.

Scan chain ends
~~~~~~~~~~~~~~~

The stitcher ends each chain on a ``core_clk`` control register: one bit (no
index in the last part of its name), with RESET_B driven by the reset tree,
not a spare and not a synchronizer's first stage. Chain c takes the nearest
such register to ``scan_out[c]`` that no earlier chain has taken. All eight
lie in pair 0, 570 to 835 um from the pins, and the scan output's path is
buffered by the placement repair like any other net. The rest of the chains
are stitched as before, balanced to within one flop, with the register-port
flops ahead of the lockup latch in chain 7:

=====  ==================================================  ==========
Chain  Last register                                       Distance
=====  ==================================================  ==========
0      ``g_pair[0].u_pair.tap_we_q``                        572 um
1      ``g_pair[0].u_pair.tap_req_q``                       570 um
2      ``g_pair[0].u_pair.line_we_q``                       762 um
3      ``g_pair[0].u_pair.g_lane[0].u_lane.delta_valid``    759 um
4      ``g_pair[0].u_pair.line_req_q``                      772 um
5      ``g_pair[0].u_pair.g_lane[0].u_lane.s1_valid``       822 um
6      ``g_pair[0].u_pair.op_save_q``                       831 um
7      ``g_pair[0].u_pair.g_lane[0].u_lane.s2_valid``       835 um
=====  ==================================================  ==========

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The ties save 89,352 um2 and the spares add 29,148 um2, so we expected about
60,000 um2 less standard-cell area than base 1.1. The final stage of base 1.2
reads 3,902,513 um2 of cells and SRAMs against 3,954,216 um2 in base 1.1
(51,703 um2 less), which is 59.3% of the L's core against 60.1%. The rest of
the difference is in hold cells: base 1.2 has 1,046 (0.39% of the cell area)
against 84, 619 of them added by the routed repair in func after the tree was
evened out on the global routes (Skew on global routes, below). We did not
trace which clock arrivals they answer.

Skew on global routes
~~~~~~~~~~~~~~~~~~~~~

The tree builder balances on estimated wires, which run straight over the
SRAMs, while the routed tree wires go round them on Metal4. The routed repair
(flow/clock_skew.tcl) then resizes tree buffers on the extracted wires until
each gate group is within 125 ps at slow. On base 1.0 that left 137.4 ps at
slow and 128.4 ps at fast. Base 1.2's tree read 195.5 ps at slow once routed,
and one branch to the south-east corner zig-zags between the SRAM rows. The
repair resized 21 tree buffers and sent their nets to the router again. The
new routes were longer, and the group ended at 127 ps at slow but 157 ps at
fast, over the 150 ps that the flow holds at both corners.

In base 1.2 the route stage therefore evens the tree out on the global routes
first, which go round the SRAMs as the detailed routes will, and the detailed
router then routes every tree net once. Both the route stage and the routed
repair also take the fast corner (flow/clock_skew_fast.tcl): each group over
125 ps at fast is evened out the same way, and a step stands only if the
group's slow skew stays within 135 ps. On base 1.2 the global routes read
123.1 ps at slow and 125.0 ps at fast after 14 resizes, the extracted routes
156.2 ps and 130.1 ps, and the routed repair ended at 142.2 ps at slow after
22 more resizes. The
final clock report reads 145.0 ps at slow and 123.8 ps at fast, a margin of
5 ps at slow.

Test modes in the flow
~~~~~~~~~~~~~~~~~~~~~~

In base 1.2 the routed repair and the layout gate time shift and capture at
both corners as well as func. After the functional hold repair,
``flow/test_modes.tcl`` reads each test mode's constraints in place of the
functional ones, in the session's own corners so that they keep their
extracted and estimated wires, repairs hold, and reads func again. The final
stage writes ``reports/final_slack_shift.rpt`` and ``final_slack_capture.rpt``
(``flow/report_modes.tcl``), and ``scripts/layout_gate.py --modes
shift,capture`` fails on a missing report or a negative slack in one.

Every port budget counts from the mean clock arrival, so it has a reference
pin. In a hold check to an output port the flow's timer takes that pin's late
arrival, less the clock path it shares with the launch, where sign-off takes
the early one (tools/README.rst, Timer against sign-off). In the test modes
``test_clk`` enters at both clock ports, so a ``reg_clk`` launch shares nothing
with a ``core_clk`` reference pin, and the flow read ``reg_rdata[11]`` at
-0.006 ns where sign-off reads +0.098 ns. The group is every output port whose
hold budget has a reference pin (76 ports in each test mode). For each, the
flow measures the reference pin's late minus early arrival, less the largest
common-path credit of any hold path to the port, and adds it to the port's
``-min`` budget in its own session only. The repair takes the smaller of the
two corners' gaps, which is exact at fast and conservative at slow, and the
report takes each corner's own gap, so the gate and the repair read the same
figure at fast, where hold binds. The layout tool's repair would also pad
ends that meet the margin narrowly, and it padded all 32 ``reg_rdata`` ports
of base 1.0 at +0.10 ns, so its hook keeps the test-mode repair to ends under
the 0.05 ns margin (tools/hooks_hold.tcl).

On base 1.0 the corrected flow reads every port of the group within 1 ps of
sign-off at fast and within 3 ps at slow, where before it read 30 to 105 ps
and 71 to 235 ps low. The repair then adds no cell, where uncorrected it added
11 and resized 14. On base 1.2 the test-mode repair took 8 s and added no
cell, and the final stage reads test-mode hold +0.078 ns at fast. On the first
layout of base 1.2 it added one, on ``reg_rdata[11]``, whose corrected hold of
+0.049 ns at fast was under the 0.05 ns margin that func uses too.

Checks of spares and ties
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py --stepping 1.2`` counts the clusters (numbered
without a gap, each with the whole mix, every spare FIXED), their share of
the area and their reach over the usable row sites, keeps them out of
channels, gaps and wrapper strips (rebuilt from each SRAM's box and pin
side), and checks the spares' connections. For tie cells it checks at most
8 loads, every load within 40 um, no buffered tie net and, with ``--spef``,
each tie net under 0.27 pF, and keeps spares 40 um clear of the channels and
gaps. ``scripts/eco_touched.py`` treats spares and tie
cells as frozen: any of them added, removed, resized or moved fails, and so
does any tie net whose pins differ from the base's. ``make test-floorplan``
and ``make test-eco-touched`` make faults from a base DEF at run time and
require each to fail. In release 1.2 a removed cluster was found only by the
gap it leaves in the numbers. From base 1.3 the place stage also writes the
list of every spare (name, master, cluster, place and orientation,
``flow/spare_list.tcl``), which is committed as ``signoff/ppc_rx_14.spares``
for release 1.4 (``signoff/ppc_rx_13.spares`` for release 1.3),
and ``--spares`` holds every final layout to it in both directions. Removing
the highest-numbered cluster leaves no gap, but it is one of the clusters
added for reach, so the reach item fails on it as well as the list; a spare
moved by a few sites is caught by the list alone.

Wire order
~~~~~~~~~~

The router lists each segment, via and patch of a net as a path of its own,
so the order of the paths in the routed DEF carries no geometry. OpenRCX,
which the flow runs on each routed DEF and which the sign-off command runs
for its parasitics, joins the paths in that order. In base 1.2's first
layout it left one pin of ``tie_low_479_net`` (``spare_138_inv0/A``) on a
node with no resistor to the rest of the net, at every corner, although the
wires touch: the command's routing and LVS checks found no open, and
``scripts/net_connectivity.py`` joins all nine pins from the DEF's geometry
(runs/r22). There four Metal2 ends and a Via1 meet at one point, and the
path that starts there is listed before the paths that reach it. A copy of
the DEF with the same paths in another order (that path after the one that
ends at the point) extracts whole, so the fault lies in the extractor's
reading of the order, not in the wires (runs/r24).

Each final DEF of release 1.2, and each DEF of the cold ECO's rounds, is
therefore passed through ``flow/wire_order.py`` as it is written. A net with
a point where four or more wire ends of one layer meet is listed again in
connection order: from the first path on, each path after one that reaches
its start. Every path keeps its text, so the shapes, the GDS, LVS and the
routing checks are the same; only the extraction reads the net differently.
Other nets keep the router's order, because listing every net in
connection order was tried on the same layout and split two other tie nets
(``tie_low_630_net`` and ``tie_low_636_net``) that the router's order
extracts whole (runs/r24). The rule is thus drawn from what was seen: it
mends the one pattern found, and the sign-off command's parasitics check,
which reads every loaded net, is what shows that no other net is split.
``make test-wire-order`` cuts that net and its cells from a repair-stage
DEF, which has not been through the pass, and requires OpenRCX to split it
as routed and join it in connection order. The tie nets are numbered from
the netlist, so the net is ``tie_low_479_net`` on bases 1.2 and 1.3 and
``tie_low_490_net`` on base 1.4.

Power recovery (release 1.3)
----------------------------

Release 1.3 lays the next stepping's base out again as base 1.3, from the
same netlist, floorplan, spares, ties, chain ends, test-mode repair and wire
order as base 1.2, with its own clock tree and a hold repair kept to the ends
under its margin, from the RTL of 54e4a40, and the cold-grade ECO runs
unchanged on base 1.3 as cold 1.3. Release 1.4 runs the same stages on the
netlist of the RTL of 2cdae4a (RTL freeze).

Power
~~~~~

Sign-off's power check puts base 1.2 at 154.9 mW on the workload at typical
(runs/r26). The registers take 83.2 mW, nearly all of it the energy of their
clock pins, the clock network 38.6 mW, the SRAMs 20.0 mW and combinational
logic 13.1 mW. The SRAM figure is an estimate: their Liberty gives one fixed
energy per access, with no slew or load in it, and sign-off weighs it by the
enables as if they were independent. Of the clock network, 2,127 leaf
buffers take 25.6 mW and 486 inner buffers 12.2 mW. A buf_4 leaf with eight
registers costs 85 fJ a cycle and a buf_2 leaf 55 fJ.

The target is 5% below release 1.2 on both revisions, 147.1 mW or less by
sign-off's ``power_mw``, that is 7.8 mW. The registers' clock pins and the
SRAM accesses are fixed by the frozen RTL, so the recovery has to come from
the clock network, the hold cells and the sizes of data cells:

- buf_2 leaves in place of buf_4 and buf_8, about 6 mW if the leaves keep
  eight registers each, less what more leaves and inner buffers cost;
- hold cells take 0.04 mW on base 1.2, so fewer of them save area, not power;
- 615 sdfrbpq_2 registers cost 7.5 fJ a cycle each above sdfrbpq_1 (0.6 mW
  in all), but most of them drive 0.4 to 0.7 ns of slew with the larger cell,
  so under the cold ECO's 0.68 ns slew target few can be sized down, and none
  were.

Release 1.3 reaches 151.96 mW on base 1.3 and 151.99 mW on cold 1.3
(runs/r31): the clock network takes 36.0 mW against 38.6 mW and the
registers 82.4 mW against 83.2 mW, while the combinational class rises by
0.4 mW with the setup repair to 0.40 ns and the register output buffers.

The third attempt sized logic cells down where setup slack allows, on base
1.3's final database (``flow/recover.tcl``, ``make recover-13-trial`` on a checkout of commit 5963ce1;
runs/r32). Logic cells above the smallest size of their family draw 2.2 mW
with the switching of the nets they drive, so the lever is a few tenths of a
milliwatt. The timer's own power recovery keeps no margin near 0.40 ns (at
0.20 ns it left +0.21 ns, at 0.29 ns and above it changed nothing), so each
cell is sized one step down in turn and kept only if the worst path through
it keeps 0.40 ns at slow and its nets stay under 0.60 ns of slew, below the
cold ECO's 0.68 ns target. 2,510 cells were sized down and 4,634 nets routed
again. Base 1.3 fell by 0.11 mW to 151.85 mW, the combinational class by
0.19 mW while the clock network rose by 0.10 mW; setup came out at
+0.352 ns and the ``core_clk`` skew at 176.8 / 152.2 ps, over the flow's
gate, because the rerouted nets ran beside the held trunk and raised its
capacitance by up to 27%. The unchanged cold ECO on it touched 1,351 cells
and ended at +0.286 ns of setup, under the 0.30 ns kept. The attempt is not
taken, and the target stays missed after three attempts, at 151.96 mW and
151.99 mW.

More clock gating is the larger lever, and it needs the RTL. The DFE and PLL
hold 2,786 registers behind no gate, whose data rarely change (12.7 mW, nearly
all clock-pin energy), and the sample input, symbol output and sequencer
another 8.9 mW. These are candidates for a later RTL change.

Clock tree from the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/clock_tree.tcl`` builds base 1.3's tree from the SRAMs' places and
finds its sinks and gates by query. The SRAM gates drive an SRAM clock pin,
the lane gates drive registers, and every other load of ``core_clk`` is a
register.

- The trunk enters at the clock port in the gap of row A and runs north as a
  spine in channel 1 (x = 1,005 um) and the gap of row D (x = 1,048 um), on
  Metal4, where no SRAM blocks it. The spine has a buf_16 at the root, in band
  A, in the centre strip and in band C. Band A's and the centre strip's hang
  on the root, band C's on the centre strip's.
- A rib runs east and west along the middle of each band (y = 353, 1,086 and
  1,681 um), on Metal3 or Metal5, which cross only rows, with a buf_16 every
  1,100 um. A buf_16 stage costs 0.17 to 0.20 ns at slow and a millimetre of
  wire about 0.04 ns, so long segments keep the trunk to three stages.
- The trunk keeps the default wire rule. Double width and spacing were tried
  first, and the far taps came out up to 100 ps later once extracted than on
  the global routes, because the estimates price the default width
  (runs/r28). Shielding was not tried.
- Each band's registers behind no gate are cut by x into taps of about 850
  (two in band A, six in the centre strip, three in band C). Each lane gate is
  a tap of its own, moved to its registers' centroid. The SRAM gates hang on
  the trunk directly.
- The tree builder builds each tap's tree with buf_2 leaves of up to eight
  registers within 100 um and a slew aim of 0.18 ns at slow (about 0.12 ns at
  typical, against the 150 ps limit), and buf_2 to buf_8 above them, four to
  five levels below the tap. The Liberty fanout limit of 8 is set in the
  constraints for that run: without it the tree builder put up to 23
  first-level buffers under a tap net (runs/r30). Any clock net still over
  the limit would be split by a buffer at each half of its loads' box; on
  base 1.3 none is. Each trunk net takes at most eight loads, the nearest
  net of its band with room, and each band's spine point has two buf_16 side
  by side, since band C's spine net alone had nine loads. The lane gates join
  the trunk first, since the latest of them sets the taps' target. It builds the ``reg_clk`` tree in the same run,
  and delay cells then go in ahead of that tree, as in base 1.2, until the
  register port's mean arrival is within a quarter of a delay cell of the
  core registers'.
- buf_2 delay cells ahead of each tap bring every tap, on the global routes,
  to the later of the latest tap and the latest SRAM pin plus 1.1 ns, so
  every SRAM keeps a lead of at least 1.1 ns at slow. The last cells of each
  chain, the tap buffer and the first buffers of its tree are then sized to
  bring the tap closest to that target at slow and to the taps' mean at fast.

The insertion is set by the latest tap or the SRAM lead, whichever is later.
The latest SRAM pin sees the edge about 1.07 ns after the port at slow, so
the lead alone would put the registers at about 2.17 ns, against 2.19 ns on
base 1.2. On base 1.3 the lane trees set the target at 2.22 ns on the global
routes, and the registers' mean insertion at the final stage is 2.229 ns at
slow and 0.969 ns at fast (runs/r31); every SRAM leads its registers by
1.155 ns or more at slow on the tree stage's global routes. The tree is 11
to 20 cells deep: the root, up to two trunk stages, up to ten delay cells,
the tap buffer and four to nine levels of the tap's tree. Under the 5%
derates a path between two taps pays about 0.22 ns of setup to the unshared
part of its clock paths (5% early and late of about 2.2 ns), a path within a
tap about 0.1 ns.

Before the tap trees are built, every register whose output slew on
placement estimates is over 0.35 ns at slow gets the larger flop (1,142 of
them, spares left out; at 0.45 ns, 614 were, and 445 flops sized _1 still
came out over 0.55 ns once routed, runs/r30), and the repair stage buffers
each register output still over 0.55 ns once routed, which leaves the
register and its clock pin in place. The cold-grade ECO holds the tree's wires and stops where it would size
up a register, whose clock pin then moves; on the first layout it sized up
one at 0.679 ns against its 0.68 ns target (runs/r28).

The route stage then evens each group out on the global routes to 90 ps at
slow and at fast, as base 1.2's does to 125 ps. A first routed repair evened
each group out to 100 ps at slow and then at fast, a fast step standing only
while slow stayed within 110 ps, and could resize any buffer up to eight levels
above a leaf. That brought the taps, which had come out of routing up to
100 ps apart in mean arrival (runs/r30), within 47 ps; but inner tree buffers
that it sized up from buf_8 to buf_16 were legalized elsewhere with their
nets routed again, and the repair's 102.9 ps read 163.8 ps at the final stage
(runs/r31). So the routed repair first sizes each tap's last pad and tap
buffer alone to bring the tap's mean arrival to the taps' mean at both
corners, and then evens each group out at the leaves and the two levels
above them to 110 ps at slow and at fast. A trim stage (``flow/trim.tcl``)
then extracts the repair's wires and evens each group out once more in the
same way, repairs the hold ends that this leaves under the margin, and
routes only the nets of the cells it changed, with the trunk and tap wires
held. The repair stage holds the wires of the trunk, its delay
cells and its taps while it routes its own nets (``flow/hold_tree.tcl``), as
the cold-grade ECO holds the tree, because the router had moved them and left
the skew 40 ps wider at the final stage. It holds them without the free
stretches of the neighbouring tracks that the cold-grade ECO holds with the
tree, so the nets routed again can take those tracks: from the route
stage's extraction to the repair's, the trunk nets gained 0.071 pF
(``clock_tap_A_1_out`` 18%), and in the power trial, which routed 4,634
nets again, up to 27% (runs/r32). Holding the trunk with its tracks, as the
ECO does, is the next step for a layout that is made again.

Hold cells
~~~~~~~~~~

Base 1.2's 1,046 hold cells were traced (runs/r27). Only 12 answer an end
that would miss the 0.05 ns margin without them: the layout tool's repair
also pads ends that meet the margin narrowly. 444 sit on SRAM inputs, whose
lead at fast was 0.42 to 0.53 ns against a pin hold of about 0.40 ns, and 559
on scan links and one-gate paths between gate groups whose mean arrivals
spread over 83 ps at fast. Base 1.3 repairs hold only at the ends under the
margin, as the test modes already did (tools/hooks_hold.tcl), with the margin
raised to 0.08 ns because an end repaired to 0.05 ns came out 2 ps short at
fast once the repair's nets were routed again.

Base 1.3's 161 hold cells were traced the same way on the release layout
(runs/r32). All bind at fast, 140 in func and 21 in shift. 119 sit on scan
links between gate groups whose mean arrivals differ by about 45 ps at fast
(``core_clk`` into pair 1's lane, pair 0's lane into pair 1's and into
``core_clk``), 27 on register-port paths, 9 on short paths across groups,
5 on skew within a group and 1 on a port budget. None sits on an SRAM input,
against 444 on base 1.2, since every SRAM leads its registers by 0.47 ns or
more at fast.

Setup margin
~~~~~~~~~~~~

Release 1.3 keeps +0.30 ns of func setup at slow on both revisions, since
the cold-grade ECO repairs slew alone and no setup repair follows it. On
base 1.3's first layouts the global routes read setup 0.28 ns better than
the extracted routes, so no stage before the routed repair saw a miss, and
the layout ended at +0.156 ns on a lane's product register, whose operand
reached its multiplier through eight buf_1 repair buffers (runs/r30). The
routed repair therefore repairs setup on the extracted routes to a margin
of 0.40 ns, by sizing and buffering alone: registers keep their size, so
that no clock pin moves after the tree is evened out, and no cell moves
(tools/hooks_hold.tcl gives the tool's own options for that).
