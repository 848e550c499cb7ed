gmc3 outline and first placement
================================

gmc3's synthesis (``make GRADE=gmc3 synth``, 58,376 cells, 9,871 flops, timed at
943 ps) was the first netlist of the three-lane build. The floorplan stage of release
1.1 derived an outline from the netlist and then built gmc's frozen 429 rows of 3,480
sites whatever the level, and it put the stream handshakes after lane 0. On gmc3 that
gave a core at 63.2% and the handshakes 20 um south of the west edge's middle. The
floorplan stage now looks the outline up by top module, builds the derived outline for
a level that has no frozen one, and puts the handshakes in the middle of the data pins.
The grid stage takes the cell power and the limits file by top module as well.

Derivation
----------

The floorplan stage's own lines for gmc3:

.. code-block:: text

   floorplan: derived core 203.04 x 125.28 um (25436.9 um2) for 25474.9 um2 wanted
   floorplan: gmc3 has no frozen outline, so the derived one is built
   floorplan: 9871 flops counted as SDFHx1_ASAP7_75t_L
   floorplan: cells 8840.8 um2, macros 4915.7 um2, core 203.04 x 125.28 um (25436.9 um2)
   floorplan: utilization 54.08 %, aspect 1.621, die 207.36 x 129.60 um

.. list-table::
   :header-rows: 1

   * - Figure
     - gmc (frozen)
     - gmc3 (derived)
   * - standard cells in the netlist
     - 44,839
     - 58,371
   * - flops, counted at 0.3645 um2 (``SDFHx1``)
     - 8,130
     - 9,871
   * - cell area with scan flops (um2)
     - 6,870.6
     - 8,840.8
   * - macro area (um2)
     - 4,915.7
     - 4,915.7
   * - core wanted at 54% (um2)
     - 21,826.5
     - 25,474.9
   * - core (um)
     - 187.92 x 115.83 (429 rows, 3,480 sites)
     - 203.04 x 125.28 (464 rows, 3,760 sites)
   * - core area (um2)
     - 21,766.8
     - 25,436.9
   * - die (um)
     - 192.24 x 120.15
     - 207.36 x 129.60
   * - die area (um2)
     - 23,097.6
     - 26,873.9
   * - die aspect
     - 1.600
     - 1.600
   * - starting utilization
     - 54.15%
     - 54.08%

The core height solves 1.6 h^2 + 2.592 h - 25,474.9 = 0, which gives 125.37 um or 464.4
rows. 464 rows give 54.08% and 465 rows 53.85%, so the stage takes 464 and snaps the
width to 3,760 sites. ``make GRADE=gmc3 check-utilization`` gives 54.08% and a die
aspect of 1.6000, both passing. The three-lane trial synthesis had estimated 8,447 um2
of cells and a core of 24,746 um2. The netlist came out 4.7% larger.

Grid
----

.. code-block:: text

   pdn: cells 22.1 mW, macros 28.5 mW, peak rail load 1.15e-05 A/um, stack pitch for 1.5 % 11.6 um, widest strap pitch 10.80 um, straps at 6.48 um
   pdn: fakeram_256x128 7.5 mW on 109 pins x 2 straps a net, 55 uA and 1.64 mV a stack (budget 3.15 mV)
   pdn: fakeram_256x64 4.5 mW on 55 pins x 2 straps a net, 65 uA and 1.95 mV a stack (budget 3.15 mV)
   pdn: 107 pieces of M8 strap

The 22.1 mW are gmc's 16.9 mW of cell power in the workload run scaled by the cell
count (58,376 against 44,575), an estimate until gmc3 has a sign-off power figure. The
macro figures come from gmc3's locked limits and are an upper bound.

First placement
---------------

.. code-block:: text

   scan stitch: 9871 flops in 8 chains of 1233 1234, 1 lockup latches, clocks pix_clk reg_clk
   place: worst setup slack 22.2 ps, total negative 0.0 ps
   place: global route estimate routes without overflow

Func mode at the slow corner, ideal clocks, 5% OCV and 28.3 ps of setup uncertainty. The
worst endpoints are ``u_input.last_mask_q[1]`` (+22.2 ps, the lane mask of a line's last
beat, whose multiply by three is an 11-adder carry chain), the divider's
``remainder_q[0]`` (+24.0 ps) and the two map stream inputs into ``u_encode.u_fifo.room_q``
and ``u_verify.u_map_in.ready_q`` (+29.8 and +36.1 ps). Their nets are short, so none
comes from the floorplan. The per-stage report on the placed DEF (ideal clocks, placement
parasitics) puts the log2 and exp2 stages within 48.6 ps of each other, the worst at
log2 stage 5 (+92.4 ps).

The placement's global route estimate found no area over the tracks that detailed
routing fills with ease, the tightest at 99% at (185.8, 70.7) um, in front of the east
line buffers' pins. A global route of the placed DEF in OpenROAD with the routing stage's
adjustments, outside the build, had no overflow on any layer.
``scripts/check_floorplan.py build/gmc3`` passes all 53 checks, including the new one on
the handshakes (-1.67 to +1.69 um from the middle of the west edge).

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1 floorplan stage on gmc3
     - This floorplan stage on gmc3
   * - core (um)
     - 187.92 x 115.83
     - 203.04 x 125.28
   * - starting utilization
     - 63.20%
     - 54.08%
   * - handshakes from the west edge's middle (um)
     - -20.27 to -17.15
     - -1.67 to +1.69
   * - floorplan checks failed
     - 7 of 55 (on the floorplan DEF alone, unplaced)
     - 0 of 53 (placed)

The left column is the release 1.1 floorplan script run on gmc3's netlist into a
scratch folder. Its check also fails on the grid and chains, which that DEF does not
have yet. It shows the handshake check failing on a bad input.

Two-lane builds
---------------

gmc and gmc_fast were rebuilt with the changed scripts from synthesis through the clock
tree stage into scratch folders. The netlists, ``floorplan.def``, ``pdn.def``,
``place.def``, ``copies.v`` and ``cts.def`` of both are byte-equal to those of the
release 1.1 build. Their grid stage prints two new lines (gmc's stacks carry 36 and
43 uA), and nothing in the databases moves.

Not run
-------

The clock tree, routing, ECO, fill and sign-off of gmc3 have not been run. The clock
insertion delay (300 to 310 ps expected) and the IR drop (about 1% expected) are
estimates from gmc's release figures.
