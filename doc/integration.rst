Integration notes
=================

A radio unit with 32 receive paths carries four Pipit-AGC instances, each
between the DDC of its eight antennas (west) and the low-PHY (east). This
note gives what the chip integration needs beyond the interface
specification. Figures come from the routed top of run agc-r8 around the
partition of run fft-r7 unless a section names another run. The release
run of version 1.0 (agc-1.0 around fft-1.0, one ``make signoff`` from a
clean checkout) gave the same sign-off figures and model comparison, and
its hand-off views are the ones described here. "Runs" in
``runs/runs.rst`` lists them.

Outline and pins
----------------

The block is 325 x 162.5 um, a 2:1 rectangle with its long side west to
east; the core sits 1.08 um inside the die edge. Coordinates below are pin
centres from the lower left corner of the die, along the edge named.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``din_data[255:0]``, ``din_valid``, ``sym_strobe``
     - M4
     - y 74.65 to 87.00
   * - west
     - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``
     - M4
     - y 137.00 to 138.64
   * - south
     - ``clk``, ``rst_n``, ``gcmd_valid``, ``gcmd_data[31:0]``
     - M5
     - x 44.36 to 46.00
   * - east
     - ``dout_data[255:0]``, ``dout_valid``
     - M4
     - y 74.89 to 87.18
   * - east
     - ``exp_data[63:0]``, ``exp_valid``, ``exp_last``, ``exp_ready``
     - M4
     - y 120.01 to 123.18
   * - east
     - ``ring_out_data[31:0]``, ``ring_out_valid``
     - M4
     - y 16.43 to 17.96
   * - north
     - ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en``, ``test_mode``
     - M5
     - x 7.93 to 322.00 (chains), 161.05 and 162.49 (enable and mode)

The table gives the pins of release 1.0. The flow committed after it
(trial agc-r13, "Top clock tree and routing" in ``runs/``) places pins at
least two tracks apart and 0.5 um clear of the grid's M8 rows, and puts
the exponent port below its table: ``din_*`` y 68.70 to 96.54, the ring's
entry y 137.05 to 145.50 (``ring_clk`` 138.48, ``ring_rst_n`` 145.39),
the south pins x 42.68 to 45.95, ``dout_*`` y 68.99 to 96.73, ``exp_*``
y 103.84 to 110.17, ``ring_out_*`` y 14.84 to 17.92, ``scan_en`` x 162.38
and ``test_mode`` x 162.48. Hand-off views of that flow are not yet built.

Signals use M1 to M7 and the LEF abstract blocks M1 to M7 as routed. M8
and M9 carry the block's supply grid. Its supply pins are the M9 straps,
1.6 um wide at a 10 um pitch with VDD and VSS alternating, 32 of each,
pinned on the north and south edges and along the straps; the chip grid
must feed every strap from above, since the block's share of the static
drop was sized that way.

Four instances in a row
~~~~~~~~~~~~~~~~~~~~~~~

The samples run west to east, so instances stand side by side along the
sample flow: each instance's ``dout`` pins face the next instance's ``din``
pins at the same height (y 74.65 to 87.18). The register ring runs the
same way, but its exit (east edge, y 16.4 to 18.0) and the next instance's
entry (west edge, y 137.0 to 138.6) are 120 um apart in height. The chip
connects them with a wire of its own in the channel between the two
instances, or around them; the ring's budgets leave that wire 2 ns of the
10 ns ``ring_clk`` cycle (4 ns output and 4 ns input delay). Abutted with no
channel, the instances leave no room for that wire below M8.

Clocks
------

``clk`` (1.0625 GHz, 941 ps) and ``ring_clk`` (100 MHz) are asynchronous to
each other and enter at the south and west edges. Both trees are built in
the block. The latency from the clock pin to the registers at each corner,
with the extracted parasitics of both levels joined at the partition's pins
(the flat timing set-up of ``scripts/flat_timing.tcl``), is:

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS mean (min to max), ps
     - TT mean (min to max), ps
     - FF mean (min to max), ps
   * - ``clk``, top (5,141)
     - 431.3 (391.7 to 454.9)
     - 330.8 (303.6 to 362.4)
     - 274.6 (250.0 to 311.0)
   * - ``clk``, partition (4,304)
     - 431.2 (395.7 to 557.7)
     - 324.8 (297.1 to 432.9)
     - 265.7 (240.9 to 363.8)
   * - ``ring_clk`` (520)
     - 352.1 (335.2 to 377.5)
     - 283.4 (256.9 to 305.7)
     - 246.0 (213.8 to 267.5)

