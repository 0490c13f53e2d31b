Top placement
=============

Runs agc-1 to agc-5 placed ``pipit_agc`` from ``make place-pipit_agc``, with
the partition as a block from its placed views.

agc-1: reset and compensation
-----------------------------

agc-1 missed setup by 364.4 ps with 14.98 ns of TNS over 222 endpoints. The
worst path ran from the core reset synchronizer through about 1,200 ps of
buffers and wire to registers of the feed::

   Startpoint: u_core_reset/u_sync/stage[0][1]$_DFF_P_
   Endpoint: u_feed/fft_in_meta[0]$_SDFFE_PP0P_
   -364.4 slack (VIOLATED)

The one reset net reached every synchronous reset of the top, east band
included, in one cycle. The next group ran from the pair-schedule counter of
``pipit_comp`` through the 8:1 select of samples and factors (down to
-221.7 ps), where the counter's select fanned out to several hundred pins.

The fixes were in the RTL. The west and east bands take a registered copy of
the reset, while the detectors, the output stations and the exponent port
keep the synchronizer's output, so that the port behaviour in reset does not
change. The compensation loads each beat into a pair queue, so that the
multipliers read a register and the select is a 2:1 choice with replicated
shift enables. A unit check of ``pipit_comp`` at SS went from +12.3 ps to
+264.9 ps without wires. All bench runs passed unchanged.

agc-2: compensation spread across the band
------------------------------------------

agc-2 (FFT width 12, the fixes above) reached -124.4 ps, but that path
starts at ``scan_en``, which the flow times from the pin and sign-off holds at
0 in ``func``. In ``func`` the worst path was -87.4 ps in the compensation::

   Startpoint: u_comp/g_lane[3].queue[0][0]$_DFF_P_
   Endpoint: u_comp/g_lane[3].u_multiplier/low_result[2]$_DFF_P_
   wire17028 -> wire17027  155.8 ps
   -87.4 slack (VIOLATED)

Seven repeaters and 330 ps of wire lay between a queue register and its
multiplier. The placer had spread cells of the crowded west band into the
1.9 um strips north and south of the partition. For agc-3 the strips are
blocked and the west band is 48 um wide in place of 40.3 um. Legalization
also searches up to 2,000 sites and 400 rows, because a repair buffer left
over the partition stopped two runs with DPL-0036.

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - WNS (ps)
     - WNS in func (ps)
     - TNS (ns)
     - Worst path
   * - agc-1
     - 14
     - -364.4
     - -364.4
     - -14.98
     - core reset to the feed
   * - agc-2
     - 12
     - -124.4
     - -87.4
     - -0.88
     - compensation queue to multiplier
   * - agc-3
     - 12
     - -818.1
     - -818.1
     - -25.13
     - compensation multiplier, cells in both bands
   * - agc-4
     - 12
     - -417.0
     - -417.0
     - -9.72
     - core reset to the detectors' clock gates
   * - agc-5
     - 12
     - -115.7
     - -35.5
     - -0.16
     - compensation to the feed
   * - agc-6
     - 12
     - -99.9
     - -99.9
     - -0.38
     - core reset synchronizer to ``exp_valid``
   * - agc-7
     - 12
     - -324.9
     - -14.0
     - -0.42
     - detectors' reset copy to the landing counters

agc-3: the station leaves the west band
---------------------------------------

agc-3 (blocked strips, 48 um west band) was worse, -818.1 ps. Counting the
compensation's cells by position showed about 2,450 in the west band and
4,950 in the east band. The west station of the output bus had no fixed
site, and with the strips closed the placer moved it east with half of the
compensation, so the bus crossed the partition between the compensation's
queue and its multipliers::

   Startpoint: u_comp/head_factor[0][2]$_DFF_P_
   Endpoint: u_comp/g_lane[0].u_multiplier/low_result[3]$_DFF_P_
   -818.1 slack (VIOLATED)

For agc-4 the west station is placed by ``flow/pipit_agc/stations.tcl`` in a
column against the partition's west halo, two cells in every other row
around the middle of its height, and held there (FIRM).

agc-4: reset to the detectors
-----------------------------

With the station in place all compensation cells stay in the west band, and
the compensation paths close. The worst paths now run from the core reset
synchronizer to the detectors, -417.0 ps, through five wires of about 175 ps
each inside the detectors::

   Startpoint: u_core_reset/u_sync/stage[0][1]$_DFF_P_
   Endpoint: u_detect/u_count_gate/u_cell
   -417.0 slack (VIOLATED)

