Integration of gmc and gmc3
===========================

gmc is a flat ASAP7 block, built with ``LANES = 2``, that the ISP places beside its
tone-mapping stage. It takes the HDR and SDR streams from the west, exchanges the gain map
with the memory fabric on the east and is programmed from the north. These notes give
what the ISP integrator needs at the boundary of the signed-off layout. The ports,
registers and reset behaviour are specified in the interface description, and the
arithmetic, pipeline and floorplan in the specification.

gmc3 is the same design at three lanes, in an outline of its own, and these notes cover
it beside gmc.

Release 1.2 gives all three builds new layouts from the same RTL, pins and outlines.
The core's supply stacks are two cuts wide, the strips in front of the macro pins keep
their M3 tracks, the clock tree delays the root of ``reg_clk``, and the port budgets
count from a register outside the clock gates. Every figure below names the run that
made it. Unless it says otherwise, a figure comes from "the recorded sign-off of
9fce4c9", which built every view of ``gmc``, ``gmc_fast`` and ``gmc3`` from the committed
files of commit 9fce4c9 and ran the sign-off command and our own checks on them. Each
build ended SIGNOFF PASS there, and every one of our own checks passed. The release
run of 1.2, at commit 7740f0c, ran the same flow and gave the same bytes in every view
but the GDS time stamps (run record "Release 1.2"), so its figures are these.

