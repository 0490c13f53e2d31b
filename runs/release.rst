Release run 1.0
===============

The release run is one ``make signoff NUM_CORES=8`` in a fresh clone of
commit ``d47a7f7``, with an empty HOME and an empty build folder, started
at 10:25:55 UTC and ended at 14:33:54 UTC (4 hours 8 minutes). Its level runs are fft-1.0 and
agc-1.0 in the run table. It built both levels to GDS, the partition's
views for the top, both levels' hand-off views, ran ``signoff run
--record`` on each level and then the project's checks.

Stages
------

Times are the end of each stage's database, in minutes from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``pipit_fft``
     - ``pipit_agc``
   * - synthesis
     - 2
     - 62
   * - floorplan to placement
     - 14
     - 76
   * - scan stitching
     - 15
     - 77
   * - clock tree
     - 20
     - 84
   * - global route
     - 34
     - 90
   * - detailed route
     - 48
     - 153
   * - ECO stage
     - 57
     - 159
   * - final and GDS
     - 59
     - 161
   * - hand-off views
     - 167
     - 173
   * - sign-off
     - 198 (25 minutes)
     - 233 (35 minutes)

The project's checks followed from minute 233 to 248, and make ended with the status of the two failed checks.

Detailed routing of the partition ended with one violation, which the ECO
stage routed again (0 after, three check rounds). The top's detailed route
followed agc-r8's counts for six passes (15,060, 2,922, 2,665, 354, 127,
52) and then took 17 passes to reach none (50, 49, 49, 7, 7, 2, 2, 1, 1, 1,
0), where agc-r8 took 11, in 63 minutes with a peak of 21.0 GB. The ECO
stages' reports equal those of fft-r7 and agc-r8: the partition at +55.3 ps
setup and +9.2 ps hold on its extracted parasitics, and the top moving 50
cells to a slower flavour for +12.1 ps setup and +1.2 ps hold, with 29 slew
misses left.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pipit_fft: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pipit_agc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  electrical   7 of 13 items passed, 135 s
         slew/func/SS: 29 pins over; worst cross_120_far15666/A 0.38 ns (at most 0.32), cross_160_far15746/A 0.3764 ns

The ``lock`` check had nothing to compare beside the clean checkout and
was not applicable there. In the project's checkout the same limit files
pass it at both levels (``signoff run --only lock``). The figures that
``--record`` wrote to ``runs/signoff.csv`` equal those of fft-r7 and agc-r8
in every row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pipit_fft``
     - ``pipit_agc``
   * - worst setup at SS, ``func`` and ``shift`` (ps)
     - +55.3, +5,679.3
     - +12.1, +668.5
   * - worst hold at FF, TT and SS (ps)
     - +5.7, +19.6, +33.1
     - +3.4, +10.5, +5.1
   * - clock-pin slew at TT, port-register skew (ps)
     - 31.3, 35.7
     - 33.7, 39.6
   * - static IR drop, worst rail
     - 0.44%
     - 1.46%
   * - routing violations, DRC markers beyond a stock block
     - 0, 0
     - 0, 0
   * - mutants caught, all and control logic
     - 29 of 30, 16 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 99.5%, 99.5%
     - 99.5%, 99.2%
   * - power at TT (mW)
     - 89.5
     - 158.9

Every mutant that survived this draw is one of the kinds listed in
"Verification", mutants out of reach: at the top numbers 10, 20, 28, 90 and
107, in the partition numbers 27, 90, 91, 92 and 98.

Testbench on the final netlists
-------------------------------

``gatesim`` ran all twelve runs on each level's final netlist from three
random starts and from all ones (24 of 24 items at each level). The
workload printed the same figures in all eight runs:

.. code-block:: text

   FIGURE gain_latency_cycles 5
   FIGURE beat_latency_cycles 10
   FIGURE exp_latency_cycles 9464
   FIGURE msps 122.8806

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 8 partition and 17 top chains
   * - four-state, RTL
     - pass: 0 unknown of 2,436 control samples after reset
   * - four-state, both netlists
     - pass: 0 unknown of 2,436 control samples after reset
   * - SLVT share
     - pass: 28.9% of 99,915 cells (partition 32.9%, top 24.5%)
   * - utilization
     - fail: 57.6% of the 51,685 um2 core against 56% within 1 point
   * - flat timing
     - fail at FF in ``func``, hold -1.3 ps at ``scan_in[4]`` to
       ``u_comp/g_slice[2].slice[10]``. Setup at SS (+12.1 ps in ``func``,
       +668.5 ps in ``shift``) and hold at FF in ``shift`` (+4.0 ps) pass
   * - bus plan
     - pass: stations and every bus on the routes

