gmc3 closure read beside gmc
============================

We read the signed-off layouts of gmc3 and gmc from the clean-checkout build of commit
25d8ce7 (run record "Three builds from one clean checkout") as we read gmc at its frozen
outline, and changed nothing in the flow. Every timing figure below comes from OpenROAD
on the final DEF with the flow's extracted SPEF and the hand-off SDC, and the power
figures from the sign-off's power check. gmc3's layout is still to change, so each
measurement is one command, to be run again on the final layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Command
   * - hold buffers by class and by path
     - ``scripts/hold_paths.sh build/gmc3`` (and ``build/gmc``)
   * - hold buffers by stage
     - ``DEF=build/gmc3/cts.def NAMES_OUT=cts.txt openroad -exit -no_splash scripts/hold_buffers.tcl``,
       then ``route.def`` with ``EARLIER=cts.txt`` and ``final.def`` with ``EARLIER`` on
       the route names
   * - power by kind
     - ``python3 scripts/power_split.py build/signoff/gmc3 signoff/gmc3.limits.toml``
   * - worst paths
     - ``DEF=build/gmc3/final.def SPEF=build/gmc3/final_slow.spef SDC=build/gmc3/final_func.sdc CHECK=setup openroad -exit -no_splash -threads 4 scripts/worst_paths.tcl``,
       then ``CHECK=hold`` with ``final_fast.spef``, in func and with ``final_shift.sdc``
   * - stage spread
     - ``make GRADE=gmc3 check-stages``
   * - clock tree levels
     - ``DEF=build/gmc3/final.def SPEF=build/gmc3/final_slow.spef openroad -exit -no_splash -threads 4 scripts/clock_levels.tcl``
   * - reciprocal loads and span
     - ``DEF=build/gmc3/final.def SPEF=build/gmc3/final_slow.spef SDC=build/gmc3/final_func.sdc DETAIL='recip_q\[[01]\]' openroad -exit -no_splash -threads 4 scripts/constant_loads.tcl``

Hold buffers
------------

gmc3 holds 333 hold buffers more than gmc. ``hold_buffers.tcl`` on the final DEF and on
the DEF of each stage gives the classes and where they came in:

.. list-table::
   :header-rows: 1

   * - 
     - gmc
     - gmc3
   * - scan / functional / port / mixed
     - 494 / 1,628 / 541 / 0
     - 493 / 1,778 / 722 / 3
   * - total
     - 2,663
     - 2,996
   * - added at the tree stage / global route / ECO
     - 2,158 / 451 / 54
     - 2,254 / 671 / 71
   * - worst hold at the tree stage, before its repair
     - -199.1 ps
     - -183.8 ps

``hold_paths.sh`` then gives each buffer to the first timing at the fast corner in which
an endpoint's worst hold path needs it: func mode within the tree stage's 15 ps margin,
then shift mode, then func mode with any slack. "Needs" means that the path, with all
its hold buffers taken out, would come within the margin.

.. list-table::
   :header-rows: 1

   * - Class (gmc, gmc3)
     - func, within 15 ps
     - shift, within 15 ps
     - func, above 15 ps
     - on no worst path
   * - scan
     - 402, 418
     - 0, 1
     - 92, 74
     - 0, 0
   * - functional
     - 770, 703
     - 512, 595
     - 235, 414
     - 111, 66
   * - port
     - 532, 714
     - 0, 0
     - 9, 5
     - 0, 3

With a margin of 0 instead of 15 ps (``MARGIN=0``) the func and shift runs find 1,692 of
gmc's buffers and 1,913 of gmc3's on paths that would miss hold without them. A path
keeps all its buffers in that count, even where one of them would do.

Functional, the largest class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three groups hold 1,285 of the 1,778:

.. code-block:: text

   hold_paths: functional: 1075 buffers, 595 on an endpoint's worst hold path that needs them in this mode
     by start and end group                       ends  bufs   slack   added  before    skew dist_um   x_um   y_um
     u_cmd_cross -> u_pass_ctrl                     65   577    53.3   124.3   -69.6   107.7     6.9  146.9   62.7

.. list-table::
   :header-rows: 1

   * - Paths (start -> end)
     - Mode
     - gmc: ends, buffers
     - gmc3: ends, buffers
     - gmc3 medians: skew, slack without the buffers
   * - ``u_cmd_cross`` (``reg_clk``) -> ``u_pass_ctrl`` (``pix_clk``)
     - shift
     - 59, 493
     - 65, 577
     - 107.7 ps, -69.6 ps
   * - ``u_verify.u_compare`` -> ``u_status_cross``
     - func, above the margin
     - 103, 103
     - 298, 298
     - 16.6 ps, +28.2 ps
   * - ``map_in_tdata`` -> ``u_verify.u_map_in``, and ``u_map_in`` -> the line buffers
     - func
     - 58 and 149 ends, 565
     - 52 and 124 ends, 410
     - 6 to 29 ps, -7 to -20 ps

The command word crossing is the largest single group. Shift mode clocks ``reg_clk`` and
``pix_clk`` from one 10 ns source in phase, and ``pix_clk``'s tree arrives about 95 ps
later (mean arrival 168.0 ps against 73.9 ps at FF), so each of the 65 command word
flops of the pass sequencer takes about nine buffers on its path from the register side.
The data input of those flops is not selected while ``scan_en`` is high, so these
buffers serve only a capture cycle that pulses both clocks on one edge. gmc3 has six
endpoints more than gmc, and its crossing wires are shorter (6.9 against 20.8 um).