"The gmc3 run" is the earlier ``make signoff GRADE=gmc3`` on the clean checkout of
commit 25d8ce7 (run record "Three builds from one clean checkout", section "Second run,
commit 25d8ce7"). The RTL and the testbench have not changed since, so the checks of
the rules for software at three lanes that were made there still stand.

Speed grades
------------

The block comes in two speed grades, built from the same RTL in the same outline, with
the same pins, the same grid and the same port budgets:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``pix_clk``
     - Status
     - Build and views
   * - ``gmc``
     - 943 ps (1.06 GHz)
     - released in 1.0, unchanged in 1.1, new layout released in 1.2
     - ``make handoff``, in ``build/gmc/``
   * - ``gmc_fast``
     - 870 ps (1.15 GHz)
     - released in 1.1, new layout released in 1.2
     - ``make handoff GRADE=gmc_fast``, in ``build/gmc_fast/``

Either grade drops into the same place in the ISP. They differ in their netlists (the
faster one has 2,949 SLVT and 1,640 RVT cells, the slower one 1,085 and 2,640, as
``make check-vt`` counts them), in their timing views and in their power. Where the
grades differ, the figures of both are given below.

Three-lane derivative
---------------------

``gmc3`` is built from the same RTL with ``LANES = 3`` under a top module of its own
(``make handoff GRADE=gmc3``, in ``build/gmc3/``). A beat carries three pixels, so a
photo takes about two thirds of the cycles that ``gmc`` needs. It is released in 1.2:
in the recorded sign-off of 9fce4c9 and in the release run the sign-off command ended
SIGNOFF PASS and every one of our own checks passed, the read-back of its hand-off
constraints (``make check-sdc``) included. In the gmc3 run that read-back had failed. The check
and the reference pins of the port budgets have changed since (see SDC below).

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
     - released in 1.0, 1.1 and 1.2
     - released in 1.2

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

Each view names the block by its top module, and the Liberty libraries and the first
line of each SDC view also name the build, so that no library name is also the name of a
build and views of two builds can stand in one library:

.. list-table::
   :header-rows: 1

   * - View
     - Where the name stands
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - GDS, LEF, netlist, DEF, SPEF
     - top cell, ``MACRO`` and ``FOREIGN``, ``module``, ``DESIGN``, ``*DESIGN``
     - ``gmc``
     - ``gmc``
     - ``gmc3``
   * - Liberty
     - ``library`` of the slow and fast views, and ``cell``
     - ``gmc_ss``, ``gmc_ff``, cell ``gmc``
     - ``gmc_fast_ss``, ``gmc_fast_ff``, cell ``gmc``
     - ``gmc3_ss``, ``gmc3_ff``, cell ``gmc3``
   * - SDC
     - first comment line; otherwise only the ports and pins of the netlist
     - ``# gmc functional mode ...``, ``# gmc scan shift mode ...``
     - ``# gmc_fast functional mode ...``
     - ``# gmc3 functional mode ...``

The two speed grades keep the cell name ``gmc`` because either one drops into the same
place, so a view of one grade replaces the other's and must not sit beside it.

Up to release 1.3 the libraries were named ``gmc_slow`` and ``gmc_fast`` (``gmc3_slow``
and ``gmc3_fast``), so ``gmc_fast`` was both a library and a build, and every SDC view's
first line read ``gmc``. The ECO builds of 1.3 already used the names by build and corner
(``gmc_eco_ss`` and so on).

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
marked ``USE CLOCK``. The two grades' LEF files are the same line for line. Both list
the RVT implant layers over the outline as obstructions, because both netlists now have
RVT cells. In release 1.1 only the 1.06 GHz grade's LEF listed them.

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
balance turned 800 of its cells into RVT ones. Its GDS holds the same two empty macro
cells.

Pin positions
~~~~~~~~~~~~~

The positions are the centres of the pins along their edge, in um from the die's
south-west corner, as the LEF views give them. The LEF of each build in the recorded
sign-off of 9fce4c9 has the same pins as in release 1.1 (``gmc``) and the gmc3 run.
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
port delays are plain numbers against a ``-reference_pin``, one pin for ``pix_clk`` and
one for ``reg_clk``, named in the file. Each is the clock pin of the register whose
clock arrival is nearest the mean of its tree at the slow corner of this layout. Where
that register sits behind a clock gate, the constraints take instead the register
outside the gates whose early and late arrivals are nearest its own, and the SDC
writer stops if a reference pin is still behind a gate. The budgets then follow the
tree at whatever corner and parasitics the reader loads.

.. list-table::
   :header-rows: 1

   * - Build
     - ``pix_clk`` reference pin
     - ``reg_clk`` reference pin
   * - ``gmc``
     - ``u_encode.u_accum.g_bank[0].u_sram.u_macro/clk``
     - ``u_regfile.hist_q[10][14]$_SDFFE_PP0P_/CLK``
   * - ``gmc_fast``
     - ``u_encode.u_accum.g_bank[0].u_sram.u_macro/clk``
     - ``u_regfile.hist_q[0][24]$_SDFFE_PP0P_/CLK``
   * - ``gmc3``
     - ``u_encode.u_fifo.out_data_q[32]$_DFFE_PP_/CLK``
     - ``u_regfile.hist_q[1][24]$_SDFFE_PP0P_/CLK``

In the gmc3 run the views of ``gmc3`` counted from
``u_verify.u_dequant.valid1_q[0]$_SDFFE_PP0P_``, behind the verify clock gate, and
OpenSTA lost every ``pix_clk`` budget of the shift view there (see below). The reference
pins of ``gmc`` and ``gmc_fast`` are those of release 1.1.

``make check-sdc`` reads each view back in OpenSTA, in a session of its own, with the
final netlist, the kit's slow libraries and the slow SPEF, and fails on any warning
while reading, such as a name that matches nothing. OpenSTA lists the three worst setup
and hold paths of every path group, and the router times each of them again under the
flow's own constraints. The lines of those paths that the constraints decide (clock
edges, ideal latency, port delays, exceptions and uncertainty, and the required time
less the clock tree, pessimism removal and library lines) must agree within 0.1 ps. The
router then times the final database under the view alone, and every endpoint's setup
and hold slack must equal the flow's within 0.1 ps. In the recorded sign-off of 9fce4c9
both views of every build read clean and passed. The slack is that of the functional
view at the slow corner:

.. list-table::
   :header-rows: 1

   * - Build
     - OpenSTA setup, hold (ps)
     - Flow setup, hold (ps)
     - Endpoints equal to the flow, func and shift
   * - ``gmc``
     - 36.27, 36.24
     - 36.14, 36.18
     - 17,098 and 17,100
   * - ``gmc_fast``
     - 19.54, 33.57
     - 19.48, 33.58
     - 17,095 and 17,097
   * - ``gmc3``
     - 56.71, 33.05
     - 55.85, 30.94
     - 20,613 and 20,615

The views of a grade carry its own period and setup uncertainty.

Reading the views in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views read clean in OpenSTA, but three differences from the router's timer remain,
and an integrator who times the block in OpenSTA should allow for them.

Clock gates in shift mode. The shift view holds ``scan_en`` and ``test_mode`` at 1, and
OpenSTA passes no rising edge through a clock gate whose test input is held at 1. The
registers behind the verify gate and the statistics gate therefore get no setup check in
OpenSTA in shift mode. We counted the endpoints in OpenSTA on the layouts of the
recorded sign-off. 10,519 of the 10,688 endpoints in the verify unit of ``gmc3`` have no
setup check in the shift view, against 3,489 in the functional view, and 8,224 of 8,381
against 2,720 in ``gmc`` and ``gmc_fast``. The sign-off's timer and the router time
those paths, and they pass there. A missing check in OpenSTA must not be read as a met
one. The port budgets are not affected, because their reference pins lie outside the
gates.

