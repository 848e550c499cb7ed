Integration of gmc and gmc3
===========================

gmc is a flat ASAP7 block, built with ``LANES = 2``, that the ISP places beside its
tone-mapping stage. It takes the HDR and SDR streams from the west, exchanges the gain map
with the memory fabric on the east and is programmed from the north. These notes give
what the ISP integrator needs at the boundary of the signed-off layout. The ports,
registers and reset behaviour are specified in the interface description, and the
arithmetic, pipeline and floorplan in the specification. Every figure below names the
run that made it. "The release run" is ``make signoff`` for each grade on one clean
checkout of the release commit of 1.1 (see its release notes), and its record is
``runs/release_1_1.rst``.

gmc3 is the same design at three lanes, in an outline of its own, and these notes cover
it beside gmc. Its figures come from "the gmc3 run", ``make signoff GRADE=gmc3`` on the
clean checkout of commit 25d8ce7 (run record "Three builds from one clean checkout",
section "Second run, commit 25d8ce7"). That run also rebuilt both grades of gmc with the
same bytes as the release run, so the figures that we read there for gmc are the
release run's.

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

Three-lane derivative
---------------------

``gmc3`` is built from the same RTL with ``LANES = 3`` under a top module of its own
(``make handoff GRADE=gmc3``, in ``build/gmc3/``). A beat carries three pixels, so a
photo takes about two thirds of the cycles that ``gmc`` needs. It is not released and not
signed off. In the gmc3 run the sign-off command ended SIGNOFF PASS, but the read-back of
its hand-off constraints (``make check-sdc``) missed its tolerance (see SDC below), and
that miss is still open.

.. list-table::
   :header-rows: 1

   * - 
     - ``gmc``
     - ``gmc3``
   * - top module, and the name in every view
     - ``gmc``
     - ``gmc3``
   * - pixels a beat
     - 2
     - 3
   * - ``pix_clk``
     - 943 ps
     - 943 ps
   * - ``hdr_tdata``, ``sdr_tdata``
     - 96 and 72 bits
     - 144 and 108 bits
   * - die
     - 192.24 x 120.15 um
     - 207.36 x 129.60 um
   * - signal pins
     - 411
     - 495
   * - ``ID`` register
     - 0x474D_4302
     - 0x474D_4303
   * - status
     - signed off, released in 1.0 and 1.1
     - not signed off, not released

Everything else at the boundary is the same: the ports but for the two bus widths, the
registers, the clocks and resets, the port budgets and the rules for software. The pins
sit on the same edges and layers in the same order, the third lane following the second,
with the stream handshakes at mid-edge (see Pin positions). Because every view names the block ``gmc3``, it can sit in one library beside
``gmc``. Where the two differ, the figures of ``gmc3`` are given below beside those of
``gmc``.

Views
-----

``make handoff GRADE=...`` builds every view of a grade from the committed files into
``build/GRADE/``. Each view comes from the final database, after fill. The file names
are the same for every build, so the views of ``gmc3`` are ``build/gmc3/final.gds``,
``build/gmc3/final.lef`` and so on.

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
     - outline of 192.24 x 120.15 um (207.36 x 129.60 um in ``gmc3``), signal pins, the
       M9 supply straps as pins, and obstructions on M1 to M9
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

Each view names the block by its top module. We read the names below from the views of
the three builds in the clean-checkout run at commit 25d8ce7:

.. list-table::
   :header-rows: 1

   * - View
     - Where the name stands
     - ``gmc`` and ``gmc_fast``
     - ``gmc3``
   * - GDS
     - top cell
     - ``gmc``
     - ``gmc3``
   * - LEF
     - ``MACRO`` and ``FOREIGN``
     - ``gmc``
     - ``gmc3``
   * - Liberty
     - ``library`` of the slow and fast views, and ``cell``
     - ``gmc_slow``, ``gmc_fast``, cell ``gmc``
     - ``gmc3_slow``, ``gmc3_fast``, cell ``gmc3``
   * - netlist
     - ``module``
     - ``gmc``
     - ``gmc3``
   * - DEF
     - ``DESIGN``
     - ``gmc``
     - ``gmc3``
   * - SPEF
     - ``*DESIGN``, both corners
     - ``gmc``
     - ``gmc3``
   * - SDC
     - no design name, only the ports and pins of the netlist
     - 
     - 

The two speed grades carry the same names because either one drops into the same place,
so their views must not be mixed in one library. Note that ``gmc_fast`` is also the
library name of the fast-corner view of either grade, not a name of the faster grade.
The SDC views hold no design name. Their first comment line, taken from the source,
reads "gmc functional mode" or "gmc scan shift mode" in every build, and what ties a
view to its build is the pin names that it holds, such as its reference pins.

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

