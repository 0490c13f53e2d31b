Pipit-AGC verification
======================

The block is verified against a reference model that is written from the
specification and the interface specification alone. The model computes, for
a stream of beats, every output that the testbench checks: the compensated
beats on ``dout``, the gain commands and the exponent tables. A case
generator drives the model with stimulus designed for each case and writes
the stimulus and the expected outputs as vector files, which the testbench
reads with ``$readmemh``.

Reference model
---------------

The model (``model/pipit_model.py``) works in samples and never in cycles.
Its expected outputs therefore hold for any beat spacing of 8 cycles or
more, and for any pattern of gaps and ``exp_ready`` stalls that the
testbench applies. Python integers and int64 numpy arrays carry every value
exactly, so the model is bit-exact wherever the specification defines the
arithmetic.

The model covers the whole datapath in the order of the data flow.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model does
   * - registers
     - holds every configuration register with its reset value and mask,
       applies the writes of ``config.hex`` as one commit before traffic, and
       returns to reset values at a core reset
   * - symbol timing
     - counts ``t`` from each strobe, marks CP starts, early strobes, short
       CPs and the symbol count
   * - detectors
     - near-clip, window and quiet counts per antenna, attack and release
       commands, clamping, the landing sample ``min(LANDING, 127)`` in the
       command and in the choice of ``cp``, landing on that CP sample and
       never on a strobe beat, lockout until landing, count restarts at the
       landing sample, the absolute command at the first strobe after a core
       reset, blocker flags of symbol ``n - 2`` from the strobe of symbol
       ``n``
   * - compensation
     - the gain index in force at each sample and
       ``sat_16(rshift(x * F, 10))``
   * - FFT
     - the feed rounding and the transform exactly as the specification's
       Transform section defines it, at the ``FFT_WIDTH`` of ``pipit_pkg``
   * - group sums
     - bin power, 16-bit float with the exponent correction, and the
       truncated float additions in the order the slots leave the FFT
   * - classifier
     - jammer and blocker flags, history with its validity after a core
       reset, exponents and ``SUM_VIEW``
   * - exponent port
     - the 137 beats of each table, the symbol count in the last beat

``FFT_WIDTH`` is read from ``rtl/pipit_pkg.sv``, so a change of the width
changes the expected bins and sums when the cases are regenerated.

Limits of a sample model
~~~~~~~~~~~~~~~~~~~~~~~~

A few outcomes depend on how many cycles a symbol's drain and classification
take, which a sample model cannot know. The model refuses a case that would
depend on one of them, and the generator is built so that none does.

.. list-table::
   :header-rows: 1

   * - Situation
     - Rule of the model
   * - core reset shortly after a symbol completes
     - refused when it comes within 2,000 beats of that symbol's body sample
       4095, because its table may still be in flight
   * - blocker flags of symbol ``n - 2`` that may change after the strobe
       of symbol ``n``
     - when the strobe comes within 1,400 beats of the completion of symbol
       ``n - 2`` and the flags differ, the classification may end after the
       strobe. The model takes the new flags at the strobe and refuses a case
       in which a release of an antenna whose flag changes is decided
       between the strobe and 1,400 beats after that completion. The
       generator prints this span for every case that has one, and the
       vectors hold no ``BLOCKERS`` value.
   * - release decided on the strobe beat at which the flags change
     - the model uses the new flags from the strobe beat on, and refuses a
       case in which the decision would differ with the old flags
   * - mid-traffic write
     - only ``FFT_SCALE``, in use from the first strobe at least 64 beats
       after the write
   * - ``exp_ready`` held low until a core reset (event kind 6)
     - the table of the one symbol that completes meanwhile is lost at the
       reset; refused when the hold starts within 2,000 beats of a symbol's
       body sample 4095, when a second symbol completes, or when no reset
       follows

Cases
-----

Every case starts from a core reset and a commit of its ``config.hex``, so
the first strobe of every case sends the absolute command. Unless a case
says otherwise, the gain table has 1 dB steps (``round(1024 * 10^((12 -
i) / 20))``, unity at index 12), so every landed step changes ``dout``.
Traffic is noise-like OFDM built per 1024-sample window from random bins,
shaped per PRB in 6 dB steps with some empty PRBs, with antenna levels 1 dB
apart, and each CP repeats the tail of the body that follows it.

Where a case adds the blocker tone (bin 450, group 320), it lifts that
guard group of its antennas to exponent 33 to 35 at an FFT width of 12,
while every other guard group of the case stays at 30 or below, clipping
bursts included. Such cases, apart from ``strobe_errors`` (63, no flags),
set ``BLOCK_LEVEL`` to ``2W + 8`` (32 at a width of 12), because each bit of
FFT width moves every bin power by two octaves. ``late_blockers`` has a
blocker tone of its own, described with the case.
The releases of ``workload``, ``stalls`` and ``reset_core`` are placed around
the flags that follow, so the generator stops without writing one of these
cases when its flags come out otherwise.

