Integration of gmc and gmc3
===========================

gmc is a flat ASAP7 block, built with ``LANES = 2``, that the ISP places beside its
tone-mapping stage. It takes the HDR and SDR streams from the west, exchanges the gain map
with the memory fabric on the east and is programmed from the north. These notes give
what the ISP integrator needs at the boundary of the released layouts. The ports,
registers and reset behaviour are specified in the interface description, and the
arithmetic, pipeline and floorplan in the specification.

gmc3 is the same design at three lanes, in an outline of its own, and these notes cover
it beside gmc.

Release 1.4 gives all three builds new layouts. The RTL of every build now holds the
map-out FIFO change that release 1.3 shipped as ECOs (see Start of a pass and the
map-out FIFO), and new clock gates stop the SRAM macros' clocks between accesses and the
lanes' logarithms, the gain and the accumulator during a verify pass (see Clock gates).
The pins, the outlines, the periods and the behaviour at the ports are those of 1.3. The
Liberty libraries are now named by build and corner, and the first line of every SDC
view names its build (see Views).

Release 1.5 gave the three builds new layouts that carry spare cells, and a metal-only
build on each of them. Release 1.6 gives the three builds new layouts from new RTL and
has no metal-only build (see Release 1.6 builds). The pins, the outlines and the periods
are those of 1.5. At the ports every build of 1.6 follows the rules of the metal-only
builds of 1.5, with mends for the first edges of a register-side reset and for two
pixel resets close together (interface description, Resets).
The figures of the sections below still come from the release of 1.4 unless they say
otherwise, and those of 1.6 are in its run record and release notes.

Every figure below names the run that made it. Unless it says otherwise, a figure comes
from "the release run of 572fe6a", which built every view of ``gmc``, ``gmc_fast`` and
``gmc3`` from a clean checkout of commit 572fe6a and ran the sign-off command, recorded,
and our own checks on them, in one ``make signoff GRADE=... THREADS=4
SIGNOFF_ARGS=--record`` call for each build. Every build ended SIGNOFF PASS there, and
every one of our own checks passed.

That run is the second release run of 1.4. The first, "the release run of 153b712", left
``gmc_fast`` with two open items in ``signoff/pending``. Its port budgets missed the mean
clock arrival at SS by 4.75 ps, so the sign-off's ``sdc`` check failed (see Port budgets),
and its starting utilization of 54.21% lay just outside the band of 54.0 +- 0.2%. In the
same run the stage spread of ``gmc`` missed the 60 ps limit by 0.3 ps, and the balance
step was mended for that in 7e0798e (see Stage slack). The two items of ``gmc_fast`` are
closed in 572fe6a. The constraints now move each port budget by the reference register's
offset from the mean clock arrival, and ``gmc_fast`` is synthesized with the area goal
beside its clock, which gives 54.16%. ``gmc_fast`` therefore has a new netlist and layout.
``gmc`` and ``gmc3`` keep the synthesized netlists of 153b712, but their budgets moved
slightly with the constraints, so they have new layouts too. Where a figure below could
not be taken from the new run, the text says that it comes from the release run of 153b712
and was not repeated on the new views.

Release 1.2 gave all three builds new layouts from the same RTL, pins and outlines: the
core's supply stacks became two cuts wide, the strips in front of the macro pins kept
their M3 tracks, the clock tree delayed the root of ``reg_clk``, and the port budgets
came to count from a register outside the clock gates. Its figures came from "the
recorded sign-off of 9fce4c9", in which each build ended SIGNOFF PASS with every one of
our own checks passing, and they are quoted below only where a passage compares with
that release.

