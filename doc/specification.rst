Pipit-AGC specification
=======================

Pipit-AGC is the uplink digital automatic gain control of one eight-antenna
receive group of a 100 MHz NR carrier at 30 kHz subcarrier spacing. It sits
between the DDC (west) and the low-PHY (east). Every beat carries one complex
sample of each antenna at 122.88 Msps. The beat is gain-compensated and
forwarded east. The compensated samples are also transformed by a 1024-point
FFT, whose bin powers are summed per resource-block group, classified for
jammers and out-of-carrier blockers, and turned into one 4-bit
block-floating-point exponent per PRB and antenna for the fronthaul
compressor. Eight fast-attack detectors watch the raw beat and send gain
commands south to the AFE control. Configuration and status ride a register
ring on its own clock.

What is seen at the ports and registers is given in the interface
specification. This document gives the arithmetic, the units, the memories,
the clocking, the floorplan and the budgets.

Levels and units
----------------

The design has two levels. The FFT engine and its 12 delay-line macros form
the hardened partition ``pipit_fft`` (instance ``u_fft``). The top,
``pipit_agc``, holds the other units, the other 10 macros and the partition.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Memories
     - Planned cells
   * - ``pipit_detect``
     - top
     - input register, symbol timing, near-clip detectors, attack and release,
       gain command port, gain index per antenna
     - none
     - 2,500
   * - ``pipit_comp``
     - top
     - gain table, two antennas per cycle through four 16 x 12 multipliers,
       output assembly
     - none
     - 5,000
   * - ``pipit_feed``
     - top
     - rounds each compensated beat to the FFT width and serializes it into
       eight FFT slots, windows, frame tags, flush between frames
     - none
     - 1,000
   * - ``pipit_fft``
     - partition
     - radix-2\ :sup:`2` single-path delay-feedback FFT, 1024 points, eight
       antennas interleaved, one slot per cycle
     - 12
     - 26,000
   * - ``pipit_power``
     - top
     - bin power, 16-bit float conversion, group sums over 3 bins and 4 windows
     - 6 x 128x64 two-port
     - 3,500
   * - ``pipit_classify``
     - top
     - neighbour and history comparison, jammer and blocker flags, history
       update, exponent calculation
     - 3 x 256x64 single-port
     - 4,000
   * - ``pipit_exponent``
     - top
     - exponent table of one symbol, 64-bit valid/ready port
     - 1 x 64x256 single-port
     - 2,500
   * - ``pipit_ring``
     - top
     - ring pipeline, shadow and status registers, commit and snapshot
       crossings
     - none
     - 4,000
   * - stations, resets, clock gates
     - top
     - pipeline stations of the long buses, reset synchronizers, clock gates
     - none
     - 1,500

Every SRAM is instantiated behind a ``pipit_sram_*`` wrapper, every clock gate
behind ``pipit_clock_gate`` (one ICGx1 cell) and every synchronizer behind
``pipit_sync``. All flip-flops have synchronous resets, because no ASAP7 scan
flip-flop has an asynchronous reset. Each clock domain has one reset
synchronizer (``pipit_reset_sync``).

Data flow
---------

.. code-block:: text

   din --> detect --> comp --+--> west station --> east station --> dout
             |                |
             +--> gcmd        +--> feed --> u_fft --> power --> classify --> exponent --> exp
             ^                                                    |
             +-------------------- blocker flags -----------------+

Number formats
--------------

Samples are 16-bit two's complement. A beat holds antenna ``a`` with I in bits
``32a+15:32a`` and Q in bits ``32a+31:32a+16``.

The FFT carries components of ``FFT_WIDTH`` bits (W), set in ``pipit_pkg`` to
12, the narrowest width accepted, because every width from 12 to 16 gave more
cells than planned at the first synthesis. Saturation ``sat_n(v)`` clamps an integer to the range of an n-bit signed
number. Rounding right shift ``rshift(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)``
for k of 1 or more, which rounds halves up. ``v >>> k`` is the floor of
``v / 2^k``.

Bin powers and group sums use an unsigned 16-bit float: bits 15:10 are the
biased exponent ``e`` and bits 9:0 the mantissa ``m``. Code 0 is zero.
Otherwise the value is ``(1024 + m) * 2^(e - 11)``. Converting a non-negative
integer ``v`` gives code 0 for zero, else ``e = floor(log2 v) + 1`` and ``m``
the 10 bits that follow the leading one, truncated (padded with zeros below
``v``'s bit 0). Every code that the design produces is the value of an
integer. Codes compare as unsigned integers in the same order as their
values.

Compensation
------------

Each antenna has a gain index from 0 to 15 and applies the factor
``F = GAIN_TABLE[index]``, a 12-bit unsigned number in which 1024 is unity.
Both components of each sample become ``sat_16(rshift(x * F, 10))``. The
index that a beat uses is the one in force at that beat's sample (see gain
control in the interface specification). Compensation takes two antennas a
cycle, so one beat takes four cycles through four 16 x 12 multipliers of two
pipeline stages.