The compare statistics feed the results crossing's hold registers, the compare side on
the verify gate's tree and the crossing on the ungated tree, whose only common cell is
the first trunk buffer. 289 of the 298 buffers came in at the global-route repair, and
on the final extraction every one of those paths would still meet hold by 19.7 ps or
more without its buffer (median 28.2 ps). In gmc 103 of the 456 such paths got one. The
estimate that the global-route repair saw is not saved, so we did not find why it timed
these paths under its 10 ps margin.

The map-in paths on the east edge fell from 565 buffers to 410. A few groups grew a
little (accumulator stage 16 to the statistics, 39 against 3), and none else changed by
more than 60.

Fixes, none tried. Delaying ``reg_clk``'s root by about 95 ps would remove the shift
skew of the crossing, and about 600 buffers with it. The register port's budgets count
from that clock's mean arrival and would move with it. If the test program never
captures both clocks on one edge, a written exception can drop hold between them in
shift instead, but the specification does not say so yet. The buffers that the
extraction shows unneeded could be taken out in the ECO, on extracted wires, where a
path keeps its margin without them.

Port, the largest increase
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port class grew by 181, of which 167 came at the tree stage. The paths are the
stream data inputs of the skid buffers on the west edge:

.. code-block:: text

   hold_paths: port: 722 buffers, 714 on an endpoint's worst hold path that needs them in this mode
     hdr_tdata -> u_input.u_hdr_skid                143   454    31.6    37.4    -8.9    20.8     5.5    3.1   53.3
     sdr_tdata -> u_input.u_sdr_skid                108   351    30.7    37.3    -8.3    20.1     5.6    3.1   79.9

.. list-table::
   :header-rows: 1

   * - ``hdr_tdata`` and ``sdr_tdata`` into the skid buffers
     - gmc
     - gmc3
   * - endpoints (one for each data bit)
     - 96 + 72
     - 143 + 108
   * - buffers on those paths
     - 300 + 222
     - 454 + 351
   * - buffers a bit
     - 3.1
     - 3.2
   * - skew, capture flop against the input delay's reference (median)
     - 23.8 ps
     - 20.5 ps
   * - slack without the buffers (median)
     - -13.9 ps
     - -8.6 ps

The minimum input delay is 0 ps from the register clock pin nearest the tree's mean
arrival, and the skid flops against the west edge clock about 20 ps after it, so each
bit takes about three ``BUFx4`` or ``BUFx2`` (37 ps) to meet hold with the 15 ps margin.
The need a bit is a little smaller in gmc3, and three lanes bring half as many bits
again. Setup at these ports has 112.8 ps to spare at SS. A minimum input delay from the
tone-mapping stage, clocking the skid entries from a leaf about 20 ps earlier, or a
delay cell for hold repair would each cut the count. None was tried.

Power
-----

The figures are the sign-off's own (TT, the three-lane workload, func mode), split by
``power_split.py`` from its report and its instance table. Energy per cycle is the power
times 943 ps, and energy per pixel is that over the workload's pixels a cycle (1.9978
and 2.9719).

.. list-table::
   :header-rows: 1

   * - Kind
     - gmc mW
     - gmc3 mW
     - gmc pJ/pixel
     - gmc3 pJ/pixel
   * - combinational cells
     - 4.67
     - 7.04
     - 2.21
     - 2.23
   * - sequential cells
     - 9.11
     - 11.45
     - 4.30
     - 3.63
   * - clock tree and gates
     - 2.81
     - 3.57
     - 1.33
     - 1.13
   * - macros, their Liberty model
     - 9.02
     - 8.94
     - 4.26
     - 2.84
   * - macros, the limits' figure
     - 19.00
     - 28.50
     - 8.97
     - 9.04
   * - total
     - 44.61
     - 59.49
     - 21.06
     - 18.88
   * - leakage in the total, macros and cells
     - 0.64 and 0.07
     - 0.64 and 0.09
     - 
     - 

Per cycle the totals are 42.07 and 56.10 pJ. Over the whole workload, whose 49,152 pixel
passes (three passes of 16,384 pixels) also take the divider and the register traffic,
the energy is 22.76 pJ (gmc) and 21.16 pJ (gmc3) a pixel and pass.

The power check adds the limits' figure to each macro instance on top of the kit's
Liberty model, so the macros are counted twice. The model gives each 256x128 bank 1.345
pJ per clock edge whatever the access, 5.97 mW for the two. Of gmc3's 14.88 mW over gmc,
9.50 mW is the limits' figure scaled by 3/2 (design review, row D5), and the cells
account for 5.46 mW (combinational 2.37, sequential 2.34, clock 0.75). So the difference
lies between 5.4 mW, if the macros drew no more at three lanes, and the 14.9 mW
measured. Per pixel the cells get cheaper (7.84 to 6.99 pJ), because the third lane
shares the accumulator, verify path, control and clock tree.

Timing after routing
--------------------

