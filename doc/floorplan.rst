Pipit-AGC floorplan
===================

The block is a 2:1 rectangle, long side west to east, laid out in three
regions that follow the data flow: a west band with the input, detection,
compensation, feed and ring logic, the hardened FFT partition ``u_fft`` in the
middle, and an east band with the power, classification and exponent units
and their ten macros. Samples enter on the west edge and leave on the east
edge, so the 256-bit sample bus and the ring run the length of the block once.

Outline
-------

The outline is set by one number, the die width in
``flow/pipit_agc/floorplan.tcl``; the height is half of it. It is sized so that
all standard cells of both levels and all 22 SRAMs fill 56% of the core at
placement, and it is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 22 SRAMs (macro outlines)
     - 16,733
   * - partition cells after scan and placement (FFT width 12, run fft-4)
     - 6,328
   * - top cells after scan and placement (run agc-5)
     - 5,910
   * - total
     - 28,971

The outline is 325 x 162.5 um (52,813 um2 of die, 51,685 um2 of core), which
gives 56.0%. The die and core edges are 1.08 um apart (four rows). The cell
areas are taken before the chains are stitched, so they include about 10,000
tie cells (about 900 um2) that hold the scan inputs low until then. The
stitched design is about 54% and the routed design, with its clock trees and
hold buffers, is expected to come out near 56% again; the utilization check
measures it on the final databases.

The first estimate of 290 x 145 um assumed 26,000 partition cells and 24,000
top cells. The first synthesis gave about 45,000 partition cells and 41,000
top cells, nearly twice those figures, and the outline grew to 330 x 165 um
for the trial placements (runs fft-1 to fft-3 and agc-1 to agc-5). At the
chosen FFT width of 12 that outline was 54.3% full, so it was reduced to
325 x 162.5 um.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west band
     - 1.1 to 48.0
     - full height
     - input registers, detectors and gain commands, compensation and the west
       station, feed, ring with its entry register and register file
   * - partition ``u_fft``
     - 48.0 to 238.0
     - 1.9 to 160.6
     - FFT stages 1 to 10 and their 12 macros
   * - east band
     - 238.0 to 323.9
     - full height
     - accumulator, history and exponent macros with their units, the east
       stations of the sample, configuration and event buses

The west band is 47 um wide. Its units (detectors, compensation, feed, ring and
the west station) hold about 3,900 um2 of the top's 6,000 um2 of cells, which
fill it to about 50%. The east band holds the rest beside its ten macros. The
bands are not fenced, and the units are assigned to a band by the placer. The
strips north and south of the partition are blocked for cells. The stations
of the long buses stand in columns at fixed sites, held FIRM before
placement (the bus plan gives each site), so that a bus leaves its band only
as the wires between its two stations. The partition keeps a 1.9 um margin to
the north and south die edges for the top's rows and pins.

Pins are grouped by interface: samples in and the strobe in the middle of the
west edge, the ring's entry pins at the north-west, the gain commands, clock
and reset at the west end of the south edge, samples out in the middle of the
east edge beside their station, the exponent port at the north-east beside
its table, the ring's exit pins at the south-east beside the exit register,
and the scan and test pins on the north edge. The chains are stitched after
placement, so each chain's pins are given a span of the north edge over the
band that its flops fill: chains 0 to 3 over the east band, 4 to 7 and the
ring's chain 16 over the west band, and the partition's chains beside its
scan pins, in at its west end and out at its east end. Left to the pin
placer, which saw nothing on them, all scan pins stood in the middle of the
edge, over the partition and 130 to 280 um from the last flop of every chain
of the top.

Partition
---------

The partition is 190 x 158.66 um. Its height is the top's less the two
margins of 1.92 um, and its core holds 579 rows. The width follows from its macros:

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
   * - seven 256x128 columns (stages 1 to 3)
     - 117.04
   * - two-port column (stages 5 to 8)
     - 8.36
   * - four butterfly channels of 15.6 um
     - 62.4
   * - core margins
     - 2.16
   * - total
     - 190.0

