Integration of gmc
==================

gmc is a flat ASAP7 block, built with ``LANES = 2``, that the ISP places beside its
tone-mapping stage. It takes the HDR and SDR streams from the west, exchanges the gain map
with the memory fabric on the east and is programmed from the north. These notes give
what the ISP integrator needs at the boundary of the signed-off layout. The ports,
registers and reset behaviour are specified in the interface description, and the
arithmetic, pipeline and floorplan in the specification. Every figure below names the
run that made it. "The release run" is ``make signoff`` for each grade on one clean
checkout of the release commit of 1.1 (see its release notes), and its record is
``runs/release_1_1.rst``.

Speed grades
------------

The block comes in two speed grades, built from the same RTL in the same outline, with
the same pins, the same grid and the same port budgets:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``pix_clk``
     - Released in
     - Build and views
   * - ``gmc``
     - 943 ps (1.06 GHz)
     - 1.0, unchanged in 1.1
     - ``make handoff``, in ``build/gmc/``
   * - ``gmc_fast``
     - 870 ps (1.15 GHz)
     - 1.1
     - ``make handoff GRADE=gmc_fast``, in ``build/gmc_fast/``

Either grade drops into the same place in the ISP. They differ in their netlists (the
faster one uses more SLVT cells and no RVT ones), in their timing views and in their
power. Where the grades differ, the figures of both are given below.

The three-lane derivative ``gmc3`` (``make handoff GRADE=gmc3``, in ``build/gmc3/``) is
not released. It has had its first full layout pass (run record "gmc3 first full layout
pass") and is not signed off, so these notes do not cover it beyond this paragraph. Its
views name the block ``gmc3`` (LEF macro, GDS top cell, netlist module, Liberty cell
in the libraries ``gmc3_slow`` and ``gmc3_fast``), so it can sit in one library beside
``gmc``. Its die is 207.36 x 129.60 um, its HDR and SDR buses are 144 and 108 bits wide,
and everything else at its boundary is as for ``gmc``, with the pins on the same edges
in the same order and the stream handshakes at mid-edge.

Views
-----

``make handoff GRADE=...`` builds every view of a grade from the committed files into
``build/GRADE/``. Each view comes from the final database, after fill. The file names
are the same for both grades.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - the routed block, with the five SRAMs as empty cells (see below)
   * - LEF
     - ``final.lef``
     - outline of 192.24 x 120.15 um, signal pins, the M9 supply straps as pins, and
       obstructions on M1 to M9
   * - Liberty
     - ``final_slow.lib``, ``final_fast.lib``
     - timing model at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C) corners,
       each written in a session with only its own corner loaded
   * - netlist
     - ``final.v``
     - the routed netlist without tap and filler cells, scan chains stitched
   * - SPEF
     - ``final_slow.spef``, ``final_fast.spef``
     - parasitics of the final database, one file a corner
   * - SDC
     - ``final_func.sdc``, ``final_shift.sdc``
     - the constraints of each mode with every name written out (see below)
   * - per-stage slack
     - ``final_stage_slack.rpt``
     - worst setup slack of every log2 and exp2 stage boundary at the slow corner, and
       their spread
   * - interface slack
     - ``final_port_slack.rpt``
     - worst setup and hold slack at each interface, both modes at both corners

Each target is a file of the Makefile, so ``make build/gmc/final_func.sdc`` builds one
view and what it needs (``make GRADE=gmc_fast build/gmc_fast/final_func.sdc`` for the
faster grade). The constraints in ``constraints/`` are the source of the SDC
views. They read the sign-off installation's procedure for the mean clock arrival,
which an integrator does not have, so the views are the ones to use.

GDS and LEF
~~~~~~~~~~~

The kit ships the SRAMs as LEF abstracts and Liberty only, with no layout. The GDS
therefore holds each macro as an empty cell of the name in its LEF (``fakeram_256x128``
and ``fakeram_256x64``), placed and oriented as in the DEF. The integrator must merge
the macros' own layout into those cells before DRC and LVS of the chip. Our DRC and LVS
treat them as black boxes drawn from their LEF pins.

