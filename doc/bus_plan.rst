Pipit-AGC bus plan
==================

The output samples, the configuration, the symbol events, the classifier
results, the core reset and the register ring cross the FFT partition from
one band to the other. They run over the partition on M6 and M7, because the
partition blocks M1 to M5 over its whole outline, and they start and end at
registers in the bands, so that each crossing is a register-to-register wire
of one cycle. Registers placed only for such a crossing are called stations.
Each stands as a column of cells at a fixed site against the partition or
against the east pins.

The plan covers every group of signals from one unit to another, or between
a unit and the pins, whose ends can lie more than 81.25 um apart, a quarter of
the 325 um long side. The stations, buses, layers and cycles in this document
restate ``flow/pipit_agc/bus_plan.tcl``, which is the source that the
placement flow and the bus plan check read. A change to the plan is made
there and in the tables below together.

Sites
-----

Every station is anchored to one of three vertical edges. The partition
occupies x 48.0 to 238.0 um and keeps a 1.08 um halo free of cells, and the
core ends at x 323.92 um.

.. list-table::
   :header-rows: 1

   * - Anchor
     - Edge x (um)
     - Column grows
   * - ``partition_west``
     - 46.92
     - west
   * - ``partition_east``
     - 239.08
     - east
   * - ``core_east``
     - 323.92
     - west

The columns are built in the power grid stage, before any other cell is
placed, and are held FIRM from then on. For each station, the rows nearest its
planned centre are filled first, only every other row is used, and in each
row segment two cells are placed from the anchor edge outwards, after the
well taps. The bands' rows are cut by macros and channels, so a row height
can hold several segments and a large station grows wider than two cells.
The cells are placed in name order.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Station
     - Anchor
     - Site x, y (um)
     - Column x (um)
     - Column y (um)
     - Flops
   * - ``u_dout_west``
     - ``partition_west``
     - 46.9, 82.0
     - 34.3 to 46.5
     - 64.8 to 99.6
     - 257
   * - ``u_class_west``
     - ``partition_west``
     - 46.9, 128.0
     - 34.3 to 46.5
     - 127.4 to 129.3
     - 15
   * - ``u_reset_west``
     - ``partition_west``
     - 46.9, 36.0
     - 44.9 to 46.5
     - 36.2 to 36.5
     - 1
   * - ``u_config_east``
     - ``partition_east``
     - 239.1, 30.0
     - 239.4 to 246.0
     - 27.0 to 33.8
     - 26
   * - ``u_events_east``
     - ``partition_east``
     - 239.1, 14.0
     - 239.4 to 246.0
     - 8.6 to 19.7
     - 42
   * - ``u_reset_east``
     - ``partition_east``
     - 239.1, 46.0
     - 239.4 to 241.1
     - 45.9 to 46.2
     - 1
   * - ``u_dout_east``
     - ``core_east``
     - 323.9, 70.0
     - 311.4 to 323.6
     - 51.8 to 88.8
     - 257
   * - ``u_ring/u_exit``
     - ``core_east``
     - 323.9, 10.0
     - 317.0 to 323.7
     - 3.2 to 17.0
     - 33

The columns are those that the current floorplan gives. Each flop has only
an inverted output in the library, so every station bit is a flop and an
inverter. The ring exit also holds its reset gates and their buffers.

A register that launches a bus across the partition and is fed from its own
band can stand in a column of its own, built like a station from its flops
alone (``bus_sources`` in the plan). The detectors' register of the last
complete symbol's count feeds the ``symbol_events`` bus from the symbol
counter, which also feeds the status snapshot. Left free, such a register
follows its far loads: in run agc-r4, when the counter fed the bus itself,
the placer pulled 28 of its 32 flops to the events station in the east
band, and 12 bits of the snapshot then crossed the partition and came back
over it on M6. With the register held, the feed's event registers went east
in its place and took two nets of ``feed_input`` over the partition, so they
stand in columns too.

.. list-table::
   :header-rows: 1

   * - Register
     - Anchor
     - Site x, y (um)
     - Column x (um)
     - Column y (um)
     - Flops
   * - ``u_detect/symbol_count``
     - ``partition_west``
     - 46.9, 14.0
     - 40.0 to 45.5
     - 11.9 to 15.9
     - 32
   * - ``u_feed/feed_abandon``, ``feed_abandon_tag``, ``feed_symbol_start``,
       ``feed_symbol_tag``
     - ``partition_west``
     - 46.9, 20.0
     - 31.5 to 45.5
     - 20.0 to 20.2
     - 10

Each station has a timing reason:

- ``u_dout_west`` registers the compensated beat at the partition's west
  edge, so that the 282 um run to the east starts from a register of its own
  and has a whole cycle, wherever the compensation logic is placed.