The detectors keep the synchronizer's own output because their input
register decides which beat is the first accepted after a reset.

agc-5: the detectors' reset split
---------------------------------

The detectors' registers behind the input register now reset on
``reset_delayed``, the registered copy that already gated the acceptance of
beats, and each antenna registers its own copy of that. Only the gain
command port keeps the synchronizer's output. A register that resets one
or two cycles later sees no event in those cycles, because no beat is
accepted while ``reset_delayed`` is high, so the ports behave as before and
all twelve bench runs pass unchanged. The strobe from the input register,
whose wire to the symbol timing cost about 300 ps, now only selects the
next value of the symbol time.

The same run places every station of the long buses at its site in
``flow/pipit_agc/bus_plan.tcl`` (the output bus at both ends, the
configuration, symbol events and reset copy for the east band, the
classifier results for the west band, and the ring's exit register at the
east pins), and the pins of each interface take their own part of the edge.

::

   Startpoint: u_comp/comp_strobe$_SDFF_PP0_
   Endpoint: u_feed/feed_symbol_start$_SDFF_PP0_
   -35.5 slack (VIOLATED)

The worst ``func`` path is now -35.5 ps, between the compensation and the
feed, through two long wires inside the west band that the placement
estimate prices at about 175 ps each. The flow's own worst path, -115.7 ps,
runs from ``scan_en`` to the partition's scan enable, whose tree inside the
partition the view counts into the setup arc. Sign-off holds ``scan_en`` at
0 in ``func``, and in ``shift`` the path has 10 ns.

agc-6: the 325 um outline
-------------------------

agc-6 placed the top on the outline of RTL freeze, 325 x 162.5 um, with the
partition's views from its placed database. Its worst ``func`` path was
-99.9 ps, from the core reset synchronizer to ``exp_valid``::

   Startpoint: u_core_reset/u_sync/stage[0][1]$_DFF_P_
   Endpoint: exp_valid (output port clocked by clk)
   -99.9 slack (VIOLATED)

The exponent port now sits at the north-east beside its table, and the
placer had left the synchronizer far from it. The masks of the exponent
port take the synchronizer's own output in the cycle it rises, so the
synchronizer is now placed as a station at the east edge, below the table
(``u_core_reset`` in ``bus_plan.tcl``). The detectors' reset paths from
``reset_delayed`` to the antennas' landing counters missed by up to
22.2 ps, which the repair after the clock tree is left to take.

agc-7: the synchronizer at the exponent port
--------------------------------------------

agc-7 placed the top with the core reset synchronizer at its station and the
partition's views from its routed database (run fft-r1). The worst ``func``
path is now -14.0 ps, from the detectors' ``reset_delayed`` to the antennas'
landing counters, within the target of about -47 ps. The flow's own worst
path, -324.9 ps, runs from ``scan_en`` to the partition's scan enable: the
routed view counts the partition's whole scan-enable tree into the setup
arc, and sign-off holds ``scan_en`` at 0 in ``func``.

agc-r8: the nets across the partition by plan
---------------------------------------------

agc-r7 (commit ``3e41541``, around fft-r7) held 2,635 long-wire buffers at
global route, 1,823 of them from the placement stage's ``repair_design``.
That repair sizes wires with the average signal layer's resistance,
32 ohm/um, and strung each of the 350 nets that cross the partition into a
chain of four to seven repeaters meant to stand over it: a ``BUFx4f`` and a
``BUFx16f`` beside the west edge, then ``BUFx6f`` repeaters back and forth
beside the east edge at x 242 to 250 um. The legalizer had pushed all of
them to the edges: 740 stood in x 30 to 48 um, y 60 to 110 um beside the
west edge, where 5 um bins held cells over 95% to 100% of their area, and
detailed routing left its violations at that spot in agc-r6. Over the
partition the routes ride on M6 and M7 at 12 ohm/um.

