Partition clock tree and routing
================================

The partition was taken from placement (run fft-4, +69.1 ps at SS with
ideal clocks) through scan stitching, the clock tree and global routing in
a series of trial runs on a copy of the database, before the first full run
to GDS (fft-r1). This record gives what each trial showed.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and
joined to the nearest leaf net of the register tree afterwards, so that the
tree builder does not give the 12 macros a tree of their own. With the
tree, setup at the placement estimate was +9.5 ps and hold +15 ps after
repair. Hold repair inserted 4,384 buffers before the chains were stitched
and 6,849 after, most of them at the macros' inputs (50 ps of hold) and on
the scan links.

::

   Clock clk
    386.82 source latency g_stage[8].g_twiddle.u_twiddle/advance$_SDFF_PP0_/CLK ^
   -155.28 target latency g_stage[8].g_twiddle.u_twiddle/u_slot_gate/u_cell/CLK ^

The reported skew of about 255 ps is between a register and a clock gate,
whose clock pin is early by design. Across the registers the latency at SS
spread from 280 to 420 ps.

Global routing
--------------

The first global route had no overflow (23% of the resources), but timing
with its parasitics was far worse than at placement: setup -374 ps and hold
-86 ps. The worst path ran from the capture register of stage 3 to its
gather register::

   clkbuf_2_2_0_g_stage[3].u_stage/g_wide.u_line/slot_clk/Y   388.8
   g_stage[3].u_stage/g_wide.u_line/pop_data[5]$_DFF_P_/CLK    589.6  (slew 604)
   -426.5 slack (VIOLATED)

A leaf net of the stage's gated clock, with seven registers spread over
50 x 72 um, had 56 fF and 200 ps of wire delay. The router applies the clock
layer range (M4 and M5) only to the trunk, and routed the leaf and the long
data nets on M2 and M3 (46 and 36 ohm/um). Tighter sink clustering in the
tree builder changed nothing. With 50% of M2 and 40% of M3 held back and a
resistance-aware layer choice, the same leaf fell to 47 ps, and the worst
path to -207 ps, whose rest is the round trip between stage 3's macro and
its butterfly logic about 80 um away in the next channel west (the channel
east of stage 3 also serves stage 4 and the four two-port macros).

Every repair at global routing failed. Incremental routing after repair
stopped with GRT-0232 (congestion too high), and so did a fresh route of the
whole design after a repair that had changed no cell, although the first
route had no overflow. An earlier trial with the stock layer adjustment and
pin access ran setup repair to +0.2 ps and then stopped in DRT-9419 (an
instance removed by the repair was still in the pin-access data).

So for fft-r1 the clock-tree stage buffers every net over 50 um and repairs
setup and hold with the placement estimate, global routing only routes, and
the remaining misses are left to an ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - 1
     - stock layer adjustment 0.25
     - -160 (repaired to +0.2, then DRT-9419)
     - -103 after repair
   * - 3
     - leaves clustered within 25 um
     - -426.5
     - -177.1
   * - a
     - stitched, resistance-aware layers
     - -227.4
     - -128.5
   * - b
     - and 50% of M2, 40% of M3 held back
     - -207.5
     - -127.3

fft-r1: the first full run to GDS
---------------------------------

fft-r1 ran ``make final-pipit_fft`` from placement run fft-4 (the partition
at 190 x 158.66 um for the 325 um outline, +69.1 ps at placement) through
stitching, the clock tree, global and detailed routing, fill, extraction and
GDS. Global routing had no overflow; detailed routing ended after 64
iterations with one violation left, a metal spacing on M4 where a net meets
the pin of stage 3's macro at the corner it shares with stage 4's macro, which
abuts it::

   violation type: Metal Spacing
   srcs: net:g_stage\[3\].u_stage/g_wide.u_line/read_data\[0\]
         inst:g_stage\[4\].u_stage/g_narrow.u_line/g_bank\[0\].g_narrow.u_sram/u_macro
   bbox = (165.0340, 73.3920) - (165.0580, 73.4400) on Layer M4

With extracted parasitics (``final.tcl``, SS for setup and FF for hold in
one session) the partition misses both::

   worst slack max -122.9
   worst slack min -182.5
   tns max -6241.8

Setup fails on the stage 3 round trip described above. Hold fails at the
scan inputs and data inputs of stage 4's gather registers, whose gated
clock arrives about 180 ps after the clock of the registers that feed them:
the branch has two delay buffers from the tree builder, a root wire of 91 ps
and the clock gate's own 60 ps into the branch. No repair ran after the
clock tree, so these are the figures that the ECO stage starts from.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - SLVT
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - DRC
   * - fft-r1
     - 54,706
     - 6,839
     - 32.1%
     - 4,730
     - -122.9
     - -182.5
     - 1

Cells exclude taps, fillers and decaps.

Sign-off of fft-r1
------------------

``signoff run signoff/pipit_fft.toml`` on fft-r1 failed in ways that the
timing alone did not show. The gate-level simulation of the final netlist
failed every run from every start state, with wrong exponent tables::

   fail final/test=workload | ... error: exponent table 0 beat 0 is
   0xaaa89a99aaa89aa8, expected 0x1111111111211111 (cycle 48440)

