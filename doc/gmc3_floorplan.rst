gmc3 floorplan
==============

gmc3 is the three-lane build of the block: the same RTL with ``GMC_LANES = 3`` and the
top module ``gmc3``, on the same 943 ps pixel clock, with the same five SRAM macros and
port budgets. Its floorplan keeps the structure of gmc. Data flows from the pixel
streams on the west edge through the lanes, the accumulator banks in the middle and the
line buffers to the map streams on the east edge. What changes is the outline, which is
derived again from gmc3's own netlist, the third lane on the west edge, and the power
figures of the grid. The layout scripts take every such figure from a table keyed by the
top module, so gmc and gmc_fast are built exactly as before.

Outline
-------

The outline follows the rule of the specification (section Outline): a die 1.6 times as
wide as high, at 54% starting utilization, with every flop counted at the size of the
``SDFHx1`` that replaces it and a core margin of 2.16 um. Synthesis of gmc3 gives 58,376
cells, of which 9,871 are flops, and the floorplan stage makes the same sum as for gmc:

.. code-block:: text

   cells  = 8,840.8 um2 (58,371 standard cells, flops at 0.3645 um2)
   macros = 4,915.7 um2 (two 16.72 x 84.0 um banks, three 16.72 x 42.0 um line buffers)
   core   = (8,840.8 + 4,915.7) / 0.54           = 25,474.9 um2 wanted
   height = 1.6 h^2 + 2.592 h - 25,474.9 = 0     h = 125.37 um (464.4 rows)
   core   = 203.04 x 125.28 um (464 rows of 3,760 sites) = 25,436.9 um2, 54.08%
   die    = 207.36 x 129.60 um                   = 26,873.9 um2, aspect 1.600

465 rows would give 53.85%, so the stage takes 464. The die is 7.9% wider and higher than
gmc's 192.24 x 120.15 um, and 16.3% larger. At gmc3's RTL freeze
(commit 2257925) its rows and sites joined gmc's in the floorplan script's table of
frozen outlines, and the die area can join the locked limits as a goal, as gmc's did.

Macros
------

The macros keep their pin edge vertical, as in gmc. A column of the new core can still
hold only one bank or two line buffers: a bank and a line buffer need 126.0 um before any
halo, and three line buffers need the same, against a core 125.28 um high. So we keep the
four macro columns of gmc, and the placement code is unchanged. It places every macro
relative to the core edges and centre.

.. list-table::
   :header-rows: 1

   * - Macro
     - Column
     - Lower left (um)
     - Orientation
   * - ``u_encode.u_accum.g_bank[0]``
     - 1, south edge
     - 80.46, 2.16
     - MY, pins east
   * - ``u_encode.u_accum.g_bank[1]``
     - 2, south edge
     - 110.16, 2.16
     - R0, pins west
   * - ``u_verify.u_map_in.g_buffer[2]``
     - 3, north edge
     - 149.31, 85.44
     - R0, pins west
   * - ``u_verify.u_map_in.g_buffer[0]``
     - 4, north edge
     - 188.48, 85.44
     - R0, pins west
   * - ``u_verify.u_map_in.g_buffer[1]``
     - 4, south edge
     - 188.48, 2.16
     - R0, pins west

The banks face each other across the 12.96 um channel at the centre of the core, which
holds the accumulator's read-modify-write logic and stays half blocked as in gmc. The
accumulator's flops spread from x = 60 um to 139 um around it, taking the lane gains from
the west and sending finished sums east to the quantizer. The verify path reads the line
buffers from the west. Its upsampler sits in front of the east column (mean x = 182 um)
and its exp2 pipelines and comparator north of the banks, between the lanes and the line
buffers. The wider core opens the other two channels to 22.4 um, past the 20 um under
which a channel between facing macros is half blocked, and the east bank and the third
line buffer overlap by only 0.7 um in height. Neither is blocked. The rows between the two
stacked line buffers on the east edge grow from 31.8 um to 41.3 um, and most of the
upsampler and the map-in write logic sit there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count at three lanes
   * - west
     - M4
     - HDR and SDR data lane by lane, lane 0 to the south, the eight stream handshakes
       (``tvalid``, ``tready``, ``tuser``, ``tlast`` of both streams) at mid-edge
     - 260, at 0.48 um (ten M4 tracks)
   * - east
     - M6
     - ``map_out`` over the south half, ``map_in`` over the north half
     - 134
   * - north
     - M5
     - ``reg_clk``, ``reg_rst_n`` and the register port, centred at 0.576 um
     - 81
   * - south
     - M5
     - ``pix_clk``, ``pix_rst_n``, ``scan_en`` and ``test_mode`` within 5 um of the
       south-west corner, then the scan pairs spread to the east
     - 20