"The gmc3 run" is the earlier ``make signoff GRADE=gmc3`` on the clean checkout of
commit 25d8ce7 (run record "Three builds from one clean checkout", section "Second run,
commit 25d8ce7"). The RTL has changed since, by the map-out FIFO change and the clock
gates of 1.4, but neither changes the packing of the pixel streams or the map, so the
checks of the rules for software at three lanes that were made there still stand.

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
     - released in 1.0, unchanged in 1.1, new layouts in 1.2, 1.4, 1.5 and 1.6, ECO in
       1.3
     - ``make handoff``, in ``build/gmc/``
   * - ``gmc_fast``
     - 870 ps (1.15 GHz)
     - released in 1.1, new layouts in 1.2, 1.4, 1.5 and 1.6, ECO in 1.3
     - ``make handoff GRADE=gmc_fast``, in ``build/gmc_fast/``

Either grade drops into the same place in the ISP. They differ in their netlists (the
faster one is synthesized with the area goal beside its clock, and has 2,664 SLVT and
360 RVT cells, the slower one 1,124 and 2,960, as the script of ``make check-vt`` counts
them in the release run's layouts), in their timing views and in their power. Where the
grades differ, the figures of both are given below.

Three-lane derivative
---------------------

``gmc3`` is built from the same RTL with ``LANES = 3`` under a top module of its own
(``make handoff GRADE=gmc3``, in ``build/gmc3/``). A beat carries three pixels, so a
photo takes about two thirds of the cycles that ``gmc`` needs. It was first released in
1.2, when the sign-off command ended SIGNOFF PASS and every one of our own checks passed,
the read-back of its hand-off constraints (``make check-sdc``) included, which had failed
in the gmc3 run. In 1.4 it has a new layout like the two grades, and the state of
its release run is given at the top of these notes.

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
     - released in 1.0 to 1.3, new layouts in 1.4, 1.5 and 1.6
     - released in 1.2 and 1.3, new layouts in 1.4, 1.5 and 1.6

Everything else at the boundary is the same: the ports but for the two bus widths, the
registers, the clocks and resets, the port budgets and the rules for software. The pins
sit on the same edges and layers in the same order, the third lane following the second,
with the stream handshakes at mid-edge (see Pin positions). Because every view names the block ``gmc3``, it can sit in one library beside
``gmc``. Where the two differ, the figures of ``gmc3`` are given below beside those of
``gmc``.

Release 1.6 builds
------------------

Release 1.6 has the three builds ``gmc``, ``gmc_fast`` and ``gmc3``, and no metal-only
build. Release 1.6.1 signs off the same layouts again with more tests, and its views are
those of 1.6 (its final DEFs are byte for byte 1.6's). Their views and the names in them are those given under Views. A parent that took
a metal-only build of 1.5 (``gmc_metal``, ``gmc_fast_metal`` or ``gmc3_metal``) takes the
1.6 build of the same base in its place, with the same cell and the library names of
that base.

Each build holds about 1% of its cells as spares, in clusters of one mix spread over the
core and gathered by the register file and the pass sequencer (see the specification,
Spare cells). The release run of 6b79d06 counted 441 on ``gmc``, 461 on ``gmc_fast`` and
601 on ``gmc3``. Their inputs are tied low, their outputs are open,
and the spare flops are sinks of their clock's tree and sit in adjacent pairs on the scan
chains. At the ports they change nothing: the spare flops shift with their chains in
scan, and their clock pins load the trees like any other flop. The scan chains hold the
spare flops too (in that run 1,025 or 1,026 flops a chain on ``gmc`` and ``gmc_fast``,
1,245 or 1,246 on ``gmc3``), which a tester's pattern length must allow for.

No spare is used in 1.6, so all of them are the budget for a later metal-only fix. The
spare step lists them by cluster in ``build/GRADE/reports/spares.txt``. A later fix of a
few gates and flops near the register file or the pass sequencer fits them. A fix that
needs many gates of one kind in one place, or a new flop of a clock other than
``pix_clk`` and ``reg_clk``, or a new port, does not, and needs a new spin.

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
     - timing model at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners,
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

In the release run of 572fe6a the ``library`` line and the cell of each Liberty view
and the first line of each SDC view of the three builds read as in the table (both
modes' first lines name the build, for example ``# gmc3 scan shift mode (times in ps,
loads in fF)``).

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
balance turned 740 of its cells into RVT ones. Its GDS holds the same two empty macro
cells.

Pin positions
~~~~~~~~~~~~~

The positions are the centres of the pins along their edge, in um from the die's
south-west corner, as the LEF views give them. The pin shapes in the LEF of each build
in the release run of 572fe6a are those of the release run of 153b712, which has the
same pins as release 1.2, and those of ``gmc`` and ``gmc3`` are as in release 1.1 and the
gmc3 run.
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
writer stops if a reference pin is still behind a gate. The constraints then move each
budget by the mean arrival less the reference pin's own arrival (midway between its
early and late one), so that the budget counts from the mean itself. An input delay
grows by that offset and an output delay shrinks by it. The budgets then follow the
tree at whatever corner and parasitics the reader loads, with the offset as written.

.. list-table::
   :header-rows: 1

   * - Build
     - ``pix_clk`` reference pin
     - Offset (ps)
     - ``reg_clk`` reference pin
     - Offset (ps)
   * - ``gmc``
     - ``u_front.g_lane[0].u_lane.u_enable_tree.en_leaf_q[26]$_DFF_P_/CLK``
     - -0.0789
     - ``u_regfile.hist_q[8][24]$_SDFFE_PP0P_/CLK``
     - -0.0015
   * - ``gmc_fast``
     - ``u_input.beat_q[12]$_SDFFE_PP0P_/CLK``
     - 5.0349
     - ``u_regfile.hist_q[3][20]$_SDFFE_PP0P_/CLK``
     - 0.0009
   * - ``gmc3``
     - ``u_encode.u_quant.u_stage20.q[59]$_DFFE_PP_/CLK``
     - 0.0442
     - ``u_regfile.height_q[9]$_SDFFE_PP0P_/CLK``
     - 0.0002

The pin and its offset are taken in the session that reads the constraints. The flow's
final timing, the SDC writer and ``make check-sdc`` read them at the slow corner after the
extracted wires of the final layout, as the sign-off command does on its own extraction.
In ``gmc`` and ``gmc3`` a register outside the gates arrives within a tenth of a
picosecond of the mean, so the offsets are small. In ``gmc_fast`` the register outside the
gates nearest the mean arrives 5.03 ps before it on the flow's extraction, and the stream
budgets of the functional view therefore read ``-max 385.0349`` for the inputs and ``-max
374.9651`` for the outputs. The offset is the same in both modes of a build.

In release 1.2 ``gmc`` and ``gmc_fast`` counted from the clock pin of accumulator bank 0
(``u_encode.u_accum.g_bank[0].u_sram.u_macro/clk``). In 1.4 that pin lies behind its
bank gate, so it can no longer be a reference. In the gmc3 run the views of ``gmc3``
counted from ``u_verify.u_dequant.valid1_q[0]$_SDFFE_PP0P_``, behind the verify clock
gate, and OpenSTA lost every ``pix_clk`` budget of the shift view there (see below).
In the release run of 153b712 the pin was picked in the flow's final timing without
extracted parasitics, and the budgets counted from the pin itself, not from the mean.

``make check-sdc`` reads each view back in OpenSTA, in a session of its own, with the
final netlist, the kit's slow libraries and the slow SPEF, and fails on any warning
while reading, such as a name that matches nothing. OpenSTA lists the three worst setup
and hold paths of every path group, and the router times each of them again under the
flow's own constraints. The lines of those paths that the constraints decide (clock
edges, ideal latency, port delays, exceptions and uncertainty, and the required time
less the clock tree, pessimism removal and library lines) must agree within 0.1 ps. The
router then times the final database under the view alone, and every endpoint's setup
and hold slack must equal the flow's within 0.1 ps. In the release run the run's own
``make check-sdc`` read both views of every build clean and passed them. We did not repeat
it by hand for these notes. The slack is that of the functional view at the slow corner:

.. list-table::
   :header-rows: 1

   * - Build
     - OpenSTA setup, hold (ps)
     - Flow setup, hold (ps)
     - Endpoints equal to the flow, func and shift
   * - ``gmc``
     - 16.33, 21.79
     - 16.24, 21.60
     - 17,114 and 17,116
   * - ``gmc_fast``
     - 15.40, 23.01
     - 15.41, 21.48
     - 17,100 and 17,102
   * - ``gmc3``
     - 28.81, 24.70
     - 28.76, 24.61
     - 20,622 and 20,624

The views of a grade carry its own period and setup uncertainty.

Reading the views in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views read clean in OpenSTA, but three differences from the router's timer remain,
and an integrator who times the block in OpenSTA should allow for them.

Clock gates in shift mode. The shift view holds ``scan_en`` and ``test_mode`` at 1, and
OpenSTA passes no rising edge through a clock gate whose test input is held at 1. The
registers and macros behind every clock gate therefore get no setup check in OpenSTA in
shift mode. In 1.4 that covers the lanes' logarithms and gain, the accumulator and all
five macros as well as the verify unit and the statistics, and the count on ``gmc`` is
given under Clock gates. On the layouts of release 1.2 only the verify and statistics
gates existed, and 8,224 of the 8,381 endpoints in the verify unit of ``gmc`` had no
setup check in the shift view (10,519 of 10,688 in ``gmc3``). The sign-off's timer and
the router time those paths in shift, and in the release run they pass there (see Setup
and hold). A missing check in OpenSTA must not be read as a met one. The port budgets
are not affected, because their reference pins lie outside the gates.

Output budgets. For the setup check of an output counted from a reference pin, OpenSTA
takes the pin's late clock arrival with no clock reconvergence pessimism removed, while
the router takes its early arrival and removes the clock path that the pin shares with
the launching register. For the hold check the two swap, OpenSTA taking the early
arrival and the router the late one less the shared path. Either way OpenSTA's required
time is the more lenient, so it reads both slacks of an output higher. We timed every
output of the functional views of the release run of 153b712 in both timers at the slow
corner (``report_checks`` to every output port, on the final netlist or database and the
slow SPEF). That comparison was not repeated on the views of 572fe6a, whose reference
pins differ, so its figures are those of the earlier layouts. The required times differ
by up to 34.1 ps for setup (``scan_out[5]``) and 33.9 ps for hold (``map_in_tready``) on
``gmc3``, by up to 31.3 and 31.2 ps on ``gmc`` and by up to 31.5 and 31.4 ps on
``gmc_fast``. On ``hdr_tready`` the setup gap is 6.5 ps
on ``gmc``, 15.5 ps on ``gmc_fast`` and 0.6 ps on ``gmc3``. On the layout of the gmc3 run
it was 36.5 ps there (run record "Hand-off SDC read-back, the two timers").
``make check-sdc`` does not judge this, because no port path is among the worst. The
port slack under Port budgets is OpenSTA's, so its output rows read higher than the
router's, by up to 34 ps on those layouts.