The top's tree is balanced to the partition's at SS; at FF the partition's
registers arrive 9 ps before the top's. The latest partition registers
(557.7 ps at SS) hang on a leaf buffer that is fed over a long wire inside
the partition (see Known limits). SRAM clock pins are left out of these
figures. The figures were read by a one-off session with the sign-off
SDC procedures' register latencies, not by a check of the flow.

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
registers, with the partition as a timing model; flat timing takes it over
the registers of both levels, which at FF comes 4.2 ps earlier (run agc-r8)
and leaves the worst scan input 1.3 ps short of hold (see Known limits).

Resets and power-up
-------------------

Both resets are active low, asynchronous at the pin and synchronized inside
the block; with ``test_mode`` high they come straight from the pins. The
minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles
for ``ring_rst_n``. At power-up both must be asserted, and ``ring_rst_n``
must have been low for its minimum length before ``rst_n`` rises. After
power-up either can be applied alone. What each reset clears, and when the
ports accept again, is in the interface specification (section Resets).

Scan
----

There are 17 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the
north edge. Scan flip-flops have only an inverted output, so a chain of odd
length inverts its data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - Output
   * - 0 to 7
     - ``clk``
     - 642 or 643 (top)
     - inverted where the length is odd
   * - 8 to 15
     - ``clk``
     - 538 (through the partition's own chains)
     - true
   * - 16
     - ``ring_clk``
     - 520
     - true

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
pins, and the chains shift; the scan shift simulation of the project
(``make check-scan-shift``) flushes every chain on the final netlists.

Supplies and static drop
------------------------

One supply pair, VDD and VSS at 0.7 V. The requirements allow 3% of static
drop on each rail, shared as 2% for the top and 1% for the partition, since
their drops add. Sign-off measured, on the workload's power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (fft-r7)
     - Top (agc-r8)
     - Block
     - Left of 3% for the chip grid
   * - VDD
     - 0.44%
     - 1.07%
     - 1.51%
     - 1.49%
   * - VSS
     - 0.36%
     - 1.46%
     - 1.82%
     - 1.18%

The top's figure assumes every M9 strap is fed from above at its own
position; the chip grid's drop down to those straps must stay within what
is left.

Buses at the pins
-----------------

The bus plan (``doc/bus_plan.rst``, which goes with the hand-off as it
stands) covers every bus longer than a quarter of the long side. Three of
its buses reach the pins: ``ring_entry`` from ``ring_in_valid`` and
``ring_in_data`` to the ring on M4 and M5, ``reset_input`` from ``rst_n``
to the core reset synchronizer on M6 and M7, and ``core_reset_direct``,
whose loads include the masks of ``exp_valid`` and ``exp_last``. The
samples enter at the detectors beside the west pins and leave from the
``dout`` register beside the east pins, so neither is a long bus inside the
block.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed
databases into ``build/LEVEL/handoff`` (``make signoff`` runs it). The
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
differs between the two by the difference of the arc behind it. On run
agc-r8 (views of ``make handoff`` from its final database), all 1,416 port
checks were timed on both sides:

- outputs: the model's clock-to-output agrees with the netlist within
  0.2 ps for setup, and is up to 59 ps optimistic for hold;
- inputs: the model's setup and hold times are up to 41 ps optimistic
  (``din_data``), because the 5% derates act on the netlist's clock and data
  paths but not on the model's check arcs;
- the largest difference, +388.8 ps, is at ``rst_n`` setup (+318.1 ps at
  ``ring_rst_n``): the constraints bound the reset inputs with a maximum
  delay that ignores clock latency, which the model's setup arc to the clock
  cannot represent;
- ``exp_valid`` and ``exp_last`` hold are 157 to 170 ps optimistic in the
  model.

An integration that times the block with the model should therefore keep
the block's own margins on its inputs, or time the reset and exponent
ports from the netlist. All figures rest partly on the SRAMs' typical-only
views, which carry a 10% derate, and are estimates to that extent.

Known limits
------------

- The SRAM macros have typical timing views only. Their timing carries a
  10% derate, and every figure that depends on them is an estimate.
- The crossing between the ring and the core relies on one ``ring_clk``
  period being longer than three ``clk`` periods plus one, which holds in
  the functional mode. In the shift mode both clocks run at 10 ns, and the
  configuration crossing is not used.
- Flat timing at FF misses hold by 1.3 ps at a scan input port
  (``scan_in[4]``), because the flat mean arrival counts the partition's
  registers, which arrive 9 ps before the top's at FF.
- Inside the partition, a clock leaf buffer is fed over a long wire
  (245 ps of slew at its input at TT), which sign-off's clock-pin slew
  check does not cover, since it is no register pin.
- The ring exit and the next instance's ring entry do not line up (see
  Four instances in a row).
