ppc_rx interface specification
==============================

``ppc_rx`` takes the samples of 24 hydrophones on a 64-bit AXI4-Stream, gives one
soft QPSK symbol per symbol period on a 32-bit AXI4-Stream, and is controlled
through a request/acknowledge register port on its own clock. This document gives
everything that is seen at the ports, fully enough to verify the block from it.
The arithmetic that turns samples into symbols is defined in the implementation
plan (doc/plan.rst, sections Numbers to Decision history), and the reference
model in model/ follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 127.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core_clk
     - two element samples per beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1 each
     - core_clk
     - beat valid; last beat (beat 11) of a sample instant
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - core_clk
     - one soft symbol
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - core_clk
     - symbol valid; eighth symbol of a block
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - the decoder takes the symbol
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 25 to 32 MHz (period 31.25 to 40 ns), asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - reg_clk
     - access request; 1 for a write
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - reg_clk
     - register address; write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - acknowledge; read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable; test mode (bypasses the reset synchronizers). Both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - test_clk
     - the eight scan chains

Sample stream
-------------

A sample instant is 12 beats. Beat ``j`` carries elements ``2j`` (bits 31:0) and
``2j + 1`` (bits 63:32), each as 16-bit I in the low half and 16-bit Q in the
high half, and ``s_axis_tlast`` marks beat 11. Samples are two per symbol.

``s_axis_tready`` is high while the one-instant buffer has room. The buffer
empties when the instant is written into the delay lines. While the mode is idle
that happens two cycles after the instant is complete. While blocks run it
happens after each combine sweep, and the front end must expect
``s_axis_tready`` to stay low for up to 34,700 core cycles at 6 lanes (17,600 at
12 lanes), counted from the beat that filled the buffer to the first beat accepted
after it. Over a block the block takes exactly 16 instants (192 beats).

With a source that always has a beat ready, a tracking block takes at most 52,000
core cycles at 6 lanes and 26,000 at 12 lanes, that is 19.6 or 39 ksymbol/s. The
lane count is a build parameter and ``CONFIG.LANES`` reports it.

Framing. The block counts beats from 0 after reset and after every error. A beat
with ``s_axis_tlast`` high before beat 11 ends the instant early. A beat 11 without
``s_axis_tlast`` is also an error, and then every beat up to and including the
next one with ``s_axis_tlast`` high is dropped. In both cases the incomplete
instant is dropped, ``STATUS.FRAMING`` is set, and counting restarts with the next
beat. A dropped instant is never written, so the ring and the block schedule see
only whole instants.

Symbol stream
-------------

A soft symbol is one beat, 16-bit I in bits 15:0 and Q in bits 31:16, the
value ``z`` of the equalizer before slicing. Symbols leave only in tracking
blocks, 8 per block in order, and ``m_axis_tlast`` marks the eighth. The block runs
in real time and never waits for the decoder. The output buffer holds 16 symbols.
A tracking block that starts with fewer than 8 free places in the buffer still
runs, but none of its symbols enter the buffer, and ``STATUS.OVERFLOW`` is set.
Symbols already in the buffer are kept and leave in order. ``m_axis_tdata``
and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready``
low.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until it sees
``reg_ack``. The block raises ``reg_ack`` with ``reg_rdata`` valid (for a write
``reg_rdata`` is the value that the register held before the write), the host
drops ``reg_req``, and the block drops ``reg_ack`` in the next reg_clk cycle. The
host may raise ``reg_req`` again as soon as it sees ``reg_ack`` low, and the block
starts the access when its internal handshake is idle. One access is outstanding
at a time, so accesses take effect in order. ``reg_ack`` rises at most 8
reg_clk cycles after ``reg_req`` rises, apart from an access that a reset
delays. The access is performed in one core cycle, and a read returns the register
as it was at the start of that cycle.

Registers
~~~~~~~~~

