Pipit-AGC interface specification
=================================

This document gives everything that is seen at the ports and in the ring
registers of ``pipit_agc``, in enough detail to verify the block from it.
Cycle numbers count rising edges of ``clk``: a beat is presented in cycle 0
when ``din_valid`` is high at the edge that ends cycle 0, and an output is in
cycle ``n`` when it is high at the ``n``-th edge after that one.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south, west end
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south, west end
     - core reset, active low
   * - ``din_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is on ``din_data``
   * - ``din_data``
     - in
     - 256
     - ``clk``
     - west
     - antenna ``a``: I in bits ``32a+15:32a``, Q in ``32a+31:32a+16``
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - west
     - with ``din_valid``: this beat is body sample 0 of a symbol
   * - ``dout_valid``
     - out
     - 1
     - ``clk``
     - east
     - a compensated beat is on ``dout_data``
   * - ``dout_data``
     - out
     - 256
     - ``clk``
     - east
     - compensated beat, same layout as ``din_data``
   * - ``gcmd_valid``
     - out
     - 1
     - ``clk``
     - south, west end
     - one gain command on ``gcmd_data`` (one cycle each)
   * - ``gcmd_data``
     - out
     - 32
     - ``clk``
     - south, west end
     - gain command
   * - ``exp_valid``
     - out
     - 1
     - ``clk``
     - east
     - an exponent beat is on ``exp_data``
   * - ``exp_last``
     - out
     - 1
     - ``clk``
     - east
     - the last beat (137th) of a table
   * - ``exp_data``
     - out
     - 64
     - ``clk``
     - east
     - exponent beat
   * - ``exp_ready``
     - in
     - 1
     - ``clk``
     - east
     - the consumer takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - a ring word is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - west
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - a ring word is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - east
     - ring word
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``ring_clk``
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode: resets come straight from the pins
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``ring_clk``
     - north
     - chains 0 to 7 top ``clk``, 8 to 15 partition, 16 ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``ring_clk``
     - north
     - chain outputs, same order