Output budgets. For the setup check of an output counted from a reference pin, OpenSTA
takes the pin's late clock arrival with no clock reconvergence pessimism removed, while
the router takes its early arrival and removes the clock path that the pin shares with
the launching register. For the hold check the two swap, OpenSTA taking the early
arrival and the router the late one less the shared path. Either way OpenSTA's required
time is the more lenient, so it reads both slacks of an output higher. We timed every
output of the functional views in both timers at the slow corner (``report_checks`` to
every output port, on the final netlist or database and the slow SPEF). The required
times differ by up to 34.4 ps for setup and 34.2 ps for hold on ``gmc3`` (22.9 ps on
``hdr_tready``), by up to 27.8 ps on ``gmc`` and by up to 29.5 ps on ``gmc_fast``. On
the layout of the gmc3 run the gap was 36.5 ps on ``hdr_tready`` (run record "Hand-off
SDC read-back, the two timers"). ``make check-sdc`` does not judge this, because no port
path is among the worst. The port slack under Port budgets is OpenSTA's, so its output
rows read up to that much higher than the router's.

Data paths. The router times the inputs of a gate that are tied to one net as switching
together, and OpenSTA times every arc alone, and the two reduce some nets to slightly
different loads. OpenSTA's slack is therefore a little more optimistic. In the
read-back under SDC, OpenSTA reads the setup slack of ``gmc3`` 0.86 ps higher than the
flow and its hold slack 2.11 ps higher, of which the tied inputs make 0.89 ps and
2.17 ps. On ``gmc`` and ``gmc_fast`` the gaps are 0.13 ps or less.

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
``pix_clk`` reaches its registers 290.6 ps after the pin at the slow corner with 28.4 ps
of skew, and 181.4 ps after it with 23.5 ps of skew at the fast corner in ``gmc``. In
``gmc_fast`` the figures are 292.9 ps and 27.0 ps at the slow corner, 182.7 ps and
19.8 ps at the fast one (``make check-clock`` for each grade). The parent's clock tree
must allow for that insertion delay, which is within about 2 ps the same for both
grades.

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
     - 290.6, 28.4
     - 292.9, 27.0
     - 312.1, 35.6
   * - ``pix_clk`` insertion and skew, FF (``make check-clock``)
     - 181.4, 23.5
     - 182.7, 19.8
     - 190.9, 22.6
   * - ``pix_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 256.2, 158.8
     - 258.2, 161.3
     - 270.0, 167.1
   * - ``reg_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 258.4, 151.2
     - 254.8, 148.8
     - 254.5, 147.6
   * - ``pix_clk`` clock tree path, slow view, min to max
     - 234.6 to 270.6
     - 236.7 to 273.0
     - 247.1 to 291.2
   * - ``pix_clk`` clock tree path, fast view, min to max
     - 143.9 to 171.8
     - 148.8 to 173.1
     - 153.5 to 180.8
   * - ``reg_clk`` clock tree path, slow view, min to max
     - 253.5 to 266.8
     - 248.9 to 264.5
     - 246.4 to 262.9
   * - ``reg_clk`` clock tree path, fast view, min to max
     - 149.3 to 158.4
     - 144.6 to 156.5
     - 142.9 to 155.0

``reg_clk`` now arrives 130 to 150 ps later than in release 1.1 and the gmc3 run
(258.4 ps against 111.5 ps at SS in ``gmc``, 254.5 ps against 126.0 ps in ``gmc3``),
because the clock tree delays its root with pad buffers until its mean latency is within 50 ps
of that of ``pix_clk`` at the slow corner, so that the paths between the two sides,
which the tester clocks in phase, need few hold buffers (see the specification, section
Clocks, resets and crossings). The port budgets count from the reference pins given
under SDC.

The block synchronizes each reset on its own clock at both edges, so the resets can be
driven from any source. Both clocks must run while a reset is low. The two resets can
be applied in any order, alone or together. The handshake outputs close on the second
clock edge after a reset pin falls, never between edges, so a neighbour that keeps
running through the block's reset sees only clean transfers. A beat that moves on the
first two edges is lost with the pass. In scan test (``test_mode`` high) each reset pin
drives its domain's reset directly, through one bypass cell a domain.

Setup and hold
--------------

The sign-off command times every mode at SS, TT and FF with extracted parasitics and
5% OCV. Its worst slack in the recorded sign-off of 9fce4c9:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - functional setup, SS
     - 41.3
     - 31.0
     - 58.8
   * - functional hold, SS
     - 36.1
     - 32.8
     - 33.4
   * - functional hold, FF
     - 12.3
     - 12.2
     - 11.4
   * - shift setup, SS
     - 4,567.1
     - 4,576.3
     - 4,587.4
   * - shift hold, FF
     - 12.3
     - 12.2
     - 11.4

The worst functional setup path of ``gmc`` and ``gmc3`` runs from ``map_in_tvalid`` to
the ready register of the map-in unit, and that of ``gmc_fast`` from the width register
of the pass sequencer into the count of the map-out FIFO. The worst hold path at FF ends
on the scan input of a flop in every build. The sign-off command times with its own
timer and settings, so its figures differ from the flow's final timing given under SDC.

Port budgets
------------

The budgets are the external delay of each interface, in and out, against the clock
arrival at the reference pin of its clock (see SDC), which lies near the mean arrival at
the block's registers. Each input is driven by a ``BUFx2`` and each output loaded with
4 fF in the constraints, and the clocks are driven by a ``BUFx8``. The slack is what the
block leaves inside those budgets, from ``final_port_slack.rpt`` of the recorded
sign-off of 9fce4c9: setup at the slow corner, hold at the fast corner. The report is
timed in OpenSTA, so its output rows read higher than the router's (see Reading the
views in OpenSTA). ``gmc3`` has the same budgets as ``gmc``.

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
     - 86.4
     - 17.4
     - 116.4
     - 19.5
     - 100.4
     - 17.3
   * - HDR and SDR ready outputs
     - west, M4
     - 380 ps
     - 201.7
     - 60.0
     - 198.4
     - 57.5
     - 236.1
     - 66.8
   * - ``map_out``, ``map_in`` inputs
     - east, M6
     - 470 ps
     - 46.9
     - 23.4
     - 26.2
     - 23.1
     - 56.7
     - 24.3
   * - ``map_out``, ``map_in`` outputs
     - east, M6
     - 470 ps
     - 156.7
     - 53.3
     - 130.5
     - 45.2
     - 163.1
     - 49.4
   * - register port inputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,396.2
     - 16.5
     - 1,407.7
     - 17.9
     - 1,379.8
     - 14.2
   * - register port outputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,649.3
     - 48.7
     - 1,643.2
     - 49.1
     - 1,610.1
     - 49.4
   * - ``scan_in``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,444.6
     - 19.0
     - 7,442.5
     - 31.8
     - 7,430.4
     - 34.9
   * - ``scan_out``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,472.9
     - 62.4
     - 7,467.4
     - 49.1
     - 7,479.4
     - 55.3