and the equivalence and RTL checks named the cause::

   fail macros | 16 of 1588 macro inputs differ from the synthesised netlist:
   g_stage[8].u_stage.g_two_port.u_line.g_32x46.u_sram.u_macro/rclk, ...

The clock-tree stage had taken the SRAM clock pins off the clock net and
joined each to the nearest leaf net of any branch, so a macro could be
clocked behind another unit's clock gate. Restricted to the leaves under the
pin's own net, the partition's ungated tree had nine leaves for its 16 macro
pins; with one pin a leaf, eight pins stayed on the unbuffered root net, and
with two a leaf the macros were clocked from far leaves and hold missed by
345 ps after repair. The stage now leaves the macros to the tree builder's
own macro tree, which gave +7.7 ps setup and +15 ps hold at the placement
estimate (run fft-r2). The RTL check also lists 96 registers of the
stage 9 and 10 flop delay lines (``line[1][*]``) as unmatched against the
RTL, and 532 registers as present only in the netlist. That point has not
been analysed yet.

Other items of the same run: one routing violation (above), clock-pin slew
at TT up to 227 ps against the limit of 60 ps (195 of 4,304 pins), signal
slew up to 575 ps against 320 ps on 120 pins and capacitance on 2 pins at SS,
setup -122.9 ps and hold -182.5 ps. The power and IR checks could not run
because the workload fails on the final netlist. Passed: lock, design,
bench, coverage, mutants, size, constraints, exceptions, SDC, the structure,
crossings, placement, macros, grid, DRC, LVS, corners and parasitics checks
(these failed only because their rows in the pending list were stale).

An ECO stage (``flow/scripts/eco.tcl``: repair with extracted parasitics,
then the touched nets routed again) was tried on fft-r1. Setup and hold
repair inserted 35 hold buffers and left 2,564 nets without wires, and the
detailed router then stopped on broken connectivity (``checkConnectivity
break``), so the stage is not in the flow yet.

fft-r2: the tree builder's macro tree
-------------------------------------

fft-r2 repeated fft-r1 from the stitched database with the SRAM clock pins
left on their own clock net, so that the tree builder gave the macros and
clock gates its macro tree. At the clock-tree stage setup was +7.7 ps and
hold +15 ps after repair. With extracted parasitics::

   worst slack max -202.9
   worst slack min -141.7
   tns max -16001.9

Setup is worse than in fft-r1 on the same stage 3 round trip (capture
register ``pop_data`` to the gather registers), now with the capture
register's clock later. Hold fails from the twiddle registers of stage 6 to
the stage's output registers. The routing violation of fft-r1 at the corner
between the stage 3 and stage 4 macros is back in the same place, since the
floorplan was not changed. Detailed routing took 64 iterations again, most
of them on those few markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - SLVT
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - DRC
   * - fft-r1
     - 54,706
     - 6,839
     - 32.1%
     - 4,730
     - -122.9
     - -182.5
     - 1
   * - fft-r2
     - 54,681
     - 6,857
     - 32.2%
     - 4,918
     - -202.9
     - -141.7
     - 1

The next steps are in the floorplan and the repair, not the RTL: the stage 3
logic needs room beside its macro (the channel east of it also serves stage 4
and the two-port column), the stage 4 macro needs a gap below stage 3's, and
timing needs a working repair after routing.

Sign-off of fft-r2
------------------

``signoff run signoff/pipit_fft.toml --record`` on fft-r2 (the figures are
in ``runs/signoff.csv``, written by the command). With the SRAM clock pins on
their own net, the gate-level simulation passes every run on the final
netlist from every start state, and the equivalence and macro checks pass,
so the fault of fft-r1 is gone. The workload gives 90.2 mW. Open items::

   setup/func/SS  -0.20287 ns, 204 of 9609 endpoints miss
   hold/func/FF   -0.14315 ns, 210 of 9609 endpoints miss
   drop/VDD       1.7897 % (at most 1), at the 32x46 macro
   slew/func/TT   342.89 ps (at most 60) at a clock pin, 167 of 4304 pins over
   port_skew      0.050727 ns (at most 0.04705), 11 of 91 port registers over
   rules/Metal_Spacing/M4  1
   registers      96 of 4200 registers' next states differ from the RTL

plus signal slew on 160 pins and capacitance on 2 at SS. The last item names
the ``line[1][*]`` registers of the stage 9 and 10 flop delay lines, with 532
registers present only in the netlist; it has not been analysed. Passed:
lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, structure, crossings, placement, macros, grid, power, DRC, LVS,
corners, parasitics, SDC, constraints and exceptions.


Trials for the next rebuild
---------------------------

Two changes were tried from the partition's synthesized netlist in a
separate checkout, through placement and global routing only (about 8 to
14 minutes to place and 4.5 to route at 3 threads). They are not in the flow
yet, so that the routed partition fft-r2 stays the one that the top is built
around.