The handshakes belong to the two skid buffers, which serve every lane, so they go in the
middle of the edge. The script puts them in the middle of the list of data pins. At two
lanes that is between lane 0 and lane 1, where they have always been, so gmc's pins do
not move. At three lanes it splits lane 1's HDR data after ``hdr_tdata[89]``, which
keeps every lane's pins in its own stretch of the edge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pins (y, um)
     - Flops after placement (y, um)
   * - 0
     - 2.4 to 42.4
     - 2.2 to 44.8, mean 24.5
   * - 1
     - 42.9 to 86.7, handshakes 63.1 to 66.5
     - 39.7 to 82.9, mean 55.4
   * - 2
     - 87.2 to 127.2
     - 39.4 to 126.4, mean 99.7

Each lane's front end lands behind its own pins without placement guidance. Lane 2's
gain register reaches down to y = 39 um, toward the accumulator, and every lane's flops
stay west of x = 75 um, short of the banks at 80.5 um. So no region or fence is used.

Enable and constant copies
--------------------------

The RTL builds one enable tree for each pipeline unit instance, so the third lane brings
its own root, two middle copies and 33 leaves. The clock tree stage reassigns the loads
of each tree's copies by placed location and splits the per-image constants, as for gmc,
and needs no change for three lanes. We ran that step alone on the placed database,
outside the build, and counted the result with the project's fanout script:

.. list-table::
   :header-rows: 1

   * - Tree or register
     - Copies
     - Loads
     - Most flops a copy, before and after
   * - each lane's leaves (lanes 0, 1, 2)
     - 33
     - 1,312, 1,323, 1,304
     - 24, 24
   * - verify leaves
     - 99
     - 4,536
     - 24, 24
   * - input leaves
     - 41
     - 558
     - 24, 24
   * - each lane's middle copies
     - 2
     - 33
     - 24, then 17, 18 and 22
   * - encode leaves
     - 80
     - kept as built
     - 24 (a packing by place would reach 33)

Two copies of per-image constant registers were made. ``u_encode.recip_q[0]`` and ``[1]``
still reach 30 and 34 flops, through single adder inputs that a copy cannot divide, as
``recip_q[1]`` does at two lanes. The fanout script judges a constant by the loads on
its own net, and found 684 registers and none over 24 flops.

Clock
-----

``pix_clk`` enters at the south-west corner. The tree stage builds a trunk of BUFx12
buffers from the pin north and then east to the centroid of the pixel clock's sinks, and
grows the tree from there. The clock gates hang on the input of the last trunk buffer,
the macros' clock pins join the nearest leaf of their own tree, and the gated groups are
padded to the latency of the ungated tree.

.. list-table::
   :header-rows: 1

   * - 
     - gmc
     - gmc3
   * - ``pix_clk`` sinks
     - 7,454
     - 9,195
   * - sink centroid (um)
     - 84.9, 62.4
     - 95.2, 68.2
   * - trunk length (um)
     - 142.3
     - 158.4
   * - farthest sink from the centroid (um)
     - 142.3
     - 154.8
   * - trunk buffers
     - 2
     - 2 (3 at the old step of 75 um)

The trunk buffers now stand at most 80 um apart, where they stood at most 75 um apart.
At the slow corner a BUFx12 with 80 um of M6 behind it takes about 43 ps (34 ps in the
cell, 9 ps in the wire). Over gmc3's 158 um, two such steps take about 20 ps less than
the three shorter ones that the old step gave. gmc's trunk has two buffers either way,
and its tree is unchanged. On gmc's final
layout the insertion delay is 291.5 ps and the skew 30.2 ps at the slow corner. gmc3 adds
about 16 um of trunk and 12 um to the longest branch, a few picoseconds each, and about a
quarter more sinks, which widen the tree's levels. We expected 300 to 310 ps of
insertion and a skew like gmc's, against 350 ps and 80 ps. The first full pass (run
record "gmc3 first full layout pass") measured 311.5 ps of insertion and 35.2 ps of skew
at the slow corner, and 190.2 ps and 22.3 ps at the fast one.

Power grid
----------

The grid is gmc's: M1 and M2 followpins joined by stacks two cuts wide to M9 straps of
1.6 um (four cuts until the closure at the frozen outline, see the specification,
section Power grid), M8 straps over rails of their own net, and stacks from each macro's M4
supply pins to M9. The grid stage derives the widest strap pitch from the level's own
cell power and the macro figures of its own locked limits, at the slow corner's 0.63 V.