- ``u_dout_east`` is the ``dout`` register. The 424 ps output delay leaves
  489 ps of the cycle after the 28 ps uncertainty. From a register at the
  pins the port path is the flop and the port buffer, about 160 ps. Fed
  across the partition it would take about 345 ps at placement, and the port
  timing would depend on the routing of 257 wires over the partition.
- ``u_config_east`` copies the classifier fields of the active configuration
  and the sticky clear at the east band's edge. The register file stays in
  the west band with the other configuration users, and only one flop per
  field crosses.
- ``u_events_east`` registers the feed events, their tags and the symbol
  count where the power unit's front end starts, at the south end of the
  east band.
- ``u_class_west`` registers the classifier results and the overrun and
  dropped flags at the west end, so that the detectors' blocker logic and the
  status snapshot get a whole cycle after the crossing.
- ``u_reset_west`` and ``u_reset_east`` are the core reset copies of the two
  bands, so that no single reset net spans the die in one cycle. Each band's
  reset tree starts at its copy.
- ``u_ring/u_exit`` is the ring exit register. It stands at the
  ``ring_out`` pins, so that the 4.0 ns that the next instance is given does
  not depend on the crossing, and the crossing from the ring pipeline takes a
  whole ``ring_clk`` cycle of its own.

Buses across the partition
--------------------------

Lengths are Manhattan distances between the planned places of the ends:
stations at their sites, units of the west band at its centre (x 24 um), the
ring and its reset synchronizer beside the ring pins (y 150 um), and the
east band's units in their columns. The core reset synchronizer stands at
the east edge below the exponent table. Bits count the distinct source signals, so the
classifier's valid counts its mask from the east reset copy too.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Bits
     - Length (um)
     - Layers
     - Cycles
     - Clock
   * - ``samples_out``
     - ``u_dout_west``
     - ``u_dout_east``
     - 257
     - 294
     - M6-M7
     - 1
     - ``clk``
   * - ``configuration``
     - ``u_ring``
     - ``u_config_east``
     - 26
     - 335
     - M6-M7
     - 1
     - ``clk``
   * - ``symbol_events``
     - ``u_feed``, ``u_detect``
     - ``u_events_east``
     - 42
     - 220 to 280
     - M6-M7
     - 1
     - ``clk``
   * - ``classification``
     - ``u_classify``, ``u_exponent``, ``u_power``, ``u_reset_east``
     - ``u_class_west``
     - 16
     - 250 to 300
     - M6-M7
     - 1
     - ``clk``
   * - ``core_reset``
     - ``u_core_reset``
     - ``u_reset_east``
     - 1
     - 40 to 240
     - M6-M7
     - 1
     - ``clk``
   * - ``core_reset_direct``
     - ``u_core_reset``
     - ``u_reset_west``, ``u_detect``, ``u_fft``, ``u_dout_west``,
       ``u_dout_east``, ``u_events_east``, ``u_exponent``, ``exp_valid``,
       ``exp_last``
     - 1
     - 260 to 410
     - M6-M7
     - 1
     - ``clk``
   * - ``reset_input``
     - ``rst_n``
     - ``u_core_reset``
     - 1
     - up to 200
     - M6-M7
     - 1
     - ``clk``
   * - ``ring``
     - ``u_ring``
     - ``u_ring/u_exit``
     - 33
     - 445
     - M6-M7
     - 1
     - ``ring_clk``
   * - ``ring_reset``
     - ``u_ring_reset``
     - ``u_ring/u_exit``
     - 1
     - 445
     - M6-M7
     - 1
     - ``ring_clk``

M6 is horizontal and carries the west-to-east run. M7 is vertical and takes
the jogs at either end, where a station column spans up to 37 um of height.
Every bus here spends one cycle, from the register that launches it to the
register or port that captures it. The two stations of the output bus are
part of the 14-cycle beat latency. The other stations add a cycle to paths
that have no fixed latency, or, for the events, to the exponent latency of
12,000 cycles.

Wire delay
----------

The ASAP7 platform's layer values give M6 a resistance of 11.86 ohm/um and a
capacitance of 0.176 fF/um. The output bus runs 282 um between the two
anchor edges, which gives R = 3.35 kOhm and C = 49.7 fF, so the distributed
delay of the bare wire (0.38 RC) is 63 ps. The cycle leaves 877 ps after the
28 ps uncertainty and about 36 ps of setup. The delay grows with the square
of the length, and no cell can stand over the partition, so each net that
crosses it gets a planned driver (``BUFx16f``) beside its own driver or at
the partition's edge, and a ``BUFx6f`` repeater at the far edge unless its
far loads are within 20 um of it (``flow/scripts/crossings.tcl``). The wire
between the two is left out of every repair of the design rules, which
sized it with the average layer's 32 ohm/um and strung it into chains of
four to seven repeaters piled at the edges (run agc-r7). On the global route
of agc-r8 the crossing loads saw at most 297 ps of slew at SS. The
ring's 445 um give 157 ps bare against a 10 ns cycle.