Floorplan V3 moves stage 4's macro to the south end of its column, turned
to face the strip, and swaps stage 3's macro with stage 2's second bank, so
that stage 3 faces stage 2's first bank across a channel of its own and no
macro pin sits at an abutting corner. Stage 3's butterfly then sits 36 um
from its macro's pins (median, 86 um in fft-4). The clock stage splits every
leaf net whose sinks span more than 20 um with one buffer for each 12 um
square (G1, 167 buffers on 46 nets), because the tree builder clusters sinks
only in trees of more than 200 and left leaves of up to 100 um on the small
ones.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed setup (ps)
     - Setup at global route (ps)
     - TNS at global route (ns)
     - Hold at global route (ps)
     - Clock pins over 60 ps at TT
   * - fft-r2
     - +69.1
     - -147.6
     - -13.41
     - -143.2
     - 164 of 4,304 (242.8 ps)
   * - V3
     - +99.0
     - -69.5
     - -0.39
     - -37.4
     - 33 (87.0 ps)
   * - V3 and G1
     - +99.0
     - -105.8
     - -0.56
     - -36.4
     - 0 (25.3 ps)

The stage 3 round trip passes with more than 110 ps in every trial. The
worst path is now stage 2's own round trip, whose bank select joins two
channels, with the clock at its capture register about 90 ps after its
gather registers. Port-register spread rose from 12 to 35 ps with the leaf
split, within the 47 ps limit. Detailed routing, extraction and sign-off
were not run on either change, so the corner fix of the routing marker is
not confirmed.

ECO stage, second version
-------------------------

``flow/scripts/eco.tcl`` was rewritten on a copy of fft-r2's routed
database: extraction once, read at both corners; repair of slew, setup and
hold; only new and resized cells free to move; the wires of every net whose
pins changed destroyed and routed again, with every kept wire held as fixed
metal, since the router read the kept wires back badly (DRT-1231 on
untouched pins). On fft-r2 the repair inserted 1,153 hold buffers and
2,046 nets were routed again; detailed routing was at 60 violations and
still running when this record was written. The stage is not in the chain.

Register names in synthesis
---------------------------