``flow/scripts/crossings.tcl`` now gives each crossing net a planned driver
(``BUFx16f``) beside its own driver when that is within 15 um of the
partition, as the bus stations are, or else at the edge, and a ``BUFx6f``
repeater at the far edge unless every far load is within 20 um of it. The
wire between them is left out of every repair of the design rules
(``repair_design`` is wrapped in the placement, clock-tree and global-route
stages of the top); the nets on either side are ordinary ones of their
band. Nets that cross only after placement, the scan links of the stitch,
are planned at the clock-tree stage's repair, and nets driven by a port
(``scan_en``) keep the ordinary repair. A first trial with the driver
alone reached 467 ps of slew at SS on a global route of the far loads up
to 80 um beyond the east edge (34 of 333 loads over 320 ps, median
245 ps), and left ``scan_en``'s fanout tree at 787 ps, since that trial
also kept the port-driven nets out of the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - agc-r7
     - agc-r8
   * - Buffers of the placement repair
     - 1,823 in 674 nets
     - 1,051 in 335 nets
   * - Crossing nets planned (with a far-edge repeater)
     - none
     - 343 at placement (289), 43 at the clock tree
   * - Long-wire buffers at global route
     - 2,635
     - 583
   * - Hold buffers of the clock-tree stage
     - 4,678
     - 4,750
   * - Cell area in x 32 to 47 um, y 70 to 100 um (um2 of 450)
     - about 420, 141 of them long-wire buffers
     - about 385, 82 of them planned drivers
   * - Slew on crossing loads at SS, fresh global route (ps)
     - not read
     - median 139, at most 297, no violation in the design
   * - Global route wirelength (um)
     - 546,998
     - 523,671
   * - Setup and hold after global route (ps)
     - +2.7, +2.6
     - +7.8, +0.6
   * - Utilization at global route (own check, fft-r7 final)
     - 58.2%
     - 57.6%

Both ran at 8 threads; agc-r8's placement, clock-tree and global-route
stages ran in a second checkout with the scripts of this change and were
taken into the build folder with their hashes. The west edge stays the
densest spot of the top: ``u_dout_west``'s 257 registers stand there by plan
with their 257 planned drivers, beside the compensation and the feed. The
slew figures come from a global route run again on the stage's database
with the checks of ``report_check_types``, not from the stage itself.

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run in these
placement runs. Runs agc-1 to agc-4 placed only the west station of the
output bus at its site.

Hold buffers on the sample inputs (agc-r8)
------------------------------------------

Utilization is 57.6% on agc-r8 and fft-r7 against 56% within 1 point; one
point is 517 um2 of the top's core. The top's final database holds 3,295
cells named ``hold*`` (240 um2). Counted by the first cell that each one's
output reaches through other hold and scan buffers:

.. list-table::
   :header-rows: 1

   * - First load
     - Hold buffers
   * - input buffer of a ``din_data`` port
     - 1,303
   * - ``u_detect`` register input (``in_data``)
     - 812
   * - scan input of a register
     - 663
   * - ``u_dout_west`` register input
     - 328
   * - other
     - 189

So 2,115 sit on the 256 sample inputs, about eight a bit. The clock-tree
stage was run again to the hold repair in a session of its own (same
inputs, 4 threads) and read at each step. Before the repair,
``din_data[5]`` to ``u_detect/in_data[5]`` missed hold by 62.7 ps at FF and
54.6 ps at SS. The input delay counts from the register nearest the mean
clock arrival, ``u_classify/table_data[12]``, behind the classifier's clock
gate at 263.7 ps at FF; the ``in_data`` registers hang on a leaf of the
ungated register tree at 336.1 ps, after two long wires of that tree
(63.3 ps from ``clkbuf_1_0_0_clk_regs``, 46.9 ps to the leaf). The repair
works to 14 ps at both corners, and a ``BUFx2`` gives about 14 ps at FF and
30 ps at SS, so FF sets the count: after it the path had +18.9 ps at FF and
+122.9 ps at SS. On the routed database the same path has +53.5 ps at FF
and +201.1 ps at SS, since the spread hold buffers gained wire delay.

The cause is the skew of about 72 ps at FF between the gated branches,
where the mean sits, and the far leaves of the ungated tree, where the
sample inputs are captured. Balancing those leaves to the gated branches,
or hanging the ``in_data`` registers on an earlier tap, would take most of
the 2,115 buffers (about 150 um2, 0.3 points) away; the rest of the gap to
57% needs another 0.3 points. An earlier tap moves the hold problem to the
paths from ``in_data`` onwards unless their registers move with it. Neither
has been run.
