Top clock tree and routing
==========================

agc-r1 took the placed top of run agc-7 (with the views of the routed
partition fft-r1) through stitching, the clock tree and global routing, and
into detailed routing. The clock-tree stage ran with its setup and hold
repair limited to 300 and 150 iterations (a copy of ``cts.tcl`` with
``-max_iterations`` added, in this run only), because the first attempt was
still repairing hold after 1,500 iterations at -322.8 ps and 194.6 ns of TNS.

The tree builder delayed the whole register tree to meet the partition's
clock pin. The partition's view gives a clock tree path of 209 to 487 ps, and
the top's tree reached its registers through 27 delay buffers and a 414 ps
wire, about 1,150 ps after the ``clk`` pin::

   delaybuf_160_clk/Y (BUFx12f_ASAP7_75t_L)   414.2   484.6
   ...
   delaybuf_186_clk/Y (BUFx12f_ASAP7_75t_L)    19.7   937.3
   u_power/next_window[0]$_SDFFE_PP0P_/CLK            1154.0

Port budgets follow the mean clock arrival, so every port and every path
between the partition and the bands moved by about a cycle against the
partition's own registers. After the tree, setup was -791.6 ps and hold
-321.2 ps with 5,597 hold buffers; with global-route parasitics -469.1 ps
and -177.1 ps, with 341 ns of setup TNS. Global routing had no overflow
(M6 24%, M7 7%, the buses over the partition).