The RTL check of sign-off failed at both levels on 96 registers each, while
the gate-level simulation and the equivalence check passed. The stock
synthesis script merged the write ports of every shift array (the delay
lines of stages 9 and 10, the compensation unit's pair queues) into one wide
port, so that the whole array became one register named after its first
word: in a four-word test of ``pipit_fft_delay_reg``, a single 96-bit
register ``line[0]``. The check pairs registers by name, and paired the
netlist's ``line[1]`` bits with the wrong RTL words.

``flow/scripts/synth_names.tcl``, run by the synthesis step's canonicalize
hook at both levels, maps such arrays to registers a word at a time before
the stock script sees them. The names then follow the RTL (``line[0]`` to
``line[3]``, 24 bits each), and the flop count is unchanged (4,304 and
5,661). Cells after synthesis: 40,034 in the partition (40,220 before) and
36,581 at the top (36,383). ``signoff run --only rtl`` on the two new
synthesized netlists, in a scratch copy whose configuration named them as
the final netlist, passed every item but the pending row at both levels
(the top with one of 18,839 compare points resting on random cycles). The
layouts of both levels are rebuilt from these netlists.

Clock tree and repair for the next build
----------------------------------------

From the V3 floorplan with the leaf split G1, trials went on to detailed
routing in a separate checkout. Stage 2's -105.8 ps at global route did not
come from G1: neither of its clock paths passes a G1 buffer. A trunk net of
the tree spreads across the macro columns, where M4 (the horizontal layer)
is blocked and M5 is the top layer, so its horizontal wire detours under
the macros (110 ps of wire delay at SS). Placement parasitics do not see
such detours: clock latencies at global route differed from them by -19 to
+72 ps at the registers, and long data nets by 100 to 200 ps. The same skew
gave the hold misses, with the two-port and flop-line branches 60 to 94 ps
before the mean.

The clock-tree stage therefore builds the tree, splits long leaves (G1),
gives every macro after the first on a clock net with three or more macro
clock pins a copy of the net's driver, and then runs a preview global route
whose parasitics it reads back. Branches behind clock gates that arrive more
than 25 ps before the mean get delay buffers (up to five rounds), and setup
is repaired to 50 ps and hold to 20 ps against the preview, with hold repair
keeping 30 ps of setup. The routes are then dropped. The global-route stage
repairs again with its own parasitics (electrical, setup to 50 ps, hold to
15 ps keeping 30 ps of setup, electrical), routing the changed nets
incrementally after each step, without the resistance-aware mode, which
stopped once in GRT-0183. The GRT-0232 failures of earlier runs did not
recur. The top keeps global routing without repair until it is tried there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at global route (ps)
     - Hold at global route (ps)
     - Pins over 300 ps at SS
     - Clock pins at TT (ps)
     - Port-register spread, SS (ps)
     - Cells
   * - V3 and G1
     - -105.8
     - -36.4
     - 324
     - 57.6 (3 pins over 55)
     - 70.2
     - 54,887
   * - new stages (t8b)
     - +38.0
     - +15.2
     - 0
     - 43.0
     - 18.3
     - 56,301

t8b was routed in detail with no violations (40 minutes at 4 threads, 18.4
GB) and extracted: setup +30.4 ps at SS, hold +6.7 ps at FF (+9.4 ps with
the SPEF read for each corner), two pins over 300 ps of slew (337.3 ps, over
the 320 ps limit, at a stage 1 output register), clock pins within 39.7 ps
at TT, port registers within 25.1 ps at SS, 6,460 hold buffers and 31.7%
SLVT. These figures come from the trial's own timing script, not from
sign-off. Hold of 6.7 ps leaves less than the 5 ps that flat timing at the
top took in other blocks, and the branches that arrive late (stage 2 and 3
capture, stages 5 to 7 frame registers, 55 to 79 ps after the mean) are not
treated. A hold margin of 25 ps at global route left 1,261 endpoints for a
repair that ran at one endpoint every 10 to 20 s, and was stopped.

Run fft-r3
----------

fft-r3 is the partition rebuilt by the make chain from synthesis with the
register names kept, floorplan V3, stitching by clock branch and the clock
and global-route stages above (commit ``ffdf50e``, 8 threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +94.3
     - -19.7
     - 8 chains, 4,304 flops, 12,867 um of scan wire
   * - clock tree, preview route before repair
     - -117.8
     - -139.4
     - 46 leaves split with 176 buffers, 32 delay buffers on early branches
   * - clock tree after repair
     - +50.3
     - +9.0
     - 5,854 hold buffers
   * - global route after repair
     - +37.3
     - +15.2
     - 153 buffers and 7 hold buffers more
   * - routed and extracted (flow)
     - +60.7
     - +5.5
     - no violations after 4 iterations (21 minutes, 18.5 GB)

``make signoff-pipit_fft``::

   setup_slack_ns=0.064753 hold_slack_ns=0.008801
   port_skew/func/SS/clk: 0.06256 ns (at most 0.04705), in_scale[6]$_DFF_P_/CLK
     at 0.399, mean 0.3364; 5 of 94 port registers over
   drop/VDD: 1.7887 % (at most 1)
   drop/VSS: 1.6649 % (at most 1)

Slack, electrical rules, routing, the RTL check, clock-pin slew, DRC, LVS,
equivalence, gate-level simulation, power and mutants pass. The first run
failed only where pending rows named checks that now pass, and those rows
were removed. Open: the static drop, since the partition's grid is that of
fft-r2, and the skew of five port registers, whose cause has not been
analysed. Cell area is 6,998 um2 against 6,857 in fft-r2. The netlist that
the final stage writes still holds the fill, decap and tap cells, because
its removal list selects Liberty cells and those cells have none; the
top's hand-off netlist comes from ``make handoff``, which leaves them out.

Grid and port registers for fft-r4
----------------------------------

fft-r3 was open on the static drop and on the skew of five port registers.
Both were traced on its databases, and the fixes were tried from its
synthesized netlist through global routing in a separate checkout (4
threads). The trial's placement matches fft-r3's in every cell but one
buffer's orientation, since the grid does not move cells.

The drop was read off the sign-off's own solver run, which feeds each rail
over every pin rectangle on M5::

   drop/VDD: 1.7887 % (at most 1), 12.5 mV at
     g_stage[8].u_stage/g_two_port.u_line/g_32x46.u_sram/u_macro (183.562, 59.472)

The solver takes the 32x46 macro's 6.85 mW at the middle of each of its 11
M4 rails, 0.89 mA a rail, and only one VDD strap crosses the macro, 1.6 um
from that point, so each rail carries its whole current through 8.1 ohm of
rail and two V4 cuts. Next came the SRAM clock drivers at the row ends beside
the two-port column and the stage 4 macro (6.6 mV, 0.94%), 5 um of 18 nm rail
from the nearest strap. The grid now adds a strap pair 0.2 um inside every
row end beside a macro and pairs at 1.35 um over the two-port column, all of
them full-height supply pins (the floorplan's power grid section gives the
sizing). The estimate was made on a copy of fft-r3's final database with the
supply wiring stripped, the grid rebuilt by the new script and the
sign-off's solver scripts run with the sources recomputed from the new pins.
It reproduces 1.79% and 1.66% with the old script. On the trial's own
global-routed database, with fft-r3's instance powers matched by name
(89.2 of 90.1 mW), the drop is the same 0.44% and 0.36%.

The five port registers (``in_scale[2,4,5,6,9]``) hang on a buffer of the
leaf split at (70.8, 77.9), fed by a leaf net of the ungated tree that spans
58 um from its driver at (44.0, 71.7). At SS with fft-r3's parasitics the
wire to the split buffer took 31 ps and the buffer 31 ps (times include the
941 ps period), against a mean of 364.0 ps over all registers::

   Slew  Delay   Time
         21.1  1250.5 ^ clkbuf_3_3__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
  108.4  30.9  1281.4 ^ clkleaf_613671/A (BUFx6f_ASAP7_75t_L)
   15.9  30.8  1312.2 ^ clkleaf_613671/Y (BUFx6f_ASAP7_75t_L)
   16.0   0.3  1312.5 ^ in_scale[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Registers on split leaves came out 25 ps (gated) and 38 ps (ungated) after
the mean on average, and most port registers are ungated registers on split
leaves. The clock-tree stage now measures the port registers at the preview
route: one more than 20 ps after the mean moves onto the input net of its
clock buffer if that brings it nearer the mean (51 of 92 in the trial),
and those more than 20 ps before it get a delay buffer for each leaf (2).

In the trial, the final full estimate of the global-route stage put a scan
link of stage 9 at -14.2 ps of hold, where the stage's hold repair had
reached +15.2 ps. Its capture leaf is fed across stage 4's macro and runs
around it, and the incremental routes changed that wire without the repair
seeing it. Moving the hold repair after the last electrical repair gave the
same figure, so the stage now repairs hold once more after a full estimate.

.. list-table::
   :header-rows: 1

   * - Step
     - fft-r3
     - Trial
   * - placement, setup and hold (ps)
     - +94.3, -19.7
     - same placement
   * - preview route before repair, setup and hold (ps)
     - -117.8, -139.4
     - -113.7, -160.8
   * - clock tree after repair, setup and hold (ps)
     - +50.3, +9.0
     - +54.1, +9.0
   * - delay buffers on early branches
     - 32
     - 45
   * - hold buffers at the clock tree (area)
     - 5,854 (+3.2%)
     - 7,537 (+3.1%)
   * - global route after repair, setup and hold (ps)
     - +37.3, +15.2
     - +48.6, +15.2
   * - cells and cell area at global route (taps apart)
     - 50,620 and 6,763 um2
     - 50,373 and 6,753 um2
   * - overflow, extra iterations
     - 0, 12
     - 0, 18
   * - M2, M3, M4, M5 usage
     - 42.8%, 37.5%, 21.4%, 15.2%
     - 44.6%, 39.7%, 20.7%, 14.0%
   * - M3 and M5 routing resources
     - 491,220 and 530,174
     - 481,509 and 517,194
   * - wire length (um)
     - 380,091
     - 383,458
   * - static drop, VDD and VSS (estimate)
     - 1.79%, 1.66%
     - 0.44%, 0.36%
   * - port registers at SS, worst from the mean (ps)
     - 42.3 at global route, 62.3 extracted
     - 20.3 at global route (18.6 at TT and FF)

The port-register figures use the sign-off's definition (registers that a
data port reaches through buffers and inverters, against the mean clock
arrival of all registers), computed in a session of their own with a fresh
global route of each database, and with fft-r3's extracted parasitics. From
global route to extraction, fft-r3's worst port register moved by 20 ps. Detailed routing,
extraction and sign-off were not run on the trial. A second run of the
final scripts from floorplan to global route gave the same figures.

The partition's clock insertion delay was broken down on fft-r3's routed
database at SS with its extracted parasitics, by walking every clock pin's
path back to the ``clk`` pin (mean arrival 364.0 ps in that session against
336.4 ps in sign-off, whose extraction differs):

.. list-table::
   :header-rows: 1

   * - Part of the path (mean per pin)
     - Registers (ps)
     - SRAM clock pins (ps)
   * - ``clk`` pin, driven as the constraints assume
     - 46.1
     - 46.4
   * - tree buffers (5.5 levels at the registers, 3.0 at the SRAMs)
     - 166.9
     - 99.0
   * - the tree builder's delay buffers
     - 57.4 (2.3 cells)
     - 160.5 (6.7 cells)
   * - the stage's delays on early branches
     - 22.9
     - 0
   * - clock gate
     - 24.6
     - 0
   * - leaf split buffers and driver copies
     - 4.6
     - 11.0
   * - wire
     - 41.6
     - 45.3
   * - total
     - 364.0
     - 362.3

The SRAMs follow the registers, through 160 ps of delay buffers, so they do
not set the latency. The registers carry 80 ps of delay that only balances
branches. What remains, the tree buffers of the deepest gated branches, the
gate and the wire, is about 280 ps, and it can be cut only by a tree with
fewer levels above and below the clock gates. That was not tried for fft-r4.

ECO stage in the chain
----------------------

The ECO stage sits between detailed routing and fill at both levels
(``routed.odb`` to ``eco.odb``, which the final stage reads). It reads the
parasitics extracted from the routes at both corners, repairs slew and
capacitance, then setup and hold, legalizes the new and resized cells with
every other cell locked, routes the changed nets globally and in detail,
and fails when a net is left unrouted or the router ends with more
violations than the routed stage. Its figures go to ``reports/eco.rpt`` and
the names of the nets routed again to ``reports/eco_nets.txt``. When no
net changes, it writes the routed database again and routes nothing. The
chain keeps 5 ps of setup and hold in this repair.

Three traps decided its shape:

- Extraction rewrites every wire of the session in its own order and drops
  the router's patches. The DEF of fft-r3 written after
  ``extract_parasitics`` was 32 MB against 56 MB before, without the
  ``RECT`` patches. The routed database is therefore extracted in a session
  of its own, which never writes it.
- ``repair_timing`` on a routed database takes its parasitics source as
  detailed routing and builds buffer trees from the global routes. Without
  routes it stopped with signal 11 (``getPinGridPositions``); with the
  routes read back from the guides (``global_route -start_incremental``)
  it stopped in RSZ-0074 and, in buffer removal, with signal 11::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'reset$_DFF_P_/QN' and net '_004_' at grid (6555, 67545): found route
     to 1 pins, expected 2

  ``repair_design`` stopped in RSZ-0074 the same way. Setup is therefore
  repaired by sizing alone, slew and capacitance with the placement's
  Steiner trees, and hold by buffers at the loads, which need no tree.
- The resizer drops the wires of every net that it touches, a change of
  threshold flavour included, and routes it again globally. In the test
  below, 79 nets lost their wires, of which 36 had changed or moved pins.
  The stage counts the nets without wires that had wires before.

Trials on a copy of fft-r3's routed database, at 4 threads. The margins of
80 ps of setup and 15 or 20 ps of hold were set on the make command line
for these trials only, to give the repair work, since fft-r3 meets the
chain's margins.

.. list-table::
   :header-rows: 1

   * - Margins (setup, hold)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells added
     - Cells resized
     - Nets routed again
     - Time to detailed routing
   * - 5, 5 (the chain's)
     - +64.8
     - +8.8
     - 0
     - 0
     - 0 (no routing)
     - 100 s in all, 2.4 GB
   * - 80, 15
     - +64.8 to +80.3 (estimate)
     - +8.8 to +12.6 (estimate)
     - 13
     - 26 (8 upsized)
     - 79
     - 86 to 99 s, 2.7 GB
   * - 80, 20
     - +64.8 to +80.3 (estimate)
     - +8.8 to +12.6 (estimate)
     - 242
     - 26
     - 543
     - 100 s, 2.8 GB

With the chain's margins the stage wrote a database identical to the routed
one, and the final stage gave the same DEF and netlist as fft-r3. In both
trials hold stopped at +12.6 ps on ``in_scale[6]$_DFF_P_/D``, a port
register (RSZ-0064). New cells moved at most 4.4 um in legalization. The
two failure checks were seen to fail with the router replaced by a stand-in:
one that reported a violation stopped the stage with ``the routes have 1
violations, the routed stage had 0``, and one that stopped on DRT-1231 had
its net's wires dropped, and the stage then failed with ``nets left
unrouted``. No database was written in either case.

The stage's detailed routing has not been run, because the top's detailed
routing held the machine and then stopped unfinished. The router's time, its memory, its violations,
the slack after extraction and the retry after DRT-1231 are therefore not
known.

The same steps ran on a copy of agc-r3's routed top with the chain's
margins, against the partition views of fft-r3, so its figures stand for
the stage's behaviour only. From -201.6 ps of setup, -82.0 ps of hold and 98
slew violations, the repair added 3,508 cells and resized 273 (estimate
-88.5 ps and +5.0 ps), legalization moved cells up to 79.9 um, and the
incremental global route of the changed nets had not ended after 20
minutes, when the trial was stopped. The router had taken the
non-default rule off two clock root nets of the compensation unit
(GRT-0273) by then. The stage is meant for the last few misses, so the top
needs its repair after global routing first.

Run fft-r4
----------

fft-r4 is the partition rebuilt by the make chain with the grid and
port-register changes above, from fft-r3's synthesized netlist (commit
``78bdb71``, 8 threads). The first detailed route stopped at once on seven
split buffers of the clock tree whose registers had all moved up the tree,
since their output nets had no load left::

   [ERROR DRT-0222] Pin clkleaf_713672/Y is not visited by any guide

The clock-tree stage now removes such a buffer with its net (6 in this
run). With that:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree, preview route before repair
     - -113.7
     - -160.8
     - 51 port registers moved up, 6 split buffers removed, 2 delay buffers
   * - clock tree after repair
     - +54.1
     - +9.0
     - 7,534 hold buffers (5,854 in fft-r3)
   * - global route after repair
     - +29.9
     - +16.2
     - overflow 0
   * - routed and extracted (ECO stage's view, SPEF at each corner)
     - +55.7
     - +6.9
     - 1 violation after 64 passes (36 minutes, 19.4 GB peak)

The ECO stage found nothing to repair with its margins of 5 ps and passed
the routed database through. ``make signoff-pipit_fft``::

   drop/VDD: 0.43643 % (at most 1), 3.05 mV at g_stage[8]...g_32x46.u_sram/u_macro
   drop/VSS: 0.35986 % (at most 1), 2.52 mV at the same macro
   port_skew/func/SS/clk: 0.030657 ns (at most 0.04705), 0 of 94 port registers over
   slew/func/TT: 86.943 ps (at most 60), g_stage[9].u_stage/out_data[16]$_DFF_P_/CLK;
     19 of 4304 pins over
   rules/Short/M4 1: g_stage[1].u_stage/_0897_ and inst:...g_bank[2].g_wide.u_sram/u_macro
     at 66.846 78.588 um

The static drop and the port-register skew now pass, with the margins that
the estimates gave. Slack (+55.7 ps setup, +6.9 ps hold), electrical rules,
DRC, LVS, the RTL check, equivalence, gate-level simulation, power and
mutants pass as well. Two items are new misses:

- Clock-pin slew at TT. Seven output registers of stage 9 sit on one gated
  leaf of 8 loads (BUFx12f, 20 x 10 um) at 86.9 ps, whose cause is not
  analysed yet. The port registers that moved onto the input nets of their
  split buffers load leaf nets of the ungated tree up to 55 um long, and
  reach 65.5 ps. The moves must check the slew at the new net.
- One M4 short between a signal net that runs past stage 1's SRAM bank 2
  and the macro's edge, left after 64 passes. fft-r3 had none. The ECO
  stage was given the nets in the routed stage's violations to route again,
  and its detailed route of that one net read 359 violations in its first
  pass (6 minutes), so it was stopped, and the change was not kept.

The first sign-off run failed on the clock-pin slew, which had no pending
row, and ran again with one. The top was rebuilt around this partition's
views (agc-r5).

ECO routing among held wires
----------------------------

fft-r4 ended detailed routing with one short, which the routed stage could
not clear in 64 passes::

   violation type: Short
     srcs: net:g_stage\[1\].u_stage/_0897_ inst:g_stage\[1\].u_stage/g_wide.u_line/g_bank\[2\].g_wide.u_sram/u_macro
     bbox = (66.8050, 78.5760) - (66.8860, 78.6000) on Layer M4

The net runs from an AO21 at x = 29.8 um to a register at x = 68.8 um,
across the stage 1 macro (x 50.2 to 66.9 um), so it detours around the
macro and drops to M4 next to its east edge. The ECO stage now routes
again every signal net named in the routed stage's violations. In a trial
with the stage's first version, the router's first pass on that one net
took 7 minutes and 20 GB at 8 threads, walked every tile and ended with
359 violations (137 and 212 Metal Spacing on M1 and M2), and the trial was
stopped in the second pass.

With nets that keep their wires, the router runs its first three passes
incrementally: it routes only the nets without wires, but it builds every
tile with the kept wires as its own nets and checks them. Its reader drops
the taper of the clock tree's non-default rule (``CTS_NDR``, 36 nm spacing
on M2 against 18 nm) at the pins, although the database keeps it (``NEW M2
TAPER ( 52425 71505 ) VIA23`` in the DEF), so the pin vias and patches of
those clock nets break the rule's spacing. On a copy of fft-r4 with no net
changed and every wire held except those of the 7,610 nets that reach a
60 um window (x 40 to 100 um, y 50 to 110 um), the first pass reported 91
violations, 38 of them inside the window:

.. list-table::
   :header-rows: 1

   * - Violations inside the window
     - Count
   * - Metal Spacing on M2, a clock net with the rule against VDD or VSS
     - 28
   * - Metal Spacing on M2, a clock net with the rule against a signal net
     - 5
   * - Metal Spacing on M1, clock nets with the rule
     - 4
   * - the short of the routed stage
     - 1

The gaps were 18 to 27 nm, so the default spacing is met. The other 53
violations were line-end rules on M3 and M4 where a kept wire meets a held
one at the window's fringe. The same pass over the whole die could not be
run within 12 GB, which it passed at 20%. ``drt::check_drc`` over the die in
32 um windows found only the short and markers on its own tiles' edges.

The stage now copies every kept wire into special wiring, which the router
takes as fixed metal, and puts the wires back after routing. A kept wire on
M1 or M2 over a new or moved cell is routed again instead. The changed nets
get a new global route around the held wiring first, since the guides kept
from the routed stage led ``_0897_`` back to the macro edge, where two
violations remained after ten passes. The router does not check the corners
and line ends of fixed metal against new wires, and its result had a
corner spacing violation on M4 to ``_0794_``, which sign-off's routing check
found (``Corner_Spacing/M4 ... at 30.752 102.564 um``). The router also
reads the design once a session, so a second route or check in the same
session still saw the held wiring (DRT-0218 on ``_0794_``, and a check that
missed the marker). ``flow/scripts/eco_check.tcl`` therefore checks the new
wires in a session of its own and routes the nets of any marker again among
the held wires, at most twice.

Runs on copies of fft-r4's routed database at 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Router's violations by pass
     - Time and peak memory
   * - the stage's first version, ``_0897_`` only (8 threads)
     - 1
     - 359 after the first pass, stopped
     - 7 min and 20.0 GB for the first pass
   * - no net changed, wires held outside a 60 um window
     - 0
     - 91 in the first pass
     - 4.7 min and 10.9 GB for the first pass
   * - ``_0897_`` among held wires, guides of the routed stage
     - 1
     - 9, 1, 2, 2, 2, 2 (the stage failed)
     - 1.2 min of routing, 6.1 GB
   * - ``_0897_`` among held wires, new guides
     - 1
     - 9, 2, 2, 1, 1, 0
     - 1.1 min of routing, 4.0 min for the stage, 6.4 GB
   * - first check and route (``_0897_``, ``_0794_``)
     - 2
     - 10, 2, 2, 1, 1, 0
     - 0.9 min to check, 1.9 min to route, 5.4 GB
   * - second check and route (``_0794_``, ``g_gather[2].value[0]``)
     - 2
     - 7, 0
     - 0.9 min to check, 0.9 min to route, 4.1 GB
   * - third check
     - 0
     - no marker
     - 1.1 min
   * - 5 hold buffers (hold margin of 12 ps, without the check)
     - 17 (7 of them under new cells)
     - 35, 5, 1, 0
     - 1.4 min of routing, 4.9 min for the stage, 6.5 GB

The whole stage, with both checks and both second routes, took 8.9 minutes
and 6.4 GB, and a check or route session 4 to 5.4 GB beside it. Setup at SS
stayed at +55.7 to +55.8 ps and hold at FF at +6.9 ps with the chain's
margins. The hold trial ended at +12.1 ps of hold. The timing that
the stage reports does not include the routes of its checks, which move
two or three nets. Sign-off's routing check on the final database of the
run with both checks (``signoff run signoff/pipit_fft.toml --only routing``
from a checkout whose ``build`` held that run) passed all 5 items in 197 s.
The same check on the run before the checks failed on the corner spacing
above and on nothing else.

Clock-pin slew for the next build
---------------------------------

The 19 clock pins over the slew limit in fft-r4 fall in two groups, traced
on its final database and parasitics at TT.

.. list-table::
   :header-rows: 1

   * - Stage 9 leaf ``clknet_2_3__leaf_g_stage[9].u_stage/slot_clk``
     - fft-r3
     - fft-r4
   * - Route
     - south, under stage 4's macro in the 1.1 um strip
     - north, round the macro's north end on M5 and M4
   * - Wire (um)
     - 43.5
     - 102
   * - Wire capacitance (fF)
     - 5.8
     - 20.5
   * - Clock-pin slew (ps)
     - 22
     - 86.9

The leaf's driver stands west of stage 4's macro and its seven registers
east of it, and no layer crosses the macro horizontally. Tree and placement
are the same in both runs. fft-r4's grid put a strap pair with its via
stacks at x 146.7 to 147.0, over the driver and in the column that fft-r3's
route took south, and the net went round the north end instead. The link is
inferred from the positions, and neither the preview route of the clock
stage nor a fresh global route reproduced the detour.

The port registers that the clock stage moved onto the input nets of their
split buffers hang at the far end of leaf nets of the ungated tree, 55 x 34
um and 35 x 58 um across, at 53 to 65.5 ps. At the preview route those
inputs already read 48 to 62 ps at SS, and the move did not check it.

``flow/scripts/cts.tcl`` now moves a late port register only where the
split buffer's input is at most 40 ps at SS on the preview route, and gives
the late registers of any other leaf a copy of the leaf's driver. A register
whose driver stands across a macro from it, or whose clock pin is over 45 ps
at SS, also gets a copy of its driver, one for each 12 um square. On
fft-r4's placement, through the clock-tree stage and a fresh global route
read at TT, the worst clock pin is 43.9 ps (a macro pin), none is over
50 ps, and the port registers spread by 18.4 ps at SS (19.7 ps on fft-r4's
own global route). Setup and hold after the clock-tree repair are unchanged
(+54.1 ps, +9.0 ps, 7,534 hold buffers). The global-route stage of that
trial was stopped by a signal from outside it, so the repair at global
route, detailed routing and sign-off were not run with this change.

Run fft-r5
----------

fft-r5 is the partition rebuilt by the make chain from its clock tree, with
the clock stage's driver copies, the reworked ECO stage and the shared
global-router settings (commit ``95d42e7``, 8 threads). Placement and
stitching are fft-r4's. It is the first partition build that passes every
sign-off check (``make signoff-pipit_fft``, SIGNOFF PASS, 27 passed).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree, after repair
     - +54.1
     - +9.0
     - 51 port registers moved up the tree, 6 driver copies, 7,534 hold
       buffers
   * - global route, after repair
     - +46.5
     - +14.6
     - 158 slew violations repaired, no overflow
   * - detailed route
     -
     -
     - 0 violations after 23 passes, 31 minutes, 19.9 GB
   * - ECO stage
     - +55.4
     - +8.3
     - nothing to repair, no net routed again
   * - sign-off
     - +55.4
     - +8.3
     - SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - fft-r4
     - fft-r5
   * - Clock-pin slew at TT (ps)
     - 86.9 on 19 pins
     - 41.0
   * - Port-register skew at SS (ps)
     - 30.7
     - 34.8
   * - Routing violations
     - 1 short
     - 0
   * - Static drop, VDD and VSS (% of VDD)
     - 0.44, 0.36
     - 0.44, 0.36
   * - Setup at SS, hold (ps)
     - +55.7, +6.9
     - +55.4, +8.3

The worst clock pin is now ``fft_out_start``'s register at 41.0 ps, and the
stage 9 leaf that had routed round stage 4's macro has a driver copy on
the registers' side. The port registers spread by 34.8 ps at SS against the
trial's 18.4 ps, within the 47.1 ps limit. Hold at 8.3 ps leaves the 4 to
6 ps that flat timing across the hierarchy can cost. The hold buffers are
as many as in fft-r4, since the tree and its repair are unchanged apart from
the copies. Mutants caught are 29 of 30 (16 of 20 in control logic), with
99.5% of lines and branches covered.