The LEF has its signal pins on the layers below, on the routing tracks of their layer,
0.024 um wide and 0.084 um deep (0.032 um wide and 0.07 um deep on M6). The supply pins are VDD and VSS straps
of 1.6 um on M9 that run the full height of the core, 29 of each net, alternating at a
pitch of 3.24 um (6.48 um between straps of one net). ``pix_clk`` and ``reg_clk`` are
marked ``USE CLOCK``. The two grades' LEF files are the same line for line except
that the 1.06 GHz grade's also lists the RVT implant layers over the outline as
obstructions, since only its netlist has RVT cells.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - HDR and SDR streams, lane 0 to the south, stream handshakes between the lanes
   * - east
     - M6
     - ``map_out`` on the south half, ``map_in`` on the north half
   * - north
     - M5
     - register port, ``reg_clk``, ``reg_rst_n``
   * - south
     - M5
     - ``pix_clk``, ``pix_rst_n``, ``scan_en`` and ``test_mode`` within 7 um of the
       south-west corner, ``scan_in[7:0]`` and ``scan_out[7:0]`` spread along the edge
   * - top
     - M9
     - VDD and VSS

SDC
~~~

``flow/write_sdc.tcl`` writes each view from the constraints of its mode. The text, the
order and every comment stay as in the source, and every variable and filter is written
out as port names, so the file holds only standard SDC commands and reads in any timer.
Each exception keeps its reason as the comment above it. The clocks are propagated. The
port delays are plain numbers against a ``-reference_pin``, the clock pin of the
register whose clock arrival is nearest the mean of its tree at the slow corner of this
layout (one pin for ``pix_clk`` and one for ``reg_clk``, named in the file). The budgets
then follow the tree at whatever corner and parasitics the reader loads.

``make check-sdc`` reads each view back in OpenSTA, in a session of its own, with the
final netlist, the kit's slow libraries and the slow SPEF. It fails on any warning while
reading, such as a name that matches nothing, and holds the functional setup slack to
within 1 ps of the flow's own final timing. In the release run both views of each grade
loaded with no unmatched object, and the functional setup slack read back was 27.4 ps
against the flow's 27.3 ps for ``gmc`` and 23.7 ps against 23.6 ps for ``gmc_fast``. The
views of a grade carry its own period and setup uncertainty.

Different timers treat a ``-reference_pin`` on an output port differently. On the same
views, the router's timer and OpenSTA agree on input ports and on setup, but OpenSTA
reads the hold slack of some output ports up to about 21 ps higher (for example 105.3 ps
against 84.4 ps on ``map_out_tdata[6]`` on the layout of commit c051939). The slack in
the table below is OpenSTA's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Edge
     - Notes
   * - ``pix_clk``
     - 943 ps (1.06 GHz) in ``gmc``, 870 ps (1.15 GHz) in ``gmc_fast``
     - south-west corner
     - from the ISP's clock spine
   * - ``reg_clk``
     - 3.759 ns (266 MHz)
     - north
     - asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - 
     - south-west corner
     - asynchronous, active low, at least 16 ``pix_clk`` and 4 ``reg_clk`` cycles low
   * - ``reg_rst_n``
     - 
     - north
     - asynchronous, active low, at least 8 ``reg_clk`` cycles low

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Inside the block,
``pix_clk`` reaches its registers 291.5 ps after the pin at the slow corner with 30.2 ps
of skew, and 181.9 ps after it with 24.1 ps of skew at the fast corner in ``gmc``; in
``gmc_fast`` the figures are 292.3 ps and 24.9 ps at the slow corner, 182.1 ps and
19.0 ps at the fast one (``make check-clock`` for each grade in the release run). The
parent's clock tree must allow for that insertion delay, which is within 1 ps the same
for both grades.