Setup, func mode at SS, in OpenROAD on the flow's SPEF. The first three paths lie within
0.4 ps of each other. The flow's own final timing gives 27.6 ps on the same files, and
the sign-off 36.1 ps on its own extraction, both with the quantizer path worst.

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Slack (ps)
     - Cause
   * - ``u_verify.u_compare.tally_count_q[22]`` -> ``hist_q[322]``
     - +29.0
     - compare stage 14: a histogram bin plus the beat's tally, 22 gates, 17 of them
       ``OR2`` and ``OR3`` in a ripple after one full adder, on the verify gate's tree
   * - ``u_encode.u_quant.u_stage20.q[41]`` -> ``u_stage21.q[8]``
     - +29.3
     - quantizer stage 21, the correction compare after ``D*(q0 + 1)``: 25 gates with a
       chain of 10 ``OA332`` and 4 ``AO32``, as at the first pass
   * - ``u_verify.u_compare.tally_count_q[14]`` -> ``hist_q[214]``
     - +29.4
     - as the first
   * - ``u_verify.u_upsample.stage3_q.q[66]`` -> ``stage4_q.q[41]``
     - +31.1
     - upsampler stage 4, the vertical blend's add, 14 full adders in a ripple
   * - ``map_in_tvalid`` -> ``u_verify.u_map_in.ready_q``
     - +32.1
     - the 470 ps input delay, 14 cells of write control, and two port hold buffers
       (43.7 ps) on the same path

Hold, at FF. Func and shift give the same five paths, every one a scan link from ``QN``
to ``SI`` between sibling leaves, with no hold buffer:

.. list-table::
   :header-rows: 1

   * - Start -> end (leaves)
     - Slack (ps)
     - Skew after pessimism removal (ps)
   * - ``g_lane[1].u_log2_sdr.stage3_q[61]`` -> ``[60]`` (leaf 37 -> 38)
     - +13.2
     - 7.9
   * - ``u_accum.u_current.q[58]`` -> ``q[98]`` (79 -> 74)
     - +13.4
     - 8.6
   * - ``u_pack.u_stage22.q[17]`` -> ``u_fifo.ring_q[1][18]`` (117 -> 121)
     - +13.4
     - 4.4
   * - ``u_encode.u_enable.en_leaf_q[22]`` -> ``u_current.q[20]`` (86 -> 87)
     - +13.5
     - 5.2
   * - ``u_regfile.hist_q[14][17]`` -> ``hist_q[13][20]`` (``reg_clk`` 20 -> 18)
     - +13.5
     - 4.4

The data path is the flop's own clock to output (about 35 ps), and each link meets the
margins of the later repairs (10 ps at global route, 5 ps in the ECO). The sign-off
gives +12.6 ps on its own extraction.

Stage spread
~~~~~~~~~~~~

From the hand-off per-stage slack reports (worst setup slack at SS, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - gmc
     - gmc3
   * - log2 3 / 4 / 5
     - 44.6 / 67.2 / 27.4
     - 104.2 / 91.3 / 83.1
   * - exp2 1 / 2 / 3 / 4 / 5
     - 37.7 / 51.8 / 47.7 / 39.7 / 33.1
     - 96.8 / 108.4 / 80.2 / 112.6 / 84.0
   * - spread
     - 39.7
     - 32.4

In gmc3 no log2 or exp2 stage is within 50 ps of the block's worst path.

Clock insertion
~~~~~~~~~~~~~~~

``clock_levels.tcl`` at SS, for the ungated tree:

.. list-table::
   :header-rows: 1

   * - Level
     - gmc
     - gmc3
   * - port net to the first trunk buffer
     - 74.1 um
     - 81.2 um
   * - trunk buffer 1, its net to buffer 2, the clock gates and the statistics pads
     - BUFx12 at (14.2, 63.0), 159.4 um, out at 44.4 ps
     - BUFx12 at (16.0, 68.4), 158.7 um, out at 44.5 ps
   * - trunk buffer 2, tap net to the root
     - out at 105.1 ps, 36.1 um
     - out at 104.8 ps, 4.6 um
   * - tap root
     - out at 147.7 ps
     - out at 137.6 ps
   * - buffer levels below the root
     - 2 (7 cells, then 115 leaves)
     - 3 (3, 10, then 125 leaves)
   * - leaves (sinks, mean net, latest output)
     - about 41, 47.6 um, 273.0 ps
     - about 45, 53.9 um, 284.8 ps

The latest sink of both builds sits behind the statistics gate (``u_encode.u_minmax``,
40 flops). Its gate hangs on the first trunk buffer's net like the verify gate and is
padded with ``BUFx4`` until its mean latency comes within 20 ps of the ungated tree's.
gmc3's ungated tree has one more level and arrives about 12 ps later at its leaves, so
the statistics gate got a sixth pad (25.7 ps at SS) where gmc has five:

.. code-block:: text

   clock_levels: latest sink u_encode.u_minmax.maximum_q[0]$_SDFFE_PP0P_/CLK at 311.5 ps, (140.4, 66.8) um
     pix_clk_trunk_1_buf                      BUFx12             11.4     33.1     44.5    158.7    16.0    68.4
     u_encode.u_minmax.u_gate.u_icg_pad_1_buf2764 BUFx4              25.2     43.1    112.7      0.1   137.5    60.3
     ...
     u_encode.u_minmax.u_gate.u_icg_pad_6_buf2769 BUFx4               0.1     28.3    245.1      0.3   137.3    60.1
     u_encode.u_minmax.u_gate.u_icg           ICGx1               0.1     22.8    268.0      3.9   138.0    60.1
     clkbuf_0__010321_                        BUFx12              0.3     40.9    309.2     51.0   136.6    61.7

The 20 ps is that sixth pad less a few picoseconds in the gate and its one buffer. The
trunk is not the cause. It takes the same 105 ps to its second buffer in both builds,
and gmc3's root is 10 ps earlier. A shorter trunk would put the tap west of the sinks'
centroid at (95.2, 68.2) and lengthen the branches to the east, where most flops are. A
micron of tree costs more than a micron of trunk (147 ps from the root to the latest
leaf, whose sinks lie up to 155 um from the centroid, against 105 ps for the trunk's 158
um), so it would not lower the insertion. A pad step that stops at the ungated mean, or
the statistics gate hung from a leaf-level net near its flops, would bring its group
level with the ungated leaves, and the insertion would then be set by the verify tree
(about 304 ps).

Reciprocal fanout
-----------------

The specification now says how the fanout limit counts a register's loads (section Stall
and enable tree): an enable copy by the flops that it reaches through any logic, a
per-image constant by the input pins on its own net. That is what ``scripts/fanout.tcl``
measures. It counts every input pin on the net, the inverter that the copy step adds and
the next flop's scan input included, and nothing behind a buffer or inverter. A constant
behind a buffer tree would therefore pass it.