The core reset synchronizer is itself placed as a station, because the ports
that the reset must hold in its first cycles (``exp_valid``, ``exp_last``, the ``exp_ready`` mask, the
valids of the output bus and the events) take the synchronizer's own output.
Its worst leg is the exponent port. The 471 ps output delay leaves 442 ps,
from which the synchronizer's clock-to-output and test-mode gate (about
115 ps) and the mask gate with the port buffer (about 100 ps) are taken,
so about 230 ps remain for the wire. Buffered M6 costs about 0.65 ps/um
at placement (the output bus crosses its 290 um in 190 ps), so the
synchronizer must stand within about 350 um of the ``exp`` pins. Beside the
``rst_n`` pins it would be 410 um away, and left to the placer it missed the
port by 99.9 ps (run agc-6), so it stands at the east edge at y 111 um, below
the exponent table and about 10 to 50 um from the ``exp`` pins. Its other loads are registers with a whole cycle, and
``reset_input`` from the asynchronous ``rst_n`` pin is bounded at one core
cycle by the constraints.

Buses within a band
-------------------

These groups stay in one band and never cross the partition, so they keep to
M4 (horizontal) and M5 (vertical). M4 has 20.3 ohm/um and 0.189 fF/um, so
the longest, 210 um of bare M4, has a delay of 64 ps, and none needs a
station. Each spends one
cycle, which it shares with the logic at its ends.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Bits
     - Band
     - Length (um)
     - Clock
   * - ``ring_entry``
     - ``ring_in_valid``, ``ring_in_data``
     - ``u_ring``
     - 33
     - west
     - beside the pins
     - ``ring_clk``
   * - ``beat``
     - ``u_detect``
     - ``u_comp``
     - 297
     - west
     - under 50
     - ``clk``
   * - ``feed_input``
     - ``u_comp``
     - ``u_feed``
     - 265
     - west
     - under 50
     - ``clk``
   * - ``status``
     - ``u_detect``, ``u_class_west``
     - ``u_ring``
     - 61
     - west
     - 130
     - ``clk``
   * - ``events_east``
     - ``u_events_east``
     - ``u_power``, ``u_exponent``
     - 42
     - east
     - 210
     - ``clk``
   * - ``configuration_east``
     - ``u_config_east``
     - ``u_power``, ``u_classify``, ``u_exponent``
     - 26
     - east
     - 190
     - ``clk``
   * - ``core_reset_east``
     - ``u_reset_east``
     - ``u_power``, ``u_classify``, ``u_exponent``
     - 1
     - east
     - 180
     - ``clk``
   * - ``group_sums``
     - ``u_power``
     - ``u_classify``
     - 71
     - east
     - 60
     - ``clk``
   * - ``exponent_table``
     - ``u_classify``
     - ``u_exponent``
     - 23
     - east
     - 95
     - ``clk``

The status snapshot runs from the detectors at the south end of the west
band to the register file at its north end. The east band's second legs run
from the stations at the partition edge to the exponent unit beside the
``exp`` pins. ``ring_entry``, ``beat``, ``feed_input`` and ``group_sums`` are
short in the floorplan. They are listed because the placement, which does not
fence the units, has put ends of each more than 81.25 um apart (up to 104, 88,
310 and 109 um).

Other long nets
---------------

.. list-table::
   :header-rows: 1

   * - Nets
     - Extent
     - Reason outside the plan
   * - ``clk``, ``ring_clk``
     - whole block
     - clock trees, planned with the clocks of the floorplan
   * - ``scan_en``
     - north pins to every flop
     - shift-mode control, held low in the functional mode and given a whole
       10 ns cycle in the shift mode, distributed by its own fanout tree
   * - ``test_mode``
     - north pin to both reset synchronizers
     - static in both modes
   * - ``scan_in``, ``scan_out`` of the partition
     - north pins to the partition's west and east edges, about 95 and 115 um
     - shift mode only, 10 ns

The remaining port groups (``din``, ``sym_strobe``, ``gcmd``, ``dout``,
``exp``) and the partition's feed and output ports stay under 81.25 um,
because each unit stands beside its pins or ports.

Check
-----

``scripts/check_bus_plan.tcl`` reads a database (``CHECK_ODB``, by default
the final database of the top) and the plan, and checks the stations and the
buses. It prints one line per station and per bus, each starting with
``PASS`` or ``FAIL``, and ends with ``bus plan: PASS`` or
``bus plan: FAIL (n problems)``, exiting non-zero on a failure. A missing
database, a group of the plan that matches nothing or a script error is a
failure too.