Detailed routing started with 15,842 violations and ended with none, after
about 100 minutes. With fill and extracted parasitics (``final.tcl``, the
flow's SDC with ``scan_en`` free)::

   worst slack max -487.5
   worst slack min -180.8
   tns max -301687.9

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
   * - agc-r1
     - 54,067
     - 6,922
     - 20.5%
     - 6,257
     - -487.5
     - -180.8
     - 0

The worst setup paths start at ``scan_en``, which sign-off holds at 0 in
``func``; the worst hold paths start at the ``din`` inputs, whose budgets
follow the delayed register tree. With the routed partition (fft-r2) the
whole design holds 108,748 cells, 26.4% of them SLVT, and its cells and
SRAMs fill 58.9% of the core, against the 56% that placement gave. The GDS
was merged with the partition of fft-r1, whose views the run used. No
sign-off run of the top has been made yet.

The next run needs a tree that meets the partition's pin at its real
latency and does not delay the bands: the tree builder's
``-no_insertion_delay``, or a root buffer for the partition's pin placed by
the flow with the partition's mean latency, judged at the clock-tree stage
before routing.

agc-r2: a clock tree of the top's own
-------------------------------------

agc-r2 took the top from synthesis with the views of the routed partition
fft-r2 (the placement repeats agc-7 at -324.9 ps in the flow, from
``scan_en``) through a clock-tree stage of its own, ``cts_top.tcl``. Three
trials on the stitched database, judged before repair, led to it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top register mean at SS (ps)
     - Hold before repair (ps)
   * - 1
     - partition pin off the tree builder, joined at the port
     - 703.5 (11 delay buffers to meet the SRAMs' macro tree)
     - -383.6
   * - 2
     - and SRAM clock pins on the nearest ungated leaf, clock wires on M5
     - 440.2
     - -294.8 (an SRAM on a leaf 100 um away)
   * - 3
     - and each SRAM on a copy of its nearest leaf buffer
     - 442.7
     - -200.9 (gated registers 200 ps early)
   * - 4
     - and each clock gate delayed to the ungated mean
     - 470.7
     - -164.6

The run placed the copy of each SRAM's leaf buffer beside that buffer, which
trial 3 had placed at the SRAM with a long input wire (180 ps at FF). In the
run, 47 buffers delayed the clock gates, and the partition branch met the
top's registers without a delay (455.9 ps against 451.2 ps at SS). Hold
repair then inserted 8,074 buffers and stopped at -122.9 ps, on SRAM inputs
of the history memories, whose clocks come from ungated leaves while their
data come from gated registers. After the tree, setup in the flow was
-367.6 ps, from ``scan_en`` to the partition's pin, which the flow times at
the core clock.

Global routing had no overflow. With its parasitics, setup was -308.6 ps in
the flow (the same ``scan_en`` path) and hold -76.0 ps, at the ``din`` inputs,
against -469.1 ps and -177.1 ps in agc-r1.

Detailed routing took 110 minutes and ended after 57 iterations with one
violation, a metal spacing on M4 between ``VDD`` and a signal net at the
west edge of an accumulator SRAM::

   violation type: Metal Spacing
   srcs: net:VDD net:net17022
   bbox = (255.5390, 85.2480) - (255.6000, 85.2720) on Layer M4

The last 7 violations took the final hour of it. The final stage then stopped
in ``read_spef``: the clock-tree stage had named each SRAM's leaf copy after
the SRAM's instance, backslashes and all (``cts_sram_u_classify_g_history\_1\__``),
and the SPEF reader refused that name. The stage now drops the backslashes,
so the top is rebuilt from its clock tree as agc-r3. For a first figure of
every check, agc-r2's routed database was kept, its 18 such instances and
nets were renamed, and the final stage and the GDS were run on it outside
the make chain (``build/lead/agc_r2``). With fill and extracted parasitics,
in the flow's SDC::

   worst slack max -268.6
   worst slack min -108.7
   tns max -19724.4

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
   * - agc-r1
     - 54,067
     - 6,922
     - 20.5%
     - 6,257
     - -487.5
     - -180.8
     - 0
   * - agc-r2
     - 51,860
     - 6,722
     - 21.2%
     - 8,074
     - -268.6
     - -108.7
     - 1

The worst path is still ``scan_en`` to the partition's pin, which ``func``
holds at 0. The worst path of the function runs from an adder register of
the power unit into the write data of accumulator SRAM 1 (-201.6 ps): the
SRAM is clocked 103 ps before the register at SS, and hold repair put 15
buffers into the path for the SRAM's 50 ps of hold at FF. The SRAM's clock
comes from a leaf copy 88 um away, whose wire is the long part of its
branch. With the partition (fft-r2) the design holds 106,541 cells, 26.9% of
them SLVT, and fills 58.6% of the core.

Sign-off of agc-r2
------------------

``signoff run signoff/pipit_agc.toml -D layout=build/lead/agc_r2`` judged
the kept layout (the top's synthesized netlist and the partition's views are
those of the chain). Gate-level simulation of every run, equivalence, LVS,
power, coverage, mutants, corners, parasitics, constraints and macros pass.
Structure and crossings failed only for want of entries in the
configuration (the zero bits 31:24 of ``gcmd_data`` and six crossing
entries), and pass with them in a run of those two checks. Open items::

   setup/func/SS     -0.20159 ns, 303 of 12637 endpoints miss
   output_setup/func/SS  -0.051605 ns at scan_out[4]
   hold/func/FF      -0.082047 ns, 875 of 12628 endpoints miss (scan inputs)
   slew/func/SS      98 pins over, worst 0.828 ns at a ring long-wire buffer
   port_skew/func/SS 0.077199 ns (at most 0.04705), 283 of 623 port registers
   slew/func/TT      66.178 ps at one clock pin (at most 60)
   drop/VDD          4.5537 % (at most 2), at the partition
   drop/VSS          4.8857 % (at most 2), at accumulator SRAM 1
   rules/Metal_Spacing/M4  1
   rule/M6.W.2       228, rule/V7.M7.EN.1 54 (power grid via stacks)
   registers         96 of 5693 registers' next states differ (queue names)

The clock tree itself nearly meets the slew limit at TT (one pin of 5,661
over, against 167 of 4,304 in the partition). Port skew is the ungated port
registers against the mean, and the grid's drop is the top's M8 and M9 mesh,
fed here over its 48 pin shapes per rail. The project's own checks on the
final databases of fft-r2 and agc-r2: SLVT share 26.9% (pass), scan shift
through all 17 chains (pass), four-state simulation of both netlists with
no unknown control output after reset in 2,436 samples (pass), utilization
58.6% (fail), bus plan (fail, five nets of the status bus over the partition
on M6), flat timing (fail, the partition's -202.7 ps and -143.1 ps).

Run agc-r3
----------

agc-r3 is the make chain's own rebuild of the top from the clock tree, with
the renamed leaf copies. Its first detailed routing was stopped at the start
by the kernel's out-of-memory killer, while a second detailed routing (about
18 GB) ran beside it, so the chain went on from its kept global route in a
later session. Detailed routing took 112 minutes at 8 threads (peak 21 GB)
and left the same M4 spacing marker as agc-r2, and the final stage ran in
the chain. Every figure repeats agc-r2's::

   worst slack max -268.6
   worst slack min -108.7
   tns max -19724.4

``make signoff`` then ran from a clean checkout of commit ``8d43e0e`` with
an empty HOME. It found both levels built, kept the partition's verdict
(its inputs had not changed since fft-r2's run) and ran the command on the
top, whose open items are those of agc-r2 to the last figure::

   SIGNOFF OPEN pipit_agc (not signed off): 21 passed; open: rtl, routing,
   ir, drc, slack, clocks, electrical, levels

Structure and crossings now pass with the entries added after agc-r2. The
project's own checks gave the same results as on agc-r2's kept layout:
scan shift through 17 chains, four-state on the RTL and on both netlists
and the SLVT share (26.9%) pass, utilization (58.6%), bus plan and flat
timing fail. ``make signoff`` therefore ends with an error, as it must while
checks are open.

Power grid for the next build
-----------------------------

Sign-off of agc-r2 and agc-r3 found 228 M6.W.2 and 54 V7.M7.EN.1 markers
and a static drop of 4.55% on VDD and 4.89% on VSS. Both came from the grid.
Each via stack from an M5 strap to a 1.6 um M8 strap filled the whole
crossing, so its M6 pad was 1.536 um across M6's direction, where the deck
allows 640 nm, and in a 1.6 um row V7 fits 21 rows of cuts against V6's 20,
so the end cuts of V7 sat flush with the M7 pad. A direct geometry check of
the old grid found 962 such M6 pads and 1,922 such V7 cuts; sign-off's
sampled windows showed part of them. The drop came from the partition's
current running along its thin M5 pins to M8 straps up to 12 um away, and
at the accumulators from M5 straps 5.4 um apart.

``flow/pipit_agc/pdn.tcl`` now caps each M5 to M8 stack at eight rows of
cuts (six over the band macros), lays the M8 rows along the partition from
its outline (narrow pairs at both ends and either side of the middle, 1.6 um
pairs at about 20 um between), halves the M9 pitch to 10 um and the band
M5 pitch to 2.7 um, and puts denser M5 straps over the band macros. The new
grid was judged on agc-r2's layouts with the grid replaced, not on a
rebuilt top:

.. list-table::
   :header-rows: 1

   * - Check
     - Old grid
     - New grid
   * - M6.W.2 and V7.M7.EN.1 in sign-off's 113 windows (grid without signals)
     - 255 and 38
     - 0 and 0
   * - Kit deck on the whole grid, M4 to M9
     - 962 M6.W.2
     - stock rules only
   * - Static drop, VDD
     - 4.55%
     - 1.17% (at the partition)
   * - Static drop, VSS
     - 4.89%
     - 1.41% (at a clock buffer in the power channel)

Signals were not routed with the new grid. It takes about 26% of the M5
tracks in the bands (8% before), 8% of M6 (16%) and 16% of M7 in the bands
(5%), so routability is open until the top is rebuilt. The analysis draws
the partition's current at the ends and middle of each of its M5 pins,
where the new rows meet them. The drop along a pin between rows was
estimated at about 0.6% by hand and not analysed. With the partition's own
1.79% (fft-r2), the sum is 3.2%, over the 3% per rail, so the partition's
grid must come down to its 1% share too.

Top timing for the next build
-----------------------------

The reports of agc-r2 and agc-r3 give four causes for the top's misses.

* Hold at scan inputs is skew between clock branches. The worst path
  launches at ``u_power/zero_valid``, clocked at 295 ps by an ungated leaf,
  and is captured at 471 ps behind a clock gate. The ungated leaves of the
  east band came out early (352 to 519 ps even in the tree's own estimate),
  the gated branches were balanced at SS only, the tree was estimated with
  M5's resistance where its long wires run on M6 and M7 (leaves 32 ps slow
  on average, up to 66 ps), hold repair stopped at 400 iterations, and
  chains stitched by placement alone changed branch about 960 times. The
  ``scan_en`` timing of the flow played no part, and shift and func hold
  list the same endpoints.
* The accumulator SRAM was clocked 103 ps early because its leaf copy stood
  86.6 um away, beside the buffer it copied, and drove 71.5 fF with 207 ps
  of slew at the SRAM's clock pin. The 15 hold buffers in the path are the
  SRAM's 50 ps of hold at FF.
* The 828 ps slew is ``u_ring/net17926``, routed on M2 for 191 um through
  the 1.9 um strip south of the partition (5,541 ohm, 54 fF). The global
  route of agc-r3 held 54 such guides in the two strips.
* Port skew came from the early east-band leaves and an unbalanced
  ``ring_clk`` tree, and the one clock pin over 60 ps hung on a trunk
  buffer beside the SRAM copies.

The clock-tree stage now estimates clock wires on M6, gives each SRAM a
driver beside its clock pins, balances every leaf (and each SRAM driver) of
both clocks at SS and FF with chains at the highest node that all its leaves
want, places the partition's root buffer beside the partition's clock pin,
sizes the drivers of nets that cross the partition, legalizes cells off the
partition before the legalizer's search, and repairs setup in two steps
(margins 5 and 25 ps) and hold without an iteration bound (margin 14 ps).
Global routing blocks M2 to M4 in the strips beside the partition and gives
M6 its full capacity there. Stitching walks each stripe one clock branch at
a time, with the branch nearest the scan output last. The flow's SDC bounds
``scan_en`` paths at the 10 ns shift cycle, which sign-off's modes hold by
case analysis. Trials ran from agc-r3's stitched database to global route,
with the old partition views (figures in ps, hold at SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, SS (func)
     - Hold, func
     - Hold, shift
     - Hold buffers
     - Pins over 320 ps
     - Clock pins at TT
   * - agc-r3
     - -96.7
     - -76.3, -64.8, -64.7
     - -53.2, -61.5, -64.9
     - 8,074
     - 106 (692 ps)
     - 68.2 ps on 1 pin
   * - new stage
     - +17.2
     - +11.0, +20.3, +10.2
     - +29.7, +20.3, +10.2
     - 6,802
     - 36 (544 ps)
     - 28.8 ps at most

Setup and hold here come from one session per mode and corner with the
sign-off SDC and the global route's parasitics. The flow's own report of the
same trial reads +3.3 ps setup and +10.3 ps hold. Port registers lie within
26 ps of the mean for ``clk`` and 12 ps for ``ring_clk``. Open after these
trials: 36 pins over the slew limit on nets that cross the partition and
wander up to 270 um on M7, about 6,800 hold buffers (2,400 scan links whose
own hold is only 12 to 22 ps, 740 SRAM inputs with 50 ps of hold), and 58.7%
utilization. The new chain order was not simulated, and nothing was routed
in detail.

Run agc-r4, to global route
---------------------------

agc-r4 is the top rebuilt by the make chain around fft-r3, with the new
synthesis, clock-tree, stitching, global-route and grid stages (commit
``63c5b2a``, 8 threads). At placement and stitching: 9 chains, 5,661 flops,
19,054 um of scan wire. The partition's branch took five steps of its
delay chain to meet the top's registers (493.8 ps against 500.4 ps at SS).
The clock-tree stage inserted 8,506 hold buffers, more than the 6,802 of the
trial on the old partition views, and ended at -37.3 ps setup and +14.0 ps
hold in the flow's view. Global route, without repair at the top::

   worst slack max 2.0
   worst slack min 5.8
   tns max 0.0

Detailed routing (8 threads, 20 GB) did not converge. The violations fell
from 16,100 after the first pass to 233 after the 15th and 16th, and rose to
498 in the 17th::

   [INFO DRT-0195] Start 15th optimization iteration.
       Completing 100% with 233 violations.
   [INFO DRT-0195] Start 16th optimization iteration.
       Completing 100% with 233 violations.
   [INFO DRT-0195] Start 17th optimization iteration.
       Completing 100% with 498 violations.

The run was stopped there, after 2 hours 15 minutes, because the fixes
below change the layout that it routes, and the routing slot went to the
partition's next build. agc-r4 therefore has no routed, extracted or
sign-off figure. The crossing nets that the router bent across the
partition on M7 (below) add to the wiring that the detailed router had to
clear.

Fixes after agc-r4, judged at global route
------------------------------------------

Four open items of the top were traced on copies of agc-r4's databases and
fixed in the stages that cause them. Each fix was judged by trials through
the clock tree and global route at 4 threads, in the flow's view (the
flow's SDC with ``scan_en`` free, global-route parasitics, SS for setup and
slew and FF for hold). Nothing was routed in detail.

*Slew on the nets across the partition.* agc-r4's global route has 29 pins
over the 320 ps limit at SS and 24 at FF, none over capacitance or fanout.
All are the far-end buffers of two-pin nets across the partition, each
driven by a BUFx16f at one band edge: 26 bits of ``samples_out``, one bit of
the configuration, one scan link and one net of the symbol counter's own
logic, whose flops stood on both sides::

   u_ring/wire17391/A   320.00  424.32 -104.32 (VIOLATED)
   [INFO GRT-0237] Net u_ring/net17391 global route wire length: 412.11um
           Layer M6   : 204.63um
           Layer M7   : 181.26um

The net spans 193 um, and its route climbs between rows 20 um apart on M7
about ten times. The router counts only 4 of the 9 M6 tracks of a routing
cell over the partition as free: with a single net routed, the gcell grid
reads 5 of 9 used everywhere over the partition and none in the bands, and
the reduction goes with the partition instance, not with the grid or the
pins. The buses overflowed that capacity, and the overflow iterations bent
them. With no overflow iterations at all the same database had no pin over
the limit. The top's global route now has a script of its own
(``grt_top.tcl``) that doubles M6 by a negative layer adjustment and halves
it again outside the partition, so the router sees 8 free tracks over the
partition and 9 elsewhere. Its resource table overstates M6 since.

The clock-tree change below removed the hold buffers that had split the
SRAM write-data nets, and the global route then showed up to 519 ps of slew
at SRAM inputs whose wires go around the SRAM pin columns. The top's global
route therefore repairs slew and capacitance, in two passes with
incremental routing, and leaves the nets across the partition untouched,
since a buffer cannot stand over the partition. It repairs no timing: the
partition's margins (50 ps setup, 15 ps hold) would put back the hold
buffers that the clock tree saves.

*Status bus over the partition.* In agc-r4's global route 12 nets of the
status bus have M6 guides over the partition (2,080 um), the same failure
as agc-r3's routed layer check. Each runs from a flop of the detectors'
symbol counter to the status snapshot in the ring's register file. The
placer had put 28 of the 32 counter flops beside the events station in the
east band, since the counter launches the ``symbol_events`` crossing. The
counter now stands in a column at the partition's west edge, built like a
station (``bus_sources`` in ``bus_plan.tcl``). In the trial with it, the
status bus had no guide over the partition, but the feed's ten event
registers went east in its place and took two ``feed_input`` nets over the
partition (378 um), so they stand in a column too.

*Scan outputs in the functional mode.* In ``shift`` the scan ports carry
the chains at 100 MHz with 4.0 ns budgets. In ``func`` ``scan_in`` reaches
only SI pins, which the scan multiplexers ignore, and ``scan_out`` carries
the last flop of its chain, which no receiver uses, but sign-off times
``scan_out`` in ``func`` with a 470 ps output delay. The pin placer had put
every scan pin at the middle of the north edge, over the partition, because
the chains are stitched after placement and the pins connected to nothing
when they were placed. agc-r3's ``scan_out[4]`` came from
``u_detect/gcmd_data[10]`` at the south-west corner, 280 um away, and missed
by 51.6 ps. In agc-r4 the last flops stand 172 to 276 um from the pins
(worst ``scan_out[1]`` +29.7 ps at global route). Each chain of the top now
has its own span of the north edge over the band that its stripe fills,
and the partition's chains pass beside its scan pins. No exception was
needed.

*Hold buffers.* agc-r4's clock tree inserted 8,506 hold buffers. Classed by
the pins that each drives (an input port upstream, an SRAM input, only scan
inputs, or other registers):

.. list-table::
   :header-rows: 1

   * - Class
     - agc-r4
     - Where and why
   * - SRAM input
     - 3,163
     - 1,980 at the exponent table's write data; SRAM clocks 25 to 36 ps
       later than their launching registers at FF, plus the SRAMs' 50 ps of
       hold
   * - input port
     - 1,827
     - 1,640 at ``u_detect/in_data``, clocked 20 ps after the mean at FF
       (8 ps before it at SS), against a minimum input delay of 0
   * - functional
     - 2,118
     - 1,220 from the compensation slices (297 ps at FF, 507 ps at SS) to
       the west station (323 ps, 490 ps): branches that scale differently
       from SS to FF
   * - scan link
     - 1,398
     - 1,410 links with one buffer: two flops of one leaf have about 12 ps of
       hold slack at FF against the 14 ps repair margin; only 79 links
       needed more than one

Branch boundaries and lockup latches would have served about 80 links, so
the fix is at the margin: links between registers take 10 ps, while scan
input ports keep 14 ps. With 8 ps the worst link lost 6.4 ps to the global
route. Each SRAM driver now aims 80 ps (SS) and 50 ps (FF) ahead of the
register latency, the SRAMs' hold at FF, and may climb four levels of the
tree instead of two. Three drivers that climbed far reached 322 to 324 ps
of slew at their inputs, so a driver more than 60 um from its source gets a
repeater halfway. A reach limit of 60 um on the climb instead kept every
driver at its leaf and was dropped.

The trials: ``grt`` is the new global route alone on agc-r4's clock tree; A
and C2 start from agc-r4's stitched database (SRAM drivers two and four
levels up, scan margin 8 ps); B and E start from agc-r4's synthesized
netlist with the new scan pins and source columns (B with the counter's
column only, scan margin 10 ps and one repair pass). E is the state of the
scripts as they stand, except that its placement came from the trial with
a 60 um reach limit, which changes nothing before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - agc-r4
     - grt
     - A
     - C2
     - B
     - E
   * - Hold buffers (SRAM, port, functional, scan)
     - 8,506 (3,163, 1,827, 2,118, 1,398)
     - 8,506
     - 6,802 (2,639, 1,875, 1,970, 318)
     - 4,623 (101, 2,098, 2,075, 349)
     - 6,393 (1,693, 2,331, 1,790, 579)
     - 4,646 (530, 2,163, 1,455, 498)
   * - Setup, hold after the clock tree (ps)
     - -37.3, +14.0
     -
     - -35.8, +8.0
     - -35.7, +8.0
     - +25.1, +8.1
     - +27.4, +10.0
   * - Setup, hold at global route (ps)
     - +2.0, +5.8
     - +2.0, -2.7
     - +1.3, +1.6
     - +1.1, +1.4
     - +19.3, -2.2
     - +2.4, +2.4
   * - Pins over the slew limit, SS and FF
     - 29, 24
     - 0, 0
     - 0, 0
     - 0, 0
     - 3, 0
     - 0, 0
   * - Worst slew at a far-end buffer across the partition (ps)
     - 424.3
     - 309.8
     - 299.3
     -
     -
     - 247.9
   * - Route over half-perimeter of the nets across, mean and worst
     - 1.17, 2.01
     -
     - 1.04, 1.36
     -
     -
     - 1.04, 1.32
   * - Status and ``feed_input`` nets with guides over the partition
     - 12, 0
     -
     -
     -
     - 0, 2
     - 0, 0
   * - Worst ``scan_out`` output slack in the flow (ps)
     - +29.7
     -
     -
     -
     - +87.2
     - +97.2
   * - Top cell area (um2)
     - 7,005
     -
     -
     -
     -
     - 6,710

No pin is over the capacitance or fanout limit in any of them. In B the
worst hold paths were ``scan_in[4]`` and ``scan_in[1]`` into their first
flops (-2.2 and -1.2 ps), whose pins now stand beside the chains and had
taken only the scan margin, and three SRAM drivers that had climbed far had
322 to 324 ps of slew at their inputs. E's global route repaired 31 pins
over the slew margin (51 buffers). Its worst hold paths are scan links
between the detectors' antenna registers (+2.4 ps, the scan margin's 10 ps
less 7.6 ps lost to the global route), and its worst setup path runs from
the ring's active configuration into the detectors, as in agc-r4. The SRAM
write inputs keep 75 to 258 ps of setup at SS (105 to 138 ps in agc-r4) and
their read paths gained about 100 ps. The 295 um2 of top cells saved are
about 0.6% of the core.

Not done or not checked: nothing was routed in detail, extracted or run
through sign-off, so the slew, hold and bus-plan layer figures above are
the global route's. The scan chains of B and E were not simulated. The
input-port class (``in_data`` clocked 20 ps after the mean at FF) and the
compensation slices against the west station, about 3,600 buffers in E,
are left: both are branches whose latencies scale differently from SS to
FF, and balancing them needs the leaf balance to weigh the corners, which
was not tried. The router's reduced M6 capacity over a hardened block was
measured, not traced to its source. The partition's own global route is
unchanged, so its hashes hold.

Run agc-r5
----------

agc-r5 is the top rebuilt by the make chain around fft-r4's views, with
the fixes above and the ECO stage (commit ``78bdb71``, 8 threads). The
partition's view gives a mean register latency of 325.2 ps after its pin,
and the partition's branch took three steps to meet the top's registers
(444.5 ps against 448.8 ps at SS). Stitching built 9 chains through 5,661
flops with 16,201 um of scan wire (19,054 in agc-r4).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree, before repair
     - +32.7
     - -86.5
     - 9 repeaters on long SRAM clock feeds
   * - clock tree, after repair
     - +25.6
     - +10.0
     - 5,059 hold buffers (8,506 in agc-r4)
   * - global route, after electrical repair
     - +6.3
     - +3.4
     - overflow 0, 29 buffers on 10 nets over the slew margin

Global-route usage is 39.0% on M2, 45.3% on M3, 19.9% on M4, 22.8% on M5,
4.8% on M6 and 5.1% on M7.

Detailed routing went from 14,145 violations after the first pass to 97
after pass 12 and 7 after pass 21, and was killed in pass 23, 95 minutes
in, with the machine's session. Passes 13 to 22 took 35 minutes for 90
violations. The run wrote no routed database, so agc-r5 has no routed
figures. Since the ECO stage routes the nets of the routed stage's
violations again from new guides, the top's detailed route now stops after
25 passes and leaves what remains to that stage.

Hold buffers of agc-r5 by class
-------------------------------

The 5,059 hold buffers of agc-r5's clock-tree database (``hold`` and a
number, all ``BUFx2_ASAP7_75t_R``) were classed by the worst hold path
through each at FF, with the stage's own estimate (clock wires on M6). The
database was then timed with every hold buffer removed, for the endpoints
under the stage's margins (14 ps, scan links 10 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Endpoints under the margin without them
     - Largest groups (buffers)
   * - port
     - 2,124
     - 331
     - ``din_data`` into ``u_detect/in_data`` 1,870 (7.3 a bit), ``ring_in_data`` 159, the partition's outputs into the power unit 63, ``scan_in`` 20
   * - functional
     - 1,337
     - 491
     - compensation slices to the west station 854, inside the detectors 278, detectors to compensation 59, ring to detectors 53
   * - SRAM input
     - 1,005
     - 367
     - exponent table write data 895 and address 17, history memories 68, accumulators 25
   * - scan link
     - 593
     - 561
     - detectors 136, ring 119, power unit 112, compensation 83, classifier 77