FFT
---

Feed
~~~~

The 4,096 body samples that follow a symbol strobe (the strobe beat is body
sample 0) form four windows of 1,024 samples. CP samples and samples after
the body are forwarded but not transformed. The feed takes each compensated
component ``y`` of a body sample and rounds it to one bit less than the FFT
width, ``sat_(W-1)(rshift(y, 17 - W))``, so full scale enters at half range.
A window becomes one FFT frame of 8,192 slots: point ``n`` (sample ``n`` of
the window) of antenna ``a`` is slot ``8n + a``.

Transform
~~~~~~~~~

The transform is a decimation-in-frequency radix-2\ :sup:`2` FFT. Its result
is defined on an array ``x[0..1023]`` of complex numbers (one antenna), worked
in place by ten stages in the order below. Every complex operation saturates
each component to W bits. ``S_s(v)`` is ``sat_W(rshift(v, 1))`` when bit
``s-1`` of the frame's ``FFT_SCALE`` is set and ``sat_W(v)`` otherwise.

For each stage pair ``p`` from 0 to 4, with block size ``N = 1024 / 4^p`` and
quarter ``Q = N / 4``, and for each block base ``B`` (a multiple of ``N``):

1. Stage ``2p+1`` (first butterfly): for ``i`` in ``0..N/2-1``, with
   ``a = x[B+i]`` and ``b = x[B+i+N/2]``, set ``x[B+i] = S(a + b)`` and
   ``x[B+i+N/2] = S(a - b)``.
2. Stage ``2p+2`` (second butterfly): for ``h`` in ``{0, 1}`` and ``i`` in
   ``0..Q-1``, with ``a = x[B+hN/2+i]`` and ``b = x[B+hN/2+i+Q]``: when
   ``h = 1``, ``b`` is first multiplied by ``-j``, which gives
   ``(re, im) = (b.im, sat_W(-b.re))``. Then ``x[B+hN/2+i] = S(a + b)`` and
   ``x[B+hN/2+i+Q] = S(a - b)``.
3. Twiddle, for ``p`` from 0 to 3 only: for quarter ``q`` in ``0..3`` and
   ``i`` in ``0..Q-1``, ``x[B+qQ+i]`` is multiplied by ``T(e)`` with
   ``e = i * t(q) * 4^p`` and ``t = (0, 2, 1, 3)``.

The twiddle ``T(e)`` for ``e`` in ``0..1023`` has components
``round(16384 * cos(2 pi e / 1024))`` and ``round(-16384 * sin(2 pi e / 1024))``
(nearest integer; no value falls on a half). The product of ``(ar, ai)`` and
``(wr, wi)`` is ``re = sat_W(rshift(ar*wr - ai*wi, 14))`` and
``im = sat_W(rshift(ar*wi + ai*wr, 14))``, exactly as written, also for
``e = 0``.

After stage 10, array position ``k`` holds bin ``bitrev10(k)``, and bins
leave the FFT in position order: output slot ``8k + a`` of a frame carries
bin ``bitrev10(k)`` of antenna ``a``.

Structure
~~~~~~~~~

The FFT is a single-path delay-feedback pipeline with eight antennas
interleaved, so stage ``s`` has a delay of ``8 * 512 / 2^(s-1)`` slots.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (slots)
     - Storage
     - Samples a word
   * - 1
     - 4,096
     - 4 x 256x128 single-port
     - 4
   * - 2
     - 2,048
     - 2 x 256x128 single-port
     - 4
   * - 3
     - 1,024
     - 1 x 256x128 single-port
     - 4
   * - 4
     - 512
     - 1 x 256x64 single-port
     - 2
   * - 5
     - 256
     - 1 x 128x64 two-port
     - 2
   * - 6
     - 128
     - 1 x 64x64 two-port
     - 2
   * - 7
     - 64
     - 1 x 64x64 two-port
     - 1
   * - 8
     - 32
     - 1 x 32x46 two-port
     - 1
   * - 9, 10
     - 16, 8
     - flip-flops
     -