Hand-off
--------

``make handoff`` built both levels' views into ``build/LEVEL/handoff``
(minutes 161 to 173): GDS, LEF, Liberty of each mode at SS, TT and FF, the
SDC of each mode, the netlist, the SPEF, and the model's comparison with
the netlist at SS. The comparison timed 190 checks on the partition
(largest difference +28.2 ps at ``fft_in_advance`` setup) and 1,416 on the
top (+388.8 ps at ``rst_n`` setup), the same as on agc-r8 and fft-r7.

Clean run of commit b1e73cf (stopped)
-------------------------------------

A second ``make signoff NUM_CORES=8`` ran in a fresh clone of commit
``b1e73cf`` (the twiddle trees flattened into their multipliers, and the
top's ECO stage keeping 9 ps more hold margin from the input ports), with
an empty HOME and an empty build folder, from 16:03:05 UTC. It stopped at
16:17:55 UTC in the partition's clock-tree stage::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: cts.tcl, 133 GRT-0116

The stage's preview route, which only serves the repair's parasitics, ended
its 50 overflow iterations with 3 vertical overflows in the pin channel
between stage 1's third and fourth banks (x 70 to 90 um, y 70 to 80 um),
where two banks' pins and the stage 2 multiplier's nets meet below the
macro columns. The partition's placement and routing with the flattened
trees, the change that followed (hierarchical optimization in synthesis)
and the runs that tested it are in "Size and FFT width" and "Partition
routing", run fft-r8b. No level of this run reached a database after
placement, so it has no figures in the run table.

Clean run of commit 7b6d7e1 (fft-1.1 and agc-1.1)
-------------------------------------------------

One ``make signoff NUM_CORES=8`` ran in a fresh clone of commit ``7b6d7e1``
(the committed flow after release 1.0: hierarchical optimization in the
partition's synthesis, a held and guided lane for every crossing with a far
repeater on each, the top's ECO stage with slew sizing, a whole-top route
and the trim of surplus hold buffers on input-port paths), with an empty
HOME and an empty build folder, from 22:09:03 UTC on 2026-12-27 to 02:03:06
UTC on 2026-12-28 (3 hours 54 minutes). Its level runs are fft-1.1 and
agc-1.1 in the run table. Make ended with status 2 (the top's sign-off and
flat timing failed).

.. list-table::
   :header-rows: 1

   * - Stage (end, minutes from the start)
     - ``pipit_fft``
     - ``pipit_agc``
   * - synthesis
     - 1
     - 38
   * - placement, scan stitching
     - 7, 8
     - 48, 48
   * - clock tree
     - 12
     - 53
   * - global route
     - 16
     - 57
   * - detailed route
     - 24
     - 96
   * - ECO stage
     - 34
     - 152
   * - final and GDS
     - 35
     - 154
   * - hand-off views
     - 158
     - 163
   * - sign-off
     - 187 (24 minutes)
     - 221 (34 minutes)

The partition's final DEF is the same file as trial fft-r8b's, byte for
byte. The top's global route needed 7 overflow iterations (setup -0.0 ps,
hold -10.1 ps on its estimate), and its detailed route reached no
violation in 7 passes (13,914, 2,156, 1,408, 88, 16, 16, 0). On the routes'
extracted parasitics no pin was over the slew limit (agc-r13: 2): the far
repeater on every lane net mended the events inputs. The ECO stage moved
189 cells to a slower flavour (3 more on input-port paths; no input-port
path was under the 20 ps setup target, so no hold buffer was taken out),
put in 14 hold buffers and routed the whole top again to no violation in
8 passes. Its figures after the route: setup +13.3 ps at SS, hold -0.1 ps
at FF.