The LEF of ``gmc3`` has the same pin shapes on the same layers over its own outline.
Its supply pins are 31 VDD and 32 VSS straps of 1.6 um on M9, at the same pitch, from
y = 2.151 um to 127.449 um. It lists the RVT implant layers too, because the stage
balance turned 780 of its cells into RVT ones. Its GDS holds the same two empty macro
cells.

Pin positions
~~~~~~~~~~~~~

The positions are the centres of the pins along their edge, in um from the die's
south-west corner, as the DEF and LEF of the release run and of the gmc3 run give them.
Every bus runs from bit 0 at the south or west end. The floorplan script spreads each
group evenly over its stretch of the edge and puts each pin on the nearest free track,
so neighbouring pins stand one of two pitches apart.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, in order
     - ``gmc`` (um)
     - ``gmc3`` (um)
   * - west, M4, from south
     - lane 0: ``hdr_tdata[47:0]``, then ``sdr_tdata[35:0]``
     - 2.508 to 33.420, 34.092 to 57.132
     - 2.412 to 25.068, 25.548 to 42.396
   * - 
     - handshakes: ``hdr_tvalid``, ``hdr_tready``, ``hdr_tuser``, ``hdr_tlast``,
       ``sdr_tvalid``, ``sdr_tready``, ``sdr_tuser``, ``sdr_tlast``
     - 57.756 to 62.364, after lane 0
     - 63.132 to 66.492, between ``hdr_tdata[89]`` and ``hdr_tdata[90]``
   * - 
     - lane 1: ``hdr_tdata[95:48]``, then ``sdr_tdata[71:36]``
     - 63.036 to 93.948, 94.620 to 117.660
     - 42.876 to 62.652 and 66.972 to 69.372, 69.852 to 86.748
   * - 
     - lane 2: ``hdr_tdata[143:96]``, then ``sdr_tdata[107:72]``
     - 
     - 87.228 to 109.836, 110.316 to 127.212
   * - 
     - pitch
     - 0.624 or 0.672
     - 0.480 or 0.528
   * - east, M6, from south
     - ``map_out_tvalid``, ``map_out_tready``, ``map_out_tlast``,
       ``map_out_tdata[0]`` to ``[63]``
     - 2.576 to 59.664
     - 2.640 to 64.336
   * - 
     - ``map_in_tdata[0]`` to ``[63]``, ``map_in_tlast``, ``map_in_tready``,
       ``map_in_tvalid``
     - 60.496 to 117.584
     - 65.296 to 126.992
   * - 
     - pitch
     - 0.832 or 0.896
     - 0.896 or 0.960
   * - north, M5, from west
     - ``reg_clk``, ``reg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[0]`` to
       ``[11]``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``,
       at 0.576
     - 73.068 to 119.148
     - 80.652 to 126.732
   * - south, M5, from west
     - ``pix_clk``, ``pix_rst_n``, ``scan_en``, ``test_mode``, at 1.248
     - 2.796 to 6.540
     - 2.796 to 6.540
   * - 
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to ``scan_out[7]``
     - 17.724 to 184.524, about 11.1 apart
     - 18.204 to 199.164, about 12.05 apart

The handshakes stay in the middle of the data pins at either lane count. At three lanes
that splits the HDR data of lane 1 after ``hdr_tdata[89]``, which keeps each lane's pins
in its own stretch of the edge (see the document "gmc3 floorplan", section Pins). The
north group is centred on the core, so it moves east with the wider die.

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

The views of ``gmc3`` count from the clock pins of
``u_verify.u_dequant.valid1_q[0]$_SDFFE_PP0P_`` (``pix_clk``) and
``u_regfile.hist_q[1][24]$_SDFFE_PP0P_`` (``reg_clk``). In the gmc3 run the sign-off's
constraint check passed on both views at its three corners, and ``make check-sdc``
read them back without a warning. The functional setup slack read back was 28.99 ps against
the flow's 27.6 ps, 1.39 ps apart, so the check fails its 1 ps tolerance. The worst path
is the same in both timers, with the same clock latency and uncertainty, and the gap
lies in their delay calculation of that path's 30 stages (run record "gmc3, first full
layout pass", section Own checks).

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
     - 943 ps (1.06 GHz) in ``gmc`` and ``gmc3``, 870 ps (1.15 GHz) in ``gmc_fast``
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