All stages advance together by one slot in each cycle in which the feed
asserts the slot advance. Inside a frame the feed advances only when a
sample slot is ready. Between frames it advances every cycle with zero
slots, so that the last window of a symbol drains without waiting for the
next symbol. Every register of the datapath holds when the FFT does not
advance, so the result depends only on the sequence of advanced slots. A
start token travels with slot 0 of each frame, and each stage restarts its
frame phase from it, so frames may be separated by any number of slots and a
frame that is cut short by the next start token corrupts only itself. A
frame cut after more than 4,096 slots still leaves the FFT with its own start
token and garbage bins, and one cut earlier leaves nothing, so the power unit
drops the frames of abandoned symbols by their tag. A symbol's frames carry
a 4-bit tag, which advances at a strobe only when the symbol that the strobe
ends was transformed and is at least 448 samples long. A shorter symbol's
only frame is overwritten in stage 1 (4,096 slots, 512 beats) by the next
frame and never leaves the FFT, so the next symbol takes its tag. The frames
that can still reach the power unit span at most about 5,200 beats, fewer
than the 7,168 beats (16 x 448) that the tag needs to wrap, so no two of them
share a tag.

A single-port delay line gathers four (or two) samples into one write and
reads each word once, with writes and reads on different slot phases. In the
cycle after the read the whole word is captured in a register. The word's
first sample (lane 0) goes from the macro output through the bank select
alone into the butterfly, which registers it. The other samples come from the
capture register in the following slots, and the register holds through
stalls. A read is therefore issued only in a cycle whose next cycle advances,
which the registered slot advance at the partition input makes known one
cycle ahead. Twiddle multipliers follow stages 2, 4, 6 and 8, with their
tables in logic, and are pipelined over three stages.

Bin power and group sums
------------------------

Each output slot's bin power is ``re^2 + im^2``, converted to the 16-bit
float. When the frame's ``FFT_SCALE`` has ``S`` bits set and the code is not
zero, ``2S`` is added to the code's exponent, so that sums do not depend on
the scaling.

Signed bin ``k`` is ``b`` for ``b < 512`` and ``b - 1024`` otherwise. Bin 512
is dropped, and signed bin ``k`` belongs to group ``g = floor((k + 511) / 3)``
(0 to 340). Groups 34 to 306 are PRBs 0 to 272, the rest are guard groups.
Each group sum adds the powers of its three bins in all four windows of a
symbol, one antenna at a time, in the order the slots leave the FFT. Each
addition gives the float of the exact sum, truncated (an aligned add that
drops the bits below the larger operand's last mantissa bit gives exactly
this). The first addition of a symbol adds to zero.

The 2,728 sums (341 groups by 8 antennas) are held four antennas to a 64-bit
word: word ``w = 2g + floor(a / 4)``, lane ``a mod 4`` in bits
``16(a mod 4)+15 : 16(a mod 4)``. The 682 words are spread over the six
128x64 two-port macros, word ``w`` in macro ``w mod 6`` at address
``floor(w / 6)``. One bin of four antennas is one read-modify-write of one
word under the write mask. The same word is next updated at least 1,024
slots later, except across a frame boundary (position 1023 is bin -1 and
position 0 of the next frame bin 0, both in group 170), where the two updates
are eight slots apart and the second takes the first's result.

The power unit takes a frame only as window 0 of a new symbol while the sums
are idle, or as the next window of the open symbol. Any other frame abandons
its symbol and the open one. A symbol is complete when all four windows have
been added in full (8,192 slots each).

After the last window of a symbol has been added, the classifier reads every
word and writes zero to it in the following cycle, so the next symbol starts
from zero. A clear pass writes zero to every word after a core reset and
after a symbol is abandoned (interface specification, symbol timing) once
any of its windows has been added. The classifier has finished with a
complete symbol before the window 0 of a symbol whose strobe comes 128
samples or more after that symbol's body sample 4095 reaches the power unit.
A shorter CP abandons the later symbol, and a symbol whose strobe comes
fewer than 128 samples after the last complete symbol's body sample 4095 can
be abandoned as well, because its window 0 can reach the power unit while
the classifier is still busy, and the power unit then drops it.

Classification
--------------

The classifier reads the group sums ``P[g][a]`` of a completed symbol in word
order and works on the codes. ``E(c)`` is the exponent field (bits 15:10) of
a code. The history ``H[g][a]`` is a smoothed code of each group and antenna,
held in three 256x64 single-port macros in the same word order, word ``w`` in
macro ``w mod 3`` at address ``floor(w / 3)``.

