gmc3 global route at its frozen outline
=======================================

In the clean-checkout run of 25d8ce7 the routing stage's first global route of gmc3
overflowed 9,372 tracks on 4,038 gcell edges after pattern routing and still 702 tracks
on 633 edges when its normal passes ended. It needed six extra rounds and stopped with
one edge a track over its adjusted capacity. The placement's trial route had reported
no overflow. Both grades of gmc showed the same picture on a smaller scale (539 tracks
on 490 edges for gmc, 489 on 462 for gmc_fast).

The map of that first pass below was made by ``make congestion-map``'s commands on the
clock tree database of 25d8ce7, with the capacity settings of that commit (the script
``scripts/route_first_pass.tcl`` runs the router's global route with no extra rounds and
saves nothing; ``scripts/congestion_map.py`` sums the report by 10 um tile).

.. code-block:: text

   congestion_map: 623 gcell edges over capacity by 702 tracks (35 horizontal, 588 vertical)
            0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 150 160 170 180 190 200
     120    .   1   .   .   .   .   1   .   .   1   .   1   1   3   4   .   .   .   6   .   .
     110    .   7   .   3   6   .   1   4   1   2   .   3   5   .   4   .   .   1  12   .   .
     100    8   4   1   3   7   1   3   1   2  13   .   1   .   4   7   .   1   .  11   .   .
      90    5   .   3   2   .   4   5   6   .   5   1   3   .   1   4   .   2   2  12   .   .
      80   10   .   1   2   1   .   3   .   .   .   4   2   .   4   1   .   4   3  41   1   .
      70   10   4   .   3   1   1   2   .   .   .   3   .   .   .   1   5   3  11  33  12   8
      60    .   4   2   3   1   .   8   .   .   .   3   .   .  11   2   .   .   3   8   3   .
      50    5   2   5   2   3   1   2   .   .   .   8   .   .   3   .   3   2   2  11   2   .
      40    4   1   .   1   1   6   1   .   .   .   4   .   .  15   .   2   1   1  18   .   .
      30    1  10   .   1   1   .   5   .   .   .   8   .   .   4   .   4   3   .  13   .   .
      20    .   .   .   .   .   5   5   .   .   .  17   .   .   4   .   4  15   4   3   .   .
      10    .   3   2   6   .   .   3   1   .   .   6   .   .   1   .   .   .   1   8   .   .
       0    .   3   .   .   1   .   3   .   7   8  12   .   .   2   .   .   .   1  10   .   .

What the stages added
---------------------

``scripts/stage_cells.py`` compares the DEFs before and after each stage. Fill and tap
cells are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Resized
   * - clock tree (trees, copies, reorder, repair at both corners)
     - 3,227: 2,254 hold buffers, 683 repair cells, 285 clock cells, 4 register copies,
       1 lockup latch
     - 1,145
     - 2,440
   * - routing (repair on the global routes)
     - 671 hold buffers
     - 0
     - 1,452
   * - placed-timing fix
     - 71 hold buffers
     - 0
     - 7

The hold buffers of the clock tree stage bunch in three places: a column along the west
edge in front of the HDR and SDR pins (about 680 in the first 10 um), the pins of the
north-east line buffer (about 230 in the 10 um before it), and the accumulator's path
between its banks and the lanes (about 560 around x = 130 to 160 um, y = 50 to 80 um).
None of these is where the first pass overflowed, which was spread over the whole die
in narrow columns.

The tree, hold and repair stages are not the cause. The same first pass on the placed
database, with the router's capacity set, overflowed more: 2,036 tracks, of them 1,219 on
M3, and 436 on M7 and 146 on M6 for the clock net, which has no tree yet. The trial route
of the placement stage saw none of it, for two reasons. It ran before any capacity
adjustment had been set, because only the routing stage set them. And that check judges
a gcell against what detailed routing can fill, not against the adjusted capacity; on
gmc3's final placement it still says "the design will route" with the tightest gcell at
89%.

Causes
------

Strap columns. 588 of the 623 edges were vertical, nearly all on M3, and their x
positions repeat every 3.24 um, the spacing of the M9 straps of the two nets. Under a
strap the supply stack stands on every rail of its net, every 0.54 um, and at four cuts
wide it blocks about 11 of the 15 M3 tracks of a 0.57 um gcell column all along the
strap. 262 of the vertical markers had a capacity of 4. Any cell pin under a strap then
spends the last few tracks of that column.

Macro pin strips. 154 markers lay in the 4 um strip in front of the east line buffers
(x = 184.5 to 188.5 um), 151 of them vertical. The strip's capacity was halved on M2 to
M4 to keep through routes away from the pin escapes. Its M3 tracks, though, run along
the macro edge, and they carry the nets that spread from the pins up and down the edge
to the rows in front. Halving them put those nets over capacity.

Trials
------