The stream and map budgets are absolute, so they take a larger share of the faster
period: 380 ps of 943 or 870 ps, and 470 ps of 943 or 870 ps.

Every stream output comes from flops, gated only by the reset synchronizer's port gate,
itself a flop, or by its own valid bit. The scan ports carry the stream ports' budget in
functional mode, where they are idle.

Stage slack
-----------

The log2 and exp2 pipelines are cut into stages of equal depth, and
``final_stage_slack.rpt`` gives the worst setup slack at each stage boundary at the slow
corner. In the recorded sign-off of 9fce4c9:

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
     - 49.8
     - 65.3
     - 225
     - 85.0
   * - exp2
     - 2
     - 98
     - 95.0
     - 80.7
     - 147
     - 104.0
   * - exp2
     - 3
     - 44
     - 59.6
     - 59.0
     - 66
     - 75.9
   * - exp2
     - 4
     - 134
     - 76.5
     - 52.3
     - 201
     - 112.6
   * - exp2
     - 5
     - 62
     - 44.1
     - 70.0
     - 93
     - 90.0
   * - log2
     - 3
     - 408
     - 60.6
     - 58.1
     - 612
     - 75.0
   * - log2
     - 4
     - 272
     - 83.5
     - 71.6
     - 408
     - 89.6
   * - log2
     - 5
     - 212
     - 62.3
     - 36.0
     - 318
     - 70.2

The spread is 50.8 ps in ``gmc``, 44.7 ps in ``gmc_fast`` and 42.4 ps in ``gmc3``,
within the 60 ps of the specification. ``gmc3`` has 1.5 times the endpoints of ``gmc``
in every stage, because the front and the verify path are three lanes wide. Its worst
stage keeps 70.2 ps, more than the block's worst setup slack (55.9 ps in the flow's
final timing), whose path runs from ``map_in_tvalid`` into the map-in unit. The log2
units hold stages 3 to 5 of the front pipeline, so the report has no log2 stage 1 or 2.

Scan
----

Eight chains of 1,016 or 1,017 flops run from ``scan_in[k]`` to ``scan_out[k]`` in shift
mode (``scan_en`` and ``test_mode`` high, both clocks from the tester in phase at up to
100 MHz). Every flop of the netlist is on a chain. One chain passes from ``reg_clk``'s
flops to ``pix_clk``'s through a lockup latch. The chains are stitched after the clock
tree, leaf by leaf, and the order is in ``build/GRADE/reports/scan_chains.txt``; the
two grades' chains have the same lengths but not the same order. Some
chains invert, so a tester pattern must come from the netlist. ``make check-scan``
flushes a pattern through every chain of ``final.v``, and in the recorded sign-off of
9fce4c9 it passed on both grades in 1,145 cycles.

``gmc3`` has eight chains of 1,234 or 1,235 flops (9,873 in all), stitched the same way,
with one lockup latch where chain 4 passes from ``reg_clk`` to ``pix_clk``. In the
recorded sign-off ``make check-scan`` flushed every chain in 1,363 cycles and passed.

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
the grade's pixel clock period. The figures are from the recorded sign-off of 9fce4c9,
where the workload of ``gmc3`` runs at three lanes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
     - ``gmc3`` (943 ps)
   * - total
     - 44.6 mW
     - 48.3 mW
     - 59.4 mW
   * - macros (estimates)
     - 28.0 mW
     - 30.3 mW
     - 37.4 mW
   * - cells: sequential, combinational, clock
     - 16.6 mW: 9.1, 4.7, 2.8
     - 18.0 mW: 9.9, 5.1, 3.0
     - 21.9 mW: 11.4, 7.0, 3.6
   * - of which leakage
     - 0.71 mW
     - 0.73 mW
     - 0.73 mW
   * - energy of the workload run
     - 1,119 nJ over 25.1 us
     - 1,125 nJ over 23.3 us
     - 1,038 nJ over 17.5 us
   * - static IR drop, VDD / VSS
     - 1.08% / 0.72% (7.6 mV)
     - 0.92% / 1.07% (7.5 mV)
     - 0.73% / 0.90% (6.3 mV)
   * - left to the parent grid of the 2%
     - 0.92%
     - 0.93%
     - 1.10%