Data paths. The router times the inputs of a gate that are tied to one net as switching
together, and OpenSTA times every arc alone, and the two reduce some nets to slightly
different loads. OpenSTA's slack is therefore a little more optimistic. In the
read-back under SDC, OpenSTA reads the functional hold slack of ``gmc_fast`` 1.54 ps
higher than the flow (23.01 against 21.48 ps), and the tied inputs make 1.52 ps of that.
On ``gmc`` and ``gmc3`` the hold gaps are 0.19 and 0.08 ps, and the setup gaps are
0.09 ps or less on every build. The largest hold gap is in the shift view of ``gmc3``,
5.25 ps (20.52 against 15.27 ps), of which the tied inputs make 5.30 ps.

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
``pix_clk`` reaches its registers and the macros' clock pins after the insertion delay
in the table below (``make check-clock``, measured with the clock gates in place). In
every build of 1.4 the latest sink at the slow corner is a macro clock pin, behind its
ICGx5 gate. The parent's clock tree must allow for that insertion delay, which differs
by about 4 ps between the two grades (313.8 and 309.4 ps at the slow corner).

The tree of ``gmc3`` has a longer trunk and about a quarter more sinks, so its insertion
delay is about 20 ps longer at the slow corner, and a parent that places ``gmc3`` must
allow for its own figures. The table gives the latency as the checks of the final
layout measure it and as the Liberty views give it to the parent's timer. The views
carry it as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin, against the transition at the pin, and the table takes the rising edge at a 20 ps
transition. The ``make check-clock`` figures are those of the release run's own checks.
The mean arrivals are those of the sign-off's ``clocks``
check, the mean of the arrivals that its timer lists for every clock sink of the mode
(``timing/func/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - ``pix_clk`` insertion and skew, SS (``make check-clock``)
     - 313.8, 32.1
     - 309.4, 38.4
     - 333.5, 32.8
   * - ``pix_clk`` insertion and skew, FF (``make check-clock``)
     - 191.4, 26.3
     - 184.3, 18.7
     - 201.4, 19.7
   * - ``pix_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 272.3, 165.9
     - 269.7, 165.3
     - 293.4, 181.9
   * - ``reg_clk`` mean arrival at the registers, SS and FF (sign-off ``clocks``)
     - 287.6, 168.1
     - 266.3, 155.0
     - 304.9, 178.5
   * - ``pix_clk`` clock tree path, slow view, min to max
     - 248.8 to 292.9
     - 243.5 to 288.6
     - 267.1 to 311.5
   * - ``pix_clk`` clock tree path, fast view, min to max
     - 149.8 to 181.5
     - 151.9 to 174.7
     - 165.4 to 190.8
   * - ``reg_clk`` clock tree path, slow view, min to max
     - 281.2 to 297.4
     - 260.5 to 277.2
     - 300.0 to 313.6
   * - ``reg_clk`` clock tree path, fast view, min to max
     - 164.3 to 175.9
     - 151.6 to 165.0
     - 176.5 to 186.0

Since release 1.2 ``reg_clk`` arrives 130 to 150 ps later than in release 1.1 and the
gmc3 run (in 1.2, 258.4 ps against 111.5 ps at SS in ``gmc``, 254.5 ps against 126.0 ps
in ``gmc3``), because the clock tree delays its root with pad buffers until its mean
latency is within 50 ps of that of ``pix_clk`` at the slow corner, so that the paths
between the two sides, which the tester clocks in phase, need few hold buffers (see the
specification, section Clocks, resets and crossings). The port budgets count from the
reference pins given under SDC.

The block synchronizes each reset on its own clock at both edges, so the resets can be
driven from any source. Both clocks must run while a reset is low. The two resets can
be applied in any order, alone or together. The handshake outputs close on the second
clock edge after a reset pin falls, never between edges, so a neighbour that keeps
running through the block's reset sees only clean transfers. A beat that moves on the
first two edges is lost with the pass. In scan test (``test_mode`` high) each reset pin
drives its domain's reset directly, through one bypass cell a domain.

Clock gates
-----------

Release 1.4 adds clock gates inside the block, and none of them changes a pin, a port or
the constraints at the boundary. The parent has nothing to drive for them. Every gate is
an ICG cell on ``pix_clk`` behind ``gmc_clock_gate``, with its test pin on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Open
   * - bank
     - 2, new in 1.4
     - the clock pin of one accumulator bank
     - on the cycles in which the bank is read or written
   * - line buffer
     - 3, new in 1.4
     - the clock pin of one map line buffer
     - on the cycles in which the line buffer is read or written
   * - lane
     - one a lane, new in 1.4
     - the lane's two log2 pipelines and its gain
     - outside a verify pass, on every pass start, and in reset
   * - accumulator
     - 1, new in 1.4
     - the region accumulator, the bank gates included
     - outside a verify pass, on every pass start, and in reset
   * - verify
     - 1
     - the verify unit, the line-buffer gates included
     - in a verify pass and its start cycle, and in reset
   * - statistics
     - 1
     - the minimum and maximum of the measure pass
     - for an update, on a pass start, and in reset

In scan test ``scan_en`` opens every gate, the new ones included. In shift each macro is
therefore clocked on every cycle as before, and the scan procedure is the same as in
1.3 (see Scan).

The macro clock pins are now driven by their gates at leaf level. Each macro's gate is an
ICGx5 placed at the macro's clock pin, fed from the input net of the nearest leaf buffer
of its group, where release 1.3 had a copy of that leaf buffer. The macro pins are part
of the insertion and skew figures under Clocks and resets.

Outside scan a macro sees clock edges only for an access. An accumulator bank is
accessed about 1.5 times in 24 cycles of a measure or encode pass and never in a verify
pass, and a line buffer is accessed only in a verify pass, a few times in 16 cycles. The
block's average current is lower than in 1.3, but each access is now a step in the
current at its macro, where the 1.3 macros drew the same charge on every cycle. By the
macros' Liberty model a clocked cycle costs 2.69 pJ (1.345 pJ an edge), about 2.9 mW or
4 mA at 0.7 V for that one 943 ps cycle, and nothing on the cycles between. The lane and
accumulator gates change the block's current in one step where a verify pass starts and
again where it ends. The model is an abstract one, so these steps are estimates, and the
parent's grid and decoupling near the macros should be sized for the steps rather than
the average.

The workload power of ``gmc`` by kind, in release 1.2 (the recorded sign-off of 9fce4c9)
and in the release run of 572fe6a (see Power for how it was read):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.2 (mW)
     - 1.4 (mW)
   * - macros, fixed figure of the limits
     - 19.0
     - 19.00
   * - macros, Liberty model (clock edges and leakage)
     - 9.0
     - 1.00
   * - clock tree and gates
     - 2.8
     - 2.73
   * - other standard cells
     - 13.8
     - 12.34
   * - total
     - 44.6
     - 35.07

The fixed figure stands for the macros' real power, which the kit does not model, and the
power and IR checks count it as a constant load whatever the macros' clocks do. Their
figures therefore hold no step at an access.

OpenSTA's shift view gives no setup check to the registers and macros behind any clock
gate, because OpenSTA passes no rising edge through a gate whose test input is held at 1
(see Reading the views in OpenSTA). With the gates of 1.4 that covers more than half of
the block's endpoints. We counted the endpoints on the views of ``gmc`` from the release
run of 153b712 in OpenSTA, with the final netlist, the kit's slow libraries and the slow
SPEF, and grouped them by the nearest clock gate upstream of each register's or macro's
clock pin. The count was not repeated on the views of 572fe6a, so the table gives the
figures of the earlier layout:

.. list-table::
   :header-rows: 1

   * - Clocked through
     - Endpoints
     - Without a setup check, func view
     - Without a setup check, shift view
   * - verify gate
     - 8,166
     - 2,723
     - 8,009
   * - line-buffer gates (3)
     - 222
     - 0
     - 222
   * - lane gates (2)
     - 2,946
     - 982
     - 2,946
   * - accumulator gate
     - 2,107
     - 703
     - 2,080
   * - bank gates (2)
     - 292
     - 32
     - 292
   * - statistics gate
     - 120
     - 40
     - 80
   * - every gate
     - 13,853
     - 4,480
     - 13,629
   * - ``pix_clk`` outside the gates
     - 9,034
     - 3,013
     - 3,014
   * - ``reg_clk``
     - 2,050
     - 683
     - 683
   * - outputs and others
     - 111
     - 1
     - 6
   * - total
     - 25,048
     - 8,177
     - 17,332

Each scan flop has three endpoints (``D``, ``SI`` and ``SE``), and the functional view
holds ``scan_en`` at 0, so about a third of each group of registers has no setup check
in func. In shift almost every endpoint behind a gate loses its check, behind the gates
of 1.3 and the new ones alike, while the registers outside the gates keep theirs. We did
not count ``gmc_fast`` and ``gmc3``, whose gates are the same (one lane gate more in
``gmc3``).

Setup and hold
--------------

The sign-off command times every mode at SS, TT and FF with extracted parasitics and
5% OCV. Its worst slack in the release run of 572fe6a, as its ``slack`` check's path
reports give it (``timing/MODE/CORNER`` in the sign-off's output), is:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - functional setup, SS
     - 25.8
     - 18.6
     - 33.3
   * - functional hold, SS
     - 20.5
     - 22.4
     - 25.3
   * - functional hold, FF
     - 6.4
     - 3.9
     - 7.7
   * - shift setup, SS
     - 4,549.8
     - 4,557.7
     - 4,537.5
   * - shift hold, FF
     - 6.4
     - 3.9
     - 7.7

The ``slack`` check passed on every build. The worst functional setup path of ``gmc``
runs from the width register of the pass sequencer into the remaining-beats count of the
map-out FIFO, and that of ``gmc_fast`` and ``gmc3`` from ``map_out_tready`` into the
FIFO's room flag. The worst hold path at FF ends in the SDR input's skid buffer (from
``sdr_tuser``) in ``gmc``, on a write-data pin of accumulator bank 0 in ``gmc_fast`` (an
estimate, see Macros) and in the encode unit's enable leaves in ``gmc3``. The
sign-off command times with its own timer and settings, so its figures differ from the
flow's final timing given under SDC.

Port budgets
------------

The budgets are the external delay of each interface, in and out, against the clock
arrival at the reference pin of its clock, moved by that pin's offset from the mean
arrival at the block's registers (see SDC), so that each budget counts from the mean at
the slow corner. Each input is driven by a ``BUFx2`` and each output loaded with
4 fF in the constraints, and the clocks are driven by a ``BUFx8``. The slack is what the
block leaves inside those budgets, from ``final_port_slack.rpt`` of the release run of
572fe6a: setup at the slow corner, hold at the fast corner. The report is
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
     - 74.3
     - 8.1
     - 81.2
     - 13.7
     - 125.1
     - 10.4
   * - HDR and SDR ready outputs
     - west, M4
     - 380 ps
     - 173.7
     - 71.0
     - 203.3
     - 54.9
     - 189.0
     - 64.4
   * - ``map_out``, ``map_in`` inputs
     - east, M6
     - 470 ps
     - 25.8
     - 14.6
     - 15.4
     - 16.4
     - 32.4
     - 15.4
   * - ``map_out``, ``map_in`` outputs
     - east, M6
     - 470 ps
     - 77.2
     - 49.1
     - 129.6
     - 43.9
     - 149.8
     - 51.9
   * - register port inputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,288.3
     - 7.1
     - 1,383.1
     - 6.3
     - 1,428.6
     - 9.7
   * - register port outputs
     - north, M5
     - 1.7 ns of 3.759 ns
     - 1,539.6
     - 51.5
     - 1,670.5
     - 51.7
     - 1,649.5
     - 47.7
   * - ``scan_in``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,474.9
     - 30.1
     - 7,450.7
     - 22.8
     - 7,424.6
     - 33.4
   * - ``scan_out``
     - south, M5
     - 2.0 ns of 10 ns, shift mode
     - 7,449.6
     - 64.8
     - 7,481.6
     - 50.9
     - 7,437.0
     - 61.2

The stream and map budgets are absolute, so they take a larger share of the faster
period: 380 ps of 943 or 870 ps, and 470 ps of 943 or 870 ps.

Every budget counts from the mean arrival in the session that reads the constraints,
which in the flow and in the sign-off is at SS on the extracted wires, and the
sign-off's ``sdc`` check passed on every build. The
hand-off views carry the offset that the SDC writer measured on the flow's extraction of
the final layout, as a number in each port delay. In ``gmc_fast`` no register outside the
clock gates arrives near the mean at SS, so its views read ``-max 385.0349`` and
``-min 5.0349`` for the stream inputs, 380 and 0 ps moved by the 5.0349 ps that its
``pix_clk`` reference pin arrives before the mean. Read on the sign-off's extraction, the
constraints take another register outside the gates, 4.78 ps before the mean
(``u_input.u_hdr_skid.entry_q[170]``), and move the budgets by that.

At another corner the offset stays as written, while the reference register shifts
against the mean by its own amount. We measured the views' reference pins against the
mean arrival of the sign-off's ``clocks`` check, in one session a build and corner with
the final layout, the sign-off's libraries and parasitics and the constraints of the
functional mode. The offset is the mean less the pin's own arrival, midway between its
early and late one.

.. list-table::
   :header-rows: 1

   * - Build and clock
     - Offset in the views (ps)
     - Offset at SS, sign-off's parasitics (ps)
     - Offset at FF, sign-off's parasitics (ps)
   * - ``gmc``, ``pix_clk``
     - -0.0789
     - 1.157
     - -0.772
   * - ``gmc``, ``reg_clk``
     - -0.0015
     - 0.094
     - -0.667
   * - ``gmc_fast``, ``pix_clk``
     - 5.0349
     - 5.241
     - 0.650
   * - ``gmc_fast``, ``reg_clk``
     - 0.0009
     - 0.611
     - 1.207
   * - ``gmc3``, ``pix_clk``
     - 0.0442
     - 0.798
     - 0.493
   * - ``gmc3``, ``reg_clk``
     - 0.0002
     - -0.271
     - -0.740

Where the written offset exceeds the measured one, the views time every port of that
clock from a point that much later than the mean. At SS the views stand within 1.24 ps
of the mean on the sign-off's parasitics (``gmc``'s ``pix_clk``), because the flow's
extraction and the sign-off's place the reference pins slightly differently. At FF the
``pix_clk`` budgets of ``gmc_fast`` stand 4.38 ps late, so against the mean arrival of
165.3 ps there the stream inputs' window runs from 4.38 to 384.38 ps and the outputs'
from -4.38 to 375.62 ps. A parent that times ``gmc_fast`` at FF against the mean arrival
should therefore hold the ``pix_clk`` inputs 4.38 ps past the mean, and take the outputs
within 375.62 ps instead of 380 ps (465.62 ps instead of 470 ps for the map). Every other
difference at FF is 1.21 ps or less. The slack in the table above is counted from the
budgets as the views write them.

In the release run of 153b712 the budgets counted from the reference pin itself, and the
``sdc`` check of ``gmc_fast`` stood open on the input and output delays of both modes.
Its ``pix_clk`` reference register (``u_encode.u_enable.en_leaf_q[68]``), picked in the
flow's final timing without parasitics, arrived 4.75 ps before the mean on the extracted
wires, and the check read the stream inputs' window as -4.75 to 375.2 ps after the mean,
where the maximum must be at least 380 ps. Picking on the extracted wires alone would
not have closed it. Measured on that layout at SS with the sign-off's parasitics, the
mean arrival was 262.28 ps, and the register nearest it
(``u_verify.u_compare.stage1_q.q[38]``, 0.006 ps off) sits behind the verify clock gate.
No register outside the gates arrived within 4.75 ps of the mean (the nearest,
``u_input.u_hdr_skid.count_q[0]``, 4.754 ps early), while on ``gmc`` the nearest one was
0.002 ps off. The second open item of that run, the starting utilization of
``gmc_fast`` (54.21% against the band of 54.0 +- 0.2%), changed nothing at the boundary
and is closed by the area goal of its synthesis (54.16%).

Every stream output comes from flops, gated only by the reset synchronizer's port gate,
itself a flop, or by its own valid bit. The scan ports carry the stream ports' budget in
functional mode, where they are idle.

Stage slack
-----------

The log2 and exp2 pipelines are cut into stages of equal depth, and
``final_stage_slack.rpt`` gives the worst setup slack at each stage boundary at the slow
corner. In the release run of 572fe6a:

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
     - 54.5
     - 64.1
     - 225
     - 107.3
   * - exp2
     - 2
     - 98
     - 54.5
     - 53.2
     - 147
     - 84.0
   * - exp2
     - 3
     - 44
     - 57.2
     - 78.2
     - 66
     - 97.8
   * - exp2
     - 4
     - 134
     - 40.3
     - 91.9
     - 201
     - 119.3
   * - exp2
     - 5
     - 62
     - 56.0
     - 75.9
     - 93
     - 103.9
   * - log2
     - 3
     - 408
     - 50.3
     - 77.3
     - 612
     - 85.2
   * - log2
     - 4
     - 272
     - 53.7
     - 56.5
     - 408
     - 114.2
   * - log2
     - 5
     - 212
     - 20.7
     - 60.5
     - 318
     - 78.9

The spread is 36.5 ps in ``gmc``, 38.7 ps in ``gmc_fast`` and 40.4 ps in ``gmc3``. In the
release run of 153b712 ``gmc``'s exp2 stage 4 kept 101.2 ps, a spread of 60.3 ps, because
the balance step stopped that stage at the first batch of swaps that cut the block's worst
slack. The step now tries the next batch (7e0798e). ``gmc3`` has 1.5 times the endpoints
of ``gmc`` in every stage, because the front and the verify path are three lanes wide. Its
worst stage keeps 78.9 ps, more than the block's worst setup slack (28.8 ps in the flow's
final timing). The log2 units hold stages 3 to 5 of the front pipeline, so the report has
no log2 stage 1 or 2.

