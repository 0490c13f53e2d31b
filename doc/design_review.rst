Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding was worked through a concrete
case. A second set of cases was later raised by reading the plan and the
requirements. Every case below held for the plan, and the specification was
changed for each. The last column names the testbench run or layout result
that shows the fix; runs are those of the top-level testbench
(doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stage 3 keeps four samples a word and reads each word once, but read
       data is valid for one cycle, so three of four slots would read X.
       Reading once per slot needs 1.25 accesses a cycle in the CP flush.
     - serious
     - Each word is read once and captured whole in the next cycle. Lane 0
       goes from the macro through the bank select alone into the
       butterfly, the other lanes come from the capture register, which
       holds through stalls.
     - runs workload, stalls, r2_tones (group sums in ``SUM_VIEW``);
       placed timing of the macro-read paths at SS
   * - R2
     - Group 34 (bins 615 to 617) leaves the FFT at positions 921, 89 and
       601, so "window 1 writes" would overwrite two of its bins.
     - serious
     - Every window adds. The classifier zeroes each word after reading it,
       and a clear pass zeroes all words after reset and after an abandoned
       symbol.
     - run r2_tones (single-bin tones in each bin of one group and of group
       170), first symbol after reset
   * - R3
     - A blocker that keeps clipping until its step lands causes repeated
       attacks that walk the index off the table, while compensation keeps
       one pending step.
     - serious
     - An antenna is locked out until its step lands, and its counts restart
       at the landing sample. At most two commands a beat, in cycles 4 and 5.
     - run r3_attack
   * - R4
     - A full-scale input rounds past the FFT range and wraps, and with
       scaling in every stage a full-scale input through W^128 reaches
       11,584 and wraps.
     - serious
     - The feed rounds with saturation to one bit less than the FFT width,
       and every butterfly and twiddle output saturates.
     - run r4_fullscale
   * - R5
     - With ``exp_ready`` low for one symbol, the next table overwrites the
       single buffer while the old one is being read.
     - serious
     - The new table is discarded whole if the old one has not been read
       out, and a sticky overrun flag is set.
     - run r5_overrun, status read over the ring
   * - R6
     - The single-port history needs a read and a write per word, which
       halves the pass rate if both fall in one macro.
     - minor
     - Word ``w`` is kept in macro ``w mod 3``, so the read and the trailing
       write-back fall in different macros.
     - ``exp_latency_cycles`` figure of the workload
   * - R7
     - Six 128x64 accumulator macros in one column need 201.6 um against a
       145 um outline.
     - minor
     - Two columns of three along the partition edge, pins facing a shared
       channel.
     - accumulator columns in the floorplan check of the top, on its power
       grid database in continuous integration and its final database in
       sign-off
   * - R8
     - The macro-read-to-butterfly path comes to about 900 ps with a 16:1
       word and bank select.
     - minor
     - Lane 0 alone takes the direct path, through a 4:1 bank select. The
       twiddle multipliers have three pipeline stages.
     - placed timing of the partition at SS
   * - S1
     - A core reset alone returns the block's gain index to 12 while the AFE
       stays at 8, and relative commands never remove the error.
     - serious
     - At the first strobe after a core reset an absolute command sets every
       antenna to ``RESET_INDEX`` and cancels pending steps, landing in a CP.
       ``CALIBRATED`` is clear until it lands.
     - run reset_core
   * - S2
     - A trigger on CP sample 39 with landing offset 40 gives a step that
       cannot land on sample 40, which has already passed the analog stage.
     - serious
     - ``MIN_LEAD`` sets the least distance from trigger to landing sample,
       and the ``cp`` field of the command follows from it.
     - run r3_attack
   * - S3
     - A discarded or missing table leaves a consumer that pairs tables with
       symbols in order one symbol out of step.
     - serious
     - The last beat of each table carries the symbol's 32-bit count.
     - runs r5_overrun, strobe_errors
   * - S4
     - An attack of 4 from index 3 is not issued, so the antenna keeps
       clipping with gain reduction still available.
     - serious
     - The command is issued and both sides clamp the index at the table end.
     - run r3_attack
   * - S5
     - A change of ``FFT_SCALE`` in mid-traffic gives the windows of one
       symbol different scaling, and the symbol's sums mix two scales.
     - serious
     - The feed samples ``FFT_SCALE`` at the strobe and the start token
       carries it through the stages. Each bin power's exponent is corrected
       by the frame's total shift.
     - run scale_change
   * - S6
     - After an early strobe the clear pass either runs while the abandoned
       window is still adding or cannot finish before the next symbol, and
       an early strobe in window 1 would clear a valid symbol's sums.
     - serious
     - Frames of an abandoned symbol are never added, also those still in
       the FFT. The clear runs at once, and only if the abandoned symbol had
       added a window.
     - run strobe_errors
