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

Trial agc-r16 runs the same top with that mend, from placement on, started
at 00:07 UTC on 2026-12-30. Its figures are not in this record; the run
table gives the stage that it had reached when this record was written.