Scan
----

Eight chains of 1,016 or 1,017 flops run from ``scan_in[k]`` to ``scan_out[k]`` in shift
mode (``scan_en`` and ``test_mode`` high, both clocks from the tester in phase at up to
100 MHz). Every flop of the netlist is on a chain, 8,134 in ``gmc`` and 8,135 in
``gmc_fast``. One chain passes from ``reg_clk``'s flops to ``pix_clk``'s through a
lockup latch (chain 4 in both grades). The chains are stitched after
the clock tree, leaf by leaf, and the order is in ``build/GRADE/reports/scan_chains.txt``,
so the two grades' chains differ in order and, by that one flop, in length. Some chains
invert, so a tester pattern must come from the netlist. ``make check-scan`` flushes a
pattern through every chain of ``final.v``. Its script passed on both grades' netlists
of the release run in 1,145 cycles, in the run's own ``make check-scan``.

``gmc3`` has eight chains of 1,234 or 1,235 flops (9,876 in all), stitched the same way,
with one lockup latch where chain 4 passes from ``reg_clk`` to ``pix_clk``. The same
flush passed on its netlist in 1,363 cycles.

In shift ``scan_en`` holds every clock gate open, those of 1.4 included, so every chain
shifts on every cycle (see Clock gates).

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
views of the block, and the macros' power. The macros have no power model of their own.
Their Liberty view charges a fixed energy on each edge of the clock pin, which the clock
gates of 1.4 reduce, and the power and IR figures add the requirements' figures in the
table to that for every macro, whatever its clock does.

