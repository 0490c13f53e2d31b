Size and FFT width
==================

The plan put the design at about 50,000 cells, 26,000 of them in the
partition, with the FFT width (12 to 16 bits per component) as the sizing
parameter. The first synthesis of both levels at a width of 14 came out near
twice that.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Mapped alone, width 14
     - Placed, width 12 (run fft-3 and agc-2)
   * - ``pipit_fft``
     - 26,000
     - 26,941
     - 41,411
   * - ``pipit_detect``
     - 2,500
     - 7,159
     - 11,428
   * - ``pipit_comp``
     - 5,000
     - 5,900
     - 6,415
   * - ``pipit_feed``
     - 1,000
     - 581
     - 1,065
   * - ``pipit_power``
     - 3,500
     - 4,961
     - 6,112
   * - ``pipit_classify``
     - 4,000
     - 3,524
     - 4,427
   * - ``pipit_exponent``
     - 2,500
     - 2,635
     - 3,662
   * - ``pipit_ring``
     - 4,000
     - 3,107
     - 4,456
   * - stations and resets
     - 1,500
     - not mapped alone
     - 1,852

The "mapped alone" column comes from each unit's own synthesis with ABC on
the ASAP7 libraries. The placed column counts the unit's cells in the placed
database, repair buffers included, tap and tie cells excluded. The flow
synthesizes with ``-noabc`` and an empty adder map, which the platform notes
give as the way to meet the clock at this size, and which maps to more and
smaller cells. The FFT width moves the partition by about 12% per two bits
(23,740, 26,941 and 30,186 cells mapped alone at 12, 14 and 16). No width
brings the design to 50,000 cells, so the narrowest accepted width, 12, was
chosen as the one that comes nearest. The detectors are the largest excess:
64 magnitude comparators, 32 count comparators and two 256-bit beat
registers.

The configuration station toward the east band carries all 348 bits of the
active configuration, of which the classifier uses 25. Its unused bits are
left by the hierarchical synthesis (about 650 cells) and are to be removed.

Sign-off size settings
----------------------

The sign-off configurations give each level a planned ceiling, ``cells``
of 52,000 for ``pipit_fft`` and 48,000 for ``pipit_agc``, which is twice
that level's first estimate. They do not restate the requirements' total of
about 50,000 cells, which the requirements give as an estimate. The
synthesized netlists of the current build hold 40,034 cells in the
partition and 36,581 at the top at an FFT width of 12, 76,615 in all. The
excess over the estimate comes from the flow's mapping without ABC, which
gives more and smaller cells, and from the detectors' comparators and beat
registers, as listed above.

Constants across the twiddle multipliers' trees
-----------------------------------------------

The partition's final database of fft-1.0 held 5,379 tie cells (228 um2,
0.44 points of the top's utilization), and 4,872 of their loads were
full-adder gates (XNOR2, MAJ) inside the compressor trees of the four
twiddle multipliers, 609 in each of their eight ``u_tree_re`` and
``u_tree_im``. The Booth rows that enter a tree are shifted and padded,
so many of their bits are constants. The flow keeps every module as a
level of hierarchy (``SYNTH_HIERARCHICAL`` with a minimum size of 0), and
each tree was mapped on its own, with its constant inputs unknown to it;
the floorplan then tied each constant pin with a cell of its own.

.. list-table::
   :header-rows: 1

   * - Synthesis of ``pipit_fft``
     - fft-1.0
     - Trees flattened into their multipliers (fft-r8)
     - Hierarchical optimization (fft-r8b)
   * - Cells
     - 40,034
     - 33,802
     - 34,178
   * - Area with the 12 SRAMs (um2)
     - 16,552.1
     - 15,526.5
     - 15,539.9
   * - Registers
     - 4,304
     - 4,136
     - 4,125

Both changes fold the constants, and synthesis also drops the registers
that then hold a constant (168 and 179, bits of ``saved_re`` and
``saved_im`` among them). Flattening the trees (commit ``b1e73cf``) made
the partition harder to route: the clean run of that commit stopped at
the partition's clock-tree stage, whose preview route ended with 3
vertical overflows in the pin channel between stage 1's third and fourth
banks (GRT-0116), and with the preview allowed to end so, the
global-route stage needed 78 overflow iterations (fft-1.0: 16), with
setup at -42.8 ps before its repair. Synthesis's own hierarchical
optimization (``SYNTH_OPT_HIER``, Yosys ``synth -hieropt``) pushes the
constants into the trees and keeps them as modules; its global route
needed 15 iterations, and the flow keeps it.