Every delay-line macro sits flush with the north core edge, so that no short
rows remain above it. The macros form facing pairs, the west one mirrored (MY)
and the east one unturned (R0), so that both rows of left-edge M4 pins face the
channel between them. A mirrored macro and the unturned one west of it stand
back to back with no gap. From west to east:

.. list-table::
   :header-rows: 1

   * - Column
     - Macro
     - Orientation
     - Faces
   * - 1
     - stage 1 bank 0 (256x128)
     - MY
     - channel 1
   * - 2
     - stage 1 bank 1 (256x128)
     - R0
     - channel 1
   * - 3
     - stage 1 bank 2 (256x128)
     - MY
     - channel 2
   * - 4
     - stage 1 bank 3 (256x128)
     - R0
     - channel 2
   * - 5
     - stage 2 bank 0 (256x128)
     - MY
     - channel 3
   * - 6
     - stage 3 (256x128)
     - R0
     - channel 3
   * - 7
     - stage 2 bank 1 (256x128) at the north edge, stage 4 (256x64) at the
       south core edge
     - MY, R0
     - channel 4, the strip
   * - 8
     - stages 5 (128x64), 6 and 7 (64x64), 8 (32x46), stacked from the north
       at the east core edge
     - R0
     - channel 4

The plan put stages 1 to 4 in four facing pairs with the small two-port macros
at the east end. In 190 um that needs eight 16.72 um columns and a ninth narrow
one, and leaves four channels of about 11 um for the pins of two facing macros
(about 270 each), their hold buffers and the taps. Stage 3 therefore faces
stage 2's first bank across channel 3, which serves no other stage, and
stage 2's second bank faces the two-port column across channel 4. Stage 4
(42 um tall) stands at the south end of column 7, unturned, so that its pins
face the strip west of it, and no macro pin sits at a corner shared with
another macro. The four two-port macros stack in one narrow column at the
east edge. Stage 5 is at the north end of column 8 and stage 8 at its south
end, next to the output corner.

Below the delay lines a strip 75 um tall runs the full width. It holds the
butterflies, twiddle multipliers and interface registers of each stage under
its own macros, and carries every west-to-east signal of the partition, since
M5 is the only routing layer over the macros. East of column 7 and south of
the two-port stack,
a region 52 um tall holds stages 9 and 10 and the output registers.

Each delay-line read is captured in the cycle after it is issued, through the
bank select, by registers that the placer puts in the channel below the
macro's read pins. Stage 1's bank select joins channels 1 and 2.

Keep-outs
---------

Every macro has a 1.08 um keep-out (four rows, 20 sites) on each side, in
which rows are cut and no cell is placed. Taps are placed every 25 um in every
row and at each row end, so that every cell lies within the well-tap distance
of 30 um. Channels of 15.6 um keep 13.4 um of rows between the keep-outs, each
with a tap at both ends.

Macro origins lie on the 48 nm M4 track pitch in y, so that every macro pin
meets an M4 track, and on the 54 nm site grid in x. At the top, the partition
and the band macros are placed on a 192 nm grid, which is a multiple of the M4
to M7 pitches.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
     - Partition pins
   * - west
     - ``din_*``, ``sym_strobe``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - ``fft_in_*``, ``clk``, ``rst``, ``scan_en``, ``scan_in``, below the
       delay lines
   * - south
     - ``gcmd_*``, ``clk``, ``rst_n``, within the west band
     -
   * - east
     - ``dout_*``, ``exp_*``, ``ring_out_*``
     - ``fft_out_*``, ``scan_out``, below the two-port stack
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -

Pins on the west and east edges are on M4 and pins on the north and south
edges on M5, at least one track apart at the top and two at the partition. The
partition's clock, reset and scan pins enter on its west edge with the feed,
because the north edge is taken by macros. The partition's feed pins face the
feed registers in the west band, and its output pins face the power unit at
the south end of the accumulator columns. Every partition port is registered
inside, so the partition's constraints leave 565 ps (60% of the cycle) of each
port path to the top, and 4.0 ns in shift mode.