The block synchronizes each reset on its own clock at both edges, so the resets can be
driven from any source. Both clocks must run while a reset is low. The two resets can
be applied in any order, alone or together. The handshake outputs close on the second
clock edge after a reset pin falls, never between edges, so a neighbour that keeps
running through the block's reset sees only clean transfers. A beat that moves on the
first two edges is lost with the pass. In scan test (``test_mode`` high) each reset pin
drives its domain's reset directly, through one bypass cell a domain.

Port budgets
------------

The budgets are the external delay of each interface, in and out, against the block's
mean clock arrival at its registers. Each input is driven by a ``BUFx2`` and each output
loaded with 4 fF in the constraints, and the clocks are driven by a ``BUFx8``. The slack
is what the block leaves inside those budgets, from ``final_port_slack.rpt`` of the
release run: setup at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Budget in and out
     - ``gmc`` setup, SS (ps)
     - ``gmc`` hold, FF (ps)
     - ``gmc_fast`` setup, SS (ps)
     - ``gmc_fast`` hold, FF (ps)
   * - HDR and SDR inputs
     - west, M4
     - 380 ps
     - 81.9
     - 17.3
     - 110.9
     - 18.8
   * - HDR and SDR ready outputs
     - west, M4
     - 380 ps
     - 211.3
     - 60.4
     - 174.3
     - 56.7
   * - ``map_out``, ``map_in`` inputs
     - east, M6
     - 470 ps
     - 36.4
     - 24.8
     - 29.5
     - 22.9
   * - ``map_out``, ``map_in`` outputs
     - east, M6
     - 470 ps
     - 144.7
     - 52.6
     - 113.7
     - 44.9
   * - register port inputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,425.1
     - 16.2
     - 1,397.5
     - 17.5
   * - register port outputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,651.8
     - 48.7
     - 1,646.6
     - 48.7
   * - ``scan_in``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,282.5
     - 40.7
     - 7,269.9
     - 29.3
   * - ``scan_out``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,467.9
     - 62.9
     - 7,467.0
     - 48.5

The stream and map budgets are absolute, so they take a larger share of the faster
period: 380 ps of 943 or 870 ps, and 470 ps of 943 or 870 ps.

Every stream output comes from flops, gated only by the reset synchronizer's port gate,
itself a flop, or by its own valid bit. The scan ports carry the stream ports' budget in
functional mode, where they are idle.

Stage slack
-----------

The log2 and exp2 pipelines are cut into stages of equal depth, and
``final_stage_slack.rpt`` gives the worst setup slack at each stage boundary at the slow
corner. In the release run:

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Stage
     - Endpoints
     - ``gmc`` slack (ps)
     - ``gmc_fast`` slack (ps)
   * - exp2
     - 1
     - 150
     - 37.7
     - 80.0
   * - exp2
     - 2
     - 98
     - 51.8
     - 79.6
   * - exp2
     - 3
     - 44
     - 47.7
     - 67.2
   * - exp2
     - 4
     - 134
     - 39.7
     - 81.6
   * - exp2
     - 5
     - 62
     - 33.1
     - 56.1
   * - log2
     - 3
     - 408
     - 44.6
     - 56.3
   * - log2
     - 4
     - 272
     - 67.2
     - 93.4
   * - log2
     - 5
     - 212
     - 27.4
     - 43.5

The spread is 39.7 ps in ``gmc`` and 49.8 ps in ``gmc_fast``, within the 60 ps of the
specification. The log2 units hold
stages 3 to 5 of the front pipeline, so the report has no log2 stage 1 or 2.

Scan
----

Eight chains of 1,016 or 1,017 flops run from ``scan_in[k]`` to ``scan_out[k]`` in shift
mode (``scan_en`` and ``test_mode`` high, both clocks from the tester in phase at up to
100 MHz). Every flop of the netlist is on a chain. One chain passes from ``reg_clk``'s
flops to ``pix_clk``'s through a lockup latch. The chains are stitched after the clock
tree, leaf by leaf, and the order is in ``build/GRADE/reports/scan_chains.txt``; the
two grades' chains have the same lengths but not the same order. Some
chains invert, so a tester pattern must come from the netlist. ``make check-scan``
flushes a pattern through every chain of ``final.v``.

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
     - 5 mW each (5.42 mW in ``gmc_fast``)
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - map line buffers
     - 3 mW each (3.25 mW in ``gmc_fast``)