gmc3 has no workload power yet. We scale gmc's cell power in the workload run (16.9 mW at
TT) by the synthesized cell count, 58,376 against the 44,575 of that run's netlist, which
gives 22.1 mW. The cells grow by 31% but the flops by 21% (9,871 against 8,130), and
the flops and the clock tree draw most of the cells' power (11.9 of 16.6 mW in the
release sign-off), so the figure is on the high side.

.. code-block:: text

   i     = 25 * 22.1 mW / 0.63 V / (25,436.9 - 4,915.7) um2 * 0.27 um   = 11.5 uA/um
   drop  = 11.5 uA/um * (46 ohm * L + 3.5 ohm/um * L^2)                  = 9.45 mV for L = 10.1 um

So the widest pitch on the 2.16 um grid is 8.64 um, as for gmc (10.8 um for both with
the four-cut stacks at 30 ohm, L = 11.6 um), and the straps stay at
6.48 um for the reasons given in the specification (section Power grid). At 6.48 um the
model gives 3.9 mV for the cells (gmc: 3.7 mV).

The macros are local loads on their own stacks, which stay four cuts wide. gmc3's limits give 7.5 mW for each bank
and 4.5 mW for each line buffer, gmc's figures scaled by 3/2. Scaled whole, with leakage
and clock, and loaded on all five macros at once, although the banks and the line
buffers never work in the same pass, they are an upper bound. With straps 6.48 um apart
every macro has at least two of each net across it, and a stack stands wherever a strap
crosses one of the macro's M4 supply pins:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Stacks a net
     - Current a stack (uA)
     - Drop through 30 ohm (mV)
   * - fakeram_256x128
     - 7.5
     - 109 x 2
     - 55
     - 1.64
   * - fakeram_256x64
     - 4.5
     - 55 x 2
     - 65
     - 1.95

Both stay within the 3.15 mV (0.5% of 0.63 V) that the rails leave, and the grid stage
now stops if a macro's stacks exceed it. gmc's grid measured 0.86% (6.0 mV) at sign-off.
Scaled by the cell power and by the free core area, gmc3 would come to about 1%, against
the limit of 2%. The sign-off of the first full pass measured 0.81% (5.67 mV) on VSS,
with the three-lane workload drawing 22.1 mW in the cells at TT, as estimated above, and
the five macros loaded with their limits' figures. With the two-cut stacks the recorded
sign-off of 9fce4c9 measured 0.90% (6.28 mV).

First placement
---------------

The first placement (``make GRADE=gmc3 place``) is timed in func mode at the slow corner,
with ideal clocks, every flop a scan flop, 5% OCV and 28.3 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - 
     - gmc (release 1.1)
     - gmc3
   * - worst setup slack (ps)
     - -4.6
     - +22.2
   * - total negative slack (ps)
     - -4.6
     - 0
   * - utilization after placement
     - 54.95%
     - 54.91%
   * - half-perimeter wire length after global placement (um)
     - 190,339
     - 237,468
   * - tightest spot of the global route estimate
     - 101% at (173.3, 55.9)
     - 99% at (185.8, 70.7)
   * - log2 and exp2 stage spread (ps)
     - 
     - 48.6 (worst log2 stage 5 at +92.4)

No placed area needs more than the routing tracks that detailed routing fills with ease.
The tightest spot lies in front of the east line buffers' pins, at the mouth of the rows
between the two stacked buffers, where the map streams, the map-out FIFO and the
upsampler meet. gmc's tightest spot lay in the same place. A global route of the placed database with the routing stage's
layer and pin-strip adjustments, outside the build, had no overflow on any layer.

The five worst paths are all short in wire and long in logic:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_input.last_mask_q[1]``
     - +22.2
     - The lane mask of a line's last beat compares each lane with the width less three
       times the last beat's index. At three lanes that multiply is a carry chain (11
       full adders), where at two lanes it was a shift.
   * - ``u_pass_ctrl.u_divider.remainder_q[0]``
     - +24.0
     - One step of the sequential divider, a 28-cell subtract chain ending in a select
       that drives 20 remainder bits. Synthesis named the same path.
   * - ``u_input.last_mask_q[2]``
     - +26.8
     - As the first.
   * - ``u_encode.u_fifo.room_q``
     - +29.8
     - ``map_out_tready`` arrives 470 ps into the cycle and passes 13 cells of the
       FIFO's room count.
   * - ``u_verify.u_map_in.ready_q``
     - +36.1
     - ``map_in_tvalid`` arrives 470 ps into the cycle and passes 16 cells of the
       line buffers' write control.

None of them comes from the floorplan, and every setup endpoint passes before any
timing repair of the tree stage.