``gmc3`` holds the same five macros in the same four columns, placed in its wider core
as the document "gmc3 floorplan" gives them (section Macros). Its macro figures are
gmc's scaled by 3/2 to three lanes' access rate. That is an upper bound, because the
scale takes in leakage and clock too and the analysis loads all five macros at once.

Power
-----

The sign-off's power check runs the testbench's workload on the final netlist at TT, at
the grade's pixel clock period, and the workload of ``gmc3`` runs at three lanes. The
figures are the sign-off reports' of the release run of 572fe6a, with the workload's
energy.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
     - ``gmc3`` (943 ps)
   * - total
     - 35.07 mW
     - 38.02 mW
     - 49.57 mW
   * - target of 1.4 (1.3 figure less 10%)
     - at most 40.1 mW
     - at most 43.4 mW
     - at most 53.4 mW
   * - macros (estimates): fixed figure of the limits, Liberty model
     - 20.00 mW: 19.00, 1.00
     - 21.62 mW: 20.59, 1.03
     - 29.65 mW: 28.50, 1.15
   * - standard cells
     - 15.07 mW
     - 16.40 mW
     - 19.91 mW
   * - of which the clock tree and gates
     - 2.73 mW
     - 2.96 mW
     - 3.34 mW
   * - sequential and combinational cells
     - 8.22 and 4.12 mW
     - 8.98 and 4.47 mW
     - 10.33 and 6.24 mW
   * - leakage, the macros' Liberty model included
     - 0.71 mW
     - 0.73 mW
     - 0.74 mW
   * - energy of the workload run
     - 879 nJ over 25.1 us
     - 884 nJ over 23.3 us
     - 867 nJ over 17.5 us
   * - static IR drop, VDD / VSS
     - 0.98% / 0.55% (6.8 mV)
     - 0.77% / 0.98% (6.9 mV)
     - 0.56% / 0.54% (3.9 mV)
   * - left to the parent grid of the 2%
     - 1.02%
     - 1.02%
     - 1.44%