East band
---------

The six 128x64 accumulator macros stand in two columns of three along the
partition's east edge, flush with the north core edge: the west column
mirrored against the partition, the east column unturned, with a 9 um channel
for the power unit's read-modify-write logic between their pins. The three
256x64 history macros form a column further east, facing the classifier logic
between it and the accumulators. The 64x256 exponent table stands back to back
with the history column at the north edge, mirrored, with its pins toward the
exponent logic and the ``exp_`` pins on the east edge. The south part of the
band, below the accumulator columns (about 62 um tall), holds the power unit's
front end beside the partition's outputs.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Width (um)
   * - accumulators, west (MY)
     - 238.1
     - 8.36
   * - power channel
     - 246.4
     - 9.1
   * - accumulators, east (R0)
     - 255.6
     - 8.36
   * - classifier channel
     - 263.9
     - 8.9
   * - history (R0)
     - 272.8
     - 16.72
   * - exponent table (MY)
     - 289.7
     - 33.25
   * - exponent logic and east pins
     - 323.0
     - 5.9

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - partition
     - M1, M2
     - rails on every row (18 nm, 0.54 um pitch)
   * - partition
     - M5
     - straps of 0.12 um, VDD and VSS 0.072 um apart, at 5.4 um pitch over
       the whole core, a further pair 0.2 um inside every row end beside a
       macro, and 1.35 um pitch over the two-port column. Every strap runs
       the full height, lands on the macros' M4 rails where it crosses them
       and is a supply pin.
   * - top
     - M1, M2
     - as in the partition, in the bands only
   * - top
     - M5
     - straps of 0.12 um, VDD and VSS 0.072 um apart, at 2.7 um pitch in the
       bands, 1.08 um over the accumulator register files and 2.16 um over
       the history and exponent SRAMs
   * - top
     - M8
     - rows along the partition: a 0.6 um VDD-VSS pair at its south and north
       ends and either side of its middle, and 1.6 um pairs at an even pitch
       (about 20 um) between, 1 um apart, over the whole width of the die
   * - top
     - M9
     - straps of 1.6 um at 10 um pitch over the whole die, the supply pins

Via stacks join the M8 rows to the band straps and to the partition's M5
pins. The arrays above M6 are drawn with cut pitches of 78 nm (M5 to M8) and
114 nm (M8 to M9), because the default arrays break the cut spacing rules
there. A stack from M5 to M8 holds at most eight rows of cuts (six over the
band macros, whose straps can end inside a row). An array that fills the
whole 1.6 um crossing leaves an M6 pad taller than the 640 nm that M6 may
be across its direction (M6.W.2), and V7 gets one row of cuts more than V6,
whose end cuts M7 then does not enclose (V7.M7.EN.1).

The grid takes about 26% of the M5 tracks in the bands, 8% of M6 and 16% of
M7 in the bands (5% over the partition). Static drop is shared out as 2% for
the top and 1% for the partition. The top's share was sized with the
supplies fed over every M9 strap.

Partition grid
~~~~~~~~~~~~~~

The partition draws 90.1 mW at the typical corner on the workload, which is
129 mA on each rail at 0.7 V. Its share of 1% is 7.0 mV, and the grid is
sized for 0.8%. The drop is measured from the M5 pins, so it is the drop
from a strap down to a cell or a macro rail. The resistances that set it are
those of the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
   * - M1 and M2 rail in parallel (18 nm each)
     - 28 ohm/um
   * - via stack from an M2 rail to an M5 strap (one cut each of V2, V3, V4)
     - 46 ohm
   * - macro M4 rail (96 nm)
     - 5.1 ohm/um
   * - 0.12 um strap on a macro rail (two V4 cuts)
     - 5.9 ohm