The loads of ``u_encode.recip_q[0]`` and ``[1]`` are the gates of the two lowest rows of
``a*R`` in the quantizer's stage 18, as synthesis folded them into its first adder
level. In gmc3 each bit drives 27 such gates over the register and its copy: ``OR2x2``
(9 for bit 0 and 8 for bit 1, partial products in negative logic, since the register
gives ``QN``), ``OA33x2`` and ``AO33x2`` (sum terms of two partial products, which take
both reciprocal bits), ``OR4``, ``AND2`` to ``AND4`` and ``AO32``, one ``AO32`` being
the register's own hold multiplexer. The other inputs of each gate are a bit of the
clamped offset ``a`` from ``u_stage17`` (through an inverter or a repair buffer) or a
term of the same column. So a gate computes a function of the reciprocal and of the
pixel's offset and is not a copy of the constant, and copying it would not divide what
lies behind it. Most gates reach the stage-18 flops of 4 to 7 neighbouring columns in
both words of the carry-save pair (``q[39]`` to ``q[55]`` and ``q[64]`` to ``q[87]``), 8
to 14 flops, and neighbouring gates reach nearly the same ones. The copy step splits the
gates by place and bounds the pins on the net, as the rule for constants asks. It leaves
28 to 34 flops behind each driver. Copies that took the gates column by column could
bring that under 24, since no gate alone reaches more than 14. All the gates of both
bits lie within 7 um of each other, around (140, 29) um in gmc3.

.. list-table::
   :header-rows: 1

   * - Driver
     - Pins on its net
     - Gates, flops behind
     - HPWL, farthest gate (um)
     - Routed (um)
     - Worst setup slack at SS (ps)
   * - gmc3 ``recip_q[0]``, copy
     - 12, 8
     - 13 and 28, 14 and 31
     - 6.3 and 3.2, 7.6 and 3.4
     - 10.8, 13.6
     - +139.5, +168.9
   * - gmc3 ``recip_q[1]``, copy
     - 11, 11
     - 13 and 30, 14 and 34
     - 7.5 and 3.6, 11.3 and 6.2
     - 15.7, 17.7
     - +211.1, +136.7
   * - gmc ``recip_q[0]`` (no copy)
     - 18
     - 24 and 40
     - 17.2 and 14.0
     - 40.9
     - +168.6
   * - gmc ``recip_q[1]``, copy
     - 9, 12
     - 12 and 30, 13 and 32
     - 12.3 and 6.9, 12.0 and 5.3
     - 26.3, 23.6
     - +173.2, +142.5

No path through the reciprocal comes near the worst slack: the lowest of all 32 bits and
copies is +102.5 ps in gmc3 (``recip_q[4]``) and +75.3 ps in gmc (``recip_q[7]``).

Not checked
-----------

No flow stage was run, and gmc_fast was not read. The slack without hold buffers takes
each run of buffers out of the timing with its wires as extracted, and is an estimate.
The global-route estimate behind the compare buffers could not be timed again, because
the flow keeps no database from before that repair. The leftover buffers were timed at
SS in func mode as well (``hold_paths.tcl`` with ``CORNER=slow``), and none of them is
needed there. The capture protocol, on which the 577 crossing buffers depend, is not
stated. The power rests on the sign-off's glitch-free activity and on the macros'
estimates, so its macro part is an estimate and the limits' part an upper bound. The
worst paths come from the flow's SPEF, not the sign-off's extraction.

What followed
-------------

Four changes came out of this read. Each applies to all three builds, so the layouts of
gmc and gmc_fast change with them; their figures are in the release record of 1.2.

Register clock root. The capture protocol is the one that the shift constraints state:
the tester drives both clocks in phase. The 577 crossing buffers are therefore needed,
and their cause is the 185 ps (SS) by which reg_clk's small tree runs ahead of
pix_clk's. The clock tree stage now delays reg_clk's root with BUFx4 pad buffers, one
a round. Level trees are not the best point, because the paths from the statistics into
the register file go the other way and are far more numerous. Trials on gmc3 (the flow
of b2d8403 with the root padded, each from the placement):