The drop is a share of 0.70 V, with the M9 straps as ideal sources, against a budget of
2% a rail. The macros' fixed figure is the specification's 5 and 3 mW at 1.06 GHz,
scaled by the clock for the faster grade (5.42 and 3.25 mW) and by 3/2 for ``gmc3`` (7.5
and 4.5 mW), and it is the same as in 1.3. Every change of 1.4 shows in the rest. In 1.3
the macros' Liberty model drew 9.0 mW in ``gmc``, because it charges every clock edge,
and with the macro gates it draws 1.00 mW, of which 0.64 mW is the five macros' leakage.
The faster grade does the same work for about the same energy (0.6% more) in 7.2% less
time, so its power is 8.4% higher. Every build is below its power target of 1.4.

The power by unit (``scripts/power_units.py`` on the sign-off's instance table, which we
ran on the sign-off output of the release run for these notes) puts the two accumulator
banks of ``gmc`` at 0.49 mW and the three line buffers at 0.51 mW, the
log2 pipelines of both lanes at 1.20 mW and the accumulator's own cells at 0.68 mW.

In release 1.2 the drop rose above that of release 1.1 (0.86% and 0.84% in ``gmc``,
0.68% and 0.98% in ``gmc_fast``) and of the gmc3 run (0.71% and 0.81%), because the
core's supply stacks became two cuts wide instead of four. The narrower stacks free M3
tracks under every strap for the router, and each one has about 46 ohm instead of 30
(see the specification, section Power grid). In 1.4 the drop is lower on every build, on
the same straps, because the block draws less power.