Timing at the ports (SS, 0.63 V, 100 C, ``func``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``din_valid``, ``din_data``
     - input delay 376 ps
   * - ``sym_strobe``
     - input delay 518 ps
   * - ``dout_valid``, ``dout_data``
     - output delay 424 ps
   * - ``exp_valid``, ``exp_last``, ``exp_data``, ``exp_ready``
     - 471 ps each way
   * - ``gcmd_valid``, ``gcmd_data``
     - output delay 518 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - 4.0 ns each way on ``ring_clk``

Every input is driven by a BUFx4_ASAP7_75t_R and every output carries 5 fF.
Minimum input and output delays are 0. Every port of the core domain is
registered directly behind the pin, except ``exp_ready``, which drives the
load enable of the exponent output registers so that a beat can be taken in
every cycle.

Sample path
-----------

Beats must be at least 8 cycles apart (122.88 Msps gives 8 or 9 cycles at
1.0625 GHz). A beat that comes fewer than 8 cycles after the previous
accepted beat is discarded whole: it is not forwarded, transformed or
counted, and the sticky flag ``SPACING_ERROR`` is set. ``sym_strobe`` is only
read together with ``din_valid``.

Every accepted beat leaves on ``dout`` exactly 10 cycles later (limit 14),
in order, compensated per antenna as the specification's compensation
section gives, with the gain index in force at that beat's sample.
``dout_valid`` is high for one cycle for each beat.

Symbol timing
~~~~~~~~~~~~~

The block counts samples from the last strobe: the strobe beat is body sample
0 and the count ``t`` rises by one at each accepted beat, saturating at
8,191, so a long CP never gives a second CP start. Samples 0 to 4095
are the body. A CP starts at the beat with ``t = 4096``, and that beat and
the following beats up to the next strobe are CP samples, CP sample
``c = t - 4096``. A symbol is complete at its body sample 4095 whatever
follows. Before the first strobe after a core reset the timing is unknown:
no command is issued and no window is transformed.

A strobe that comes before body sample 4095 of the current symbol (an early
strobe) abandons that symbol: its windows, including those still inside the
FFT, are never added, it produces no exponent table, and the sticky flag
``SYMBOL_ABANDONED`` is set. The strobe starts the next symbol. A missing
strobe only lengthens the CP. The CP between a symbol's body sample 4095 and
the next strobe must be 128 samples or more; a shorter CP abandons the later
symbol in the same way. A symbol whose strobe comes fewer than 128 samples
after the last complete symbol's body sample 4095 can be abandoned as well.

The symbol count rises by one at every strobe (abandoned symbols included)
and is 0 after a core reset, so the first symbol is number 1. It is 32 bits
and wraps.

Gain control
------------

Each antenna has a gain index from 0 (least analog gain) to 15. An attack
lowers the index, a release raises it. The AFE control applies the same
index changes to the analog gain, and compensation switches to the new
factor on exactly the landing sample, so the compensated output stays
calibrated.

Gain command format
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``mask``
     - antennas that take the command
   * - 11:8
     - ``value``
     - step size (relative) or the new index (absolute)
   * - 12
     - ``raise``
     - 0 lowers the index (attack), 1 raises it (release); 0 in an absolute
       command
   * - 13
     - ``absolute``
     - 1: set the index to ``value`` and cancel any pending step
   * - 15:14
     - ``cp``
     - CP starts to pass before the landing CP: 0 the CP in progress, 1 the
       next CP, 2 the one after
   * - 23:16
     - ``offset``
     - the landing sample ``L`` (section Landing): the step lands on CP
       sample ``L`` of the landing CP. ``L`` is at most 127, so bit 23 is 0
   * - 31:24
     -
     - zero

A relative step is clamped at both ends of the table, by the block and by the
AFE control alike: an attack of 4 from index 3 gives index 0.

Landing
~~~~~~~

A command lands on a sample of the input stream that the AFE control and the
block both count. The landing sample is CP sample ``L = min(LANDING, 127)``,
since every legal CP (128 samples or more) has a sample 127, and the
command's ``offset`` field carries ``L``. For each antenna with a pending
step, the count of CP starts to go is ``cp`` when the command is issued and
falls by one at each CP start beat (while it is above 0). The step lands on
the first beat that is not a strobe at which that count is 0 and that beat
is CP sample ``L``. A strobe beat never lands a step. If the landing CP ends
before its sample ``L``, which only a CP shorter than 128 samples can do, the
step waits with its count at 0 for sample ``L`` of a later CP. An early
strobe is no CP start, so a step whose count is above 0 keeps waiting. A step
therefore always lands in a CP, at least ``MIN_LEAD`` samples after its
trigger. The landing beat and every later beat use the new index.

The landing CP is chosen from the trigger beat's ``t`` and ``MIN_LEAD``
(at least 1): the landing sample must be at least ``MIN_LEAD`` samples after
the trigger sample, so that it has not yet passed the analog gain stage
when the command arrives.

- In the body (``t < 4096``): ``cp = 1`` if ``4096 + L - t >= MIN_LEAD``,
  else ``cp = 2``.
- In a CP (``t >= 4096``): ``cp = 0`` if ``4096 + L - t >= MIN_LEAD``,
  else ``cp = 1``.

Detectors
~~~~~~~~~

For each enabled antenna (``ANTENNA_ENABLE``) whose step is not pending, at
each accepted beat after the first strobe:

- A sample is near-clip when ``|I|`` or ``|Q|`` is above ``ATTACK_THRESHOLD``
  and loud when ``|I|`` or ``|Q|`` is above ``RELEASE_THRESHOLD`` (magnitudes
  of 17 bits, so -32768 gives 32768).
- The near-clip count adds 1 for a near-clip sample. An attack is due when
  the count is at least ``ATTACK_COUNT`` (taken as at least 1). Otherwise the
  window count rises by one, and when it is at least a nonzero
  ``ATTACK_WINDOW`` both counts restart at 0. The sample that restarts them
  has been counted. The window count is 16 bits and wraps.
- The quiet count restarts at 0 on a loud sample and otherwise rises by one
  (saturating at 65535). A release is due when it is at least
  ``RELEASE_QUIET``, no attack is due, and the antenna's blocker flag is
  clear.
- An attack is issued only if the index is above 0, a release only if it is
  below 15, and a step of size 0 is never issued. A due attack that issues
  nothing restarts the near-clip and window counts, so that the antenna can
  still release once the signal falls. A due release that issues nothing
  leaves the counts as they are.

All antennas that attack at one beat share one attack command (``value`` is
``ATTACK_STEP``), and all that release share one release command (``value``
is ``RELEASE_STEP``). The attack command is in cycle 4 after the triggering
beat and the release command in cycle 5, each only when present (limit 5).
After a command an antenna issues nothing until its step has landed, and at
the landing beat its near-clip, window and quiet counts restart: the landing
sample is the first one counted.

The blocker flags that the detectors use change at strobes, and otherwise
only when a late classification ends. At the strobe of symbol ``n`` they take
the flags of symbol ``n - 2`` if its classification has ended, else they keep
their value, and the strobe beat itself uses the new flags. A classification
of symbol ``n`` that ends after the strobe of symbol ``n + 2`` sets the flags
when it ends, however many strobes have come since. The flags are all clear
after a core reset.

Core reset and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset sets every index to ``RESET_INDEX``, cancels every pending
step, and forgets what the AFE control holds. At the first strobe after a
core reset the block sends an absolute command to all antennas (``mask``
0xFF, ``value`` ``RESET_INDEX``) in the attack position, cycle 4, with the
landing chosen as above from ``t = 0``. Every antenna is then pending until
it lands. Until it lands ``dout`` is uncalibrated, and status bit
``CALIBRATED`` is clear.

Exponent port
-------------

Each classified symbol gives a table of 273 PRBs by 8 antennas, sent as 137
beats in PRB order with ``exp_valid``, ``exp_data`` and ``exp_last`` held
until ``exp_ready`` is high at an edge. Beat ``b`` holds PRB ``2b`` in bits
31:0 and PRB ``2b+1`` in bits 63:32, antenna ``a`` in bits ``4a+3:4a`` of its
half. The last beat (``exp_last``) holds PRB 272 in bits 31:0 and the
symbol's 32-bit count in bits 63:32, so the consumer can tell which symbol a
table belongs to and whether one was lost. The count is the symbol's own for
any number of strobes after its body sample 4095: the detectors note the
count of each symbol at its body sample 4095, and the table takes it from
there. At most one symbol is between its body sample 4095 and its table,
since the next complete symbol ends at least 4,097 beats later.

When ``SUM_VIEW`` is set, the table carries group sums in place of
exponents, for bring-up and test: the 4 bits of PRB ``r`` and antenna ``a``
are bits ``4q+3:4q`` of the sum code ``P`` of group ``r + 34``, with ``q``
the symbol's count modulo 4, so four consecutive symbols show every bit of
every PRB sum. Classification, history and flags are unchanged by it.

The table below gives the cycles from a symbol's body sample 4095 to the
first and the last beat of its table. The last beat is held to the limit
(limit 12,000 at 122.88 Msps with ``exp_ready`` high). The time grows at a
slower beat rate. Between frames the FFT flushes one slot per cycle, but
once the next symbol's body starts it advances only with the samples, eight
slots per beat, so the part of the drain left at the end of the CP takes
longer when beats come further apart.
The figures were measured with a CP of 128 samples, the next symbol
following and ``exp_ready`` high, in a simulation of the RTL outside the
testbench. When no beat follows the CP, the table comes at the figures of
beats every 8 cycles whatever the spacing was.

.. list-table::
   :header-rows: 1

   * - Beats
     - First beat of the table (cycles)
     - Last beat of the table (cycles)
   * - every 8 cycles
     - 8,865
     - 9,001
   * - 8 and 9 cycles apart in turn
     - 9,310
     - 9,446
   * - at 122.88 Msps (8 or 9 cycles, 8.647 on average)
     - 9,440
     - 9,576
   * - every 9 cycles
     - 9,747
     - 9,883
   * - every 10 cycles
     - 10,597
     - 10,733
   * - every 11 cycles
     - 11,412
     - 11,548
   * - every 12 cycles
     - 12,197
     - 12,333
   * - every 16 cycles
     - 15,017
     - 15,153
   * - every 24 cycles
     - 19,105
     - 19,241

If the previous table has not been read out when a new table is about to be
written, the new table is discarded whole, the old one is still sent
complete, and the sticky flag ``EXP_OVERRUN`` is set.

Register ring
-------------

A ring word is one transaction.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``op``
     - 0 idle, 1 write, 2 read, 3 read response
   * - 29:26
     - ``hop``
     - instances to pass before the target
   * - 25:16
     - ``address``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data in a response

Each instance takes a write or read whose ``hop`` is zero. A taken write
leaves as an empty slot (``ring_out_valid`` low). A taken read leaves as a
read response with ``hop`` 0, the same address, and the register's value. A
write or read with ``hop`` above zero leaves with ``hop`` less one. Read
responses, idle words and empty slots pass unchanged, and an empty slot
leaves with data 0. A word on ``ring_in``
in ``ring_clk`` cycle 0 is on ``ring_out`` in cycle 3. The ring never stalls.

Registers
~~~~~~~~~

Configuration registers are written into shadow registers in the ring
domain and read back from them. They reach the core only through a commit:
a write of 1 to ``COMMIT`` bit 0 copies every shadow register into the
core's active registers in one core cycle. ``COMMIT_PENDING`` is set from
that write until the copy is acknowledged, and a write to any shadow
register or to ``COMMIT`` while it is set is discarded whole and sets the
sticky flag ``WRITE_DROPPED``. ``COMMIT`` bit 2 alone clears
``WRITE_DROPPED`` without a commit, bit 1 alone does nothing, and
``COMMIT`` reads as 0. A write to a read-only or unlisted address never sets
``WRITE_DROPPED``. Active registers take their reset values at a core
reset, and shadow registers at a ring reset. ``FFT_SCALE`` is used from the
next strobe on, so every window of a symbol has the same scaling.

With the ``COMMIT`` write on ``ring_in`` in ring cycle 0, a read of
``RING_STATUS`` returns ``COMMIT_PENDING`` set in ring cycles 1 to 4 and clear
from ring cycle 5 on, or from ring cycle 6 on when the write comes in the
first ring cycle in which ``COMMIT_PENDING`` reads clear after the previous
commit. A core reset delays the copy until the core leaves reset, and
``COMMIT_PENDING`` then clears at most 3 ring cycles plus 2 ``clk`` cycles
after the edge at which the core accepts its first beat, if that is later.

Status registers are read from a snapshot of the core's status, taken in one
core cycle and renewed continuously, so every field of a read comes from the
same core cycle. That cycle ended less than 8 ring cycles before the end of
the ring cycle in which the read is on ``ring_in``. The ring cycle counts of
this document hold for every ``ring_clk`` period of 10 ns or more.

They also hold when ``ring_clk`` stops, with the stopped time counted into
one ring cycle. A status read that is on ``ring_in`` in one of the first 8
ring cycles after the clock restarts (those that end at its first 8 rising
edges) can therefore return a snapshot taken before or just as the clock
stopped, however long the stop lasted. Every read from the 9th ring cycle on
returns a snapshot taken after the restart. A read in the first ring cycle
after the restart still shows ``CORE_IN_RESET`` as it was when the clock
stopped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A61
     - block identifier
   * - 0x001
     - ``COMMIT``
     - WO
     -
     - bit 0 commit, bit 1 clear the core's sticky flags with this commit,
       bit 2 clear ``WRITE_DROPPED``
   * - 0x002
     - ``RING_STATUS``
     - RO
     - 0
     - bit 0 ``COMMIT_PENDING``, bit 1 ``WRITE_DROPPED`` (sticky), bit 2
       ``CORE_IN_RESET``
   * - 0x003
     - ``CORE_STATUS``
     - RO, snapshot
     - 0
     - bit 0 ``CALIBRATED``, bit 1 ``EXP_OVERRUN``, bit 2 ``SPACING_ERROR``,
       bit 3 ``SYMBOL_ABANDONED`` (bits 1 to 3 sticky)
   * - 0x004
     - ``SYMBOL_COUNT``
     - RO, snapshot
     - 0
     - bits 15:0 of the symbol count
   * - 0x005
     - ``BLOCKERS``
     - RO, snapshot
     - 0
     - bits 7:0 the blocker flags in use
   * - 0x006
     - ``GAIN_INDEX_LOW``
     - RO, snapshot
     - 0xCCCC
     - index of antenna ``a`` (0 to 3) in bits ``4a+3:4a``
   * - 0x007
     - ``GAIN_INDEX_HIGH``
     - RO, snapshot
     - 0xCCCC
     - index of antenna ``a`` (4 to 7) in bits ``4(a-4)+3:4(a-4)``
   * - 0x010
     - ``ATTACK_THRESHOLD``
     - RW
     - 0x7000
     - bits 15:0, compared with the 17-bit magnitude
   * - 0x011
     - ``RELEASE_THRESHOLD``
     - RW
     - 0x2000
     - bits 15:0
   * - 0x012
     - ``ATTACK_COUNT``
     - RW
     - 4
     - bits 15:0, 0 acts as 1
   * - 0x013
     - ``ATTACK_WINDOW``
     - RW
     - 1024
     - bits 15:0, samples; 0 never restarts
   * - 0x014
     - ``RELEASE_QUIET``
     - RW
     - 0xFFFF
     - bits 15:0, samples
   * - 0x015
     - ``STEPS``
     - RW
     - 0x0C12
     - bits 3:0 ``ATTACK_STEP``, 7:4 ``RELEASE_STEP``, 11:8 ``RESET_INDEX``
   * - 0x016
     - ``LANDING``
     - RW
     - 0x0020
     - bits 7:0, the landing sample; values above 127 act as 127
   * - 0x017
     - ``MIN_LEAD``
     - RW
     - 64
     - bits 11:0, samples, 0 acts as 1
   * - 0x018
     - ``ANTENNA_ENABLE``
     - RW
     - 0x00FF
     - bits 7:0, detector enables
   * - 0x019
     - ``FFT_SCALE``
     - RW
     - 0x03FF
     - bit ``s-1`` halves the outputs of stage ``s``
   * - 0x01A
     - ``CLASSIFY``
     - RW
     - 0x3F34
     - bits 3:0 ``JAM_DELTA``, 7:4 ``HIST_SHIFT``, 13:8 ``BLOCK_LEVEL``
   * - 0x01B
     - ``EXPONENT``
     - RW
     - 0x0210
     - bits 5:0 ``EXP_BASE``, 11:8 ``JAM_BOOST``, 12 ``SUM_VIEW``
   * - 0x020 to 0x02F
     - ``GAIN_TABLE[i]``
     - RW
     - 0x0400
     - bits 11:0, factor of index ``i`` (1024 is unity)

Bits not named read as 0 and are ignored on writes. Unlisted addresses read
as 0 and ignore writes. The whole register is 16 bits wide for the threshold
and count registers.

Where requests meet
-------------------

Each case names the testbench run (``+test=``) that brings it about and the
check that judges it, as the Testbench section of the Pipit-AGC
verification document gives them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
     - Check
   * - two steps on one antenna
     - cannot happen: after a command the antenna waits until its step has
       landed; only the absolute command after a core reset replaces a
       pending step
     - every vector run, and ``reset_core`` for the absolute command
     - AFE control model, which fails a relative command for an antenna
       whose step is pending
   * - attack and release on one beat
     - both are issued, attack in cycle 4 and release in cycle 5, on
       different antennas (an antenna never has both due)
     - ``r3_attack``
     - ``gcmd``, order and cycles
   * - ring write during a pending commit
     - the write is discarded and ``WRITE_DROPPED`` is set
     - ``ring_registers``
     - ring, against a register model that discards the write, then
       ``RING_STATUS`` reads 0x0003 and 0x0002 and a beat is compensated
       with the committed factor
   * - ``COMMIT`` written during a pending commit
     - discarded whole like any other write, so bit 2 sets
       ``WRITE_DROPPED`` instead of clearing it
     - ``ring_registers``
     - ``RING_STATUS`` reads 0x0003 after a commit followed by writes of
       0x0001 and 0x0004 to ``COMMIT``
   * - commit and clear of ``WRITE_DROPPED`` in one write (``COMMIT``
       0x0005)
     - both take effect, so the commit starts and ``WRITE_DROPPED`` is
       cleared
     - ``ring_registers``
     - ``RING_STATUS`` read in the next ring cycle has bit 1 clear
   * - write and read of one register in consecutive ring cycles
     - the read returns the value just written
     - ``ring_registers``
     - ring, against the register model
   * - commit copy against a beat in compensation
     - each antenna pair takes its factor in its own cycle of the beat,
       pair 0 (antennas 0 and 1) first, so a beat can leave with the old
       factor on its first pairs and the new factor on the rest, never the
       other way round
     - ``ring_registers``
     - commit during traffic
   * - commit copy against a beat in the detectors
     - that beat may use the old or the new value of each detector setting,
       and every later beat uses the new ones
     - none at the exact cycle
     - none; the outcome is read from the RTL
   * - commit copy while a symbol is classified
     - the symbol's classification and table use the ``JAM_DELTA``,
       ``HIST_SHIFT``, ``BLOCK_LEVEL``, ``EXP_BASE``, ``JAM_BOOST`` and
       ``SUM_VIEW`` that the active registers hold in the cycle before its
       classification starts, once its fourth window has been added to the
       group sums; a later copy applies from the next symbol
     - none at the exact cycle
     - none; the outcome is read from the RTL
   * - status read during an update
     - returns the last complete snapshot, and all its fields are from one
       core cycle
     - ``ring_registers``
     - status snapshot, and ``SYMBOL_COUNT`` read after each of six strobes
       never falls
   * - exponent readout against the next table
     - the old table is sent whole, the new one is discarded and
       ``EXP_OVERRUN`` is set. A table whose first exponents arrive in the
       cycle in which the last beat of the old table is taken is also
       discarded
     - ``r5_overrun``, not at the exact cycle of the last beat (Pipit-AGC
       verification, section Weaknesses)
     - ``exp``, by symbol count with one table missing, and ``EXP_OVERRUN``
       at the end
   * - exponent table write against its readout
     - cannot happen on the single-port table, because a table is written
       only while none is waiting and read only while one is
     - ``r5_overrun``, ``workload``
     - ``exp``
   * - group-sum read-modify-write
     - updates of one word are in slot order, and the second of two updates
       eight slots apart takes the first's result
     - ``r2_tones`` (tones in bins -1, 0 and 1 of group 170, ``SUM_VIEW``)
     - ``exp``, every bit of every sum
   * - history read-modify-write
     - each word is read once and written once per symbol, in word order
     - ``workload`` (PRBs 196 to 208 flagged by their history),
       ``reset_core`` (history invalid after a reset), ``history`` after
       ``r2_tones`` (flags that follow from history bits below the exponent
       field)
     - ``exp``
   * - classifier against the next symbol's sums
     - the classifier zeroes each word after reading it and finishes before
       the next symbol's first window leaves the FFT (CP of 128 samples or
       more)
     - ``workload`` (CP 288), ``strobe_errors`` (CP 128)
     - ``exp``
   * - early strobe
     - the current symbol is abandoned (symbol timing), and the new one
       starts
     - ``strobe_errors``
     - ``exp``, ``SYMBOL_ABANDONED`` at the end and the AFE control model
   * - missing strobe
     - the CP lasts until the next strobe, and pending steps wait for it
     - ``strobe_errors`` (CP of 2,000), ``reset_ring`` (CP of 4,400)
     - ``gcmd`` and the AFE control model
   * - beats closer than 8 cycles
     - the later beat is discarded and ``SPACING_ERROR`` set
     - ``stalls``, ``strobe_errors``, ``ring_registers``, ``reset_sweep``
     - ``dout`` (no extra beat) and ``SPACING_ERROR`` at the end
   * - ``exp_ready`` low
     - the beat is held, and tables that arrive meanwhile are discarded
     - ``r5_overrun``, and every run but ``workload`` (ready in three
       cycles of four)
     - ``exp``, a beat not taken must be held unchanged
   * - blocker flags of symbol ``n - 2`` ready in the cycle of the strobe
       of symbol ``n``
     - the flags are taken at that strobe, and the strobe beat already uses
       them, as when they are ready earlier
     - none at the exact cycle (Pipit-AGC verification, section Weaknesses)
     - none
   * - sticky flag raised in the cycle of its clear
     - the flag stays set, because setting has priority over the clear in
       every sticky flag
     - none at the exact cycle, which the ports do not show (Pipit-AGC
       verification, section Weaknesses)
     - none

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - The other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every core register, active registers to their reset values, the
       gain indices, pending steps, symbol timing and count, the clear pass
       of the group sums, history validity, the exponent table state
     - the ring keeps running and answering; ``CORE_IN_RESET`` reads 1; a
       pending commit completes after the core reset ends; snapshots stop
       and the last one is kept
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring pipeline (words in flight are lost), shadow registers, the
       ring side of the commit and snapshot handshakes, ``WRITE_DROPPED``,
       the snapshot, so that status reads in the first 3 ring cycles whose
       words the ring accepts after the reset return the snapshot registers'
       reset values, and reads from the 4th on a new snapshot (core out of
       reset)
     - the core keeps its active registers and runs on; a commit whose copy
       has not begun is lost

