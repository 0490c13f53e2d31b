RTL repair after freeze
=======================

Three behaviours at the ports broke the interface specification with legal
input, each shown by a case that now stands in the testbench (verification
document, section Cases). The repair is commit ``5eb293a``. It changes the
top's RTL only; the partition's sources are unchanged, so its layout
stages keep their inputs.

Faults and mends
----------------

Landing on a short CP. A step whose landing CP was shorter than the
``LANDING`` offset landed on the next strobe beat, in the body. With
``LANDING`` 200, ``MIN_LEAD`` 64 and CPs of 150, ``short_cp_landing`` gave
on the old RTL::

   gain command 0x00c80101 has offset 200 and cp 0, the landing rule gives offset 127 and cp 1 for its trigger at t = 4196
   the step of antenna 0 landed on the strobe beat 8556, 50 samples after its trigger, not on CP sample 127 of a later CP

The landing sample is now CP sample ``min(LANDING, 127)``, which every
legal CP has, the command carries it, and a strobe never lands a step.

Table count and tags. The exponent unit rebuilt the symbol count from a
4-bit tag, and the power unit kept abandonment per tag, so 15 or more
strobes while a symbol was in flight gave a wrong count or lost its table
(``strobe_burst_17``; 15 strobes: count 19 for symbol 3, 16 and 17: no
table of symbol 3 within 12,000 cycles). The detectors now note each
complete symbol's count at its body sample 4095, and the table takes that
count. Tags advance only past a transformed symbol of 448 samples or more,
since a shorter symbol's only frame is overwritten in the FFT's first
stage. Frames that can still reach the power unit span about 5,200 beats,
less than the 7,168 that the tag needs to wrap.

Late blocker flags. A classification that ended after two more strobes was
held but never used (``late_blockers``: ``BLOCKERS`` read 0x0F, symbol 3's
flags, until the strobe of symbol 9). A result is now taken at the second
strobe after its symbol completed, or when it ends if that strobe has
passed. On the repaired RTL 0xF0 is first read 9,442 cycles after symbol
4's body sample 4095 and holds until the strobe of symbol 9.

Runs
----

The machine was new, with an empty build folder. Trial fft-r9 built the
partition from commit ``07fc449``, whose partition sources equal the
repair's, at 8 threads from 20:38 to 22:06 UTC on 2026-12-29, with its
hand-off views. Its ECO report equals fft-1.2's (setup +55.9 ps at SS, hold
+7.3 ps at FF, no routing violation) and so does its model comparison
(largest difference +25.2 ps at ``scan_in[1]`` hold).