Inside, M8 straps and the M1 and M2 followpins carry the supply to the cells, and via
stacks carry it to the macros' M4 pins. Signals and clocks route on M2 to M7, so M8 and
M9 over the block carry only its grid. The parent grid should meet every M9 strap. The
block's own drop comes on top of the parent grid's drop to the straps, so the parent has
the share in the last row of the table left within the 2% budget. The grid is derived at
0.63 V with the workload power in the specification's power grid section, and that of
``gmc3``, which has the same straps and pitch, in the document "gmc3 floorplan" (section
Power grid).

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

Encode and verify passes open their ports 34 ``pix_clk`` cycles later than a measure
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
- After a reset of the register side alone, ``BUSY`` reads 1 until a pass that outlived
  the reset has ended, and every ``START`` until then is refused with ``CMD_ERR``. The
  first ``START`` after the reset can be refused even with no pass running. Clear
  ``CMD_ERR`` and write the ``START`` again once ``BUSY`` reads 0 (interface description,
  A pass that outlives a register-side reset).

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
width). The workload measured 2.9719 in the gmc3 run, in the recorded sign-off of
9fce4c9 and again in the release runs of 153b712 and 572fe6a, a little under its ideal
because the verify pass waits 9 cycles for its first map row, as at two lanes.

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
     - The 12 runs of the bench at three lanes passed in the gmc3 run (and the sign-off's
       ``bench`` check of ``gmc3`` passed again in the release runs of 153b712 and
       572fe6a), on widths whose last beat holds one pixel (4, 64, 256, 4,000), two (8,
       32, 68, 128, 8,192) or three (12, 24, 36, 48). The case files put zeros in the unused lanes. In a copy of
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
