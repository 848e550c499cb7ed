Lane count from trial synthesis
===============================

The requirements let the lane count move between 1 and 3 once trial synthesis gives the
area, with about 48,000 standard cells planned. We synthesized the same RTL at
``LANES = 1, 2 and 3`` with the block's functional constraints (943 ps) and the
synthesis settings of the build, and counted the netlists with
``scripts/cell_counts.py``. Each netlist was made with ``make synth LANES=N``.

Every plain flop is counted at the area of the ``SDFHx1`` that the layout puts in its
place, because the outline is sized for the scan netlist. The four flops of the reset
synchronizers keep their asynchronous cells. Cell counts leave out the five macros,
and nothing from the layout (clock tree, repair and hold buffers, taps) is included.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - From 48,000
     - Flops
     - SLVT cells
     - Cell area after synthesis (um2)
     - Cell area with scan flops (um2)
     - Core at 54% (um2)
     - Core at 1.6:1 (um)
   * - 1
     - 31,221
     - -35.0%
     - 6,181
     - 2.3%
     - 4,427
     - 4,877
     - 18,135
     - 170 x 107
   * - 2
     - 42,930
     - -10.6%
     - 7,716
     - 2.6%
     - 6,035
     - 6,597
     - 21,319
     - 185 x 115
   * - 3
     - 56,053
     - +16.8%
     - 9,270
     - 3.8%
     - 7,772
     - 8,447
     - 24,746
     - 199 x 124

The core areas add the macros at their LEF size (two 16.72 x 84.0 um banks and three
16.72 x 42.0 um line buffers, 4,916 um2 together) and divide by the starting
utilization of 54%.

``LANES = 2`` comes nearest the planned 48,000 cells, about 5,100 under it. One lane
is 35% under and three lanes 17% over. At two lanes the core comes to the 21,300 um2
that the plan estimated, which leaves its floorplan as drawn.

Timing at synthesis
-------------------

Synthesis met the 943 ps clock by its own layout estimate at every lane count, with
0 to 1 ps to spare, so every netlist is built right at the clock. Timed with ideal
clocks and fan-out wires alone, before any repair, the worst slack is -78 ps (one lane),
-105 ps (two) and -138 ps (three). At two lanes the worst path runs from
``map_out_tready`` through the map-out FIFO's output select to
``u_encode.u_fifo.out_data_q``. The worst register paths are in the log2 pipeline
(``u_log2_sdr.stage3_q`` to ``stage4_q``) and the accumulator. These figures rest on
synthesis estimates and a typical-only view of the macros, so they are estimates.

Each synthesis took 7 to 13 s on four threads.

What was not done
-----------------

No layout was made at one or three lanes, so their areas after placement, clock tree
and repair are unknown. The RTL was still changing while these runs were made, and
the counts moved by about 1% between runs of the same afternoon.