.. list-table::
   :header-rows: 1

   * - Pad buffers
     - reg_clk mean at SS (ps)
     - pix_clk mean at SS (ps)
     - Hold buffers
     - Hold chains into ``u_regfile``
   * - 0
     - 145.9
     - 331.7
     - 3,012
     - 14
   * - 2
     - 206.5
     - 331.7
     - 2,825
     - 
   * - 3
     - 232.0
     - 331.7
     - 2,796
     - 
   * - 5
     - 283.0
     - 331.7
     - 2,661
     - 66
   * - 6
     - 308.6
     - 331.7
     - 3,224
     - 525
   * - 7
     - 334.1
     - 331.7
     - 4,158
     - 541

The stage pads until the gap is under 50 ps (five buffers on gmc3, six on gmc and
gmc_fast). Final setup and hold at the flow's end did not move
in any trial.

Reference pins. The register nearest the mean pix_clk arrival in gmc3 sits behind the
verify clock gate, and OpenSTA passes no rising edge through a gate whose test input is
held at 1, so the hand-off shift SDC lost every pix_clk budget there (run record
"Hand-off SDC read-back, the two timers"). The constraints now take the register
outside the gates whose early and late arrivals are nearest, and the SDC writer stops
if a reference pin is behind a gate.

Fanout rule. The check now counts a constant's loads through the buffers and inverters
on its net, as the copy step does, and the specification says so (section Stall and
enable tree). A planted netlist with 30 gates behind a buffer on ``recip_q[0]`` passed
the old count and fails the new one.

Global route. The overflow of the routing stage's first pass had its own read and fix
(run record "gmc3 global route at its frozen outline").

Left as they are: the compare buffers that the global-route repair added and that the
extracted timing no longer needs (taking them out means an ECO of the routed layout for
about 290 cells that cost no timing), the port buffers on the stream inputs (a 0 ps
minimum input delay for lack of a figure from integration, so each of the 1.5 times as
many bits takes the same buffers), and the statistics gate's sixth pad, which sets the
insertion delay (within the limit by about 38 ps).

On the layouts of 1.2
---------------------

We ran every command of the table at the top again on the layouts of the recorded
sign-off of commit 9fce4c9 (release 1.2) for gmc3 and gmc, with four threads, and
changed nothing in the flow. The columns headed 25d8ce7 repeat the figures above. Those
headed 9fce4c9 come from these runs, except where a row names its source: the tree
stage's worst hold and reg_clk latencies are from the clock tree stage's log of that
build, the stage spread is from its per-stage slack report, and the sign-off figures are
from the recorded sign-off itself.

Hold buffers
~~~~~~~~~~~~

``hold_buffers.tcl`` on the final DEF and on the DEF of each stage:

.. list-table::
   :header-rows: 1

   * - 
     - gmc, 25d8ce7
     - gmc, 9fce4c9
     - gmc3, 25d8ce7
     - gmc3, 9fce4c9
   * - scan / functional / port / mixed
     - 494 / 1,628 / 541 / 0
     - 461 / 1,698 / 546 / 0
     - 493 / 1,778 / 722 / 3
     - 447 / 1,374 / 690 / 5
   * - total
     - 2,663
     - 2,705
     - 2,996
     - 2,516
   * - added at the tree stage / global route / ECO
     - 2,158 / 451 / 54
     - 1,691 / 904 / 110
     - 2,254 / 671 / 71
     - 1,860 / 615 / 41
   * - worst hold at the tree stage, before its repair (the stage's log)
     - -199.1 ps
     - -59.1 ps
     - -183.8 ps
     - -61.1 ps

``hold_paths.sh``, each buffer given to the first run that needs it as in the table of
section Hold buffers (each cell gives 25d8ce7, then 9fce4c9):

.. list-table::
   :header-rows: 1

   * - Class
     - Build
     - func, within 15 ps
     - shift, within 15 ps
     - func, above 15 ps
     - on no worst path
   * - scan
     - gmc
     - 402, 371
     - 0, 0
     - 92, 89
     - 0, 1
   * - scan
     - gmc3
     - 418, 388
     - 1, 2
     - 74, 57
     - 0, 0
   * - functional
     - gmc
     - 770, 778
     - 512, 41
     - 235, 852
     - 111, 27
   * - functional
     - gmc3
     - 703, 590
     - 595, 281
     - 414, 470
     - 66, 33
   * - port
     - gmc
     - 532, 546
     - 0, 0
     - 9, 0
     - 0, 0
   * - port
     - gmc3
     - 714, 684
     - 0, 0
     - 5, 6
     - 3, 0

gmc3's five mixed buffers all sit on func paths within the margin, from accumulator
stage 16 to the statistics. With a margin of 0 (``hold_paths.tcl`` with ``MARGIN=0``, func
and then shift) the runs find 1,145 of gmc's buffers and 1,344 of gmc3's on paths that
would miss hold without them, against 1,692 and 1,913 at 25d8ce7. Of these, shift mode
takes none in gmc and 187 in gmc3.

The largest groups (ends, then buffers):

.. list-table::
   :header-rows: 1

   * - Paths (start -> end), run
     - gmc, 25d8ce7
     - gmc, 9fce4c9
     - gmc3, 25d8ce7
     - gmc3, 9fce4c9
   * - ``u_cmd_cross`` -> ``u_pass_ctrl``, shift
     - 59, 493
     - 13, 35
     - 65, 577
     - 69, 272
   * - ``u_verify.u_compare`` -> ``u_status_cross``, func above the margin
     - 103, 103
     - 44, 44
     - 298, 298
     - 291, 291
   * - ``u_regfile.hist_q`` -> ``u_regfile.hist_q``, func above the margin
     - not listed
     - 481, 602
     - not listed
     - 47, 47
   * - ``map_in_tdata`` -> ``u_map_in``, and ``u_map_in`` -> the line buffers, func
     - 58 and 149, 565
     - 60 and 160, 557
     - 52 and 124, 410
     - 55 and 132, 472
   * - ``hdr_tdata`` and ``sdr_tdata`` -> the skid buffers, func
     - 96 + 72, 300 + 222
     - 96 + 72, 319 + 221
     - 143 + 108, 454 + 351
     - 144 + 108, 366 + 276

.. code-block:: text

   hold_paths: functional: 784 buffers, 281 on an endpoint's worst hold path that needs them in this mode
     by start and end group                                ends  bufs   slack   added  before    skew dist_um   x_um   y_um
     u_cmd_cross -> u_pass_ctrl                              69   272    42.1    42.9    -1.1    38.7     6.9  145.4   61.8

The command word crossing lost most of its buffers, as intended. The clock tree stage
now pads reg_clk's root with five ``BUFx4`` on gmc3 and six on gmc (tree stage log,
reg_clk's mean at SS from 145.9 to 283.0 ps against pix_clk's 331.7 on gmc3, from 125.4
to 282.0 against 317.1 on gmc). The median shift skew of gmc3's crossing fell from 107.7
to 38.7 ps, and its slack without the buffers from -69.6 to -1.1 ps, so each flop takes
about four buffers where it took nine. On gmc only 13 crossing ends still need any. The
whole tree stage repair starts from a worst hold of about -60 ps in both builds instead
of -184 and -199 ps.

