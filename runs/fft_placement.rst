Partition placement
===================

Runs fft-1 to fft-3 placed ``pipit_fft`` from ``make place-pipit_fft``.

Cause
-----

The first placement at an FFT width of 14 (fft-1) missed setup by 179.6 ps
with 4.44 ns of TNS. The worst paths ran from the partition's reset
register, the scan enable and the macro write masks, each a net with
hundreds to thousands of loads. ``repair_design`` buffers such a net along
its Steiner tree, and strung each of them into repeater chains of 500 ps and
more.

Fix
---

``flow/scripts/place.tcl`` builds a tree for every net with more than 24
loads before the repair: one buffer for the loads in each square of 5, 20
and 60 um. The repair then only sizes the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - fft-1
     - 14
     - -179.6
     - -4.44
     - reset through a repeater chain
   * - fft-2
     - 14
     - +60.0
     - 0
     - reset register to the stage 1 capture clock gate
   * - fft-3
     - 12
     - +107.6
     - 0
     - reset register to the stage 1 capture clock gate

From the fft-3 report (slow corner, ideal clocks)::

   Startpoint: reset$_DFF_P_
   Endpoint: g_stage[1].u_stage/g_wide.u_line/u_capture_gate/u_cell
   107.6 slack (MET)

The macro-read-to-butterfly paths (``place_macro_read.rpt``) have about
475 ps of slack at width 14: the read path holds only the bank select and
the lane multiplexer, with the access time of 239.8 ps including the 10%
derate of the typical-only macro view.

Not checked
-----------

Clock tree, hold repair and routing were not run. The SLVT share of the
partition is 33.9% of all its cells, but about 41% without the tie cells,
which is over the limit of 35% once the chains replace the ties.