Each trial is the first pass on the same clock tree database, except where it needed a
new power grid, which was rebuilt from the floorplan. Scratch runs on the files of
commit f27872a, four threads.

.. list-table::
   :header-rows: 1

   * - Change
     - First pass over capacity
   * - none (25d8ce7)
     - 702 tracks on 623 edges
   * - M3 adjustment 0.20 instead of 0.30
     - 356 on 334
   * - strip without M3
     - 520 on 474
   * - both of these
     - 232 on 232
   * - two-cut supply stacks (from the power grid on)
     - 162 on 149
   * - two-cut stacks and the strip without M3
     - 33 on 33
   * - as above, M6 and M7 without adjustment
     - 21 on 19
   * - as above, with the adjustment removed over the macros only
     - 48 on 47

The layer adjustments were left alone: lowering them hides the cause and takes margin
from the detailed router everywhere. The two changes that name a cause went in
(b2d8403):

- The core's supply stacks are two cuts wide (``max_columns 2``). The stack's
  resistance rises from about 30 to about 46 ohm (the kit's cut values, two cuts a level
  and one on V5), and the power grid's derivation now uses that figure. It still allows
  straps up to 8.64 um apart, against the 6.48 um that we keep. The macros' stacks stay
  at four cuts.
- The macro pin strips keep the M3 figure of the layer and lose half of M2 and M4 only.

The capacity is now one procedure in the flow's settings, called by the placement
stage ahead of global placement as well as by the routing stage, so that the
placement's trial route sees the router's figures. The placement itself came out the
same with and without it.

Result
------

Two more changes followed in the clock tree stage and the constraints before the
release (run record "gmc3 closure read beside gmc", section What followed), and they
move the hold buffers, so the table gives the first pass at b2d8403 and with the flow of
release 1.2 (commit 9fce4c9, the builds of this machine at four threads).

.. list-table::
   :header-rows: 1

   * - Build
     - First pass, 25d8ce7
     - Extra rounds
     - First pass, b2d8403
     - Extra rounds
     - First pass, 9fce4c9
     - Extra rounds
     - Over at the end
   * - gmc
     - 539 tracks on 490 edges
     - 4
     - 77 on 71
     - 3
     - 85 on 81
     - 3
     - none
   * - gmc_fast
     - 489 on 462
     - 3
     - 61 on 61
     - 3
     - 69 on 66
     - 4
     - none
   * - gmc3
     - 702 on 633
     - 6
     - 33 on 33
     - 2
     - 34 on 34
     - 3
     - none (was 1 edge)

Figures from the routing stage's log of each build. On gmc3 wire length fell by 0.9%
(424,719 to 421,019 um) and vias rose by 0.4%. gmc3's first pass with the flow of 1.2
(``make congestion-map GRADE=gmc3``):

.. code-block:: text

   congestion_map: 33 gcell edges over capacity by 34 tracks (27 horizontal, 6 vertical)
            0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 150 160 170 180 190 200
     110    .   .   .   .   .   .   .   .   1   .   .   .   .   .   .   .   .   .   1   .   .
     100    .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   2   .   .
      90    .   .   .   .   .   .   .   1   .   .   .   .   .   .   .   .   .   .   .   .   .
      70    .   .   .   .   1   .   .   .   .   .   .   .   .   1   .   .   .   .   2   1   .
      60    .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   4   .   .
      50    .   .   .   .   .   .   .   .   .   .   1   .   .   .   .   .   .   .   .   .   .
      10    .   .   .   .   .   .   .   .   .   .   1   .   .   .   .   .   .   .   .   .   .
       0    .   .   .   .   .   .   .   .   8  10   .   .   .   .   .   .   .   .   .   .   .

(rows without overflow left out). The aim was a first pass with no edge over capacity,
and it is not met. 18 of the 34 tracks are on M6 over the south end of accumulator bank
0 (x = 80 to 100 um, y below 10 um). Bank 1's read port faces the channel between the
banks, and its read data (``rd_out``) runs to the read multiplexer west of bank 0, so
it must cross bank 0. Over a macro only M6 runs east and west, and the bank's own supply
stacks, at every M4 supply pin under each strap, take about half of M6's tracks there.
The low bits leave near the south end, so their routes bunch there. Moving that
crossing would mean another macro arrangement, which is part of the frozen floorplan, so
it stays; the router clears it in three rounds. Every edge left after the normal passes
still has free tracks, so what is over is the detailed router's reserve. gmc and
gmc_fast keep 85 and 69 tracks, most of them at the same crossing of their bank 0 and in
the gap between their east line buffers.

Power grid
----------

The signoff command's grid and IR checks on gmc3's layout of b2d8403
(``signoff run signoff/gmc3.toml --only grid,ir``) pass: worst drop 0.74% on VDD and
0.90% on VSS (6.29 mV), against 0.71% and 0.81% with four-cut stacks in the run of
25d8ce7. The limit is 2%.

Not checked here: the full sign-off of the new layouts, which is in the release record.