gmc3 holds 480 buffers fewer in all. gmc holds 42 more, although its crossing lost 458,
because its global-route repair added 904 buffers where it added 451. 602 of them sit
between neighbouring ``hist_q`` registers of the register file on one leaf (median skew
0.6 ps), and on the final extraction each such path would still meet hold by 39.5 ps
(median) without its buffer. The compare buffers of gmc3 are the same story as before
(287 of the 291 came at global route, median 28.8 ps without them). As the global-route
estimate is not saved, we still do not know why that repair sees these paths under its
10 ps margin.

The stream inputs of gmc3 need as much as before (slack without the buffers -8.0 ps,
median skew 20.2 ps, against -8.9 and 20.5), but the repair reached the margin with 28.4
ps a path instead of 37.4, so each bit takes 2.5 buffers instead of 3.2. We did not look
into why.

The buffers on no worst path (33 in gmc3, 28 in gmc) were timed at SS in func mode as
well (``hold_paths.tcl`` with ``CORNER=slow``), and none of them is needed there.

Power
~~~~~

The sign-off's power check (TT, the three-lane workload, func mode), split by
``power_split.py``:

.. list-table::
   :header-rows: 1

   * - Kind
     - gmc mW, 25d8ce7 and 9fce4c9
     - gmc3 mW, 25d8ce7 and 9fce4c9
     - gmc pJ/pixel, 25d8ce7 and 9fce4c9
     - gmc3 pJ/pixel, 25d8ce7 and 9fce4c9
   * - combinational cells
     - 4.67, 4.67
     - 7.04, 6.96
     - 2.21, 2.21
     - 2.23, 2.21
   * - sequential cells
     - 9.11, 9.11
     - 11.45, 11.41
     - 4.30, 4.30
     - 3.63, 3.62
   * - clock tree and gates
     - 2.81, 2.81
     - 3.57, 3.56
     - 1.33, 1.33
     - 1.13, 1.13
   * - macros, their Liberty model
     - 9.02, 9.02
     - 8.94, 8.94
     - 4.26, 4.26
     - 2.84, 2.84
   * - macros, the limits' figure
     - 19.00, 19.00
     - 28.50, 28.50
     - 8.97, 8.97
     - 9.04, 9.04
   * - total
     - 44.61, 44.61
     - 59.49, 59.37
     - 21.06, 21.05
     - 18.88, 18.84

Over the whole workload the energy is 22.76 pJ a pixel and pass for gmc at both commits,
and 21.16 then 21.12 pJ for gmc3. No kind moved by more than 0.08 mW. gmc3's total fell
by 0.12 mW, most of it in combinational cells, which fits its 480 fewer hold buffers. The
reg_clk pad buffers cost too little to show in the clock figure.

Timing after routing
~~~~~~~~~~~~~~~~~~~~