The tree of ``gmc3`` has a longer trunk and about a quarter more sinks, so its insertion
delay is about 20 ps longer at the slow corner, and a parent that places ``gmc3`` must
allow for its own figures. The table gives the latency as the checks of the final
layout measure it and as the Liberty views give it to the parent's timer. The views
carry it as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin, against the transition at the pin, and the table takes the rising edge at a 20 ps
transition.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - ``pix_clk`` insertion and skew, SS (``make check-clock``)
     - 291.5, 30.2
     - 292.3, 24.9
     - 311.5, 35.2
   * - ``pix_clk`` insertion and skew, FF (``make check-clock``)
     - 181.9, 24.1
     - 182.1, 19.0
     - 190.2, 22.3
   * - ``pix_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 255.5, 158.5
     - 258.8, 161.7
     - 271.3, 168.0
   * - ``reg_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 111.5, 66.0
     - 108.1, 63.6
     - 126.0, 73.9
   * - ``pix_clk`` clock tree path, slow view, min to max
     - 233.7 to 271.4
     - 238.3 to 272.3
     - 246.5 to 290.6
   * - ``pix_clk`` clock tree path, fast view, min to max
     - 143.7 to 172.2
     - 148.9 to 172.5
     - 153.1 to 180.2
   * - ``reg_clk`` clock tree path, slow view, min to max
     - 104.2 to 115.9
     - 100.4 to 113.8
     - 113.2 to 127.7
   * - ``reg_clk`` clock tree path, fast view, min to max
     - 62.4 to 71.6
     - 58.1 to 69.4
     - 66.9 to 77.4

The ``gmc3`` column comes from the gmc3 run. The port budgets count from the register
nearest the mean arrival at the slow corner (see SDC).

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
release run (of the gmc3 run for ``gmc3``): setup at the slow corner, hold at the fast
corner. ``gmc3`` has the same budgets as ``gmc``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Budget in and out
     - ``gmc`` setup, SS (ps)
     - ``gmc`` hold, FF (ps)
     - ``gmc_fast`` setup, SS (ps)
     - ``gmc_fast`` hold, FF (ps)
     - ``gmc3`` setup, SS (ps)
     - ``gmc3`` hold, FF (ps)
   * - HDR and SDR inputs
     - west, M4
     - 380 ps
     - 81.9
     - 17.3
     - 110.9
     - 18.8
     - 112.8
     - 24.3
   * - HDR and SDR ready outputs
     - west, M4
     - 380 ps
     - 211.3
     - 60.4
     - 174.3
     - 56.7
     - 240.1
     - 67.1
   * - ``map_out``, ``map_in`` inputs
     - east, M6
     - 470 ps
     - 36.4
     - 24.8
     - 29.5
     - 22.9
     - 32.1
     - 15.1
   * - ``map_out``, ``map_in`` outputs
     - east, M6
     - 470 ps
     - 144.7
     - 52.6
     - 113.7
     - 44.9
     - 162.2
     - 50.5
   * - register port inputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,425.1
     - 16.2
     - 1,397.5
     - 17.5
     - 1,392.2
     - 18.7
   * - register port outputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,651.8
     - 48.7
     - 1,646.6
     - 48.7
     - 1,607.0
     - 50.4
   * - ``scan_in``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,282.5
     - 40.7
     - 7,269.9
     - 29.3
     - 7,427.3
     - 40.5
   * - ``scan_out``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,467.9
     - 62.9
     - 7,467.0
     - 48.5
     - 7,331.8
     - 142.2

The stream and map budgets are absolute, so they take a larger share of the faster
period: 380 ps of 943 or 870 ps, and 470 ps of 943 or 870 ps.

Every stream output comes from flops, gated only by the reset synchronizer's port gate,
itself a flop, or by its own valid bit. The scan ports carry the stream ports' budget in
functional mode, where they are idle.

Stage slack
-----------

The log2 and exp2 pipelines are cut into stages of equal depth, and
``final_stage_slack.rpt`` gives the worst setup slack at each stage boundary at the slow
corner. In the release run, and in the gmc3 run for ``gmc3``:

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Stage
     - Endpoints
     - ``gmc`` slack (ps)
     - ``gmc_fast`` slack (ps)
     - ``gmc3`` endpoints
     - ``gmc3`` slack (ps)
   * - exp2
     - 1
     - 150
     - 37.7
     - 80.0
     - 225
     - 96.8
   * - exp2
     - 2
     - 98
     - 51.8
     - 79.6
     - 147
     - 108.4
   * - exp2
     - 3
     - 44
     - 47.7
     - 67.2
     - 66
     - 80.2
   * - exp2
     - 4
     - 134
     - 39.7
     - 81.6
     - 201
     - 112.6
   * - exp2
     - 5
     - 62
     - 33.1
     - 56.1
     - 93
     - 84.0
   * - log2
     - 3
     - 408
     - 44.6
     - 56.3
     - 612
     - 104.2
   * - log2
     - 4
     - 272
     - 67.2
     - 93.4
     - 408
     - 91.3
   * - log2
     - 5
     - 212
     - 27.4
     - 43.5
     - 318
     - 83.1