A station's planned site is its column as the power grid stage built it,
read from the power grid database of the same build (``pdn.odb`` beside the
checked database, or ``BUS_PLAN_SITES``). The column is the bounding box of
the station's cells there. It must lie within 1 um of its anchor edge and of
its centre line. In the checked database every planned cell must exist, and
its bounding box must lie inside the column grown by 10 um on every side. A
cell's distance is the larger of its overhangs beyond the column in x and in
y, and the line gives the worst cell and the distance by which the station's
centroid has moved from the planned one. Ties and the flow's own repeaters
that carry the station's name are not station cells.

A bus's nets are found from the cells of its ``to`` groups. From every input
pin of those cells, other than clock, scan-in and scan-enable pins, or from
every output port of a port group, the check walks back through top-level
gates and the flow's repeaters to the driving cell. The nets on the paths
that end in a ``from`` group are the bus, and their distinct drivers must
number the bits of the plan. The reach is the largest Manhattan distance
between a driver and a sink, and its mean over all pairs is given too. A
mean far below the planned length shows sources that have moved towards the
far end.

On a routed database every bus net must carry a wire. Each wire segment is
measured along its centre line, by layer. Over the partition, taken as its
outline less 0.5 um so that the access to its edge pins does not count,
every segment and every via must lie on the bus's layers. Everywhere else a
net may run off the bus's layers only as far as its pins need to reach the
lower planned layer, and a bus fails if any of its nets runs further. The
line gives the routed length, its share on the planned layers, the length
off them against the pin access of all its nets, and the length over the
partition. A failing line names the net that exceeds its pin access most.

A pin on routing layer p reaches the lower planned layer L through a stack
of vias, with a wire on each layer from p + 1 to L - 1 that joins the via
below to the via above. The via above stands on the nearest track of the
next layer, at most one pitch away, and the wire must also meet the layer's
minimum area. The allowance of a layer is therefore the larger of the next
layer's pitch and the minimum area divided by the width, less the width,
since the check measures centre lines. The pin layer is the lowest routing
layer of the pin's shapes. Standard cells have their pins on M1, and the
SRAMs, the partition and the top's side pins are on M4.

.. list-table::
   :header-rows: 1

   * - Layer
     - Next layer's pitch (um)
     - Minimum area over width, less width (um)
     - Allowance (um)
   * - M2
     - 0.036
     - 0.019
     - 0.036
   * - M3
     - 0.048
     - 0.019
     - 0.048
   * - M4
     - 0.048
     - 0.059
     - 0.059
   * - M5
     - 0.064
     - 0.059
     - 0.064

A cell pin may therefore spend 0.084 um below M4 and 0.207 um below M6, and
a pin on M4 0.064 um below M6. A net's allowance is the sum over its pins,
repeaters included. Pin access never needs more than that, so a net that
runs any longer off its layers is routed off its plan.

A database without signal wires fails as not routed, unless
``BUS_PLAN_PLACED=1`` asks for the placement part alone, in which case each
bus line and the last line say that the layer part was not run.
``BUS_PLAN_NETS`` names a file to which the check writes every bus net, one
a line after its bus.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Parts
   * - ``check-bus-plan``
     - final
     - stations and layers
   * - ``check-bus-plan-placed``
     - placed
     - stations only
   * - ``check-bus-plan-bad``
     - placed, with one flop of ``u_config_east`` moved 30 um east
     - must fail on that station alone, and the full check must fail on the
       placed database as not routed
   * - ``check-bus-plan-layers-bad``
     - final (``BUS_PLAN_ROUTED``), with every net of ``exponent_table``
       moved onto M4 and M5 except its longest, which is moved down to M2
       and M3
     - must fail on ``exponent_table`` with that net alone beyond pin
       access

Known limits
------------

- Apart from the source columns, only the receiving end of a bus is fixed.
  The placer still pulls the ring's pipeline registers and its reset
  synchronizer towards the ring exit (23 and 2 of them in the east band in a
  trial placement with the columns), so the ``ring`` bus starts beside its
  station and its long wire runs inside the ring unit, where the check does
  not look. The check does not check the source columns' sites.
- The router is given no layer pair. Only the partition's blockage keeps the
  crossings on M6 and M7 over it. In the bands the router may take any
  layer from M2 up, so a bus within a band, or the end of a crossing, can
  run on M2 and M3, and the check then fails. With every bus net's guides
  moved onto its pair (trial agc-r18 in the top's routing record), the
  routes kept 73 to 99% of each bus on its pair, but the detailed router
  still took about 0.5 to 2 um a pin below the pair, more than the via
  stack that the check allows, and every bus still failed.
- In a station the inverters sort before the flops, so a flop can stand up
  to 35 um from its own inverter.