The macros draw 66.8 mW, spread evenly over their M4 rails, and the solver
takes each rail's current at the middle of the rail. The two-port macros
carry the most current on each rail:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - VDD rails
     - Current per rail (mA)
   * - 256x128
     - 5.0
     - 109
     - 0.07
   * - 256x64
     - 4.2
     - 55
     - 0.11
   * - 128x64 two-port
     - 6.9
     - 44
     - 0.22
   * - 64x64 two-port
     - 6.9
     - 18
     - 0.54
   * - 32x46 two-port
     - 6.9
     - 11
     - 0.89

Even a strap right over the middle of a 32x46 rail leaves its two V4 cuts,
5.25 mV (0.75%), so the current must share several straps. Pairs at
1.35 um over the two-port column put four or five straps on each rail of
the 32x46 macro (6.08 um wide). With the middle of the rail halfway between
two of them, the two nearest (0.68 um away) and the next two (2.0 um) give
3.0 ohm in parallel, or 2.6 mV (0.38%). The 64x64 macros come to 1.6 mV.
Over the SRAMs, 5.4 um keeps the middle of every rail within 2.7 um of a
strap, which is 1.1 mV on the 256x64 and less on the 256x128. The 0.12 um
width is kept, because a wider strap only adds cuts where it already has
two, and it would take M5 tracks over the macros, where M5 is the only
routing layer.

The cells draw 23.3 mW, and the largest single loads are the clock drivers
(up to 34 uW, 49 uA). The tree puts the SRAM clock drivers at the row ends
beside the macros, which were up to 5.4 um of rail from the nearest strap
and reached 0.94% (run fft-r3). A pair 0.2 um inside every row end beside a
macro keeps a driver there within about 0.8 um of rail, so its drop stays
below 49 uA times 68 ohm, 3.3 mV (0.48%). Between the regular straps a
driver is at most 2.7 um from two of them, about 3.0 mV (0.42%), so 5.4 um
is kept over the logic.

Every pair runs the full height of the partition, so that each is a supply
pin and crosses every M8 row of the top, where the top's own via stacks
join it. A strap that stopped at a macro's edge would only join the macro's
rails to each other, since the partition has no layer above M5 to carry its
current to a pin. The partition has 49 pairs (35 before), and the top's
grid needs no change for them, because it joins every M5 pin that crosses a
row. The grid takes about 8% of the M5 tracks over the
whole partition and a quarter over the two-port column and the logic below it.
On run fft-r3's layout with the grid rebuilt and the supplies fed over the
pins as in sign-off, the worst drop is 3.05 mV (0.44%) on VDD and 2.52 mV
(0.36%) on VSS, both at the 32x46 macro, and 1.91 mV (0.27%) at a cell.

Clocks
------

``clk`` enters at the south edge of the west band. At the top, its tree feeds
the west band, the partition's ``clk`` pin on its west edge and the east band.
Inside the partition, one tree runs from the ``clk`` pin along the south strip
and up the channels. The tree builder puts the SRAM clock pins and the clock
gates on a macro tree of its own, which it balances against the register
tree. Hanging the SRAM clock pins on the register tree instead was tried and
dropped (run fft-r1 and its trials): the ungated part of the partition's tree
has only nine leaves for 16 macro clock pins, so the macros were clocked from
distant leaves and missed hold by 345 ps, and a pin on another unit's gated
leaf changes the function. ``ring_clk`` enters on the west edge and reaches
only the ring in the west band and its exit register at the east pins.

After the tree builder, the partition's stage splits every leaf net whose
sinks span more than 20 um, with one buffer for each 12 um square, and gives
each macro after the first on a clock net with three or more macro clock
pins a copy of the net's driver. A preview global route then gives the
parasitics against which branches behind clock gates that arrive more than
25 ps before the mean are delayed and timing is repaired, since the macro
columns block M4 and wires that cross them detour in ways that placement
parasitics do not show. A leaf whose driver stands across a macro from its
registers is routed around the macro's end, so those registers, and every
register over 45 ps of clock slew at SS at the preview route, get a copy of
their driver among them, fed from the driver's input.