The spread is 39.7 ps in ``gmc``, 49.8 ps in ``gmc_fast`` and 32.4 ps in ``gmc3``,
within the 60 ps of the specification. ``gmc3`` has 1.5 times the endpoints of ``gmc``
in every stage, because the front and the verify path are three lanes wide. Its worst
stage keeps 80.2 ps, far more than the block's worst setup slack, whose path runs
through the quantizer. The log2 units hold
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

``gmc3`` has eight chains of 1,234 or 1,235 flops (9,873 in all), stitched the same way,
with one lockup latch where chain 4 passes from ``reg_clk`` to ``pix_clk``. In the gmc3
run ``make check-scan`` flushed every chain in 1,363 cycles and passed.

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
     - 5 mW each (5.42 mW in ``gmc_fast``, 7.5 mW in ``gmc3``)
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - map line buffers
     - 3 mW each (3.25 mW in ``gmc_fast``, 4.5 mW in ``gmc3``)

The macros ship a typical Liberty view only. The constraints derate their delays by 10%
and grow their setup checks by the same share at both corners. What rests on that view
is an estimate: every slack on a path into or out of a macro (the accumulator's
read-modify-write loop, the line buffers' read data), the macros' share of the Liberty
views of the block, and the macros' power. The macros have no power model of their own,
so the power and IR figures use the requirements' figures in the table.

``gmc3`` holds the same five macros in the same four columns, placed in its wider core
as the document "gmc3 floorplan" gives them (section Macros). Its macro figures are
gmc's scaled by 3/2 to three lanes' access rate. That is an upper bound, because the
scale takes in leakage and clock too and the analysis loads all five macros at once.

Power
-----

The sign-off's power check runs the testbench's workload on the final netlist at TT, at
the grade's pixel clock period. The figures of ``gmc`` and ``gmc_fast`` are from the
release run, and those of ``gmc3`` from the gmc3 run, where the workload runs at three
lanes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
     - ``gmc3`` (943 ps)
   * - total
     - 44.6 mW
     - 48.4 mW
     - 59.5 mW
   * - macros (estimates)
     - 28.0 mW
     - 30.3 mW
     - 37.4 mW
   * - cells: sequential, combinational, clock
     - 16.6 mW: 9.1, 4.7, 2.8
     - 18.1 mW: 9.9, 5.1, 3.0
     - 22.1 mW: 11.4, 7.0, 3.6
   * - of which leakage
     - 0.71 mW
     - 0.73 mW
     - 0.73 mW
   * - energy of the workload run
     - 1,119 nJ over 25.1 us
     - 1,126 nJ over 23.3 us
     - 1,040 nJ over 17.5 us
   * - static IR drop, VDD / VSS
     - 0.86% / 0.84% (6.0 mV)
     - 0.68% / 0.98% (6.8 mV)
     - 0.71% / 0.81% (5.7 mV)
   * - left to the parent grid of the 2%
     - 1.14%
     - 1.02%
     - 1.19%

The drop is a share of 0.70 V, with the M9 straps as ideal sources, against a budget
of 2% a rail. The macros' power is the specification's 5 and 3 mW at 1.06 GHz, scaled
by the clock for the faster grade (5.42 and 3.25 mW). The faster grade does the same work
for about the same energy (0.6% more) in 7.3% less time, so its power is 8.5% higher.

Inside, M8 straps and the M1 and M2 followpins carry the supply to the cells, and via
stacks carry it to the macros' M4 pins. Signals and clocks route on M2 to M7, so M8 and
M9 over the block carry only its grid. The parent grid should meet every M9 strap. The
block's own drop comes on top of the parent grid's drop to the straps, so the parent
has at least 1.1% (``gmc``) or 1.0% (``gmc_fast``) of 0.70 V left within the 2% budget,
and for ``gmc3`` the share in the last row of the table. The grid is derived at 0.63 V
with the workload power in the specification's power grid section, and that of ``gmc3``,
which has the same straps and pitch, in the document "gmc3 floorplan" (section Power
grid).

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

Software at three lanes
~~~~~~~~~~~~~~~~~~~~~~~

Software drives ``gmc3`` as it drives ``gmc``. The registers, the passes, the map and
the timing after the last pixel are the same, and ``ID`` reads 0x474D_4303, so software
can tell the lane count from it. What changes is the packing of the pixel streams.

A line is ``ceil(WIDTH/3)`` beats, and lane k of beat b holds the pixel at
``x = 3b + k``. Each line starts at lane 0 of a new beat. ``WIDTH`` is a multiple of 4,
and when three does not divide it, the last beat of every line is part-filled and holds
its ``WIDTH - 3 (ceil(WIDTH/3) - 1)`` pixels in its lowest lanes. At two lanes every
allowed width fills its last beat.

.. list-table::
   :header-rows: 1

   * - ``WIDTH``
     - Beats a line
     - Pixels in the last beat
   * - 4
     - 2
     - 1 (lane 0)
   * - 8
     - 3
     - 2 (lanes 0 and 1)
   * - 12
     - 4
     - 3
   * - 256
     - 86
     - 1
   * - 4,000
     - 1,334
     - 1
   * - 8,160
     - 2,720
     - 3
   * - 8,192
     - 2,731
     - 2

The lanes of the last beat beyond the width carry no pixel. The source may put any value
in them, and the block leaves them out of the region sums, the verify statistics and
``PIXELS``, which counts ``WIDTH`` x ``HEIGHT`` pixels. ``tlast`` goes on the part-filled
beat, and no pixel of the next line may be packed into it. A line then takes at least
``ceil(WIDTH/3)`` cycles, so the ideal rate is ``WIDTH / ceil(WIDTH/3)`` pixels a cycle
(2.977 for the 256-pixel lines of the workload, 3 where three divides the width). The
workload measured 2.9719 in the gmc3 run, a little under its ideal because the verify
pass waits 9 cycles for its first map row, as at two lanes.

The map does not depend on the lane count. A photo gives the same map, ``MAP_MIN``,
``MAP_MAX``, ``MAX_ERROR`` and histogram on either build, so a map encoded by ``gmc``
can be verified on ``gmc3`` and the other way round. The map leaves at a higher rate,
though, because the frame takes fewer cycles. In the 256 x 64 workload its 128 beats come
over 5,504 pixel beats instead of 8,192, on average one every 43 cycles instead of one
every 64. A sink that falls behind that rate stalls the pixel inputs of an encode pass,
as described above.

The map-out FIFO is the same 8 beats, and the rule under "Start of a pass and the map-out
FIFO" holds as written. The done counts are constants of the RTL that do not depend on
the lane count, so the table under "Frame done" holds for ``gmc3`` with the times of
``gmc``. They count from the later of the frame's last HDR and SDR beats, which is a
part-filled beat when three does not divide the width. The map-in rule under "Map in
during verify" also holds as written, and each pixel port's two beats ahead are up to six
pixels.

We checked these rules as follows:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - packing, and the lanes beyond the width ignored
     - The 12 runs of the bench at three lanes passed in the gmc3 run, on widths whose
       last beat holds one pixel (4, 64, 256, 4,000), two (8, 32, 68, 128, 8,192) or
       three (12, 24, 36, 48). The case files put zeros in the unused lanes. In a copy of
       the testbench we filled those lanes with random data, and the workload, narrow,
       limits, quant, stalls, map_late, frame_end and framing runs still passed with
       every result bit-exact. The same data written into the last pixel of every line
       failed all eight runs. That copy is not part of the project, and the committed
       bench drives zeros only.
   * - ``PIXELS`` and ``ID``
     - The bench compares both with the model after every pass, 0x474D_4303 for ``ID``.
   * - the map independent of the lane count
     - The model writes the cases of both lane counts from the same images. The 22 cases
       that run at both lane counts have the same map and result files and differ only in
       the beats and their count.
   * - map-out FIFO
     - In the frame_end run at three lanes, with the sink held, 8 of the workload's 128
       map beats were still in the block when the last pixel beat was taken, and every
       map beat left after the release.
   * - frame done
     - The status_phase run at three lanes put the last beat at 32 phases of
       ``reg_clk``. ``STATUS.DONE`` never appeared before 22,632, 26,404 and 18,860 ps
       (24, 28 and 20 cycles of 943 ps) for measure, encode and verify. It was seen by
       37,644, 41,407 and 33,890 ps at the latest, within the bounds of 37,668, 41,440
       and 33,896 ps. The assertions ``drain_covered``,
       ``last_take`` and ``no_stall_after_last`` hold in every run.
   * - map in during verify
     - The map_late run at three lanes, with the map late by 300 and 3,000 cycles and
       paused for 5,000, took no pixel beat before its map rows.