The macros ship a typical Liberty view only. The constraints derate their delays by 10%
and grow their setup checks by the same share at both corners. What rests on that view
is an estimate: every slack on a path into or out of a macro (the accumulator's
read-modify-write loop, the line buffers' read data), the macros' share of the Liberty
views of the block, and the macros' power. The macros have no power model of their own,
so the power and IR figures use the requirements' figures in the table.

Power
-----

The sign-off's power check runs the testbench's workload on the final netlist at TT, at
the grade's pixel clock period. In the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
   * - total
     - 44.6 mW
     - 48.4 mW
   * - macros (estimates)
     - 28.0 mW
     - 30.3 mW
   * - cells: sequential, combinational, clock
     - 16.6 mW: 9.1, 4.7, 2.8
     - 18.1 mW: 9.9, 5.1, 3.0
   * - of which leakage
     - 0.71 mW
     - 0.73 mW
   * - energy of the workload run
     - 1,119 nJ over 25.1 us
     - 1,126 nJ over 23.3 us
   * - static IR drop, VDD / VSS
     - 0.86% / 0.84% (6.0 mV)
     - 0.68% / 0.98% (6.8 mV)

The drop is a share of 0.70 V, with the M9 straps as ideal sources, against a budget
of 2% a rail. The macros' power is the specification's 5 and 3 mW at 1.06 GHz, scaled
by the clock for the faster grade (5.42 and 3.25 mW). The faster grade does the same work
for about the same energy (0.6% more) in 7.3% less time, so its power is 8.5% higher.

Inside, M8 straps and the M1 and M2 followpins carry the supply to the cells, and via
stacks carry it to the macros' M4 pins. Signals and clocks route on M2 to M7, so M8 and
M9 over the block carry only its grid. The parent grid should meet every M9 strap. The
block's own drop comes on top of the parent grid's drop to the straps, so the parent
has at least 1.1% (``gmc``) or 1.0% (``gmc_fast``) of 0.70 V left within the 2% budget. The grid is derived at 0.63 V with
the workload power in the specification's power grid section.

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
   only the map beats wait.
3. **Verify** (``CTRL = 0x103``). ``MAP_MIN`` and ``MAP_MAX`` must hold the metadata of
   the map. They still hold the measured values unless software has written others. Send
   the map on ``map_in`` in row order, row 0 first, with ``map_in_tlast`` on the last beat
   of each row, while the frame is sent a third time on HDR and SDR.

Encode and verify passes open their ports 33 ``pix_clk`` cycles later than a measure
pass, because the divider runs first. A beat offered earlier simply waits.

Start of a pass and the map-out FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every map beat of an encode pass must be taken from ``map_out`` before the next
``START``. A new pass does not empty the map-out FIFO or clear its pointers, so beats
left in it would leave in the next encode pass, ahead of its own map. A reset of the
pixel side (``pix_rst_n``) does empty it.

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
     - 24 ``pix_clk`` cycles (22.6 ns; 20.9 ns in ``gmc_fast``)
     - 24 ``pix_clk`` plus 4 ``reg_clk`` cycles (37.7 ns; 35.9 ns)
   * - encode
     - 28 ``pix_clk`` cycles (26.4 ns; 24.4 ns)
     - 28 ``pix_clk`` plus 4 ``reg_clk`` cycles (41.4 ns; 39.4 ns)
   * - verify
     - 20 ``pix_clk`` cycles (18.9 ns; 17.4 ns)
     - 20 ``pix_clk`` plus 4 ``reg_clk`` cycles (33.9 ns; 32.4 ns)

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
pixel port takes up to two beats ahead into its buffer while it waits. A source that holds
map rows back until pixels are accepted therefore stops both streams for good.
``map_in_tready`` is high only during a verify pass while a line buffer is free.