A tone of amplitude ``A`` (per component of the 16-bit sample) at the centre
of a bin gives its group sum the float exponent ``floor(2 log2 A) + 2W - 11``,
whatever ``FFT_SCALE`` is, as long as no bin saturates. A PRB flagged as a
jammer then gets ``floor(log2 A) + W - 5 + JAM_BOOST - EXP_BASE`` before the
clamp, one step for each octave of ``A``. With the ``FFT_SCALE`` of 0x01F
that most traffic cases use, a bin saturates at 2^11 per component at a width
of 12, which holds the exponent of every group sum to 37 or less. With
``JAM_BOOST`` 4 and ``EXP_BASE`` 8 no exponent then exceeds 15 before the
clamp, so ``r5_overrun`` sets ``JAM_BOOST`` to 8. Its tones sit a quarter
octave above a step, so the 3 dB compensation step after one attack leaves
them in their octave. The generator stops without writing the case when a
planned exponent comes out otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Strobes
     - Beats
     - What it checks
   * - ``workload``
     - 5
     - 21,984
     - Five whole symbols at the NR rate (first CP 352, then 288) for the
       throughput and latency figures. A jammer tone in PRB 100 and a blocker
       tone at bin 450 (group 320) on antennas 2 and 5. Clipping bursts in
       symbol 2 cause attacks on antennas 1, 3 and 6, and one at body sample
       4070 of symbol 3 gives ``cp`` 2. Quiet stretches give releases on
       antennas 0, 2 and 5, which the blocker flags of symbol ``n - 2``
       allow or hold off. The blocker tone is removed from antenna 2 in
       symbol 2 and from antenna 5 in symbol 3, so antenna 2 releases in
       symbol 4 alone and antenna 5 releases in symbol 2, before any flags
       are in use, and again in symbol 5. These two releases fall 300
       samples after the strobe that clears the flag, so flags that arrive
       late hold them back. Antenna 0 reaches index
       15 by a clamped release, after which a due release issues nothing.
       PRBs 196 to 208 rise from symbol 4, which the history flags as
       jammers. The exponents spread over 0 to 14 at an FFT width of 12.
       The exponent clamp at 15 is reached in ``r5_overrun``.
   * - ``stalls``
     - 3
     - 12,964
     - Traffic as in ``workload`` for the testbench's beat spacings of 8
       and 9 cycles and its gaps. ``ATTACK_COUNT`` is 0, which acts as 1, so
       the first near-clip sample of a burst attacks on antennas 0, 3 and 6.
       Antennas 2, 5 and 6 are quiet from the first landing, apart from
       loud samples on I and then on Q, 1,200 samples apart, as in
       ``reset_ring``. Antennas 2 and 5 release 1,500 samples after their
       last loud sample, and antenna 6 after its attack has landed. In
       symbol 3 the blocker flags of symbol 1 hold off a second release of
       antennas 2 and 5, so antenna 6 releases alone.
   * - ``r2_tones``
     - 4
     - 50,232
     - Every window holds the same tones, one in each bin of groups 34
       (bins -409 to -407), 121, 170 (bins -1, 0 and 1, which straddle the
       frame boundary) and 306, with a different amplitude for every bin,
       group and antenna, and a factor of 1100 at index 12. ``SUM_VIEW`` is
       set, so the four tables show every bit of every PRB sum from the first
       symbol after reset. A bin added twice, dropped or overwritten changes a
       sum. The last symbol is followed by a CP of 33,400 quiet samples, and
       ``RELEASE_QUIET`` is 33,000, so every antenna releases only once its
       quiet count has passed 32,767.
   * - ``r3_attack``
     - 5
     - 18,962
     - ``LANDING`` 200 and ``MIN_LEAD`` 64, so every command carries the
       landing sample 127. Attack on antennas 0 to 3 and release on 4 to 6 on
       the same beat, the release clamped at 15. A CP trigger with ``cp`` 0
       on antenna 7, then clipping on all eight antennas from that landing
       at CP sample 127 through a whole symbol (one command with mask 0xFF
       and ``cp`` 1, then lockout). Antennas 0 to 3 keep clipping from CP
       sample 127 of the third CP and are driven to index 0 by a clamped
       attack that lands at sample 127 of the fourth CP, which is 150
       samples long. Further attacks at index 0 issue nothing. The last
       symbol is cut after 1,500 samples.
   * - ``r4_fullscale``
     - 4
     - 16,832
     - Four identical symbols of full-scale tones, square waves with
       +32767 and -32768 components, uniform and Gaussian full-scale noise,
       impulses and a chirp, with ``SUM_VIEW`` set, detectors disabled,
       ``FFT_SCALE`` 0x3F8 and a factor of 1100 at index 12. Saturation
       occurs in compensation, the feed, scaled and unscaled butterflies, the
       ``-j`` rotation and the twiddle products.
   * - ``r5_overrun``
     - 4
     - 16,832
     - Traffic for the testbench's ``exp_ready`` held low across one symbol.
       ``exp.hex`` holds every classified symbol's table. The testbench
       expects the table that arrives during the stall to be missing and
       ``EXP_OVERRUN`` to be set. ``ATTACK_WINDOW`` is 0, so four near-clip
       samples 700 samples apart on antenna 1 still attack. The landing
       offset is 0, and a trigger at body sample 4070 of symbol 2 on antenna
       3 gives ``cp`` 2, so its step passes the first CP start and lands on
       the second, at CP sample 0. ``JAM_BOOST`` is 8, and jammer tones in
       PRBs 2, 4, 6, 8 and 10 give exponents of 13 to 17 before the clamp,
       moved by one PRB from each antenna to the next. With the jammer tone of PRB
       100 (17), each of the three tables that arrive holds 24 exponents
       clamped to 15, 8 at exactly 15 and 8 each at 14 and 13.
   * - ``reset_core``
     - 6
     - 22,794
     - A core reset at body sample 2499 of symbol 2 (events kind 1 then
       kind 4), with attacks still pending, then three symbols. The gain
       table stays at unity, because the active registers return to reset
       values until the commit is repeated. Checks the symbol count
       restarting at 1, the second absolute command, attacks issued again
       after the reset and then none at index 0, a release after the reset
       and its hold-off by the new symbol 1's blocker flag, the clear pass
       (windows of symbol 2 were already added) and the history being
       invalid (PRBs 140 to 160 are 6 levels louder after the reset, which a
       stale history would flag). ``exp_ready`` is held low from the first
       strobe (event kind 6), so the table of symbol 1 is waiting when the
       reset comes and must be dropped at the reset's third edge. The run
       ends with a second core reset at body sample 2033 of the last
       symbol, after a pause of 16 cycles (event kind 5), so the FFT is
       stopped with the start token of the second window inside the third
       twiddle multiplier. No frame may leave the FFT from that token, which
       ``SYMBOL_ABANDONED`` would show.
   * - ``reset_ring``
     - 3
     - 16,880
     - A ring reset of 8 ``ring_clk`` cycles at body sample 2000 of symbol
       2 (event kind 2). Every core output is as without the reset.
       ``MIN_LEAD`` is 0, which acts as 1, so with the landing offset of 32 a
       trigger at CP sample 31 lands on the next sample (``cp`` 0) and one at
       CP sample 32 waits for the next CP (``cp`` 1). That CP is 4,400
       samples long (``t`` up to 8,495) and gives no second CP start, so the
       steps waiting with ``cp`` 1 must not land in it. A trigger at its
       sample 4,300 gives ``cp`` 1. Antennas 0, 1, 3, 4 and 7 are quiet from the first landing.
       Every 1,200 samples a sample one above ``RELEASE_THRESHOLD`` comes on
       I alone or Q alone, in turn and with both signs, and 300 samples later
       one exactly at the threshold, which is not loud. Either component
       alone would leave 2,400 quiet samples, so each of these antennas
       releases only 1,500 samples after its last loud sample, in the long
       CP.
   * - ``strobe_errors``
     - 8
     - 22,776
     - The strobe sequence below, with attacks whose landings cross the
       errors.
   * - ``scale_change``
     - 5
     - 21,056
     - ``FFT_SCALE`` 0x3FF, then 0x0AB written at body sample 1000 of symbol
       2 (``config_mid.hex``) and in use from symbol 3. ``SUM_VIEW`` is set.
       From body sample 300 of symbol 2 every antenna has near-clip samples
       in groups of three, 100 samples apart, with 300 samples between
       groups, so no window of ``ATTACK_WINDOW`` (256) samples holds
       ``ATTACK_COUNT`` (4) of them and no attack is issued.
   * - ``history``
     - 5
     - 22,096
     - Noise-like traffic in which every PRB of every antenna moves by -6,
       -3, 0, 3 or 6 dB from one symbol to the next, CP 288. ``JAM_DELTA`` is
       1 and ``HIST_SHIFT`` 2, so many jammer flags follow from the history
       alone and depend on its bits below the exponent field. Detectors are
       disabled. Exponents spread over 2 to 13.
   * - ``short_cp_landing``
     - 3
     - 12,802
     - Every CP is 150 samples, ``LANDING`` 200 (landing sample 127),
       ``MIN_LEAD`` 64, ``ATTACK_THRESHOLD`` 0x4000, ``ATTACK_COUNT`` 1 and
       ``STEPS`` 0x0C11. Every sample is 0x0100 on I, apart from one
       near-clip sample of 0x5000 on I of antenna 0 at CP sample 100 of the
       second CP (``t`` = 4196), after the absolute step has landed. CP
       sample 127 is then only 27 samples ahead, so the attack carries
       ``cp`` 1 and offset 127 and must land at CP sample 127 of the third
       CP, 4,273 samples after its trigger, not on the strobe 50 samples
       after it. The constant samples show the landing beat on ``dout``.
   * - ``strobe_burst_17``
     - 21
     - 14,792
     - Three complete symbols with CPs of 200 samples, then 17 strobes 20
       beats apart, each abandoning the symbol before it, and the first
       1,500 samples of the symbol after the last. Detectors disabled,
       ``BLOCK_LEVEL`` 63 and ``exp_ready`` always high. The table of
       symbol 3 must arrive within the latency limit while the burst passes
       and must carry the count 3 in its last beat, as the interface
       specification (section Exponent port) requires for any number of
       strobes.
   * - ``late_blockers``
     - 9
     - 27,308
     - Gaussian noise of 100 per component on every antenna, with a tone of
       amplitude 8,000 at bin 480 (guard group 330) on antennas 0 to 3 in
       symbols 1 to 3 and on antennas 4 to 7 in symbol 4. ``CLASSIFY`` is
       0x2134 (``BLOCK_LEVEL`` 33), so the flags are 0x0F for symbols 1 to
       3, 0xF0 for symbol 4 and 0x00 for symbols 7 and 8. Symbol 4 is
       followed by a CP of 128 and two symbols of 200 samples, so the
       strobes of symbols 5, 6 and 7 come before its classification can
       end. Symbols 7 and 8 are complete (CP 128), and the stream ends 1,500
       samples into symbol 9. ``BLOCKERS`` is judged by the rule for late
       classification results in the interface specification (section
       Detectors). No command is issued after the absolute one, because
       ``ATTACK_THRESHOLD`` is 0x7FFF and ``RELEASE_QUIET`` keeps its reset
       value of 0xFFFF. The gain table keeps its reset values.
   * - ``zero_cp``
     - 4
     - 12,481
     - Traffic without the blocker tone, with ``BLOCK_LEVEL`` 63. A complete
       symbol with no CP, an early strobe at body sample 1 of symbol 2, then
       two complete symbols with a CP of 128 between them. The strobe of
       symbol 3 comes two samples after body sample 4095 of symbol 1, so its
       first window leaves the FFT right behind the last window of symbol 1
       while symbol 1 is still being classified. The interface
       specification (section Symbol timing) allows symbol 3 to be
       abandoned, so its table may be missing, but a table that comes must
       equal the model's. The absolute step lands in the CP after symbol 3.
   * - ``held_blockers``
     - 8
     - 30,824
     - The noise and ``CLASSIFY`` of ``late_blockers``, with the blocker tone
       on other antennas in each symbol, so the flags are 0x11, 0x22, 0x44,
       0x88, 0x33 and 0xCC for symbols 1 to 6. Three pairs of complete
       symbols, the first of each pair followed by a CP of 128 and the
       second by a CP of 1,600, then symbols of 400 and 600 samples. Each
       classification of symbols 2, 4 and 6 ends within the 1,600-sample
       CP while the flags of the symbol before still wait, so the detectors
       hold two results at once. ``BLOCKERS`` is read continuously and must
       show the flags of symbol ``n - 2`` from each strobe of symbol ``n``.