Addresses count 32-bit registers. Unlisted addresses read as 0 and ignore
writes. Unlisted bits read as 0. The reset values of the gains are those under
which the reference model's test channel is acquired and tracked (32 acquisition
blocks); ``MU_ACQ`` below 8 makes the training diverge on it.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x50504331
     - block identifier
   * - 0x01
     - ``CTRL``
     - 1:0 ``MODE``
     - RW
     - 0
     - 0 idle, 1 acquire, 2 track; 3 acts as idle
   * - 
     - 
     - 9:4 ``ACQ_BLOCKS``
     - RW
     - 32
     - blocks in one acquisition, 1 to 63; 0 acts as 1
   * - 0x02
     - ``MASK``
     - 23:0
     - RW
     - 0xFFFFFF
     - bit ``e`` set includes element ``e`` in the combined sum
   * - 0x03
     - ``GAIN0``
     - 5:0 ``COMB_SHIFT``
     - RW
     - 12
     - right shift of the combined sum before the DFE
   * - 
     - 
     - 12:8 ``ACQ_SHIFT``
     - RW
     - 8
     - shift of the acquisition correlation
   * - 
     - 
     - 20:16 ``MU_EST``
     - RW
     - 9
     - block-LMS step of the estimates in tracking
   * - 
     - 
     - 28:24 ``MU_ACQ``
     - RW
     - 8
     - block-LMS step of the estimates in the training blocks of an acquisition
   * - 0x04
     - ``GAIN1``
     - 4:0 ``MU_FF``
     - RW
     - 7
     - LMS step of the feedforward taps
   * - 
     - 
     - 12:8 ``MU_FB``
     - RW
     - 11
     - LMS step of the feedback taps
   * - 
     - 
     - 20:16 ``KP_SHIFT``
     - RW
     - 2
     - PLL proportional gain shift
   * - 
     - 
     - 28:24 ``KI_SHIFT``
     - RW
     - 7
     - PLL integral gain shift
   * - 0x05
     - ``STATUS``
     - 0 ``ACQUIRED``
     - RO
     - 0
     - an acquisition has completed; cleared when the next one starts
   * - 
     - 
     - 1 ``OVERFLOW``
     - W1C
     - 0
     - a tracking block's symbols were dropped because the symbol buffer was full
   * - 
     - 
     - 2 ``FRAMING``
     - W1C
     - 0
     - an input instant was dropped for bad framing
   * - 
     - 
     - 3 ``RING_FULL``
     - RO
     - 0
     - 256 instants have been written since core reset
   * - 
     - 
     - 5:4 ``ACTIVE``
     - RO
     - 0
     - mode of the running block (0 none, 1 acquire, 2 track)
   * - 0x06
     - ``BLOCKS``
     - 31:0
     - RO
     - 0
     - acquisition and tracking blocks completed since core reset, wrapping
   * - 0x07
     - ``PLL_FREQ``
     - 31:0
     - RO
     - 0
     - PLL frequency word ``FR``, which changes once per symbol of a tracking or training block, two core cycles after that symbol is made (in tracking, one cycle after it enters the output buffer)
   * - 0x08
     - ``CONFIG``
     - 4:0 ``LANES``
     - RO
     - 6
     - MAC lanes built (6 or 12), which set the block period and the input bound

``FRAMING``, ``RING_FULL`` and ``OVERFLOW`` are set within 4 core cycles of
their event (the bad beat, the last beat of the 256th instant, the block
start). ``STATUS.ACQUIRED`` is set, and ``CTRL.MODE`` changes to 2 where it
does, in the core cycle in which ``BLOCKS`` counts the last block of an
acquisition.

Operation
---------

After core reset the mode is idle, and every complete instant is written into the
ring at once. The host lets at least 256 instants arrive (``STATUS.RING_FULL``),
writes the gains, and writes ``CTRL.MODE = 1``. A block starts at the first cycle
in which the working mode taken from ``CTRL`` is not idle, the ring is full and no
instant write is in progress. From then on blocks follow each other without gaps,
each taking 16 instants.