For PRB groups (34 to 306), with ``Pn`` the larger of ``P[g-1][a]`` and
``P[g+1][a]``, the jammer flag is (sums of exponents and settings are formed
without wrapping)

``J = E(P) >= E(Pn) + JAM_DELTA`` or, once the history is valid,
``E(P) >= E(H) + JAM_DELTA``.

For each antenna the blocker flag ``B[a]`` is set when any guard group has
``E(P[g][a]) >= BLOCK_LEVEL``.

The exponent of PRB ``r = g - 34`` and antenna ``a`` is

``clamp(floor((E(P) + 1) / 2) + (J ? JAM_BOOST : 0) - EXP_BASE, 0, 15)``.

The history of every group, guard groups included, is then updated as ``H = H + ((P - H) >>> HIST_SHIFT)``, with the
codes taken as unsigned integers and the difference as a signed number. The
history is not valid after a core reset. The first classified symbol after a
core reset writes ``H = P`` into every word and compares with neighbours
only. A single-port history needs a read and a later write of every word, and
a word's write-back and the next word's read fall in different macros.

Exponent table
--------------

The exponent table holds one symbol in the 64x256 single-port macro: word
``w`` (0 to 34) holds PRBs ``8w`` to ``8w+7``, exponent ``(r, a)`` in bits
``4(8(r - 8w) + a) + 3 : 4(8(r - 8w) + a)``. The table is read out as 137
beats of 16 exponents, PRB-major (interface specification). Before the first
word of a new table is written, the exponent unit checks that the previous
table has been read out. If it has not, the new table is discarded whole, the
old one is kept, and the sticky overrun flag is set.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
   * - FFT stages 1 to 3
     - fakeram_256x128
     - 7
     - ``pipit_sram_256x128``
   * - FFT stage 4
     - fakeram_256x64
     - 1
     - ``pipit_sram_256x64``
   * - FFT stage 5
     - fakeregfile_128x64
     - 1
     - ``pipit_sram_2p_128x64``
   * - FFT stages 6, 7
     - fakeregfile_64x64
     - 2
     - ``pipit_sram_2p_64x64``
   * - FFT stage 8
     - fakeregfile_32x46
     - 1
     - ``pipit_sram_2p_32x46``
   * - group sums
     - fakeregfile_128x64
     - 6
     - ``pipit_sram_2p_128x64``
   * - history
     - fakeram_256x64
     - 3
     - ``pipit_sram_256x64``
   * - exponent table
     - fakeram7_64x256
     - 1
     - ``pipit_sram_64x256``

A macro's read data is valid only in the cycle after the read and must be
used or captured there. Single-port macros take one access a cycle. On a
two-port macro a read of the word written in the same cycle returns the old
contents. Simulation models of all six macros are kept in ``tb/macros``,
because the kit ships stubs or models with the wrong ports for some of them.
The macros have typical timing views only, so their timing carries a 10%
derate and figures that depend on them are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 941 ps (1.0627 GHz)
     - 10 ns
     - 10 ps, 28 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 10 ps, 300 ps

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Every unit that idles
runs behind its own clock gate, whose test enable is ``scan_en``. The ring
is the only logic on ``ring_clk``.

Latency budgets
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Design
   * - triggering beat on ``din`` to ``gcmd_valid``
     - 5 cycles
     - 4: input register, compare and count, decide, output register
   * - beat on ``din`` to the same beat on ``dout``
     - 14 cycles
     - 10: input register, four pair cycles through two-stage multipliers,
       rounding, assembly (west station), ``dout`` register (east station)
   * - last body sample of a symbol to the last exponent beat
     - 12,000 cycles
     - 9,464 in the workload: FFT drain 8,700, classification and table
       about 640, readout 137
   * - macro read to butterfly register
     - 941 ps
     - bank select and lane multiplexer only, about 475 ps of slack at
       placement

The FFT's latency is 8,211 advanced slots from an input start token to the
output start token (8,184 slots of delay lines, 10 butterfly registers, 5
registers of the ``-j`` inputs and 12 twiddle pipeline registers), plus 3
cycles for the pin registers. The drain after a window's last slot is
therefore about 8,211 slots: at 122.88 Msps
and 1.0625 GHz a beat comes every 8.647 cycles, so 8 slots take 8.647 cycles
at the sample rate and 8 cycles in a flush. With a 288-sample CP the drain is
2,490 flush cycles and then about 5,700 slots at the sample rate, 8,700
cycles in all. Eight windows take 8,192 cycles of slots against 8,854 cycles
of samples, so the FFT keeps up at any beat spacing of 8 cycles or more.
