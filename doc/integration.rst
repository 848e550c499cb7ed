Integration of gmc
==================

gmc is a flat ASAP7 block, built with ``LANES = 2``, that the ISP places beside its
tone-mapping stage. It takes the HDR and SDR streams from the west, exchanges the gain map
with the memory fabric on the east and is programmed from the north. These notes give
what the ISP integrator needs at the boundary. The ports, registers and reset behaviour
are specified in the interface description, and the arithmetic, pipeline and floorplan
in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - outline, pins, the M9 supply straps as pins, obstructions
   * - Liberty
     - block timing at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C) corners
   * - netlist
     - the routed netlist, scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the functional and the scan shift constraints
   * - per-stage slack report
     - worst setup slack of every log2 and exp2 stage after routing

Every view comes from the routed layout. The flow currently ends at global placement,
so none of them has been built yet, and every figure below that depends on the layout
is a target, not a result.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Edge
     - Notes
   * - ``pix_clk``
     - 943 ps (1.06 GHz)
     - south-west corner
     - from the ISP's clock spine, with at most 350 ps of insertion delay and 80 ps of
       skew inside the block
   * - ``reg_clk``
     - 3.759 ns (266 MHz)
     - north
     - asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - 
     - south-west corner
     - asynchronous, active low
   * - ``reg_rst_n``
     - 
     - north
     - asynchronous, active low

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The block synchronizes
each reset on its own clock at both edges, so the resets can be driven from any source.
Both clocks must run while a reset is low, and each reset must stay low for the minimum
length in the interface description. The two resets can be applied in any order, alone
or together. The handshake outputs close on the second clock edge after a reset pin
falls, never between edges, so a neighbour that keeps running through the block's reset
sees only clean transfers. A beat that moves on the first two edges is lost with the
pass.

Port budgets
------------

The budgets below are the external delay of each interface, in and out, against the
block's mean clock arrival at its registers. Each input is driven by a ``BUFx2`` and each
output loaded with 4 fF in the constraints, and the clocks are driven by a ``BUFx8``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Budget in and out
   * - HDR and SDR streams
     - west
     - M4
     - 380 ps of 943 ps
   * - ``map_out``, ``map_in``
     - east
     - M6
     - 470 ps of 943 ps
   * - register port
     - north
     - M5
     - 1.7 ns of 3.759 ns
   * - ``pix_clk``, ``pix_rst_n``, ``scan_en``, ``test_mode``
     - south, within 5 um of the south-west corner
     - M5
     -
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 2.0 ns of 10 ns in shift mode

On the west edge lane 0 lies to the south and the stream handshakes lie between the
lanes. On the east edge ``map_out`` takes the south half and ``map_in`` the north half.
Every stream output comes from flops, gated only by the reset synchronizer's port gate,
itself a flop, or by its own valid bit.

Macros
------

The block holds five single-port SRAM macros, and only their pins are visible at its
boundary.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Power assumed
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - accumulator banks
     - 5 mW each
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - map line buffers
     - 3 mW each

The macros ship a typical Liberty view only. The constraints derate their delays by 10%
and grow their setup checks by the same share at both corners, so every timing figure on a
path through a macro is an estimate. The power figures are the requirements' estimates
for IR analysis. The macros have no power model of their own.

Power
-----

The supply pins are VDD and VSS straps of 1.6 um on M9, alternating across the block.
Inside, M8 straps and the M1 and M2 followpins carry the supply to the cells, and via
stacks carry it to the macros' M4 pins. Signals and clocks route on M2 to M7 inside the
block, so M8 and M9 over it carry only its grid. The parent grid should meet every M9
strap.

The static IR budget is 2% a rail. The block's grid gives the cells 1.5% of 0.70 V and
leaves the rest to the macros' stacks and the parent grid. The drop of the parent grid
to the M9 straps adds to the block's, so its share must be agreed between the levels.
The strap pitch comes from estimated power (see the specification's power grid section),
and only the sign-off IR check of the routed layout will confirm it.

ISP sequencer
-------------

The sequencer runs three passes over each photo. Before the first it writes ``WIDTH``
and ``HEIGHT`` (multiples of 4, from 4 to 8,192). Each pass starts with a ``CTRL`` write
of ``0x100`` plus the pass number.

1. **Measure** (``CTRL = 0x101``). Send the frame on HDR and SDR. The two streams are
   independent, and the block pairs their beats in order.
2. **Encode** (``CTRL = 0x102``). Send the frame again and take the map from
   ``map_out``, ``HEIGHT/4`` rows of ``ceil(WIDTH/32)`` beats. ``map_out_tready`` may drop
   at any time. Before the frame's last pixel this stalls the pixel inputs, and after it
   only the map beats wait. Every map beat of the pass must be taken before the next
   ``START``, because a new pass does not empty the map-out FIFO.
3. **Verify** (``CTRL = 0x103``). ``MAP_MIN`` and ``MAP_MAX`` must hold the metadata of
   the map. They still hold the measured values unless software has written others. Send
   the map on ``map_in`` in row order, row 0 first, with ``map_in_tlast`` on the last beat
   of each row, while the frame is sent a third time on HDR and SDR.

Encode and verify passes open their ports 33 ``pix_clk`` cycles later than a measure
pass, because the divider runs first. A beat offered earlier simply waits.

Frame done
~~~~~~~~~~

The block needs no completion handshake. Once the later of the frame's last HDR and last
SDR beats has been accepted, no input stalls and every result follows within a fixed
time.

.. list-table::
   :header-rows: 1

   * - Pass
     - Results complete on the pixel side
     - ``STATUS.DONE`` readable, at most
   * - measure
     - 24 ``pix_clk`` cycles (22.6 ns)
     - 24 ``pix_clk`` plus 4 ``reg_clk`` cycles (37.7 ns)
   * - encode
     - 28 ``pix_clk`` cycles (26.4 ns)
     - 28 ``pix_clk`` plus 4 ``reg_clk`` cycles (41.4 ns)
   * - verify
     - 20 ``pix_clk`` cycles (18.9 ns)
     - 20 ``pix_clk`` plus 4 ``reg_clk`` cycles (33.9 ns)

The times are counted from the edge that accepts that last beat. The pixel-side count is
exact. The register-side time is a window that covers every phase of the two clocks, so
software that reads at a fixed time must read after the whole window. At the end of an
encode pass up to 8 map beats can still be waiting for ``map_out_tready``, and they leave
as fast as the sink takes them. The last pixel beat of an encode frame waits until the
FIFO has room for every map beat still to come, so a sink that holds ``map_out_tready``
low near the frame end can delay that beat.

Map in during verify
~~~~~~~~~~~~~~~~~~~~

The map source must not wait for pixel progress. The block takes the first three map
rows before it needs any, and then one more row each time the pixel lines have moved past
the oldest one. A pixel line waits until the map rows that it needs are in, however late
the map is, and the frame's last pixel beat is accepted only after the whole map. Each
pixel port takes up to two beats ahead into its buffer while it waits. A source that holds map
rows back until pixels are accepted therefore stops both streams for good.
``map_in_tready`` is high only during a verify pass while a line buffer is free.