Mode, ``ACQ_BLOCKS``, mask and gains are copied at each block start and hold for
the whole block. A write takes effect at the first block that starts after the
write is performed, never in the middle of a block. From idle, a block starts
within 4 core cycles of the write that leaves idle, so a host that stops the
stream before that write knows exactly which instant ends the first window.

An acquisition starts at a block start whose mode is acquire when the block before
was not an acquisition block, or was the last block of an acquisition. It resets
the DFE, loads the probe, clears ``STATUS.ACQUIRED`` and runs ``ACQ_BLOCKS``
blocks (each block's own working copy counts), and ends with the first block
whose count reaches or passes its own copy. The first block correlates the
samples with the probe, and the later ones train the estimates and the DFE on
it. No symbols leave during an acquisition. After its last block the block sets
``STATUS.ACQUIRED`` and, unless the host has written ``CTRL`` since that block
started, changes ``CTRL.MODE`` to 2. The probe symbol 0 must have arrived so
that its direct path is at offset -264 of the first acquisition block, which is
instant ``w0 - 519`` for a first window ending at instant ``w0``, and the probe
must last for ``132 + 8 * ACQ_BLOCKS`` symbols. Writing idle or track during
an acquisition, before its last block, abandons it at the next block
start, and ``STATUS.ACQUIRED`` stays clear. The DFE and the decision history
keep their state through idle blocks and change only at core reset and at an
acquisition start. Writing track from idle without an acquisition runs
tracking on whatever the estimate banks hold.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A host write to ``CTRL`` performed in any core cycle of the last block of an
  acquisition, from the cycle in which that block starts to the cycle in which
  ``BLOCKS`` counts it, wins over the change of ``CTRL.MODE`` to 2, and
  ``CTRL`` keeps the written value.
- A W1C write to ``STATUS`` in the same cycle as a new event leaves the bit set.
- A read of ``STATUS``, ``BLOCKS`` or ``PLL_FREQ`` while it changes returns the
  value at the start of the core cycle in which the access is performed.
- A beat that arrives while the buffered instant is being written waits with
  ``s_axis_tready`` low. The order of beats is always kept.
- A tracking block's symbols either all enter the output buffer or none do. The
  decision is taken at the block start.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, bypassed when ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles with the clock running
     - every core register to its reset value, the input buffer and beat count, the output buffer, the sequencer (mode idle, ring count 0), the DFE, the decision history, ``STATUS`` and ``BLOCKS``
     - SRAM contents; the reg_clk side of the register port
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles with the clock running
     - the reg_clk request and acknowledge levels and ``reg_ack``
     - held address, write data and read data; every core register

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the core domain is in reset
and until its synchronizer releases it. ``s_axis_tready`` rises on the third
``core_clk`` edge after ``core_rst_n`` rises. ``reg_ack`` is low while ``reg_rst_n`` is low and until its
synchronizer releases. A request made while the core domain is in reset waits and
is performed after the core reset ends. A transfer may be offered in the first
cycle after either reset ends, and completes when the port becomes ready.

An access cut by either reset completes whole or not at all. A core reset after
the acknowledge has reached the reg_clk side leaves ``reg_ack`` and the host's
handshake untouched, because the reg_clk side has already dropped its request
and holds ``reg_ack`` until ``reg_req`` falls. A core reset before that delays
the access until the reset ends, and it is then performed once into the reset
registers. After a core reset the core side ignores the request for 7 core
cycles, so that a request that the reg_clk side is about to drop is never
performed a second time. A register reset cuts the handshake. The core then
finishes its side, so the access is performed once or not at all, and the next
access starts only after the core's acknowledge has fallen.

Both resets together clear both sides, and the block then behaves as after power
up apart from the SRAM contents.

Test modes
----------

With ``test_mode`` at 1 the reset synchronizers are bypassed, and with ``scan_en``
at 1 every flop shifts along its chain from ``scan_in[c]`` to ``scan_out[c]``. The
clock gates pass the clock while ``scan_en`` is 1. Functional behaviour in test
mode is not specified.