The tree builder puts clock gates among its macro sinks, so the top has two
trees: ``clk`` for the 14 clock gates and ``clk_regs`` for the 1,500
ungated registers and the SRAM drivers, which share only the port and its
first buffer (15.7 ps at FF). A path between a gated and an ungated
register gets 2.4 ps back for reconvergence and pays the 5% derates on two
latencies of about 290 ps: 30.5 ps on average at FF, against 5.0 ps on a
scan link inside one leaf. That holds for 417 of the 491 functional
endpoints and 337 of the 367 SRAM endpoints. The register tree also carries
long wires (``clkbuf_0_clk_regs`` drives 105.7 fF with 57 ps of slew,
repeated wires of 70 ps), where the gated tree has chains of buffers, so
the west station is clocked 15.3 ps after the compensation slices at FF and
1.6 ps before them at SS::

   252.5 ^ u_comp/g_slice[3].slice[46]$_DFF_P_/CLK     (clk, behind the slice's gate)
   285.4 ^ u_comp/g_slice[3].slice[46]$_DFF_P_/QN
   306.0 v u_dout_west/q[238]$_DFF_P_/D
   291.8 ^ wire17241/Y (BUFx16f_ASAP7_75t_SL)           (clk_regs, 69.9 ps)
   320.0 ^ u_dout_west/q[238]$_DFF_P_/CLK
    -2.4   clock reconvergence pessimism
   -24.9   slack (VIOLATED)

The ``din_data`` bits are timed from the register nearest the mean
latency, with no reconvergence credit, so an input path pays 30.6 ps of
derate, 10 ps of uncertainty and about 5 ps of hold against 20.8 ps of
path. The ``in_data`` registers sit 32.6 ps after that register at FF
(8.3 ps at SS), on a branch whose stages of 66.6 and 43.2 ps at FF are
mostly wire, and the mean slack is -65.7 ps. Clocking them earlier moves the need into their fan-out:
the 509 endpoints fed by them lie at -10 to +40 ps at FF, and a lead of
30 ps would take about as many buffers there (about 1,040) as it saves at
the inputs. About 3 buffers a bit (770) are the constraint's own.

The exponent table's driver climbed to ``clkbuf_0_clk_regs`` and was then
given a repeater, so 73 ps of its path is a long feed and 37 ps the wire to
the pin at FF. Wire delay does not shrink from SS to FF, and the table is
clocked 45.4 ps before its ``word_buffer`` registers at SS but 4.3 ps after
them at FF, with 31 ps of derate because its writers are gated. Its write
inputs keep 307 ps of setup at SS. The history SRAMs kept 18 to 37 ps of
lead at FF, and they and the accumulators took 93 buffers.

Scan links: 3,875 links join flops of one leaf and 1,777 cross leaves, on
331 leaf nets. All 561 links under 10 ps cross leaves, at 5.4 ps on
average.

Proposed, not run (the top's clock tree is not run outside the chain):

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Estimated saving
   * - functional and SRAM, gated against ungated
     - one tree: ``-no_insertion_delay`` in the tree build, since the partition's pin and the SRAMs are off the net by then and only the clock gates remain as macro sinks
     - up to 1,100 (754 endpoints, about 18 ps each)
   * - SRAM, exponent table
     - the SRAM drivers aim ahead of their own writers at FF, not of the tree's target, and a long feed gets its repeater before the last rounds of the balance
     - about 900
   * - scan link
     - chains restitched leaf by leaf within each branch after the tree
     - about 450 (1,777 leaf changes to about 340)
   * - port
     - none that does not move the need into the fan-out
     - none

The estimates overlap, at about 1,950 buffers (140 um2) together. With the
partition's trial (310 um2) that is 0.8 to 0.9 points of the core, against
58.6% measured on fft-r2 and agc-r3 and 57% allowed.

Run agc-r6
----------

agc-r6 is the top rebuilt by the make chain around fft-r5's views (commit
``95d42e7``, 8 threads), with the detailed route stopped after 25 passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree, after repair
     - +27.4
     - +10.0
     - 4,666 hold buffers (5,059 in agc-r5)
   * - global route, after electrical repair
     - +2.1
     - +2.4
     - overflow 0, 33 slew violations repaired
   * - detailed route
     -
     -
     - 11 violations after 25 passes (14,606 after the first), 106 minutes, 21.3 GB
   * - ECO stage, before repair
     - +10.9
     - -9.0
     - 20 slew violations
   * - ECO stage, estimate after repair
     - +10.9
     - +5.0
     - 139 buffers added, 534 nets routed again among 49,542 held nets
   * - ECO route
     -
     -
     - 414 violations after 10 passes (2,487 after the first); the stage
       stops

Nine of the routed stage's 11 violations lie at x 36.7 to 37.0 um and y 82.6
to 89.6 um, where the M2 to M5 via stacks of the VDD strap at x 36.91 to
37.03 um meet ``u_feed`` nets on M3 and M4 (3 shorts, 4 spacing, 1 end of
line). The other two, between ``clk`` and ``rst_n`` and between a delay
chain and ``gcmd_data[8]``, lie at the south edge near x 44.4 um, and
sign-off does not report them. The ECO route's violations are mostly M2
shorts around ``u_detect``'s ``in_data`` and ``beat_data`` registers at
the west edge, where the new hold buffers went, and among ``u_feed`` and
``u_ring`` nets.

The routed database was then taken through the final stage by hand in a
folder of its own, without the ECO stage, and judged with ``signoff run
signoff/pipit_agc.toml -D layout=FOLDER -j 6`` (not recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - agc-r3
     - agc-r6 without the ECO stage
   * - Setup at SS (ps)
     - -201.6
     - +10.9
   * - Hold at FF (ps)
     - -82.0
     - -9.0 on 33 endpoints
   * - Signal slew (ps, limit 320)
     - 828 on 98 pins
     - 442 on 20 pins
   * - Clock-pin slew at TT, port skew at SS (ps)
     - 66.2, 77.2
     - 35.1, 44.1
   * - Static drop, VDD and VSS (%)
     - 4.55, 4.89
     - 1.08, 1.73
   * - Routing violations, DRC markers
     - 1, 282
     - 9, 6 (all at one spot)
   * - LVS
     - pass
     - 2 shorts at that spot
   * - RTL check
     - 96 registers
     - pass

The own checks on the same database: the bus plan passes (stations and all
27 buses), SLVT share 28.0%, utilization 58.6% (fail), flat timing fails at
FF (hold -21.2 ps in func, -9.0 ps in shift) and passes at SS.

Not run: ``make handoff`` and the scan shift and four-state simulations on
this netlist.

ECO stage on agc-r6
-------------------

agc-r6's detailed route stopped after its 25 passes with 11 violations, all
but two of them against ``VDD`` and ``VSS`` among ``u_feed``'s nets at x 36.7
to 37.0 um. The ECO stage then repaired timing on the extracted routes
(setup +10.9 ps, hold -9.0 ps at FF and 20 slew violations before) and
stopped::

   eco: routing violations, ECO 414
   eco: the routes have 414 violations, the routed stage had 11

Of its 139 new cells, 119 were BUFx2 hold buffers. Of those, 63 stand at the
west edge (x under 16 um, y 70 to 135 um) on the ``u_detect`` port registers
and their scan links, and 49 elsewhere in the west band (``u_ring``,
``u_dout_west``, ``u_comp``). The other 20 were BUFx16f from ``repair_design``,
one on each net across the partition whose far-end buffer was over the
320 ps limit (worst ``wire18605/A`` at 441.9 ps). Each of those nets was
already driven by a BUFx16f at the band edge. The repair put its buffer on
the Steiner route over the partition, and the legalizer moved it back into
the west band, up to 53.3 um, to x 24.8 to 31.5 um beside the drivers. Every
one of the 414 violations names a net that was routed again, 413 lie within
10 um of a new cell, and 395 within 0.5 um of a changed net's guides on M1 to
M3. 280 are against held wires and 96 against the disconnected pins of held
nets. The largest cluster (167 in x 30 to 35 um, y 70 to 75 um) is where the
BUFx16f and four hold buffers of ``u_dout_west`` stand, in 5 um bins at 77%
to 91% cell density against a median of 51% for the west band. Over the ten
passes the count fell slowly (2,635, 1,431, 1,189, 907, 737, 640, 549, 467,
446, 423, 414), with the M2 shorts at 211 to the end.

The stage now keeps the nets across the partition out of ``repair_design``,
as the global-route stage does, and leaves a halo of nets unheld. A net keeps
its wire as one of the router's own if it has a wire on M1 to M3 within 2 um
of a new or moved cell or of a violation of the routed stage, or in a changed
net's guide on M1 to M3. Clock nets with a non-default rule stay held. The
check rounds also check the wires of the nets in the halo. Trial on a copy of
agc-r6's routed database, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - agc-r6 ECO stage
     - Trial
   * - Cells added
     - 139 (20 BUFx16f, 119 BUFx2)
     - 117 (BUFx2)
   * - Hold at FF, estimate (ps)
     - +5.0
     - +5.0
   * - Nets routed again (changed, under new cells)
     - 289, 245
     - 246, 180
   * - Nets held, nets in the halo
     - 49,542, none
     - 39,554, 10,074
   * - Violations after each pass
     - 2,635 to 414 (above)
     - 2,048, 1,063, 1,005, 427, 314, 268, 236, 230, 225, 220, 193
   * - Stage time and peak memory
     - about 16 minutes, router peak 15.8 GB
     - 41.7 minutes, 20.7 GB

The trial also stopped, with 193 violations. The M2 shorts fell from 211 to
31. Of the 193, 89 lie between a net of the halo and a held wire (63 of them
line-end keep-outs on M3 and M6), 47 between a changed net and a net of the
halo, and 36 between a changed net and a held wire. The first class is the
line-end effect where kept wires meet held ones, which the partition trial
showed at its window's fringe, and the curve shows no convergence towards
the routed stage's 11, so more passes were not tried. The partition's ECO
stage on fft-r5's routed database still finds nothing to repair and writes
a database identical to the chain's.

The 20 nets across the partition stay over the slew limit on the routed
parasitics, since no buffer can stand over the partition. They need a fix
before detailed routing (the far-end buffer's input or the route's layers),
which was not tried. Not run: the check rounds, extraction after the ECO and
the final stage on the top, since no ECO database was written, and the halo
on the partition with a change to route.

Hold by threshold flavour in the ECO stage
------------------------------------------

The failing hold paths of agc-r6's routed database run through cells that
can take a slower flavour: the worst, a scan link into ``u_detect``'s
``beat_data[241]`` at -9.0 ps, passes two LVT ``BUFx4f`` scan buffers
(17.3 and 21.2 ps) from an LVT ``SDFHx1``. The kit's SLVT, LVT and RVT
cells of one function and size share outline, pin shapes and obstructions
(the LEF macros differ only in their implant layers), so a change of
flavour moves no cell and no wire. ``flow/scripts/eco_vt.tcl`` steps each
cell of a failing data path, the launching register included and the clock
network excluded, one flavour slower, keeps the step when the endpoint
gains and the worst setup slack at SS stays above the stage's 5 ps margin,
and takes it back otherwise. An endpoint still under the margin then gets
``BUFx2`` hold buffers at its pin, timed on the extracted parasitics with
the two nets of each buffer estimated from placement.
``flow/scripts/eco_top.tcl`` runs both in the top's ECO stage once the
common stage has opened its incremental global route, and skips the common
stage's hold repair. That repair times the whole design on placement
estimates: on agc-r6 it added 46 buffers where two endpoints failed on the
extracted parasitics, and 119 in the stage's first version.

Trial on agc-r6's routed database and SPEF (around fft-r5's views), at
4 threads, in 342 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Flavours
     - Hold buffers
   * - Endpoints under the 5 ps hold margin at FF
     - 109 (33 under 0)
     - 2
     - none
   * - Worst hold at FF (ps)
     - -9.0
     - -6.3
     - +5.1
   * - Worst setup at SS (ps)
     - +10.9
     - +10.6
     - +10.6
   * - Cells changed
     - none
     - 57 to a slower flavour (62 steps kept of 118 tried)
     - 2 ``BUFx2`` added

The two endpoints left after the flavours are scan inputs fed from the
ports ``scan_in[4]`` and ``scan_in[5]``, whose paths already hold seven RVT
``BUFx2`` hold buffers and no other cell that can slow down (-6.3 and
-4.5 ps). A first version of the step passed the margin to
``find_timing_paths`` in seconds, which that command reads in ps, and so
took only the 33 endpoints under 0 ps.

agc-r8: routed without a violation
----------------------------------

agc-r8 is the top around fft-r7 with the nets across the partition by plan
(commit ``9192600`` for the routed stages; see "Top placement"). Its
detailed route reached no violation after 11 of its 25 passes (15,060,
2,922, 2,665, 354, 127, 52, 49, 7, 2, 1, 1, 0), in 52 minutes at 8 threads
with a peak of 21.0 GB, against 11 violations after 25 passes and
106 minutes for agc-r6. The west edge's spot at x 36.7 to 37.0 um that held
agc-r6's violations routed clean.

On the routed parasitics setup was +28.4 ps at SS, hold -5.6 ps at FF, and
29 pins broke the slew limit at SS: the inputs of the far-edge repeaters of
the output bus, up to 380 ps. Those nets run side by side on M6 at the
minimum spacing, 3.2 to 3.7 kOhm, and carried 52 fF of their 60 fF as
coupling to their neighbours (from the SPEF), where the median crossing net
carried 37 fF.

The ECO stage (``flow/scripts/eco_top.tcl``, commit ``9192600``) moved 44
cells to a slower flavour and added 3 hold buffers, which took hold at FF to
+5.0 ps and setup to +12.1 ps, and routed 11 nets again among 47,888 held
ones without a violation. Its check rounds then found 14, 12 and 3 markers
at held wires, and the stage stopped after its third round with no
database. The stage now takes up to six rounds at the top
(``ECO_CHECK_ROUNDS``). Sign-off of the routed database taken through the
final stage by hand, without the ECO stage, found hold 1.1 ps short at SS
on two endpoints, which the FF-only repair did not see, so the repair now
takes both corners of its session. The ECO stage of commit ``038db1a`` then
moved 50 cells to a slower flavour and added 3 buffers: hold +5.0 ps at FF
and +5.1 ps at SS, setup +12.1 ps.

The 29 slew misses stay: no cell can stand over the partition, and the
ECO stage does not route these nets again. A spacing rule of twice the
minimum on M6 and M7 for the 385 planned nets (trial agc-r9, commit
``4cc8101``) kept the global router in its overflow iterations for 47
minutes, 300 of them, and it dropped the rule on 135 of the nets to reduce
congestion, so that trial was stopped before detailed routing and the
change reverted. Over the partition M6 is the only horizontal layer for
signals, and a net with the rule takes two of its tracks. The causes left
to weigh are the width of the rule's nets, the layers between the edge and
the far repeater, and a far repeater that stands nearer the partition's
edge; none was tried.

Flat timing: parasitics across the partition's pins
---------------------------------------------------

On agc-r8 around fft-r7 flat timing (``scripts/flat_timing.tcl``, both
netlists linked flat) found hold -15.0 ps at FF inside the partition, at
stage 6's two-port line (``slot[0]`` to ``g_pair.read_issued``), where the
partition alone has +5.8 ps at sign-off. Read with its clock paths
expanded, the path's launch and capture clocks split at the partition's
pin: the launch branch enters at ``clkbuf_0_clk``, the capture branch at
``delaybuf_78_clk``. The partition alone gave the launch branch 32.8 ps to
that buffer's input, at 90.9 ps of slew, and the capture branch 14.2 ps;
the flat run gave both 0 ps, since OpenSTA keeps one parasitic network for
each flat net and the clock net across the pin kept only the top's piece,
the SPEF read last. The check counted those 97 nets and let them pass.

``scripts/stitch_spef.py`` now joins both pieces of each net across the
partition's pins into the top's SPEF, at the node of the partition's pin,
and leaves them out of the partition's copy; the check fails on any net
that misses a load. With the joined parasitics the launch branch reaches
``clkbuf_0_clk`` 24.6 ps after the pin at 82.5 ps of slew, and the path
has +6.6 ps.

.. list-table::
   :header-rows: 1

   * - Session (agc-r8, fft-r7)
     - Before
     - Joined
   * - ``func`` SS, setup
     - +12.1 ps
     - +12.1 ps
   * - ``func`` FF, hold
     - -15.0 ps (partition, stage 6)
     - -1.3 ps (``scan_in[4]`` to ``u_comp/g_slice[2].slice[10]``)
   * - ``shift`` SS, setup
     - +668.5 ps
     - +668.5 ps
   * - ``shift`` FF, hold
     - not read
     - +4.0 ps
   * - nets across the pins with one level's parasitics
     - 97, passed
     - 0

The miss left is at a port. The port budgets count from the mean clock
arrival at the registers (sign-off's SDC helper), and flat timing takes that
mean over both levels' registers: at FF 274.6 ps over the top's 5,141 and
265.7 ps over the partition's 4,304, so the flat mean (270.4 ps) comes 4.2
ps before the one that the top's sign-off reads with the partition as a
model. The scan input's hold, +3.4 ps at the top's sign-off (its worst
endpoint there), is -1.3 ps flat; the mean accounts for 4.2 of the 4.7 ps.
The top's tree is balanced to the partition's at SS, where the two means
agree within 0.1 ps; at FF the partition's registers come 9 ps earlier.
``make check-flat-timing-bad`` drops the top's ``dout_valid`` net (the check
names it) and the partition's clock net (the join refuses it).

Trial agc-r8e: slow crossings routed again in the ECO stage
-----------------------------------------------------------

A fourth attempt at the 29 slew misses took the nets in the ECO stage, on
agc-r8's routed database and SPEF, at 8 threads. A step of the top's ECO
stage (trial code, not kept) selected every planned net across the
partition whose loads saw more than 250 ps at SS on the extracted
parasitics, took its wires off, closed its M6 tracks over the partition
(0.1 um beyond them) for the global route of the changed nets, and gave the
nets a rule of twice the spacing on M6 and M7 for the detailed route:

- 66 nets over 250 ps (worst 380.0 ps); their M6 tracks over the partition
  lay in 32 bands between y 10.2 and 115.2 um, since the output bus fans
  out over the partition's height rather than keeping to its station's
  34 um;
- the detailed route among 47,257 held nets, with 1,127 nets around the
  changes left free, ended its first pass after 20.5 minutes (peak 15.4 GB)
  with 1,977 violations: 797 shorts (251 on M5, 178 on M3, 160 on M6),
  459 line-end keep-outs, 390 metal spacings;
- the second pass had covered a tenth of the die eight minutes later, so
  the trial was stopped: at that rate the stage's ten passes take three
  hours, and the rounds that check held wires come after them.

A route among held wires cannot move the neighbours that a spaced net needs
moved. The spacing has to come with the routes themselves: from the
global route (see below) or from where the crossings start.

The global router's M6 capacity wraps
-------------------------------------

Read with ``-verbose`` on agc-r8's clock-tree database, the top's global
route set-up (``global_route_layers`` and ``partition_strips``) reports 334
capacity underflows (GRT-0113, "Underflow in reduce: cap, reducedCap: 0,
65531"): routing-cell edges with no M6 track left are reduced further and
wrap to 65,531 tracks. M6's derated resources come out as 4,555,835 against
973,840 original (-367.8%). With M6 at the common 0.1 adjustment and only
the region adjustments outside the partition kept, the 334 underflows stay
(3,749,166 derated). So the global router has seen free M6 capacity at 334
edges in every top route since the strips were introduced, and trial
agc-r9's spacing rule, which the router prices in capacity, ran into the
same edges. Where the edges lie has not been found.

Trials agc-r10a and agc-r10b: the spacing rule with M6 whole
------------------------------------------------------------

With M6 at no reduction (no underflow, M6 derated resources equal to the
original 973,840) the output bus's 257 planned nets got a rule of twice the
spacing from agc-r8's clock-tree database, at 8 threads: on M6 and M7
(agc-r10a) and on M6 alone (agc-r10b). Both runs went through the router's
50 overflow iterations, dropped the rule on 25 nets (GRT-0273) and started
another 50, and both were stopped there. The rule does not fit where the
bus is compact: 257 nets at two tracks each need 514 M6 tracks, and the
west station, which the planned drivers stood beside, is 34.6 um high
(541 tracks, shared with the band's own nets); the far repeaters stood
level with their drivers. Both changes were reverted.