The ``strobe_errors`` sequence (CP 128 unless given):

.. list-table::
   :header-rows: 1

   * - Symbol
     - Samples
     - Outcome
   * - 1
     - 700, early strobe in window 1
     - abandoned, nothing added, no clear pass
   * - 2
     - 4,096
     - table
   * - 3
     - 600, early strobe in window 1 while symbol 2 still drains
     - abandoned, nothing added, no clear pass
   * - 4
     - 4,096, then a CP of 2,000 (missing strobe)
     - table
   * - 5
     - 2,600, early strobe after windows 1 and 2
     - abandoned after windows were added, clear pass
   * - 6
     - 4,096, then a CP of 100
     - table
   * - 7
     - 200, starts after the short CP
     - abandoned from its start, no table
   * - 8
     - 4,096
     - table

Symbols 1 and 3 are abandoned while their first window is still in the FFT,
so that window leaves it after the next symbol has started and must be
ignored. Their counts, 1 and 3, differ in bit 1. The absolute command after
reset waits for a CP start, which the early strobe that starts symbol 2 does
not give, so it lands in the CP after symbol 2. In the same way an attack in
symbol 3 and one in symbol 5 land in the CPs after symbols 4 and 6. An attack
late in the 2,000-sample CP lands in the short CP after symbol 6.

Vector files
------------

``python3 model/gen_cases.py`` writes every case into ``tests/cases/<case>/``
and prints one line per case. Where blocker flags may change after a
strobe, it adds a line with the span of beats in which the model refuses a
release (17,160 to 18,231 in ``late_blockers``). Names given on the command
line write only those cases, and ``--verbose`` also prints every command and
the spread of exponents. All stimulus comes from fixed seeds, so the files
are the same byte for byte on every run with the same numpy. Every file in
the case folders is generated and must be changed through the generator
only. The whole run takes under half a minute.

The ``history`` case is written by ``python3 tests/history_case.py`` with the
generator's own functions and model. Before it writes the case, the script
runs the model again for each of four planned history bits (macro, lane and
bit of the 64-bit history word: bit 5 of lane 1 in macro 1, bit 6 of lane 3
in macro 0, bit 9 of lane 0 in macro 2, bit 12 of lane 2 in macro 1) with
that bit written inverted in every word, and it stops without writing the
case if the tables come out the same. With ``--all-bits`` it does the same
for all 192 history bits of the three macros and prints that 144 of them
change a table, among them every bit from 6 to 15.