.. code-block:: text

   SIGNOFF PASS pipit_fft: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL pipit_agc (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  electrical   13 of 14 items passed, 89 s
         fail pending/*: nothing fails under the pending row pipit_agc:electrical: remove the row
   FAIL  slack        34 of 36 items passed, 90 s
         fail hold/func/FF: -8.5e-05 ns (at least 0), u_ring/shadow[222]$_SDFFE_PP1P_/QN to u_ring/commit_pending$_SDFFE_PP0P_/SI; 1 of 12628 endpoints miss, by 8.5e-05 ns in all
         fail hold/shift/FF: -8.5e-05 ns (at least 0), u_ring/shadow[222]$_SDFFE_PP1P_/QN to u_ring/commit_pending$_SDFFE_PP0P_/SI; 1 of 12630 endpoints miss, by 8.5e-05 ns in all

The top's electrical rules passed; the check failed only because the
pending list still held their row, which the commit after this run
removes. The one hold miss, 0.085 ps at FF at a scan link in the ring, is
the ECO stage's: its hold buffers went in to 0 ps on estimated nets, and
the whole-top route after them left this link at -0.1 ps, on cells (an
RVT register and an RVT hold buffer) with no slower flavour left. The fix
and its trial are in "Top clock tree and routing", trial agc-r14.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pipit_fft`` (fft-1.1)
     - ``pipit_agc`` (agc-1.1)
   * - worst setup at SS, ``func`` and ``shift`` (ps)
     - +55.9, +5,689.4
     - +13.3, +737.7
   * - worst hold at FF, TT and SS (ps)
     - +7.3, +13.8, +14.8
     - -0.1 (-0.085), +8.4, +4.3
   * - clock-pin slew at TT, port-register skew (ps)
     - 39.5, 23.3
     - 34.0, 45.7
   * - static IR drop, worst rail
     - 0.44%
     - 1.28%
   * - routing violations, DRC markers beyond a stock block
     - 0, 0
     - 0, 0
   * - mutants caught, all and control logic
     - 29 of 30, 16 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 99.5%, 99.5%
     - 99.5%, 99.2%
   * - power at TT (mW)
     - 88.2
     - 157.8
   * - synthesized cells, placed cells, wire length
     - 34,178, 42,087, 254,958 um
     - 36,581, 47,837, 430,521 um

``--record`` wrote these figures to ``runs/signoff.csv``, which the commit
after the run carries. ``gatesim`` passed 24 of 24 items at each level (all
twelve runs on each final netlist from four starts). The ``lock`` check had
nothing to compare beside the clean clone, as in release run 1.0.

.. list-table::
   :header-rows: 1

   * - Project check
     - Result
   * - scan shift
     - pass: 8 partition and 17 top chains
   * - four-state, RTL and both netlists
     - pass: 0 unknown of 2,436 control samples after reset
   * - SLVT share
     - pass: 26.3% of 89,924 cells (partition 28.5%, top 24.3%)
   * - utilization
     - pass: 55.3% of the 51,685 um2 core (28,563 um2), target 56% within 1 point
   * - flat timing
     - fail: hold -0.1 ps at FF in both modes at the same scan link
       (``u_ring/commit_pending`` SI); setup passes, +13.3 ps at SS in
       ``func`` and +737.7 ps in ``shift``
   * - bus plan
     - pass: stations and every bus on the routes

``make handoff`` built both levels' views (minutes 154 to 163). The model's
comparison with the netlist at SS timed 190 checks on the partition
(largest difference +25.2 ps at ``scan_in[1]`` hold) and 1,416 on the top
(+397.0 ps at ``rst_n`` setup).

.. image:: ../doc/images/pipit_agc_1_1_routed.png

The routed top agc-1.1, drawn by ``flow/scripts/picture.py`` from its final
DEF at 600 x 300 pixels (the fill hides the wires). The partition's picture
is fft-r8b's, whose DEF it equals.

Clean run of commit 74de79d (fft-1.2 and agc-1.2)
-------------------------------------------------

One ``make signoff NUM_CORES=8`` ran in a fresh clone of commit ``74de79d``
(the flow of commit ``5c33c7f``: the top's ECO stage puts its hold buffers
in to the 5 ps hold margin, leaves every cell that drives a clock out of
its flavour steps, and ends with a flavour step on the final routes'
parasitics), with an empty HOME and an empty build folder, from 03:18:36
UTC to 07:28:29 UTC on 2026-12-28 (4 hours 10 minutes). Its level runs are
fft-1.2 and agc-1.2 in the run table. Make ended with status 0: both
levels' sign-off and every project check passed.

.. list-table::
   :header-rows: 1

   * - Stage (end, minutes from the start)
     - ``pipit_fft``
     - ``pipit_agc``
   * - synthesis
     - 1
     - 53
   * - placement, scan stitching
     - 12, 13
     - 70, 71
   * - clock tree
     - 19
     - 77
   * - global route
     - 25
     - 80
   * - detailed route
     - 35
     - 116
   * - ECO stage
     - 48
     - 156
   * - final and GDS
     - 50
     - 158
   * - hand-off views
     - 162
     - 168
   * - sign-off
     - 197 (28 minutes)
     - 238 (41 minutes)
   * - project checks
     - 250 (both levels)
     -

The stages up to the top's detailed route ended 10 to 20 minutes later
than in the clean run of ``7b6d7e1`` with the same results; the top's ECO
stage took 40 minutes against 56 there. The partition's final DEF is
fft-1.1's (and so trial fft-r8b's), byte for byte. The top's clock-tree,
global-route and routed databases are agc-1.1's, byte for byte, as the
make chain's content hashes expected, since the flow changed only in the
top's ECO stage. The ECO stage's log equals trial agc-r14's line for line
apart from times, and its database, the final database and the final
netlist are agc-r14's, byte for byte (the SPEF and GDS differ only in
their date stamps). The ECO stage's figures are therefore agc-r14's:
113 cells to a slower flavour (hold at FF from -22.3 to -13.4 ps on the
routed parasitics), 25 hold buffers to the 5 ps margin, the whole top
routed again to no violation in 9 passes (setup +14.0 ps at SS, hold
+3.5 ps at FF), and the last flavour step on the final routes to +4.4 ps.

.. code-block:: text

   SIGNOFF PASS pipit_fft: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pipit_agc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pipit_fft`` (fft-1.2)
     - ``pipit_agc`` (agc-1.2)
   * - worst setup at SS, ``func`` and ``shift`` (ps)
     - +55.9, +5,689.4
     - +14.0, +737.8
   * - worst hold at FF, TT and SS (ps)
     - +7.3, +13.8, +14.8
     - +4.4, +9.6, +5.5
   * - clock-pin slew at TT, port-register skew (ps)
     - 39.5, 23.3
     - 34.1, 42.3
   * - static IR drop, worst rail
     - 0.44%
     - 1.28% (VSS; VDD 1.07%)
   * - routing violations, DRC markers beyond a stock block
     - 0, 0
     - 0, 0
   * - mutants caught, all and control logic
     - 29 of 30, 16 of 20
     - 27 of 30, 18 of 20
   * - power at TT (mW)
     - 88.2
     - 157.8
   * - synthesized cells, placed cells, wire length
     - 34,178, 42,087, 254,958 um
     - 36,581, 47,848, 430,465 um

``--record`` wrote these figures to ``runs/signoff.csv``, which the commit
after the run carries; against the clean run of ``7b6d7e1`` only the top's
rows changed (hold -0.085 to +4.352 ps, setup +13.3 to +14.0 ps, cell area
6,328.0 to 6,328.8 um2, wire length 430,521 to 430,465 um, power 157.77 to
157.79 mW). ``gatesim`` passed 24 of 24 items at each level. The ``lock``
check had nothing to compare beside the clean clone; in the project's
checkout the same limit files pass it at both levels (``signoff run
--only lock``).

.. list-table::
   :header-rows: 1

   * - Project check
     - Result
   * - scan shift
     - pass: 8 partition and 17 top chains
   * - four-state, RTL and both netlists
     - pass: 0 unknown of 2,436 control samples after reset
   * - SLVT share
     - pass: 26.3% of 89,935 cells (top 24.4%)
   * - utilization
     - pass: 55.3% of the 51,685 um2 core (28,564 um2), target 56% within 1 point
   * - flat timing
     - pass: setup +14.0 ps at SS in ``func`` and +737.8 ps in ``shift``;
       hold +4.4 ps at FF in both modes
   * - bus plan
     - pass: stations and every bus on the routes

``make handoff`` built both levels' views (minutes 158 to 168). The model's
comparison with the netlist at SS timed 190 checks on the partition
(largest difference +25.2 ps at ``scan_in[1]`` hold) and 1,416 on the top
(+396.6 ps at ``rst_n`` setup).

.. image:: ../doc/images/pipit_agc_1_2_routed.png

The routed top agc-1.2, drawn by ``flow/scripts/picture.py`` from its final
DEF at 600 x 300 pixels (the fill hides the wires). The partition's picture
is fft-r8b's, whose DEF it equals.