Setup, func mode at SS, in OpenROAD on the flow's SPEF (``worst_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - gmc3 start -> end
     - 25d8ce7 (ps)
     - 9fce4c9 (ps)
     - Cause
   * - ``map_in_tvalid`` -> ``u_verify.u_map_in.ready_q``
     - +32.1
     - +56.7
     - as before, the 470 ps input delay and 14 cells, now with one hold buffer (31.6 ps)
   * - ``u_input.stage0_q[236]`` -> ``g_lane[2].u_lane.u_luma_sdr.stage1_q[12]``
     - 
     - +57.0
     - luma stage 1, 10 cells, launched 37 ps after the capture flop's clock
   * - ``u_verify.u_upsample.stage3_q.q[66]`` -> ``stage4_q.q[27]``
     - +31.1 (to ``q[41]``)
     - +57.4
     - as before, the vertical blend's add
   * - ``map_in_tvalid`` -> ``u_verify.u_map_in.write_data_q[25]``
     - 
     - +57.8
     - 13 cells and five hold buffers (142.9 ps), see below
   * - ``u_input.stage0_q[221]`` -> ``g_lane[2].u_lane.u_luma_sdr.stage1_q[15]``
     - 
     - +58.3
     - as the second, 16 cells
   * - worst path to ``u_verify.u_compare.hist_q[322]``
     - +29.0
     - +70.9
     - no longer among the five
   * - worst path to ``u_encode.u_quant.u_stage21.q[8]``
     - +29.3
     - +96.1
     - no longer among the five

The last two rows are from ``report_checks -to`` those endpoints on the same files,
because ``worst_paths.tcl`` with ``COUNT=400`` crashed in OpenROAD (signal 11 in
``sta::Path::pin``) on both builds. The sign-off gives +58.8 ps on its own extraction
(+36.1 at 25d8ce7). The five paths now lie within 1.6 ps of each other, and none of them
is the compare or quantizer logic that led at 25d8ce7. We did not trace why those two
gained 42 and 67 ps.

The fourth path shows a cost of the map-in hold buffers. ``map_in_tvalid`` reaches the
write data register through the ``AO32`` that also takes ``map_in_tdata``, and the four
buffers that hold the data bit sit between that gate and the D pin. A fifth sits on the
write enable net. They hold 142.9 ps of the valid's setup path, which still meets with
57.8 ps to spare.

gmc, where the read at 25d8ce7 listed no paths:

.. list-table::
   :header-rows: 1

   * - gmc start -> end
     - 9fce4c9 (ps)
     - Cause
   * - ``u_input.stage0_q[27]`` -> ``g_lane[0].u_lane.u_luma_hdr.stage1_q[15]``
     - +36.3
     - luma stage 1, 13 cells, launched 36 ps after the capture flop's clock
   * - ``u_input.stage0_q[27]`` -> ``g_lane[0].u_lane.u_luma_hdr.stage1_q[16]``
     - +39.2
     - as the first, 12 cells
   * - ``u_encode.u_quant.u_stage19.q[36]`` -> ``u_stage20.q[59]``
     - +40.6
     - quantizer stage 20, 21 cells
   * - ``u_encode.u_quant.u_stage19.q[35]`` -> ``u_stage20.q[65]``
     - +41.9
     - as the third, 24 cells
   * - ``u_verify.u_exp2.stage4_q.q[62]`` -> ``stage5_q.q[0]``
     - +44.1
     - exp2 stage 5, 20 cells

The sign-off gives gmc +41.3 ps (+32.3 at 25d8ce7).

Hold, at FF. gmc3's five paths are again the same in func and shift, every one a scan
link from ``QN`` to ``SI`` with no hold buffer:

.. list-table::
   :header-rows: 1

   * - gmc3 start -> end
     - 25d8ce7 (ps)
     - 9fce4c9 (ps)
   * - ``u_accum.u_current.q[58]`` -> ``q[98]``
     - +13.4
     - +11.9
   * - ``g_lane[1].u_log2_sdr.stage3_q[61]`` -> ``[60]``
     - +13.2
     - +13.0
   * - ``g_lane[1].u_log2_hdr.stage3_q[3]`` -> ``g_lane[1].u_enable_tree.en_leaf_q[8]``
     - 
     - +13.3
   * - ``g_lane[2].u_log2_hdr.stage4_q[3]`` -> ``stage5_q[14]``
     - 
     - +13.6
   * - ``u_encode.u_enable.en_leaf_q[22]`` -> ``u_current.q[20]``
     - +13.5
     - +13.6

gmc's worst hold is also a scan link, ``u_status_cross.hist_q[43]`` -> ``hist_q[232]``
at +12.4 ps in both modes, followed by four more between +13.3 and +14.3 ps. The
sign-off gives +11.4 ps for gmc3 (+12.6 at 25d8ce7) and +12.3 ps for gmc (+12.9).

Stage spread
~~~~~~~~~~~~

From the flow's per-stage slack report of each build (worst setup slack at SS, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - gmc, 25d8ce7
     - gmc, 9fce4c9
     - gmc3, 25d8ce7
     - gmc3, 9fce4c9
   * - log2 3 / 4 / 5
     - 44.6 / 67.2 / 27.4
     - 60.6 / 83.5 / 62.3
     - 104.2 / 91.3 / 83.1
     - 75.0 / 89.6 / 70.2
   * - exp2 1 / 2 / 3 / 4 / 5
     - 37.7 / 51.8 / 47.7 / 39.7 / 33.1
     - 49.8 / 95.0 / 59.6 / 76.5 / 44.1
     - 96.8 / 108.4 / 80.2 / 112.6 / 84.0
     - 85.0 / 104.0 / 75.9 / 112.6 / 90.0
   * - spread
     - 39.7
     - 50.8
     - 32.4
     - 42.4

The spreads grew by 11 and 10 ps and stay within the specification's 60 ps. In gmc every
stage gained, exp2 stage 2 most (51.8 to 95.0 ps), and it is now the best. In gmc3 the block's worst path came up to 56.7 ps, so
log2 stage 5 (70.2 ps) is now within 14 ps of it. The statement of section Stage spread
that no log2 or exp2 stage of gmc3 is within 50 ps of the worst path holds at 25d8ce7
only.