Trial agc-r15, the repaired top around fft-r9, failed twice at the clock
tree stage:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    cross_37015969_far17016 (BUFx12f_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_501_1_Right_500 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

A far repeater planned at that stage stands FIRM at its row's end next to
the partition. The stage's repair sized it up from BUFx6f, the cell grew
from its origin into the row's end cap, and legalization keeps a FIRM cell
where it is. The first mend stood such a cell again after ``repair_design``
only, and the second attempt failed on the same cell, which the timing
repair had sized. Commit ``e720df6`` stands every planned cell that
overlaps its row's end or a fixed cell again on its own row before each
legalization of the top's clock-tree stage and after each
``repair_design``. On agc-r15's placed database with every far repeater
swapped to BUFx12f, ``check_placement`` listed end-cap overlaps without the
step and passed with it (16 cells moved).

Trial agc-r16 ran the same top with that mend, from placement on, at 8
threads from 00:07 UTC on 2026-12-30. Detailed routing took 93 minutes and
7 passes (12,621 violations after the first, none after the last). The ECO
stage found setup +25.0 ps at SS and hold -27.5 ps at FF on the extracted
routes, moved 261 cells to a slower threshold flavour, put in 78 hold
buffers and routed the whole top again from its guides (12,735 violations
after the first pass, none after 8):

.. code-block:: text

   eco: worst hold at FF, before (ps) -27.5
   eco: hold buffers, extracted timing 78
   eco: routing violations, ECO 0
   eco: worst setup at SS, after (ps) 28.2
   eco: worst hold at FF, after (ps) 3.4

Sign-off of the repaired design
-------------------------------

``make signoff NUM_CORES=8`` of commit ``8070351`` ran in a clean clone on
the build folder of fft-r9 and agc-r16, from 03:14 UTC on 2026-12-30. It
took up agc-r16 at its ECO stage, where an earlier run had stopped. The
partition passed (SIGNOFF PASS, 26 checks). The top failed two items of its
28 checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": gcmd_data[23]
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/clk: 0.0486 ns (at most 0.04705), u_detect/in_strobe$_DFF_P_/CLK at 0.3289, mean 0.2803; 1 of 624 port registers over

The landing sample of the repaired RTL is at most 127, so bit 23 of a gain
command, the top bit of its ``offset`` field, is always 0. The
configuration now lists it beside bits 31 to 24, with that reason, and the
interface specification states it.

The register clocked by ``sym_strobe``, ``u_detect/in_strobe``, sits on a
leaf at the end of a long branch of the register tree (a BUFx16f repeater
with 105 ps of wire and cell delay at FF), 27 ps later than the leaves of its
neighbourhood. Its offset from the mean arrival of the port registers was
42.5 ps at SS, 45.3 ps at TT and 48.6 ps at FF, against 47.05 ps. The worst
hold from that register was 49.0 ps at FF, so an earlier clock costs
nothing there. Commit ``71c6fcc`` adds a clock-pin stage to the top between
its ECO and final stages. It moves every port register whose arrival lies
more than 40 ps from the mean at SS or FF onto the leaf of its own tree
within 40 um that brings it nearest the mean, routes the two clock nets
again and times the new routes. On agc-r16's ECO database it moved one
register:

.. code-block:: text

   clock_pins: port registers 608
   clock_pins: moved u_detect/in_strobe$_DFF_P_ from +43.0 ps to +2.1 ps, onto clkbuf_leaf_15_clk_regs

The stage counts 608 port registers where sign-off counts 624, and its
arrivals (late at SS, early at FF) read the offset of ``in_strobe`` 5.6 ps
lower than sign-off at FF, which the 7 ps between its target and the limit
allows for.

Run agc-r17 is that stage on agc-r16's ECO database, in ``make signoff``
of commit ``71c6fcc`` in a clean clone on a copy of the same build folder,
started at 06:31 UTC. Every earlier stage kept its inputs and was not run
again, nor was the partition's sign-off. The stage's detailed route went
through the whole top in 4 passes (100, 85, 85 and 0 violations, 58
minutes). Its own timing on the new routes:

.. code-block:: text

   clock_pins: routing violations 0
   clock_pins: largest offset from the mean, after (ps) +35.8 at u_detect/in_data\[10\]$_DFF_P_
   clock_pins: worst setup at SS, after (ps) 28.5
   clock_pins: worst hold at FF, after (ps) 3.4

The top then passed sign-off:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS pipit_agc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - agc-r16 (``8070351``)
     - agc-r17 (``71c6fcc``)
   * - setup at SS, ``func`` (ps)
     - +28.2
     - +28.5
   * - hold at FF, TT, SS (ps)
     - +3.4, +7.6, +12.7
     - +3.4, +6.3, +11.1
   * - port-register skew at SS, TT, FF (ps)
     - 42.5, 45.3, 48.6
     - 33.3, 36.8, 40.0
   * - largest model difference (ps)
     - +402.0 at ``rst_n`` setup
     - +402.4 at ``rst_n`` setup
   * - verdict of the top
     - FAIL (``structure``, ``clocks``)
     - PASS

The largest skew at FF is now at ``u_detect/in_data[10]`` (40.0 ps).
The project checks of the same run pass, except the bus plan: scan shift
through 8 and 17 chains, four-state on the RTL and both final netlists (0
unknown of 2,436 control samples), SLVT 27.1%, utilization 55.3%, flat
timing (setup +28.5 ps at SS in ``func``, +537.6 ps in ``shift``, hold +3.4
ps at FF in both) and the floorplan check of both final databases. The
bus-plan check fails all 18 buses (``signoff/pending``), with the figures of
agc-r16 to within 0.3 um.
