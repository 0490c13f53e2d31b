Runs
====

Runs of both levels. Timing is at SS (0.63 V, 100 C) for setup and FF for
hold, with 28 ps setup uncertainty and 5% derates. Placement runs use ideal
clocks and the placement report of ``flow/scripts/report.tcl``, with hold
before any repair. Routed runs use the tree and the parasitics extracted in
``flow/scripts/final.tcl``. Cells of a placement run count every placed
instance, with the tap cells and the tie cells that hold the unstitched scan
inputs in brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - FFT width
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Cells (taps, ties)
   * - fft-1
     - ``pipit_fft``
     - 14
     - placed
     - -179.6
     - -4.44
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - fft-2
     - ``pipit_fft``
     - 14
     - placed
     - +60.0
     - 0
     - -19.9
     - not routed
     - not routed
     - 61.9%
     - 56,261 (4,318, 10,065)
   * - agc-1
     - ``pipit_agc``
     - 14
     - placed
     - -364.4
     - -14.98
     - -9.4
     - not routed
     - not routed
     - 57.0%
     - 51,632 (4,807, 6,203)
   * - fft-3
     - ``pipit_fft``
     - 12
     - placed
     - +107.6
     - 0
     - -19.6
     - not routed
     - not routed
     - 60.0%
     - 51,095 (4,318, 9,693)
   * - agc-2
     - ``pipit_agc``
     - 12
     - placed
     - -124.4 (-87.4 in ``func``)
     - -0.88
     - -8.5
     - not routed
     - not routed
     - 57%
     - 47,564 (4,807, 6,094)

   * - agc-3
     - ``pipit_agc``
     - 12
     - placed
     - -818.1
     - -25.13
     - -14.7
     - not routed
     - not routed
     - 57%
     - 46,513 (4,807, about 5,700)
   * - agc-4
     - ``pipit_agc``
     - 12
     - placed
     - -417.0
     - -9.72
     - -8.6
     - not routed
     - not routed
     - 57%
     - 46,401 (4,807, about 5,700)
   * - agc-5
     - ``pipit_agc``
     - 12
     - placed
     - -115.7 (-35.5 in ``func``)
     - -0.16
     - -8.1
     - not routed
     - not routed
     - 57%
     - 46,171 (4,807, about 5,700)

   * - fft-4
     - ``pipit_fft``
     - 12
     - placed (190 x 158.66 um)
     - +69.1
     - 0
     - -19.7
     - not routed
     - not routed
     - 61%
     - 51,097 (4,263, about 9,700)
   * - agc-6
     - ``pipit_agc``
     - 12
     - placed (325 x 162.5 um)
     - -99.9 in ``func``
     - -0.38
     - -8.8
     - not routed
     - not routed
     - 56.0% with the partition
     - 46,144 (4,391, about 5,700)
   * - agc-7
     - ``pipit_agc``
     - 12
     - placed (325 x 162.5 um)
     - -14.0 in ``func`` (-324.9 from ``scan_en``)
     - -0.42
     - -8.9
     - not routed
     - not routed
     - 56.0% with the partition
     - 46,132 (4,391, about 5,700)
   * - fft-r1
     - ``pipit_fft``
     - 12
     - routed, GDS
     - -122.9
     - -6.24
     - -182.5
     - 0 at global route
     - 1
     - 62%
     - 54,706 (taps, fill and decaps apart)

   * - fft-r2
     - ``pipit_fft``
     - 12
     - routed, GDS
     - -202.9
     - -16.00
     - -141.7
     - 0 at global route
     - 1
     - 62%
     - 54,681 (taps, fill and decaps apart)

   * - fft-r3
     - ``pipit_fft``
     - 12
     - routed, GDS
     - +60.7; +64.8 at sign-off
     - 0
     - +5.5; +8.8 at sign-off
     - 0 at global route
     - 0
     - not read
     - not read

   * - agc-r1
     - ``pipit_agc``
     - 12
     - routed, GDS
     - -487.5 (flow SDC, ``scan_en`` free)
     - -301.7
     - -180.8
     - 0 at global route
     - 0
     - 58.9% with the partition
     - 54,067 (taps, fill and decaps apart)

   * - agc-r2
     - ``pipit_agc``
     - 12
     - routed, GDS (final stage outside the chain)
     - -268.6 (flow SDC); -201.6 in ``func`` at sign-off
     - -19.7
     - -108.7
     - 0 at global route
     - 1
     - 58.6% with the partition
     - 51,860 (taps, fill and decaps apart)

   * - agc-r3
     - ``pipit_agc``
     - 12
     - routed, GDS, all in the chain
     - -268.6 (flow SDC); -201.6 in ``func`` at sign-off
     - -19.7
     - -108.7
     - 0 at global route
     - 1
     - 58.6% with the partition
     - 51,860 (taps, fill and decaps apart)

   * - fft-r4
     - ``pipit_fft``
     - 12
     - routed, ECO stage, GDS
     - +48.2; +55.7 at sign-off
     - 0
     - +5.7; +6.9 at sign-off
     - 0 at global route
     - 1
     - not read
     - not read

   * - agc-r4
     - ``pipit_agc``
     - 12
     - detailed routing stopped at pass 17 (233 to 498 violations)
     - +2.0 at global route
     - 0
     - +5.8 at global route
     - 0 at global route
     - not routed
     - not read
     - not read

   * - agc-r5
     - ``pipit_agc``
     - 12
     - global route; detailed routing killed in pass 23 (7 violations)
     - +6.3 at global route
     - 0
     - +3.4 at global route
     - 0 at global route
     - not routed
     - not read
     - 47,919 placed instances at global route

   * - fft-r5
     - ``pipit_fft``
     - 12
     - routed, ECO stage, GDS; SIGNOFF PASS
     - +46.5 at global route; +55.4 at sign-off
     - 0
     - +14.6 at global route; +8.3 at sign-off
     - 0 at global route
     - 0
     - not read
     - not read

   * - agc-r6
     - ``pipit_agc``
     - 12
     - routed (11 violations); ECO stage failed; final stage by hand
     - +2.1 at global route; +10.9 at sign-off without the ECO stage
     - 0
     - +2.4 at global route; -9.0 at sign-off without the ECO stage
     - 0 at global route
     - 9 routing violations, 6 DRC markers at one spot
     - 58.6% with the partition
     - 48,841 top cells with fill apart

   * - fft-r6
     - ``pipit_fft``
     - 12
     - routed, ECO stage, GDS; SIGNOFF PASS
     - +51.1 at global route; +55.3 at sign-off
     - 0
     - +12.0 at global route; +10.4 at sign-off
     - 0 at global route
     - 0
     - not read
     - not read

   * - fft-r7
     - ``pipit_fft``
     - 12
     - fft-r6 through the reworked ECO stage, GDS; SIGNOFF PASS
     - +55.3 at sign-off
     - 0
     - +5.7 at sign-off
     - 0 at global route
     - 0
     - not read
     - not read

   * - agc-r7
     - ``pipit_agc``
     - 12
     - global route; detailed routing stopped at pass 17 (21 violations) for agc-r8
     - +2.7 at global route
     - 0
     - +2.6 at global route
     - 0 at global route
     - not routed
     - 58.2% at global route
     - 2,635 long-wire buffers at global route

   * - agc-r8
     - ``pipit_agc``
     - 12
     - routed (0 violations after 11 passes), ECO stage by flavours, final, GDS; SIGNOFF OPEN (slew at 29 pins)
     - +7.8 at global route; +28.4 routed; +12.1 at sign-off
     - 0
     - +0.6 at global route; -5.6 routed; +3.4 at FF, +5.1 at SS at sign-off
     - 0 at global route
     - 0
     - 57.6%
     - 583 long-wire buffers at global route

   * - agc-r9
     - ``pipit_agc``
     - 12
     - agc-r8's clock tree with a spacing rule on the crossing nets; stopped in global route
     - not read
     - not read
     - not read
     - 300 overflow iterations in 47 minutes, the rule dropped on 135 nets
     - not routed
     - not read
     - not read
   * - agc-r8e
     - ``pipit_agc``
     - 12
     - agc-r8's routed database, ECO route of 66 slow crossing nets with a spacing rule; stopped in detailed route
     - +12.1 (ECO estimate)
     - 0
     - +1.2
     - not read
     - 1,977 after the first pass (20.5 minutes)
     - not read
     - not read
   * - agc-r10a, agc-r10b
     - ``pipit_agc``
     - 12
     - agc-r8's clock tree, M6 unreduced, spacing rule on the output bus (M6 and M7, M6 alone); stopped in global route
     - not read
     - not read
     - not read
     - 61 overflow iterations, the rule dropped on 25 nets
     - not routed
     - not read
     - not read
   * - agc-r11a
     - ``pipit_agc``
     - 12
     - agc-r8 from placement, the output bus in lanes with a spacing rule on M6; stopped in global route
     - not read
     - not read
     - not read
     - 50 overflow iterations, the rule dropped on 20 nets
     - not routed
     - not read
     - not read
   * - agc-r11
     - ``pipit_agc``
     - 12
     - agc-r8 from placement, the output bus in lanes, M6 unreduced; routed, ECO stage stopped with 13 violations
     - -24.4 (routed)
     - -0.02
     - -14.0
     - 0 (11 overflow iterations)
     - 2 after 25 passes
     - not read
     - not read
   * - agc-r11b
     - ``pipit_agc``
     - 12
     - agc-r11's routes through the ECO stage with clock nets kept out of its reroute; stopped in its first check round
     - +5.3 (ECO, extracted)
     - 0
     - +4.8
     - not read
     - 2 after the ECO route, 18 after the check round's route
     - not read
     - not read
   * - fft-1.0
     - ``pipit_fft``
     - 12
     - release run from a clean checkout (commit ``d47a7f7``), to GDS and hand-off views; SIGNOFF PASS
     - +55.3 at sign-off
     - 0
     - +5.7 at sign-off
     - 0 at global route
     - 0
     - not read
     - 52,561 placed at sign-off
   * - agc-1.0
     - ``pipit_agc``
     - 12
     - release run, around fft-1.0: routed (0 violations after 17 passes), ECO stage, GDS, hand-off views; SIGNOFF OPEN (slew at 29 pins)
     - +28.4 routed; +12.1 at sign-off
     - 0
     - -5.6 routed; +3.4 at FF, +5.1 at SS at sign-off
     - 0 at global route
     - 0
     - 57.6%
     - 47,354 placed at sign-off
   * - agc-r12
     - ``pipit_agc``
     - 12
     - trial around fft-1.0: lanes, pins two tracks apart, hold chains lined up; routed, whole-top ECO route stopped at 5 violations after 13 of 25 passes
     - -2.8 at global route; +32.3 routed; +23.3 ECO estimate
     - 0
     - +2.2 at global route; -17.9 routed; +0.8 ECO estimate
     - 0 (11 overflow iterations)
     - 2 after 25 passes
     - not read
     - 4,102 hold buffers at the clock tree
   * - fft-r8
     - ``pipit_fft``
     - 12
     - twiddle trees flattened into their multipliers (commit ``b1e73cf``); the clean run stopped at the clock-tree preview route (GRT-0116), the trial's global route needed 78 overflow iterations
     - -42.8 at global route before repair, +50.0 after
     - 0
     - -9.7 at global route before repair, +12.2 after
     - 0 after 78 iterations
     - not routed
     - not read
     - 33,802 synthesized
   * - fft-r8b
     - ``pipit_fft``
     - 12
     - trial: hierarchical optimization in synthesis; routed in 6 passes, ECO slew sizing and whole-partition ECO route; every sign-off check passes but ``record``
     - +41.6 at global route; +55.9 at sign-off
     - 0
     - +11.8 at global route; +7.3 at sign-off
     - 0 (15 overflow iterations)
     - 0
     - 55.2% with agc-1.0
     - 34,178 synthesized
   * - agc-r13
     - ``pipit_agc``
     - 12
     - trial around fft-r8b: a held lane for every crossing, straight guides, exponent pins below the table; routed in 8 passes, ECO stage with a whole-top route, GDS; sign-off open on slew at 2 pins (not recorded)
     - +0.9 at global route; -3.5 routed; +8.0 at sign-off
     - 0
     - +3.6 at global route; -28.7 routed; +0.2 at FF, +2.5 at SS at sign-off
     - 0 (6 overflow iterations)
     - 0 after 8 passes; 0 after the ECO route
     - 55.2% with fft-r8b
     - 4,905 hold buffers at the clock tree
   * - fft-1.1
     - ``pipit_fft``
     - 12
     - clean ``make signoff`` of commit ``7b6d7e1``, to GDS and hand-off views; final DEF equal to fft-r8b's; SIGNOFF PASS
     - +41.6 at global route; +55.9 at sign-off
     - 0
     - +11.8 at global route; +7.3 at sign-off
     - 0 (15 overflow iterations)
     - 0 after 6 passes
     - 55.3% with agc-1.1
     - 34,178 synthesized; 42,087 placed at sign-off
   * - agc-1.1
     - ``pipit_agc``
     - 12
     - clean run around fft-1.1: far repeater on every lane net, routed in 7 passes, ECO stage (189 flavours, 14 hold buffers, whole-top route in 8 passes), GDS, hand-off views; SIGNOFF FAIL on hold at FF by 0.085 ps at one scan link and a stale pending row
     - -0.0 at global route; -2.2 routed; +13.3 at sign-off
     - 0
     - -10.1 at global route; -22.3 routed; -0.085 at FF, +4.3 at SS at sign-off
     - 0 (7 overflow iterations)
     - 0 after 7 passes; 0 after the ECO route
     - 55.3% with fft-1.1
     - 36,581 synthesized; 47,837 placed at sign-off
   * - agc-r14
     - ``pipit_agc``
     - 12
     - trial of commit ``5c33c7f`` on agc-1.1's routed database: ECO stage again (113 flavours with clock drivers left alone, 25 hold buffers to 5 ps, whole-top route in 9 passes, a last flavour step on the final routes), GDS; sign-off without ``--record``
     - +14.0 after the ECO stage
     - 0
     - +3.5 after the ECO route, +4.4 after the last flavour step
     - not run (agc-1.1's routes)
     - 0 after the ECO route
     - not read
     - 25 hold buffers in the ECO stage
   * - fft-1.2
     - ``pipit_fft``
     - 12
     - clean ``make signoff`` of commit ``74de79d``, to GDS and hand-off views; final DEF equal to fft-1.1's; SIGNOFF PASS
     - +41.6 at global route; +55.9 at sign-off
     - 0
     - +11.8 at global route; +7.3 at sign-off
     - 0 (15 overflow iterations)
     - 0 after 6 passes
     - 55.3% with agc-1.2
     - 34,178 synthesized; 42,087 placed at sign-off
   * - agc-1.2
     - ``pipit_agc``
     - 12
     - clean run around fft-1.2: routes equal to agc-1.1's, ECO stage, final database and netlist equal to agc-r14's; GDS, hand-off views; SIGNOFF PASS, every project check passes
     - -0.0 at global route; -2.2 routed; +14.0 at sign-off
     - 0
     - -10.1 at global route; -22.3 routed; +4.4 at FF, +5.5 at SS at sign-off
     - 0 (7 overflow iterations)
     - 0 after 7 passes; 0 after the ECO route (9 passes)
     - 55.3% with fft-1.2
     - 36,581 synthesized; 47,848 placed at sign-off
   * - fft-r9
     - ``pipit_fft``
     - 12
     - commit ``07fc449`` (partition sources equal to the RTL repair's) on a new machine from an empty build folder, to GDS and hand-off views; ECO report and model comparison equal to fft-1.2's; sign-off in the run of commit ``8070351``: SIGNOFF PASS, 26 checks passed
     - +55.9 after the ECO stage and at sign-off
     - 0
     - +7.3 after the ECO stage and at sign-off
     - not read
     - 0 after the ECO stage
     - not read
     - 34,178 synthesized
   * - agc-r15
     - ``pipit_agc``
     - 12
     - RTL repair (commit ``5eb293a``) around fft-r9; failed twice at the clock-tree stage on DPL-0033, a far repeater sized up into its row's end cap
     - -86.1 at the clock-tree stage before its repair
     - not read
     - -101.4 at the clock-tree stage before its repair
     - not routed
     - not routed
     - not read
     - not read
   * - agc-r16
     - ``pipit_agc``
     - 12
     - agc-r15 with planned cells stood again before each legalization (commit ``e720df6``), from placement on; routed in 7 passes, ECO stage with a whole-top route, GDS, hand-off views; sign-off in the run of commit ``8070351``: SIGNOFF FAIL on port-register skew at FF (48.6 ps against 47.05 at ``u_detect/in_strobe``) and on a constant output not listed (``gcmd_data[23]``)
     - +26.6 after the clock-tree stage; +0.1 at global route; +25.0 routed; +28.2 after the ECO stage and at sign-off
     - 0
     - +10.0 after the clock-tree stage (4,783 hold buffers); +3.9 at global route; -27.5 routed; +3.4 at FF after the ECO stage and at sign-off
     - 0
     - 12,621 after the first pass, 0 after 7 passes; 0 after the ECO route (8 passes)
     - not read
     - 36,680 synthesized
   * - agc-r17
     - ``pipit_agc``
     - 12
     - agc-r16's ECO database through the clock-pin stage (commit ``71c6fcc``): ``u_detect/in_strobe`` moved to a leaf nearer the mean arrival and its two clock nets routed again; GDS, hand-off views; SIGNOFF PASS, 28 checks passed, port-register skew 40.0 ps at FF
     - +28.5 after the stage and at sign-off
     - 0
     - +3.4 at FF after the stage and at sign-off
     - two nets routed again globally, not read
     - 100 after the first pass of the stage's route, 0 after 4 passes
     - not read
     - 36,680 synthesized
   * - agc-r18
     - ``pipit_agc``
     - 12
     - trial: agc-r16's clock-tree database with every bus net's guides moved onto its planned pair (``runs/bus_layers_trial.patch``), routed in 8 passes, ECO stage with a whole-top route; stopped before the clock-pin stage; the bus-plan check still fails all 18 buses
     - -0.1 at global route; -16.1 routed; -0.1 after the ECO stage
     - 0.0001 after the ECO stage
     - +4.7 at global route; -28.5 routed; +0.5 at FF after the ECO stage (164 hold buffers)
     - 0
     - 14,776 after the first pass, 0 after 8 passes; 0 after the ECO route (9 passes)
     - not read
     - 36,680 synthesized

The top's utilization counts the partition by its cells and macros. The
worst top path of agc-2 starts at ``scan_en``, which the flow times from the
pin so that its buffer tree is built and repaired; in the ``func`` mode of
sign-off ``scan_en`` is held at 0 and the worst path is -87.4 ps.

The runs that decided something have records of their own in this folder:
"Partition placement", "Top placement" and "Size and FFT width".

RTL freeze
----------

The RTL is frozen from commit ``0e90bc1`` on, with the outline of
325 x 162.5 um. The outline comes from the placed cells of runs fft-4 and
agc-5 and the 22 SRAMs (28,971 um2) at 56.0% of the 51,685 um2 core. The
routed runs after the freeze changed the flow only; the faults that they
found (the SRAM clock pins, the stage 3 round trip, the late gated clock of
stage 4) are in the clock tree, the floorplan and the repair, not in the RTL.