The drop is a share of 0.70 V, with the M9 straps as ideal sources, against a budget
of 2% a rail. The macros' power is the specification's 5 and 3 mW at 1.06 GHz, scaled
by the clock for the faster grade (5.42 and 3.25 mW). The faster grade does the same work
for about the same energy (0.5% more) in 7.2% less time, so its power is 8.4% higher.

The drop is higher than in release 1.1 (0.86% and 0.84% in ``gmc``, 0.68% and 0.98% in
``gmc_fast``) and in the gmc3 run (0.71% and 0.81%), because the core's supply stacks
are now two cuts wide instead of four. The narrower stacks free M3 tracks under every
strap for the router, and each one has about 46 ohm instead of 30 (see the
specification, section Power grid).

Inside, M8 straps and the M1 and M2 followpins carry the supply to the cells, and via
stacks carry it to the macros' M4 pins. Signals and clocks route on M2 to M7, so M8 and
M9 over the block carry only its grid. The parent grid should meet every M9 strap. The
block's own drop comes on top of the parent grid's drop to the straps, so the parent has
at least 0.92% (``gmc``) or 0.93% (``gmc_fast``) of 0.70 V left within the 2% budget,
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

Since release 1.3 (its ECO builds ``gmc_eco``, ``gmc_fast_eco`` and ``gmc3_eco``, and the RTL
of every build from 1.4) a measure or encode command drops the map beats of an earlier pass that still wait in the map-out FIFO. The beat that
``map_out`` already presents stays until the sink takes it, because AXI4-Stream does not
allow a source to withdraw a beat. ``STATUS.MAP_HELD`` (bit 6) shows that beat, and an
encode ``START`` is refused with ``CMD_ERR`` while it reads 1, so no stale beat can lead
a new map. A verify command drops nothing, and a measure command never waits for the sink.
The interface description gives the cycle rules (section "The map-out FIFO at a new pass").

For software this means:

- A photo given up after its encode pass is started again in the usual order. The measure
  ``START`` is accepted whatever ``map_out`` holds.
- If the encode ``START`` of the next photo sets ``CMD_ERR``, the sink has not taken the
  held beat yet. Let the memory fabric take it (the beat belongs to the photo given up and
  is thrown away there), wait for ``MAP_HELD`` to read 0, clear ``CMD_ERR`` and write the
  ``START`` again.
- The tail of an encode pass's map can still leave during the verify pass of the same
  photo, and it arrives whole.
- After a reset of the register side alone during an encode pass, start the photo again
  with a measure pass.

In release 1.2 (``gmc``, ``gmc_fast``, ``gmc3``) a new pass does not empty the map-out
FIFO or clear its pointers, so every map beat of an encode pass must be taken from
``map_out`` before the next ``START``. On every release a reset of the pixel side
(``pix_rst_n``) empties it.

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
``PIXELS``, which counts ``WIDTH`` x ``HEIGHT`` pixels. ``tlast`` goes on the
part-filled beat, and no pixel of the next line may be packed into it. A line then takes
at least ``ceil(WIDTH/3)`` cycles, so the ideal rate is ``WIDTH / ceil(WIDTH/3)`` pixels
a cycle (2.977 for the 256-pixel lines of the workload, 3 where three divides the
width). The workload measured 2.9719 in the gmc3 run and again in the recorded sign-off
of 9fce4c9, a little under its ideal because the verify pass waits 9 cycles for its
first map row, as at two lanes.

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