Each folder holds the files below. Every line is one lower-case hex word of
fixed width, with no comments or address markers, so that ``$readmemh`` can
read it. A file with no entries is empty.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Line
   * - ``counts.hex``
     - 8
     - the number of lines of the other files (table below)
   * - ``config.hex``
     - 8
     - ``{address[15:0], data[15:0]}``, a ring write (hop 0) applied before
       traffic. The file holds register writes only, and the testbench writes
       1 to ``COMMIT`` after the last one.
   * - ``config_mid.hex``
     - 16
     - ``{beat[31:0], address[15:0], data[15:0]}``, a ring write issued when
       beat ``beat`` is presented, followed by a commit
   * - ``din.hex``
     - 65
     - ``{3'b000, sym_strobe, din_data[255:0]}`` for each beat in order
   * - ``dout.hex``
     - 64
     - the expected ``dout_data`` of each beat in order
   * - ``gcmd.hex``
     - 16
     - ``{beat[31:0], gcmd_data[31:0]}`` for each expected command in order
       of issue, attack before release of the same beat. ``beat`` is the
       index in ``din.hex`` of the triggering beat (the strobe beat for an
       absolute command).
   * - ``exp.hex``
     - 16
     - the expected exponent beats, 137 a table, tables in symbol order,
       only for classified symbols
   * - ``events.hex``
     - 16
     - ``{beat[31:0], kind[15:0], argument[15:0]}``, an event applied after
       beat ``beat`` has left ``dout`` and before the next beat is presented

.. list-table::
   :header-rows: 1

   * - Line of ``counts.hex``
     - Count
   * - 0
     - beats in ``din.hex``
   * - 1
     - lines in ``dout.hex``
   * - 2
     - lines in ``gcmd.hex``
   * - 3
     - tables in ``exp.hex``
   * - 4
     - lines in ``config.hex``
   * - 5
     - lines in ``config_mid.hex``
   * - 6
     - lines in ``events.hex``

.. list-table::
   :header-rows: 1

   * - Event kind
     - Action of the testbench
     - Effect in the model
   * - 1
     - ``rst_n`` low for ``argument`` ``clk`` cycles (at least 4), then the
       next beat in the first cycle that accepts it
     - core state and active registers reset, symbol in progress and any
       table not yet read lost
   * - 2
     - ``ring_rst_n`` low for ``argument`` ``ring_clk`` cycles
     - none
   * - 3
     - both resets together
     - as kind 1
   * - 4
     - write ``config.hex`` again and commit
     - active registers from ``config.hex``
   * - 5
     - no beat for ``argument`` more ``clk`` cycles
     - none
   * - 6
     - ``exp_ready`` low until the next core reset
     - the next table is lost at that reset

A case with a core reset keeps the gain table at its reset value, so the
beats between the reset and the repeated commit are compensated the same
way whenever the commit completes, and it puts the next strobe at least
1,000 beats after the reset. Beats that the testbench adds to test the
spacing rule are not in ``din.hex``, and the testbench expects them to be
discarded.

Testbench
---------

The top-level testbench ``tb/pipit_tb.sv`` (module ``pipit_tb``) holds one
instance of ``pipit_agc`` named ``dut`` and checks it at its ports alone. It
is written from the specification and the interface specification and does
not look inside the design. ``clk`` runs at ``+period_ns`` (0.941 ns when the
argument is absent) and ``ring_clk`` at 10 ns. The ring clock starts at an
offset with a 123 fs residue, so its phase drifts against ``clk`` and no edge
of one clock ever coincides with an edge of the other. Every input of the
core domain is driven at a falling edge of ``clk``, and outputs are sampled at
falling edges, so a value sampled there is the value at the next rising edge.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The bench is built with ``verilator --binary --timing`` and run from the
project root once for each run name:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --top-module pipit_tb -Mdir build/bench/obj \
     rtl/pipit_pkg.sv rtl/<all other files> tb/macros/*.sv tb/pipit_tb.sv
   build/bench/obj/Vpipit_tb +test=workload +period_ns=0.941

A run ends with ``BENCH PASS`` or ``BENCH FAIL``, after one line per
failure that gives the reason. A watchdog ends a run that does not finish in
the number of cycles that its stimulus needs.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Case (``+test=`` or ``+then=``)
     - Stimulus
   * - ``workload``
     - vectors; a beat at the last edge at or before each sample time of
       122.88 Msps (8 or 9 cycles apart, 8.647 on average at 0.941 ns);
       ``exp_ready`` always high
   * - ``stalls``
     - vectors; random spacing of 8 or 9 cycles, a gap of 10 to 1,510 cycles
       after one beat in 256, beats fewer than 8 cycles after an accepted
       one (about one in 64) that must be discarded
   * - ``r2_tones``, ``r3_attack``, ``r4_fullscale``, ``reset_core``,
       ``reset_ring``, ``scale_change``, ``history``, ``short_cp_landing``,
       ``late_blockers``, ``zero_cp``
     - vectors; random spacing of 8 or 9 cycles; events and mid-run commits
       as the case gives
   * - ``strobe_burst_17``
     - vectors; as above, with ``exp_ready`` always high
   * - ``strobe_errors``
     - vectors; as above, with a discarded beat added after about one beat
       in 32
   * - ``r5_overrun``
     - vectors; ``exp_ready`` low from the start until 12,500 cycles after
       the body sample 4095 of the first symbol that completes once a table
       is waiting, then high
   * - ``ring_registers``
     - ring and generated beats only: reset values, writes and read-back of
       every configuration register, read-only and unlisted addresses, hop
       counts 1 to 15, idle words, read responses and empty slots back to
       back, a write and a read of one register in consecutive cycles,
       writes and commits while a commit is pending, a commit that also
       clears ``WRITE_DROPPED``, status snapshots, a long core reset with a
       commit made during it, a ring reset, commits of ``GAIN_TABLE`` while
       beats pass, status reads while the absolute step lands 4,096 beats
       after a strobe, antenna 4 disabled and enabled again between
       near-clip samples, and reads with ``test_mode`` high (resets straight
       from their pins)
   * - ``reset_sweep``
     - each reset alone and both together, at the minimum length, from a
       random state, with the reset pin falling in every ``clk`` cycle (every
       second one for the ring reset alone) from two cycles before the
       ``COMMIT`` word is sampled to the end of the measured commit transfer

Outside ``workload``, ``strobe_burst_17`` and ``r5_overrun``, ``exp_ready``
is high in three cycles of four at random, and outside ``workload``
``sym_strobe`` toggles at random while ``din_valid`` is low.
Every vector run writes ``config.hex`` through the ring, adds a ``COMMIT``
of 1 and waits until ``COMMIT_PENDING`` reads 0 before the first beat. A
``config_mid.hex`` entry is written with its commit when its beat is
presented, and the commit must complete within 64 beats. Event kind 1
presents the next beat at the third rising edge after ``rst_n`` rises.
The beats go on while the ring is in reset (kinds 2 and 3) and while
``config.hex`` is written again (kind 4), and that commit must complete
before the next strobe.

A run can name further vector cases in ``+then=``, separated by commas.
Each follows in the same simulation once the case before it has ended and
its status has been read, from both resets and its own ``config.hex``, with
the stimulus given above for its name. The bench may hold no more than
twelve runs, so six cases are chained onto others:

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - Cases
   * - ``+test=workload``
     - ``workload``
   * - ``+test=stalls +then=zero_cp``
     - ``stalls``, ``zero_cp``
   * - ``+test=r2_tones +then=history``
     - ``r2_tones``, ``history``
   * - ``+test=r3_attack +then=short_cp_landing``
     - ``r3_attack``, ``short_cp_landing``
   * - ``+test=r4_fullscale``
     - ``r4_fullscale``
   * - ``+test=r5_overrun``
     - ``r5_overrun``
   * - ``+test=reset_core``
     - ``reset_core``
   * - ``+test=reset_ring +then=late_blockers``
     - ``reset_ring``, ``late_blockers``
   * - ``+test=strobe_errors``
     - ``strobe_errors``
   * - ``+test=scale_change +then=strobe_burst_17``
     - ``scale_change``, ``strobe_burst_17``
   * - ``+test=ring_registers``
     - ``ring_registers``
   * - ``+test=reset_sweep +then=held_blockers``
     - ``reset_sweep``, ``held_blockers``

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port or function
     - Check
   * - ``dout``
     - every accepted beat leaves exactly 10 cycles after its ``din`` beat,
       in order, and equals ``dout.hex``; no other beat appears
   * - ``gcmd``
     - every command equals ``gcmd.hex`` in order, an attack or absolute
       command 4 cycles and a release 5 cycles after its triggering beat; no
       other command appears
   * - landing fields
     - every command of a vector run carries the offset ``min(LANDING,
       127)`` and the ``cp`` that the landing rule gives for the ``t`` of its
       triggering beat, taken as the last accepted beat (the next beat comes
       at least 8 cycles later and the command within 5)
   * - ``exp``
     - every table equals ``exp.hex`` in order (in ``r5_overrun`` and
       ``zero_cp``, the table whose symbol count its last beat carries, in
       rising count order); a wrong count in the last beat fails with its
       own message; in ``zero_cp`` every table but that of symbol 3 must
       arrive; ``exp_last`` on beat 137 alone; a beat that is not taken is
       held until the third edge after ``rst_n`` falls, from which ``exp_ready``
       is ignored; no other table appears
   * - exponent latency
     - from the symbol's body sample 4095 to the last beat of its table, less
       the cycles in which ``exp_valid`` is high and ``exp_ready`` low, at
       most 12,000 cycles. A table whose interval holds a beat gap of more
       than 9 cycles or a core reset is left out, because the FFT drain runs
       at the sample rate. In the workload at 0.941 ns the worst latency must
       be exactly the 9,464 cycles of the specification's latency budget, so
       a change of one slot in the FFT's latency fails.
   * - missing table
     - in every vector run but ``r5_overrun`` and ``zero_cp``, the next
       table in order must have begun within 12,000 cycles of its symbol's
       body sample 4095. As above, the check is skipped when a beat gap of
       more than 9 cycles lies in that interval, which includes the time
       after the last beat of a case
   * - ``gcmd`` outside the vector runs
     - the absolute command after each first strobe (offset
       ``min(LANDING, 127)`` and ``cp`` chosen from ``t = 0``), and in
       ``ring_registers`` the one attack that the run plans (antenna 4,
       ``ATTACK_COUNT`` 2, ``ATTACK_WINDOW`` 10), in cycle 4, and no other
       command. The window count must hold while the antenna is disabled, so
       the attack comes on the second near-clip sample after the window
       restarts and not on the first
   * - commit during traffic
     - in ``ring_registers``, commits of ``GAIN_TABLE[12]`` while beats pass
       at 8 or 9 cycles: each antenna pair of a beat in flight shows the old
       or the new factor, no old factor follows a new one in pair and beat
       order, and at least one beat shows both (up to 64 commits are made,
       until four such beats are seen)
   * - status snapshot
     - in ``ring_registers``, reads of ``GAIN_INDEX_LOW`` and
       ``GAIN_INDEX_HIGH`` at every fourth beat from 60 beats before the
       absolute step lands on all antennas read 0xCCCC until they read
       0x5555, and at least one reads 0x5555
   * - AFE control
     - a model of the AFE control applies each command to its own index per
       antenna by the landing rule, at CP sample ``L`` of its landing CP and
       never on a strobe beat; every beat of an antenna whose index it
       knows must be compensated with that index's factor, so compensation
       must switch on the landing beat; every step, the absolute one
       included, must land at least ``MIN_LEAD`` samples after its trigger;
       after a core reset the index is unknown until the absolute command
       lands
   * - landing beat
     - in ``short_cp_landing``, the bench finds the trigger by its value
       0x5000 and the landing by the change of antenna 0's factor on
       ``dout``. The step must land at CP sample 127 (``t`` = 4223), not on
       a strobe beat, and at least ``MIN_LEAD`` samples after its trigger
   * - late blocker flags
     - in ``late_blockers``, ``BLOCKERS`` is read back to back over the ring
       through the whole case. A read is taken to show the flags of some
       cycle from 400 cycles before its sample edge to 64 cycles after it.
       Reads from the strobe of symbol 3 to that of symbol 6 must give 0x0F.
       Between the strobes of symbols 6 and 9 they give 0x0F and then 0xF0,
       with no return to 0x0F, and 0x0F fails once a read falls wholly after
       12,000 cycles from body sample 4095 of symbol 4. 0xF0 must be read at
       least once, and reads after the strobe of symbol 9 must give 0x00.
       Each of four spans must hold a read: before the strobe of symbol 6,
       before and after that limit, and after the strobe of symbol 9
   * - status at the end
     - ``RING_STATUS`` reads 0; ``CALIBRATED``, ``EXP_OVERRUN``,
       ``SPACING_ERROR``, ``SYMBOL_ABANDONED`` and ``SYMBOL_COUNT`` read what
       the stream implies; ``GAIN_INDEX_LOW`` and ``GAIN_INDEX_HIGH`` equal
       the AFE model's indices; after a commit of 0x0003 the sticky bits 1 to
       3 of ``CORE_STATUS`` read 0 and ``CALIBRATED`` is unchanged.
       ``BLOCKERS`` is read, and compared only in ``late_blockers``.
   * - ring
     - every word leaves exactly 3 ``ring_clk`` cycles after it enters:
       requests with ``hop`` above 0 with ``hop`` less one, idle words and
       read responses unchanged, taken writes as empty slots, taken reads as
       responses with the value of a register model (shadow registers,
       ``ID``, 0 for ``COMMIT`` and unlisted addresses, ``WRITE_DROPPED`` and
       the reserved bits of the status registers)
   * - resets
     - a beat or ring word sampled while its logic is held in reset, or in
       the two edges after the pin rises, has no effect and no output; the
       one at the third edge is accepted; outputs are low from the fourth
       edge after the pin falls to the third after it rises; in-flight beats
       and words are lost
   * - commit under reset
     - in ``reset_sweep`` the outcome is either the whole commit or none of
       it: after a core reset the absolute command must carry ``RESET_INDEX``
       and the landing sample of ``LANDING`` both from the commit or both at
       reset values; after a ring reset the sticky-flag clear of the commit
       and the gain table in force must both show it applied, or both show it
       lost
   * - unknown values
     - from the end of the first reset, no valid output and no data under a
       valid is unknown (``$isunknown``)

A run stops at its 20th failure. The reset timing above
follows from the two-flip-flop synchronizer of each reset: the logic is held
in reset at an edge when the pin was low two edges before it. A beat or word
sampled in the first two edges after the pin falls can still be taken, and
the reset that follows clears it, so the bench presents no beat there and
treats a ring word there as lost.

``make check-bench-bad`` runs ``r5_overrun`` against a copy of its vectors in
which the exponent of PRB 4 and antenna 2 in the third table (16 before the
clamp) reads 0, the value that a four-bit wrap would give. The run must
fail on that beat.

The checks of ``ring_registers`` for commits during traffic, the snapshot
during a landing, the commit with the clear of ``WRITE_DROPPED`` and the
planned attack were each seen to fail once, in ``ring_registers`` built
from a copy of the testbench with one expectation changed: old and new
factors exchanged, 0x6666 as the landed index, ``WRITE_DROPPED`` expected
set after ``COMMIT`` 0x0005, and the attack expected one beat early. The
planned attack also fails on mutant 102 of the seed 2 draw of
``pipit_agc``, and the ``history`` case on mutant 28 of the same draw
(section Mutant results).

The checks of the landing rule, the table count and the late flags were
seen to fail on the RTL of commit 07fc449, which lands a step on a strobe
beat, rebuilds a table's count from a four-bit tag and loses the flags of a
classification that ends after the second strobe that should take them.
Each case was run alone with the present testbench on that RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - First failures on the RTL of 07fc449
   * - ``short_cp_landing``
     - gain command 0x00c80101 has offset 200 and cp 0, the landing rule
       gives offset 127 and cp 1 for its trigger at t = 4196; the step of
       antenna 0 landed on the strobe beat 8556, 50 samples after its
       trigger, not on CP sample 127 of a later CP
   * - ``strobe_burst_17``
     - exponent table of symbol 3 missing 12000 cycles after its body sample
       4095
   * - ``late_blockers``
     - BLOCKERS still reads symbol 3's flags 0x0f at cycle 155783, 12419
       cycles after body sample 4095 of symbol 4; BLOCKERS never read symbol
       4's flags 0xf0 between the strobes of symbols 6 and 9
   * - ``r3_attack``
     - gain command 0x00c86cff has offset 200 and cp 1, the landing rule
       gives offset 127 and cp 1 for its trigger at t = 0
   * - ``reset_sweep``
     - gain command 0x00e760ff, expected 0x007f60ff or 0x00206cff
   * - bursts of 15 and 16 strobes (not in the bench)
     - exponent table 2 carries symbol count 19 in its last beat, expected
       3 (15 strobes); exponent table of symbol 3 missing 12000 cycles after
       its body sample 4095 (16 strobes)

All of these pass on the present RTL. ``zero_cp`` passes on both, because
both drop the table of symbol 3 and set ``SYMBOL_ABANDONED``. It fails when
``busy`` of the power unit is stuck at 0 (mutant 4 of the seed 2 draw,
section Mutant results), with a wrong table of symbol 1 ("exponent table 0
beat 0 is 0x2121112111101111, expected 0x2121111111101111") and a table of
symbol 3 that differs from the model's ("exponent table 1 beat 1 is
0x5555111111111111, expected 0x1111111111111111").

Figures
~~~~~~~

The workload prints these lines, and fails when a limit is exceeded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``gain_latency_cycles``
     - worst cycles from a triggering beat to its command
     - 5
   * - ``beat_latency_cycles``
     - worst cycles from a beat on ``din`` to the same beat on ``dout``
     - 14
   * - ``exp_latency_cycles``
     - worst cycles from body sample 4095 to the last beat of its table
     - 12,000, and exactly 9,464 at 0.941 ns
   * - ``msps``
     - delivered beats less one, divided by the time from the first to the
       last ``dout`` beat
     - at least 122.88

Because every beat is presented at or before its sample time, the measured
rate is at least 122.88 Msps when every beat is delivered with a constant
latency, and the run fails if any beat or table is missing or late. Every
run also prints ``FIGURE cycles`` with its length in ``clk`` cycles.

The twelve runs must take less than 40 seconds together, the time that
``signoff`` allows its bench, because gate-level simulation and mutants
repeat them. They miss it. The table gives the seconds of each run in
``mut_main``, where the bench shared its four cores with the coverage and
mutant builds of the same run, and in a second measurement in which the
bench of ``mut_main`` ran the twelve runs one after another on the shared
machine (load average about 8 on 15 cores).

.. list-table::
   :header-rows: 1

   * - Run
     - ``mut_main`` (s)
     - One after another (s)
   * - ``workload``
     - 5.1
     - 3.8
   * - ``stalls``, ``zero_cp``
     - 3.8
     - 4.8
   * - ``r2_tones``, ``history``
     - 10.3
     - 11.3
   * - ``r3_attack``, ``short_cp_landing``
     - 5.4
     - 5.3
   * - ``r4_fullscale``
     - 3.5
     - 2.9
   * - ``r5_overrun``
     - 2.1
     - 3.4
   * - ``reset_core``
     - 5.2
     - 5.1
   * - ``reset_ring``, ``late_blockers``
     - 10.0
     - 10.0
   * - ``strobe_errors``
     - 3.5
     - 5.2
   * - ``scale_change``, ``strobe_burst_17``
     - 5.0
     - 7.0
   * - ``ring_registers``
     - 1.3
     - 1.1
   * - ``reset_sweep``
     - 1.0
     - 1.0
   * - total
     - 56.3
     - 60.8

Two causes add up. The machine is shared with layout runs, and the same
bench without the four cases of the landing, count and late-flag rules took
22.7 seconds in ``final_pipit_agc`` on a lighter load. Those four cases,
run alone in the second measurement, take 14.4 seconds (``late_blockers``
6.0, ``strobe_burst_17`` 3.3, ``short_cp_landing`` 3.0, ``zero_cp`` 2.1),
about a quarter of the total. ``late_blockers`` is the longest, with 27,308
beats and more than 4,000 ring reads. The other runs alone come to about 46
seconds under this load. The bench check of ``mut_main`` passes with a note
of the overrun, and the mutant draws finished, but no run was made on an
unloaded machine to show whether the bench now fits the 40 seconds there.

Mutants out of reach
~~~~~~~~~~~~~~~~~~~~

Some drawn mutants change nothing that the ports of ``pipit_agc`` can show,
while the proof that would replace them does not finish. They are listed
here with the reason read from the RTL, so that a survivor of the same
kind is recognized. Each was simulated against all twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run at the ports can catch it
   * - twiddle position count bit 1 inverted (``pipit_fft_twiddle``)
     - bits 2:0 of the count are the antenna and only carry into bit 3; the
       inverted bit permutes the four states of each group of four and keeps
       the carry every fourth slot
   * - ``running`` stuck at 1, or ``live`` stuck at 1 in ``fft_out_valid``
       (``pipit_fft``)
     - ``fft_out_valid`` is also high between frames, where the power unit
       takes no slot, because a frame is only taken from its start token and
       ends after 8,192 slots
   * - reset missing from the slot clock gate of a two-port delay line
     - the slot count then keeps its value over a reset, which only moves
       the base of a circular buffer; a frame reaches the line only after the
       flush that follows every reset has overwritten it
   * - frame word loaded while ``start_b`` is high without an advance
       (``pipit_fft_stage``)
     - the early loads are overwritten at the advancing edge, the butterfly
       does not use the frame word in slot 0, and start tokens are at least
       4,096 slots apart, so no token is emitted in that slot
   * - reset phase 1 in place of 0 in an odd stage (``pipit_fft_stage``)
     - the phase only matters once a start token has restarted it
   * - entry register clocked in every cycle (``pipit_fft``)
     - stage 1 reads the entry register only at the edge after an advancing
       cycle, when it holds the same value as when it is clocked on advance
   * - capture clock of a two-port line inverted, or its read issued without
       the next advance (``pipit_fft_delay_2p``)
     - the capture register is loaded half a cycle or some cycles early, but
       always after the lane it held has been popped and before the next
       read that the original issues
   * - ``s4_valid`` missing from the classifier's clock gate enable
     - the last history write repeats until the next pass and then takes the
       read of word 0 (group 0, a guard group), whose history is never used
   * - feed rounding compare with operand bit 0 at 1 (``pipit_feed_round``)
     - the limit 1,023 is odd, so ``v | 1 > 1023`` equals ``v > 1023``
   * - frame word of a stage after a twiddle multiplier loaded in every
       advancing slot but the start, ``start_b`` inverted in its gate
       (``pipit_fft_stage``)
     - the word then follows the previous stage's emitted word, which
       changes three slots (the twiddle pipeline) before the start token
       arrives. Those slots belong to the previous window of the same
       symbol, which has the same ``FFT_SCALE``, or to the flush of at least
       one CP, because a symbol after a CP of less than 128 samples is not
       transformed. The exception is a symbol started by the early strobe of
       such an untransformed symbol, as symbol 3 of ``zero_cp``: its first
       window follows the last window of the symbol before directly. In
       ``zero_cp`` both have the same ``FFT_SCALE``, and that window is
       dropped because the power unit is still busy with the symbol before
   * - feed data register not cleared after the last slot, or ``serial``
       set at a reset (``pipit_feed``)
     - only the flush slots between frames change, and the bins of a frame
       depend on its own 8,192 slots alone
   * - write enable of a history macro stuck at 1 (``pipit_classify``)
     - a read returns the old word and writes another word's update into it,
       which that word's own write-back overwrites four cycles later in the
       same pass; a core reset in between leaves the history invalid, and
       the first pass after it writes every word
   * - reset value of the power unit's window count inverted
       (``pipit_power``)
     - the count is compared only while a symbol is open, and opening a
       symbol with window 0 sets it to 0
   * - twiddle count restarted without a start token, ``armed`` stuck at 1
       in ``restart`` (``pipit_fft_stage``)
     - the stage phase and the twiddle count have the same period of
       ``4 * DELAY`` slots, so the extra restart falls where the count
       returns to 0 anyway; only the count before the first start token
       after a reset changes

The FFT's own latency of 8,211 slots is seen at the ports only through the
exponent latency, which the workload compares exactly.

Three of these (``running`` or ``live`` stuck at 1, and the slot clock gate
of a two-port line without its reset) change the partition's own outputs,
``fft_out_valid`` between frames and ``fft_out_data`` in slots that belong
to no frame. The testbench sees the partition only through the top, so it
cannot observe them. A testbench of the partition alone could check
``fft_out_valid`` once the specification states it, but nothing outside a
frame is specified for ``fft_out_data``.

Mutant results
~~~~~~~~~~~~~~

The ``mutants`` check of ``signoff`` was run on ``pipit_agc`` at the default
seed, which gives the release draw, in the run ``mut_main`` (``signoff run
signoff/pipit_agc.toml --only design,bench,coverage,mutants -j 4``), and at
seed 2 in the run ``mut_seed2b`` (``--only mutants --seed 2 -j 4``). Both
runs used the RTL, testbench and cases described in this document, and
neither is a layout run. An earlier seed 2 run, ``mut_seed2``, came before
the case ``held_blockers`` and missed control mutant 104. The bars are 26 of 30 mutants over all modules and
14 of 20 in control logic. Mutants that a proof replaced as equivalent are
not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - All
     - Control
     - Run
   * - ``pipit_agc``
     - default
     - 27 of 30 (1 more proved equivalent)
     - 18 of 20
     - ``mut_main``
   * - ``pipit_agc``
     - 2
     - 25 of 30 (3 more proved equivalent), below the bar
     - 20 of 20
     - ``mut_seed2b``
   * - ``pipit_fft``
     - default
     - 29 of 30
     - 16 of 20
     - ``final_pipit_fft``
   * - ``pipit_fft``
     - 2
     - 30 of 30
     - 19 of 20
     - ``mut_fft_s2``

The draws of ``pipit_fft`` were not run again. Their runs (output folders
under ``build/h_tests``) used the testbench and cases without the landing,
table-count and late-flag checks and without the four cases of those rules.
The partition's RTL is the one that those runs used. The bench in the
partition's own configuration still lists the twelve runs without the
chained cases, so these cases take no part in its draws.

Every survivor of these draws, by its number in ``mutants.csv``:

.. list-table::
   :header-rows: 1

   * - Level, seed, number
     - Mutant
     - Outcome
   * - ``pipit_agc``, default, 10
     - ``start_b`` inverted in the frame word gate of stage 9
     - out of reach (frame word of a stage after a twiddle multiplier)
   * - ``pipit_agc``, default, 20
     - feed data register gate without ``slot_last``
     - out of reach (feed data register not cleared after the last slot)
   * - ``pipit_agc``, default, 28
     - write enable of history macro 2 stuck at 1
     - out of reach (write enable of a history macro)
   * - ``pipit_agc``, default, 90
     - reset value of the power unit's window count, bit 0
     - out of reach (reset value of the window count)
   * - ``pipit_agc``, default, 106
     - ``serial`` set at a reset in the feed
     - out of reach (feed ``serial`` set at a reset)
   * - ``pipit_agc``, 2, 0
     - stage 9 count reset with bit 0 at 1
     - out of reach (reset phase 1 in an odd stage)
   * - ``pipit_agc``, 2, 2
     - FFT entry register gate open in every cycle
     - out of reach (entry register clocked in every cycle)
   * - ``pipit_agc``, 2, 14
     - feed rounding compare with operand bit 0 at 1
     - out of reach (feed rounding compare)
   * - ``pipit_agc``, 2, 19
     - stage 5 two-port read issued without the next advance
     - out of reach (read issued without the next advance)
   * - ``pipit_agc``, 2, 24
     - stage 6 capture clock inverted
     - out of reach (capture clock of a two-port line inverted)
   * - ``pipit_fft``, default, 27
     - twiddle count bit 1 inverted (pair 1)
     - out of reach (twiddle position count bit 1)
   * - ``pipit_fft``, default, 90 and 98
     - ``live`` stuck at 1 in ``fft_out_valid``, ``running`` stuck at 1
     - out of reach (``running`` or ``live`` stuck at 1)
   * - ``pipit_fft``, default, 91
     - reset missing from the slot clock gate of the stage 6 line
     - out of reach (reset missing from the slot clock gate)
   * - ``pipit_fft``, default, 92
     - stage 8 frame word loaded while ``start_b`` is high without an
       advance
     - out of reach (frame word loaded without an advance)
   * - ``pipit_fft``, 2, 109
     - stage 2 twiddle restart without ``armed``
     - out of reach (twiddle count restarted without a start token)

Mutant 104 of the seed 2 draw spoils only the second entry in which the
detectors hold a classification result, so the flags held there are taken
at a wrong strobe or lost. That entry is used only when a symbol's result is
ready while the previous symbol's flags still wait, which needs a CP longer
than the symbol's drain and classification. ``reset_ring`` and ``r2_tones``
have such a CP but end before the strobe that would take the flags, so
``mut_seed2`` missed it. ``held_blockers`` was added for it and catches it in
``mut_seed2b``.

In the seed 2 draw, mutant 4 (power unit ``busy`` stuck at 0) is caught by
``zero_cp`` in the run ``stalls`` with ``+then=zero_cp``, mutant 28 (bit 21
of the write data of history macro 1 inverted, bit 5 of lane 1) by the
``history`` case after ``r2_tones`` (``exp`` check, table 2 beat 50), and
mutant 102 (the landing condition of antenna 4's window count inverted) by
the planned attack of ``ring_registers``, which comes on another beat.

The seed 2 draw of ``pipit_agc`` misses the bar of 26 of 30 by one. Its
five survivors in that draw are all of kinds judged out of reach in the
table above, so no test for them has been written. Its control draw catches
all 20. The release draw passes both bars.

Coverage in the top's sign-off of commit ``8070351`` reaches 99.82 % of
lines (1,681 of 1,684) and 99.69 % of branches (642 of 644) against the bar
of 90 %. The branches not reached are the saturation of the quiet count at
65,535 in ``pipit_detect_antenna``, which no case reaches, and the
``default`` item of the twiddle ROM's ``case`` in ``pipit_fft_twiddle_rom``,
for indices above 128, which the folded twiddle index never reaches.

Weaknesses
~~~~~~~~~~

The following are known to be checked weakly or not at all.

.. list-table::
   :header-rows: 1

   * - Subject
     - What is missing
   * - history bits below bit 6
     - Of the 192 bits of the three history macros, 48 change no table of
       the ``history`` case (bits 0 to 5 of some lanes), so a mutant that
       spoils one of them survives.
   * - sticky flag set in the cycle of its clear
     - The cycle of the clear is not visible at the ports, and the ring
       crossing moves it by a cycle from one commit to the next, so no run
       meets it on purpose. The outcome in the interface specification is
       read from the RTL.
   * - first exponents of a table in the cycle in which the last beat of the
       previous table is taken
     - ``r5_overrun`` discards a table well before that cycle. The outcome in
       the interface specification is read from the RTL.
   * - blocker flags ready in the cycle of the strobe that takes them
     - No run places the end of a classification in that cycle, and the
       model refuses a release that would depend on it. The RTL takes such
       flags in the branch that also takes a late result, which
       ``late_blockers`` reaches, so coverage cannot show the exact cycle.
       The outcome in the interface specification is read from the RTL.
   * - flags of two symbols waiting at once
     - After a CP longer than the drain and classification of the symbol
       before it (up to 1,400 samples), that symbol's flags wait in the
       detectors beside those of the symbol before, and are taken two
       strobes later. ``reset_ring`` and ``r2_tones`` have such CPs but end
       before the second strobe, so coverage reports the branch
       ``else if (held_due[1])`` of ``pipit_detect`` unreached (run
       ``mut_main``). ``held_blockers`` reaches it, but only because this
       RTL classifies a symbol in about 9,450 cycles; a design that takes
       up to the 12,000 allowed would pass the same checks without using
       the second entry.
   * - quiet count at its limit
     - No case keeps an antenna quiet for 65,535 samples, so the saturation
       of the quiet count is not reached (branch unreached in ``mut_main``).
   * - late classification results
     - ``late_blockers`` reads ``BLOCKERS`` but decides no release, because
       ``RELEASE_QUIET`` keeps its reset value, so the effect of the late
       flags on releases at ``gcmd`` is not checked. The end of a
       classification is not seen at the ports, so 0xF0 may first be read
       anywhere from the strobe of symbol 6 to 12,000 cycles after body
       sample 4095 of symbol 4. The window that the bench gives each read
       (400 cycles before its sample edge to 64 after) is wider than the
       snapshot age in the interface specification (less than 8 ring
       cycles). In the run ``mut_main``, 0xF0 was first read 9,442 cycles
       after body sample 4095 of symbol 4, after the strobes of symbols 6
       (2,783 cycles) and 7 (4,476 cycles) and long before that of symbol 8
       (40,399 cycles).
   * - last symbol of ``strobe_burst_17`` and ``late_blockers``
     - Both cases end 1,500 samples into their last symbol, so it never
       completes. The tables that they check (of symbols 3 and 8) are due
       well before the end.
   * - bursts of 15 and 16 strobes
     - Only the burst of 17 strobes is in the bench. Bursts of 15 and 16
       strobes reach the table-count rule along other paths (a wrong count
       in the last beat with 15, a missing table with 16), but each would add
       a run time like that of ``strobe_burst_17`` to runs that are already
       over the time budget (section Figures), and the generator does
       not write them.
   * - table of a symbol started within 128 samples
     - The RTL gives no table for symbol 3 of ``zero_cp``, so the outcome in
       which such a table comes and must equal the model's has been met only
       on a mutant (``busy`` of the power unit stuck at 0). No case changes
       ``FFT_SCALE`` between symbols 1 and 3 of such a sequence.
   * - case hooks in the bench
     - The check of ``short_cp_landing`` finds its trigger by the sample
       value 0x5000, and the flag values of ``late_blockers`` (0x0F, 0xF0
       and 0x00) are written into the bench. The generator stops without
       writing ``late_blockers`` when its flags come out otherwise, but a
       change of either case must be copied into the bench by hand.
   * - commit during traffic
     - Whether a beat straddles the copy depends on the phase of the ring
       clock. The run makes up to 64 commits and needs one such beat, and at
       the default seed four were seen in 362 beats (``ring_registers`` in
       ``final_pipit_agc`` and in ``mut_main``).
   * - outputs of the partition between frames
     - They are seen only through the top, as described under Mutants out of
       reach.