Clock insertion
~~~~~~~~~~~~~~~

``clock_levels.tcl`` at SS, for the ungated tree:

.. list-table::
   :header-rows: 1

   * - Level
     - gmc, 25d8ce7
     - gmc, 9fce4c9
     - gmc3, 25d8ce7
     - gmc3, 9fce4c9
   * - port net to the first trunk buffer
     - 74.1 um
     - 74.0 um
     - 81.2 um
     - 81.2 um
   * - trunk buffer 1 (BUFx12), its net, its output
     - (14.2, 63.0), 159.4 um, 44.4 ps
     - (14.2, 63.0), 160.5 um, 44.2 ps
     - (16.0, 68.4), 158.7 um, 44.5 ps
     - (16.0, 68.4), 158.5 um, 44.4 ps
   * - trunk buffer 2 output, tap net
     - 105.1 ps, 36.1 um
     - 104.9 ps, 36.1 um
     - 104.8 ps, 4.6 um
     - 105.5 ps, 4.6 um
   * - tap root output
     - 147.7 ps
     - 147.9 ps
     - 137.6 ps
     - 138.3 ps
   * - buffer levels below the root
     - 2 (7, then 115 leaves)
     - 2 (7, then 115 leaves)
     - 3 (3, 10, then 125 leaves)
     - 3 (3, 10, then 125 leaves)
   * - leaves (sinks, mean net, latest output)
     - about 41, 47.6 um, 273.0 ps
     - about 41, 47.4 um, 272.9 ps
     - about 45, 53.9 um, 284.8 ps
     - about 45, 53.7 um, 284.4 ps
   * - statistics gate pads
     - 5
     - 5
     - 6
     - 6
   * - latest sink
     - behind the statistics gate
     - ``u_map_in.g_buffer[0]`` clock pin, 290.6 ps
     - behind the statistics gate, 311.5 ps
     - behind the statistics gate, 312.1 ps
   * - reg_clk root pads, reg_clk and pix_clk means at SS (tree stage log)
     - none
     - 6, 282.0 and 317.1 ps
     - none
     - 5, 283.0 and 331.7 ps

pix_clk's trees are the same to within about a picosecond and a micron or two. Only
reg_clk's root changed. In gmc the latest sink is now the clock pin of a line buffer behind
the verify gate, 1.8 ps after the output of the statistics gate's buffer (288.8 ps). gmc3's insertion is still set
by the statistics gate's sixth pad.

Reciprocal fanout
~~~~~~~~~~~~~~~~~

``constant_loads.tcl`` at SS, the driver and then its copy where there is one:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pins on its net
     - Gates, flops behind
     - HPWL, farthest gate (um)
     - Routed (um)
     - Worst setup slack at SS (ps)
   * - gmc3 ``recip_q[0]``, copy, 25d8ce7
     - 12, 8
     - 13 and 28, 14 and 31
     - 6.3 and 3.2, 7.6 and 3.4
     - 10.8, 13.6
     - +139.5, +168.9
   * - gmc3 ``recip_q[0]``, copy, 9fce4c9
     - 12, 8
     - 13 and 28, 14 and 31
     - 6.3 and 3.2, 7.7 and 3.4
     - 11.6, 13.6
     - +135.0, +169.2
   * - gmc3 ``recip_q[1]``, copy, 25d8ce7
     - 11, 11
     - 13 and 30, 14 and 34
     - 7.5 and 3.6, 11.3 and 6.2
     - 15.7, 17.7
     - +211.1, +136.7
   * - gmc3 ``recip_q[1]``, copy, 9fce4c9
     - 11, 11
     - 13 and 30, 14 and 34
     - 7.5 and 3.6, 11.3 and 6.2
     - 15.6, 17.6
     - +223.0, +135.0
   * - gmc ``recip_q[0]`` (no copy), 25d8ce7
     - 18
     - 24 and 40
     - 17.2 and 14.0
     - 40.9
     - +168.6
   * - gmc ``recip_q[0]`` (no copy), 9fce4c9
     - 18
     - 24 and 40
     - 16.8 and 13.9
     - 37.6
     - +174.7
   * - gmc ``recip_q[1]``, copy, 25d8ce7
     - 9, 12
     - 12 and 30, 13 and 32
     - 12.3 and 6.9, 12.0 and 5.3
     - 26.3, 23.6
     - +173.2, +142.5
   * - gmc ``recip_q[1]``, copy, 9fce4c9
     - 9, 12
     - 12 and 30, 13 and 32
     - 12.1 and 7.0, 11.2 and 5.5
     - 25.8, 20.5
     - +165.7, +144.0

The loads and their span are unchanged, as expected, since none of the changes touched the
quantizer or the copy step. The lowest slack over all 32 bits and copies is +87.2 ps in
gmc3 (``recip_q[7]``, +102.5 at 25d8ce7 on ``recip_q[4]``) and +76.9 ps in gmc
(``recip_q[10]``, +75.3 on ``recip_q[7]``), still far from the worst path.

Not run
~~~~~~~

The 400-path setup list crashed, as said above, so only the named endpoints were timed
beyond the five. gmc_fast was not read. The power rests on the same activity
and macro estimates as before, and the worst paths on the flow's SPEF.
