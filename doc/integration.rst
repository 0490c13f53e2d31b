Integration notes
=================

A radio unit with 32 receive paths carries four Pipit-AGC instances, each
between the DDC of its eight antennas (west) and the low-PHY (east). This
note gives what the chip integration needs beyond the interface
specification. The database handed off is that of the repaired RTL: the
top of run agc-r17 around the partition of run fft-r9, built with its
hand-off views by ``make signoff`` of commit ``71c6fcc`` ("RTL repair after
freeze", section "Sign-off of the repaired design"). Each figure below
names the run that it comes from.

Outline and pins
----------------

The block is 325 x 162.5 um, a 2:1 rectangle with its long side west to
east; the core sits 1.08 um inside the die edge. The floorplan gives each
group of pins a span of its edge, measured from the lower left corner of the
die, and the pin placer sets every pin inside its span, at least two tracks
from the next and 0.5 um clear of the supply grid's M8 rows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``din_data[255:0]``, ``din_valid``, ``sym_strobe``
     - M4
     - y 30 to 135
   * - west
     - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``
     - M4
     - y 137 to the north corner
   * - south
     - ``clk``, ``rst_n``, ``gcmd_valid``, ``gcmd_data[31:0]``
     - M5
     - x 2 to 46
   * - east
     - ``dout_data[255:0]``, ``dout_valid``
     - M4
     - y 20 to 102
   * - east
     - ``exp_data[63:0]``, ``exp_valid``, ``exp_last``, ``exp_ready``
     - M4
     - y from 12 to 1 um below the exponent table's lower edge
   * - east
     - ``ring_out_data[31:0]``, ``ring_out_valid``
     - M4
     - y 2 to 18
   * - north
     - ``scan_in[n]`` and ``scan_out[n]`` of the top's chains 0 to 7 and
       the ring's chain 16
     - M5
     - a span of its own per chain, chains 0 to 3 over the east band, 4 to
       7 and 16 over the west band
   * - north
     - ``scan_in[15:8]``, ``scan_out[15:8]`` (the partition's chains)
     - M5
     - ``scan_in`` x 39 to 48, ``scan_out`` within 6 um east of the
       partition's east edge
   * - north
     - ``scan_en``, ``test_mode``
     - M5
     - anywhere on the edge

The pin positions of the handed-off database (run agc-r17) are those of its
LEF abstract (``pipit_agc.lef``). No run record lists them, so they are not
repeated here.

Signals use M1 to M7 and the LEF abstract blocks M1 to M7 as routed. M8
and M9 carry the block's supply grid. Its supply pins are the M9 straps,
1.6 um wide at a 10 um pitch with VDD and VSS alternating, 32 of each,
pinned on the north and south edges and along the straps; the chip grid
must feed every strap from above, since the block's share of the static
drop was sized that way.

Four instances in a row
~~~~~~~~~~~~~~~~~~~~~~~

The samples run west to east, so instances stand side by side along the
sample flow, each instance's ``dout`` pins facing the next instance's
``din`` pins. Their heights are read from the LEF abstract. The register
ring runs the same way, but its exit (east edge, y 18 or below) and the next
instance's entry (west edge, y 137 or above) are at least 119 um apart in
height. The chip connects them with a wire of its own in the channel between
the two instances, or around them; the ring's budgets leave that wire 2 ns of
the 10 ns ``ring_clk`` cycle (4 ns output and 4 ns input delay). Abutted with
no channel, the instances leave no room for that wire below M8.

Clocks
------

``clk`` (1.0625 GHz, 941 ps) and ``ring_clk`` (100 MHz) are asynchronous to
each other and enter at the south and west edges. Both trees are built in
the block. The block is timed with ``ring_clk`` at 10 ns, so the ring clock
may run at that period or slower.

``ring_clk`` may also be stopped low for any length of time and restarted,
in the middle of a commit as well. While it is stopped the ring holds its
words in flight, the core runs on with its active registers, and a pending
commit completes once the clock runs again. The clock control must stop and
restart the clock without a shortened high phase. The ring master and every
instance on the ring must stop together, because a running neighbour would
take the word held on a stopped instance's ``ring_out`` again at each of its
own edges. A ring reset acts only at running edges of ``ring_clk``. Applied
during a stop, it takes effect after the restart and must then be held for
its 4 ``ring_clk`` cycles, and a ring reset that begins and ends within a
stop is not seen at all. How old the first status reads after a restart can
be is given in the interface specification (section Registers). The
testbench does not stop ``ring_clk``. The behaviour above was simulated on
the RTL outside it, with stops of 1,000 to 7,909 periods at every phase of
the commit and snapshot handshakes, with a ring reset held into the restart
for 4 or 6 cycles, and with a core reset during a stop.

Sign-off read these clock figures:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Partition (fft-r9)
     - Top (agc-r17)
   * - worst slew at a register clock pin at TT
     - 39.5
     - 42.7
   * - port-register skew, largest of SS, TT and FF
     - 23.3
     - 40.0

The latency from the clock pins to the registers of run agc-r17 is not in
its records. It is read by timing the hand-off netlist with its SPEF, for
both levels together with the flat timing set-up of
``scripts/flat_timing.tcl``, which joins the two levels' parasitics at the
partition's pins.

Port budgets
------------

The block was closed to the budgets of the interface specification
(section Ports), counted from the mean clock arrival at the
block's registers, as sign-off reads them:

- ``din_*`` 376 ps and ``sym_strobe`` 518 ps input delay, ``exp_ready``
  471 ps;
- ``gcmd_*`` 518 ps, ``dout_*`` 424 ps and ``exp_*`` 471 ps output delay;
- core scan ports 470 ps, the ring's chain (``scan_in[16]``,
  ``scan_out[16]``) and the ring ports 4 ns against ``ring_clk``;
- every minimum delay 0; outputs loaded with 5 fF and inputs driven by a
  ``BUFx4`` in the block's own constraints.

The hand-off constraints (``build/pipit_agc/handoff/pipit_agc_func.sdc`` and
``_shift.sdc``) write these out with every value resolved: each delay
refers to the clock pin of the register nearest the mean arrival
(``-reference_pin``). The top's sign-off takes that mean over the top's
registers, with the partition as a timing model, and flat timing takes it
over the registers of both levels. Flat timing of run agc-r17 with fft-r9
passes, with setup +28.5 ps at SS in ``func`` and +537.6 ps in ``shift``,
and hold +3.4 ps at FF in both modes.

Resets and power-up
-------------------

Both resets are active low, asynchronous at the pin and synchronized inside
the block; with ``test_mode`` high they come straight from the pins. The
minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles
for ``ring_rst_n``. At power-up both must be asserted, and ``ring_rst_n``
must have been low for its minimum length before ``rst_n`` rises. After
power-up either can be applied alone. What each reset clears, when the
ports accept again and how long a sender waits after a release are in the
interface specification (section Resets).

Scan
----

There are 17 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the
north edge. Scan flip-flops have only an inverted output, so a chain of odd
length inverts its data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0 to 7
     - ``clk``
     - the top's core-domain registers
   * - 8 to 15
     - ``clk``
     - the partition's registers, through its own chains
   * - 16
     - ``ring_clk``
     - the ring's registers

The scan shift simulation of run agc-r17 counted 644 or 645 flip-flops in
each of chains 0 to 7, 515 or 516 in each of the partition's chains 8 to
15, and 520 in chain 16.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 941 ps, ``ring_clk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

In ``shift`` the clock gates pass the clock, both resets come from their
pins, and the chains shift. The scan shift simulation of the project
(``make check-scan-shift``) flushed all 17 chains of the top and the
partition's 8 on the final netlists of runs agc-r17 and fft-r9.

Supplies and static drop
------------------------

One supply pair, VDD and VSS at 0.7 V. The requirements allow 3% of static
drop on each rail, shared as 2% for the top and 1% for the partition, since
their drops add. Sign-off measured, on the workload's power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (fft-r9)
     - Top (agc-r17)
     - Block
     - Left of 3% for the chip grid
   * - VDD
     - 0.44%
     - 1.07%
     - 1.51%
     - 1.49%
   * - VSS
     - 0.36%
     - 1.28%
     - 1.64%
     - 1.36%

The top's figure assumes every M9 strap is fed from above at its own
position; the chip grid's drop down to those straps must stay within what
is left.

Buses at the pins
-----------------

The bus plan (Pipit-AGC bus plan, which goes with the hand-off as it
stands) covers every bus longer than a quarter of the long side. On the
routes of run agc-r17 its stations pass and every bus fails its check,
because the flow holds only the nets across the partition to their layers
and leaves the rest to the router. Three of its buses reach the
pins: ``ring_entry`` from ``ring_in_valid`` and ``ring_in_data`` to the ring
on M4 and M5, ``reset_input`` from ``rst_n`` to the core reset synchronizer
on M6 and M7, and ``core_reset_direct``, whose loads include the masks of
``exp_valid`` and ``exp_last``. The
samples enter at the detectors beside the west pins and leave from the
``dout`` register beside the east pins, so neither is a long bus inside the
block.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed
databases into ``build/LEVEL/handoff`` (``make signoff`` runs it, and the
run of ``71c6fcc`` built those of runs fft-r9 and agc-r17). The
partition ``pipit_fft`` is hardened inside the block and is handed off only
as part of it; its views are there for a flat analysis of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/pipit_agc/handoff``
   * - GDS with fill, the partition's merged in
     - ``pipit_agc.gds``
   * - Netlist without fill, decap and tap cells, scan chains as built
     - ``pipit_agc.v``
   * - Parasitics
     - ``pipit_agc.spef``
   * - LEF abstract
     - ``pipit_agc.lef``
   * - Liberty of each mode at SS, TT and FF
     - ``pipit_agc_func_slow.lib`` and so on, six files
   * - Constraints of each mode
     - ``pipit_agc_func.sdc``, ``pipit_agc_shift.sdc``
   * - The model against the netlist
     - ``model_compare.rpt``

The kit's extraction rules have one corner, so one SPEF serves SS, TT and
FF. Each Liberty view is written in a session that loads its corner and mode
alone, and without the driving cell of the block's SDC, since the timing
model would otherwise count that cell into every input arc. In ``shift`` the
case analysis holds the clock gates' test enable at 1, through which the
timer passes no clock edge, so the shift views lack the arcs of the gated
registers.

Model against netlist
~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_model.tcl`` times every port of the model and of the
netlist with its SPEF at SS in ``func``, with the same clocks, loads and
exceptions between ports and every port delay at 0, so that a port's slack
differs between the two by the difference of the arc behind it. On the
views of run agc-r17 the comparison timed 1,414 checks on the top, with the
largest difference (+402.4 ps) at ``rst_n`` setup, and 190 on the partition
(fft-r9), with the largest (+25.2 ps) at ``scan_in[1]`` hold. The
figures of the other ports are in the hand-off's comparison report
(``model_compare.rpt``) and are not repeated here.

The reset inputs differ most because the constraints bound them with a
maximum delay that ignores clock latency, which the model's setup arc to the
clock cannot represent. The 5% derates act on the netlist's clock and data
paths but not on the model's check arcs, so the model's input setup and hold
times can be optimistic. An integration that times the block with the model
should therefore keep the block's own margins on its inputs, or time the
reset ports and the exponent port, whose valid and last outputs the core
reset masks directly, from the netlist. All figures rest partly on the SRAMs'
typical-only views, which carry a 10% derate, and are estimates to that
extent.

Known limits
------------

- The SRAM macros have typical timing views only. Their timing carries a
  10% derate, and every figure that depends on them is an estimate.
- The commit crossing needs one ``ring_clk`` period to be longer than three
  ``clk`` periods (2,823 ps) plus the hold time and the clock skew at the
  active configuration registers. After the ring side withdraws its
  request, the core can still copy the shadow registers at an edge up to
  three ``clk`` periods later, since the request's wire may take one period
  and its synchronizer two, and the shadow registers can change one
  ``ring_clk`` period after the withdrawal. The functional mode's 10 ns
  meets it. In the shift mode both clocks run at 10 ns, and the
  configuration crossing is not used.
- Sign-off's clock slew check reads the clock pins of registers only, not
  the inputs of clock buffers and clock gates. Those were not read on runs
  fft-r9 and agc-r17.
- The ring exit and the next instance's ring entry do not line up (see
  Four instances in a row).