The top times every port path of the partition from its mean register
latency, so the port registers (those that a port reaches through buffers
and inverters only) are held near that mean. A split leaf puts a buffer and
up to 35 ps of wire in front of its registers, and most port registers are
on split leaves of the ungated tree. At the preview route, a port register
more than 20 ps after the mean moves onto the input net of its clock buffer
if that brings it nearer, and port registers more than 20 ps before it get a
delay buffer for each leaf. Where that input net has more than 40 ps of slew
at SS, the registers get a copy of the net's driver instead, because the
input nets of the ungated split leaves span up to 55 um. The scan enable is left out, since it is held
low in functional mode.

The SRAMs hold their inputs for 50 ps at every corner, so at FF they must be
clocked ahead of the registers that write them. After the port registers,
each SRAM's chain of delay buffers gives up buffers, from the end nearest the
tree, and once only its driver is left the driver takes its clock one level
further up, until the SRAM's inputs meet the hold margin at FF. A step is
taken only where the inputs' setup slack at SS covers it, onto a net at most
60 um away, and only if the driver's input keeps within 40 ps of slew at SS.

The top builds its tree differently (``flow/scripts/cts_top.tcl``), because
the tree builder, given the partition's pin with the insertion delay of its
view, delayed the whole register tree by about 1,150 ps (run agc-r1). The
partition's pin and the ten SRAMs' clock pins are taken off the clock net
before the tree is built. Each SRAM then gets a driver of its own beside its
clock pins, fed from the input net of the nearest leaf buffer of the ungated
register tree. Every leaf of both clocks is then delayed toward a common
latency at SS and FF, with each chain of buffers at the highest node that all
its leaves want, since the tree builder leaves gated branches up to 200 ps
early and the east band's leaves early too. The SRAM drivers aim 80 ps (SS)
and 50 ps (FF) ahead of that latency, the SRAMs' 50 ps of hold at FF, and a
driver that is late takes its clock from one level further up the tree, up
to four levels, and a driver more than 60 um from its source then gets a
repeater halfway. Their write paths had over 100 ps of setup slack at SS,
and their read paths gain what the clock leads.
Last, the partition's pin gets a root buffer of its own beside that pin, and
either that branch or the rest of the tree is delayed until the partition's
mean register latency (its pin's arrival plus the midpoint of its view's
clock tree paths, 207 to 539 ps at SS in fft-r2) meets the top's. The
partition's timing views are written from its routed database, one corner a
session, with propagated clocks.

Clock wires of the partition are estimated on M3 during the tree, because
the global router takes the clock layers (M4 and up) only for the trunk and
routes leaf nets like signals. The partition's tree has no non-default rule.
Its upper levels meet in the channel between banks 2 and 3 of stage 1, where
the macros block M4 and four strap pairs take much of M5, and trunk wires at
double spacing overflowed the routing cells there. The top's clock wires are
estimated on M6, where the router puts its long ones (M5 left the leaves 32 ps slow on average). Nets over 50 um are buffered after the tree. Global routing
holds back half of M2 and 40% of M3 and chooses layers by resistance, which
moved long nets and leaves up to M4 and M5. At the top, M2 to M4 are blocked
in the strips north and south of the partition while the router runs, so
that nets crossing the partition take M6 and M7. Over the partition the
router counts only 4 of the 9 M6 tracks of a routing cell as free, so the
top doubles M6 with a negative layer adjustment and halves it again in
regions outside the partition. The router then sees 8 free tracks over the
partition and 9 elsewhere, and the resource table in its log overstates M6.
The top's global route (``flow/scripts/grt_top.tcl``) then repairs slew and
capacitance twice with the router's parasitics, leaving the nets across the
partition alone, and repairs no timing.

