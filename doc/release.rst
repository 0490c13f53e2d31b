Release 1.0
===========

Release 1.0 is the design of commit ``d47a7f7`` as one ``make signoff``
builds it from a clean checkout: the top ``pipit_agc`` around the hardened
FFT partition ``pipit_fft`` on ASAP7 at 1.0625 GHz, with 22 SRAM macros.
The release run (``runs/release.rst``) built both levels to GDS and their
hand-off views, and judged both levels with ``signoff``. The design is not
signed off. The partition passes sign-off, the top's sign-off is open on
the slew of 29 pins, and the project's own checks miss utilization and flat
timing.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, testbench, reference model and test cases
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``
   * - constraints of the ``func`` and ``shift`` modes at both levels
     - ``constraints/``
   * - flow from synthesis to GDS, ECO stage included
     - ``flow/``, ``Makefile``
   * - sign-off configurations and the open items
     - ``signoff/``
   * - hand-off views of both levels (GDS, LEF, Liberty of each mode at SS,
       TT and FF, SDC of each mode, netlist, SPEF, model comparison)
     - ``build/LEVEL/handoff`` after ``make handoff`` or ``make signoff``
   * - interface specification, integration notes, bus plan
     - ``doc/interface.rst``, ``doc/integration.rst``, ``doc/bus_plan.rst``

Figures
-------

All figures are from the release run at 8 threads. Timing is at SS for
setup and at FF for hold, with extracted parasitics and 5% derates. The
SRAM views are typical only, so the SRAM paths at SS and FF are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pipit_fft``
     - ``pipit_agc``
   * - sign-off verdict
     - PASS, 26 checks
     - OPEN, 27 checks, open: electrical
   * - worst setup in ``func`` (ps)
     - +55.3
     - +12.1
   * - worst hold (ps)
     - +5.7
     - +3.4
   * - worst signal slew at SS (ps, limit 320)
     - within the limit
     - 380 on 29 pins
   * - static IR drop, VDD and VSS
     - 0.44%, 0.36%
     - 1.07%, 1.46%
   * - routing violations, DRC beyond a stock block
     - 0, 0
     - 0, 0
   * - gain command, beat latency, exponent latency on the final netlist
       (cycles)
     - 5, 10, 9,464
     - 5, 10, 9,464

Open items
----------

At release 1.0 these stood in ``signoff/pending`` with their figures. The
clean run of commit ``74de79d`` closed all of them (SIGNOFF PASS at both
levels, every project check passing; ``runs/release.rst``), and the
pending list has no row since.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slew at the top
     - up to 380 ps against 320 ps on 29 pins at SS
     - the far-edge repeaters of the output bus across the partition, whose
       M6 wires run side by side at the minimum spacing (3.2 to 3.7 kOhm,
       52 of 60 fF as coupling)
   * - utilization
     - 57.6% against 56% within 1 point
     - 2,115 hold buffers on the 256 sample inputs, whose ``u_detect``
       registers hang on far leaves of the ungated clock tree, 72 ps after
       the register at the mean arrival at FF
   * - flat timing
     - hold -1.3 ps at FF in ``func`` at ``scan_in[4]``
     - the port budgets count from the mean clock arrival over both
       levels' registers, and at FF the partition's registers arrive 9 ps
       before the top's, since the top's tree is balanced to the
       partition's at SS

The release's testbench caught 24 of 30 mutants of the seed 2 draw at the
top, against a bar of 26, and passed the release draw at both levels. One of
the six survivors, the power unit's ``busy`` stuck at 0, shows at the ports
after a CP shorter than 128 samples ("Verification", mutant results).
