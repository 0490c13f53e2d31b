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