Hold repair at the top keeps 14 ps of margin, and scan links between
registers 10 ps. Two neighbouring flops of one leaf have about 12 ps of hold
slack on their scan link at FF, so the common margin put a buffer into most
links (1,410 in run agc-r4). The partition's clock stage keeps 20 ps and its
global-route stage 15 ps, and a scan link between two flops of one clock leaf
10 ps and 8 ps. Links across leaves keep the common margin, because from the
global route to extraction their slack fell by up to 17.7 ps, against 9.9 ps
within a leaf (run fft-r5).

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1
     - rails
     - rails
   * - M2 to M4
     - signals, M4 pins
     - signals, M4 pins on the west and east edges
   * - M5
     - signals, supply straps and pins
     - signals, band straps, pins on the north and south edges
   * - M6, M7
     - not used
     - signals, the buses across the partition on M6
   * - M8, M9
     - not used
     - supply mesh only, supply pins on M9

Check
-----

``scripts/check_floorplan.tcl`` holds one level's database and its flow
settings to this plan. It prints a line for each failure, starting with
``FAIL``, and ends with the level's name and ``passes``, or with an error
that gives the number of failures. A missing database is an error, and so
is a missing partition database at the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - highest routing layer of the flow
     - M5
     - M7
   * - macro keep-out of the flow and of the placed cells
     - 1.08 um
     - 1.08 um
   * - utilization after placement
     - 40 to 75%
     - 53 to 59%
   * - supply pins
     - on M5
     - on M9
   * - pin edges
     - as in the pin table
     - as in the pin table
   * - accumulator columns
     -
     - two columns of three

Every macro must be fixed, unturned or mirrored (R0 or MY), inside the
core, with its origin on the 48 nm M4 track grid in y, and clear of every
other macro. No placed cell other than a tap may lie within a keep-out.
Every signal pin must lie on its planned edge at or below the highest
routing layer, every pin pattern of the plan must match a pin, and the
level must have supply pins. Every flop must be a scan flop whose scan
enable comes from ``scan_en`` through buffers only.

Utilization counts every cell, tap and macro over the core, without fill
and decaps. At the top the partition counts by its own cells and macros,
which the check reads from the partition's database
(``CHECK_PARTITION_ODB``, by default its placed database).

At the top the six accumulator macros must stand in two columns of three.
The west column must stand within one keep-out of the partition's
east edge, the channel between the columns must be at least two keep-outs
wide, and the signal pins of each macro must lie on its side that faces the
channel (by their mean x). Macros in a third column fail with the count of
each column, and a macro mirrored the wrong way fails with its name.

Continuous integration does not place the top, so it checks the top on its
power grid database (``CHECK_STAGE=pdn``). There the
macros, pins, supplies, taps and station columns are placed, and every flop
is already a scan flop, but the other cells are not yet placed. The
keep-outs are then checked for the placed cells, and the line gives the
number not yet placed. Utilization is held to its ceiling alone, because
placement still adds the tie cells of the scan inputs and the repair
buffers, and its floor is judged on the final database.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Run in
   * - ``check-floorplan``
     - placed partition
     - continuous integration
   * - ``check-floorplan-bad``
     - placed partition with a macro turned R180, a flop that is not a scan
       flop and ``fft_in_start`` on the north edge; must fail and name all
       three
     - continuous integration
   * - ``check-floorplan-pdn-pipit_agc``
     - top after the power grid stage
     - continuous integration
   * - ``check-floorplan-top-bad``
     - top after the power grid stage with the ``dout_*`` pins on the north
       edge, a history macro turned R180, an east accumulator mirrored and
       the routing layers raised to M8; must fail and name all four
     - continuous integration
   * - ``check-floorplan-final``
     - final partition (``CHECK_FFT_ODB``) and final top
       (``CHECK_AGC_ODB``)
     - ``make signoff``

The keep-outs of the top's placed cells and its utilization floor are
therefore checked only in ``make signoff``, or on a placed top with
``make check-floorplan-pipit_agc``.