Both resets are asserted asynchronously at the pin and reach their logic
through a two-flip-flop synchronizer. The wire from the pin to the
synchronizer may take up to 941 ps, and a change that reaches the first
flip-flop close to an edge is taken at that edge or the next. Edges of the
domain's clock are therefore counted from edge 0, the first rising edge at
least 941 ps after the pin changes, and each window below starts and ends at
the edge given or one edge earlier.

From edge 2 after the pin falls to edge 1 after it rises, the ports behind
the reset accept nothing: beats, ``exp_ready`` and ring words are ignored.
``dout_valid`` and ``gcmd_valid`` in the core domain and ``ring_out_valid``
in the ring domain are low from edge 3 after the fall to edge 2 after the
rise. The exponent port's masks take the synchronizer's output directly, so
``exp_valid`` and ``exp_last`` are low from edge 2 after the fall; a beat
withdrawn there was not taken, even if ``exp_ready`` was high. A data bus
has no meaning while its valid is low, and ``dout_data`` still carries beats
for a few cycles of the window. An empty ring slot carries data 0 as at any
other time. A beat or ring word sampled at edge 2 after the rise or later is
accepted, so a first transfer sampled at least 941 ps plus two clock
periods after the pin rises is never lost.

With ``test_mode`` high both resets come straight from their pins, without
the synchronizer, and are sampled as inputs of their own domain. Edge 0 is
then the first edge that samples the pin's new level, every window above
starts and ends two edges earlier, and no window is one edge early.

At power-up both resets must be asserted, and ``ring_rst_n`` must have been
low for its minimum length before ``rst_n`` rises. Until the ring reset has
acted, the ring side of the commit handshake is unknown, and a core that
leaves reset first can copy unknown shadow registers into the active ones
(a four-state simulation shows an unknown ``RESET_INDEX`` in the first gain
command). After power-up either reset can be applied alone.

After a core reset the clear pass of the group sums takes 114 cycles and
ends long before the first window reaches it.
