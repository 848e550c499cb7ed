Release 1.4 spin: fold, baseline and power recovery
===================================================

Release 1.4 is a new spin of ``gmc``, ``gmc_fast`` and ``gmc3``. The map-out FIFO change
of 1.3, which shipped as ECOs on the 1.2 layouts, now stands in ``rtl/`` and ``tb/``, and
the spin recovers the power and area that the 1.2 layouts left behind. The outline, pins,
periods and port behaviour are those of 1.3. This record gives the fold, the baseline on
the folded RTL, the measurements that came before the changes, and the runs that decided
the clock gates, the hold repair and the area recovery.

Fold
----

``rtl/`` and ``tb/`` took the two patches of 1.3 (141a39e), and the bench is byte for byte
the locked 1.3 bench. The model needed no change. The ECO builds, their configurations and
``gmc_respin`` left the repository, since their start database is a layout that this
commit no longer builds. The ECO scripts stay as the project's ECO flow, with
``make eco-patch-test`` on small netlists.

- The ``MAP_HELD`` crossing and the five directed runs moved into ``signoff/gmc_block.toml``,
  which all three builds include. The sign-off's bench takes twelve runs at most and the
  design's twelve stand, so the directed runs are a second bench of the same file there.
  The sign-off counts them for coverage and mutants, and ``make check-directed-runs``
  judges them at the build's lane count and period on the RTL and the final netlist. On
  the final netlist of 1.2, which has no drop, it fails all five runs.
- The 16 faults of the patched lines and the frame-end guard's fault were written again
  against the folded ``rtl/``. All 22 apply, and the drop's faults name the directed run
  that must fail. ``ring_kept`` fails three of the five on the RTL.
- Every build's libraries are named by build and corner (``gmc_ss``, ``gmc_fast_ff``,
  ``gmc3_ss`` ...), and the first line of each SDC view names its build.

Baseline on the folded RTL
--------------------------

The first baseline run, a clean checkout of 21b6142 with ``make signoff`` for the three
builds side by side, failed two ways. ``gmc`` and ``gmc_fast`` failed only the sign-off's
``record`` check, whose figures were still those of 1.3 (``excepted_endpoints: 4632,
recorded as 4598``). ``gmc3`` failed ``electrical``:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_addr[5], cfg_we

The clock-tree stage's setup repair had removed those two port buffers (``Removed 299
buffers``). Placement now keeps every port's net and buffer from the repairs (4e134b1),
and ``make signoff`` takes ``SIGNOFF_ARGS`` (6a9aa07). The baseline is then a clean
checkout of 6a9aa07 beside the lock, ``make signoff GRADE=<build> THREADS=4
SIGNOFF_ARGS=--record`` once for each build, side by side, whose figures were committed
as the record:

.. code-block:: text

   SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed on ``gmc`` and ``gmc3``. On ``gmc_fast`` one failed:

.. code-block:: text

   utilization: utilization_pct 54.22 (target 54.0 +- 0.2) FAIL

The outline was frozen with the RTL of 1.0, and the fold's logic raised ``gmc_fast``'s
synthesized area by 0.05 points of the core since 1.2 (54.17%). The calls took 1 h 14 min
each, beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Baseline figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT (1.3)
     - 44.71 mW (44.6)
     - 48.49 mW (48.3)
     - 59.40 mW (59.4)
   * - sequential, combinational, clock, macros (Liberty + estimate), leakage
     - 9.06, 4.66, 2.96, 28.02 (9.02 + 19.0), 0.71
     - 9.85, 5.07, 3.27, 30.29 (9.70 + 20.59), 0.73
     - 11.45, 7.04, 3.48, 37.44 (8.94 + 28.5), 0.74
   * - setup at SS, hold
     - +53.4 ps, +10.3 ps
     - +29.3 ps, +12.3 ps
     - +15.5 ps, +10.1 ps
   * - cells in the reference netlist
     - 46,603
     - 46,122
     - 60,546
   * - standard-cell area (1.3)
     - 7,290.6 um2 (7,288.8)
     - 7,298.1 um2 (7,273.7)
     - 9,347.0 um2 (9,276.9)
   * - hold buffers: scan, functional, port, mixed
     - 2,849: 417, 1,878, 544, 10
     - 2,586: 377, 1,733, 476, 0
     - 3,211: 537, 1,936, 738, 0
   * - ``pix_clk`` insertion and skew, SS and FF
     - 295.6 / 27.0, 179.5 / 16.7 ps
     - 277.6 / 19.9, 170.4 / 16.6 ps
     - 324.5 / 29.9, 203.7 / 22.1 ps
   * - SLVT share, stage spread
     - 2.76%, 36.3 ps
     - 4.94%, 41.5 ps
     - 3.92%, 42.9 ps

Power by unit (``scripts/power_units.py`` on the baseline's sign-off of ``gmc``, mW):

.. code-block:: text

   unit                                cells  internal switching   leakage    total  share
   u_encode.u_accum macros                 2     5.708     0.005     0.258    5.971  13.4%
   logic without a unit name           36171     1.829     2.372     0.039    4.240   9.5%
   u_verify.u_map_in macros                3     2.653     0.005     0.387    3.045   6.8%
   clock tree and gates                  285     0.798     2.164     0.001    2.963   6.6%
   u_input                               739     1.126     0.152     0.002    1.280   2.9%
   u_encode.u_accum                      716     0.932     0.025     0.002    0.958   2.1%
   lanes u_log2_hdr                      446     0.741     0.138     0.001    0.880   2.0%
   lanes u_log2_sdr                      446     0.724     0.115     0.001    0.841   1.9%
   u_encode.u_fifo                       559     0.745     0.000     0.001    0.746   1.7%
   u_status_cross                        537     0.714     0.000     0.001    0.715   1.6%
   ...
   macro estimate from the limits          5                                 19.000  42.5%

The combinational logic is flattened by synthesis, so 4.24 mW of it carries no unit name.
The specification's expected saving, derived from 1.3's figures, stands for the baseline,
whose banks, line buffers and lanes draw within 0.01 mW of 1.3's.

Does the sign-off's power count a stopped clock?
------------------------------------------------

The baseline's own sign-off of ``gmc`` (commit 6a9aa07) was read, not run again: the
activity that its power check derived from the workload run and its power of every
instance. The verify gate's clock output, and every clock net and macro pin behind it,
toggles at 31% of ``pix_clk``'s rate, which is the verify pass's share of the workload
(8,201 of 26,591 cycles, plus the gate's reset and start cycles), while the accumulator
banks, clocked on every edge in 1.3, carry ``pix_clk``'s own rate:

.. code-block:: text

   activity(pix_clk)                                              {2.12085e+09 0.499461}
   activity(u_verify.u_clock_gate.u_icg.ENA)                      {119633 0.309881}
   activity(u_verify.u_clock_gate.u_icg.GCLK)                     {6.57264e+08 0.154786}
   activity(u_verify.u_map_in.g_buffer\[0\].u_sram.u_macro.clk)  {6.57264e+08 0.154786}
   activity(u_encode.u_accum.g_bank\[0\].u_sram.u_macro.clk)      {2.12085e+09 0.499461}
   activity(u_encode.u_minmax.u_gate.u_icg.GCLK)                  {8.34241e+07 0.0196464}

The power follows. The median internal power of an SDFHx1 behind the verify gate is
0.419 uW (2,587 flops), against 1.343 uW for the 5,205 outside it, a ratio of 0.31. Each
line buffer's Liberty power is 0.884 mW, against 2.854 mW for each bank, the same ratio,
since the macro model charges 1.345 pJ for every clock edge whatever the access. So the
sign-off's power counts a stopped clock, and no ``tool:`` item follows. The exception is
the limits' fixed macro estimate (5 mW a bank, 3 mW a line buffer, 19 mW in all), which
the check adds whatever the clock does; the targets count it as before. The same reading
of the 1.3 sign-off of ``gmc_eco`` gave the same figures.

Hold buffers of the 1.2 layout
------------------------------

A scratch study of ``gmc``'s 1.2 release layout counted its 2,705 hold buffers by class
(``scripts/hold_buffers.tcl``) and by the stage that inserted them (their names in each
stage's DEF), and then removed them on a copy of ``final.odb``: a greedy choice from each
buffer's delay and its path's slack, then the real removal, a reroute of the touched nets,
extraction (byte-equal to ``final_fast.spef`` on the unchanged copy), timing with the
hand-off SDCs (5% OCV, 0 ps margin), and two rounds of putting back buffers on failing
paths. 2,085 stayed removed with hold at +0.04 ps at FF and +10.8 ps at SS in both modes
and setup unchanged at +36.1 ps. That set is one feasible set, so 620 is an upper bound
on what the final timing needs. No sign-off ran on the scratch layouts.

.. list-table::
   :header-rows: 1

   * - Class (removable / needed)
     - clock-tree stage
     - global route
     - timing ECO
     - all
   * - scan
     - 430 / 10
     - 21 / 0
     - 0 / 0
     - 451 / 10
   * - functional
     - 470 / 250
     - 848 / 34
     - 83 / 13
     - 1,401 / 297
   * - port
     - 226 / 305
     - 1 / 0
     - 6 / 8
     - 233 / 313
   * - total
     - 1,126 / 565
     - 870 / 34
     - 89 / 21
     - 2,085 / 620

Causes, class by class:

- Global route and timing ECO (1,014 buffers). Not the estimate: on the same netlist,
  extracted hold slack minus the global routes' is +0.2 ps at the median over 16,854
  ends (p5 -1.2, p95 +2.3), and only 16 ends lay under the 10 ps margin, yet the repair
  inserted 875 buffers. At a margin of zero or more the router's repair also pads ends
  that already meet it, which its own log says in the timing ECO. The status crossing's
  ``hist_q`` got 602 of them at 17 ps of slack. A scratch run with no hold repair at
  global route and the ECO's 5 ps held as hold uncertainty with a repair margin of
  -0.1 ps added 8 buffers at the ECO in place of 1,014, hold +8.8 ps.
- Macro inputs (481 buffers). The macros' Liberty hold is a flat 50 ps, against about
  45 ps from a launching flop's clock to its output. Each macro's clock copy comes 0 to
  10.5 ps after its launching flops at FF, and without its buffers each would miss by
  2.1, 6.0 (banks) and 9.8, 6.4, 0.2 ps (line buffers). Hanging the copies one tree level
  higher freed them on the routed copy but raised the skew at SS from 27 to 50 ps, and
  inside the flow gained little, so it was not taken.
- Clock-tree stage (mostly scan). The 15 ps margin on placement estimates, which lie
  within 1.2 ps of the extraction at p5 on ends under 25 ps. 430 of its 440 scan buffers
  were removable.
- Ports (313 needed). The stream inputs' 0 ps minimum input delay, a constraint and not
  a flow matter.

Clock gates, hold repair and area recovery
------------------------------------------

The gates' RTL (1a5a588) and the flow changes were first built for ``gmc`` in a scratch
checkout of the working tree, stage by stage, with ``make handoff`` and the sign-off's
``power`` check alone (``--only power``), before any of it was committed. Figures from
those builds are marked "development".

Macro gates in the tree. With the gates in the wrappers the clock-tree stage would stop
(rows P1 and P4), so it now sets each macro gate's clock pin aside, keeps the gated nets
out of the builder and hangs the gate on the input net of the nearest leaf of its group,
resized to ICGx5 (82bed4a):

.. code-block:: text

   cts: 5 macro clock gates set aside
   cts: u_encode.u_accum.g_bank\[0\].u_sram.u_clock_gate.u_icg beside clkbuf_leaf_8__008584_, 6.6 um away
   cts: u_verify.u_map_in.g_buffer\[0\].u_sram.u_clock_gate.u_icg beside clkbuf_leaf_80__008582_, 16.4 um away
   clock_tree: insertion_slow_ps 313.2 (limit 350) PASS
   clock_tree: skew_slow_ps 33.1 (limit 80) PASS

The first development build failed its stage-slack report on a SPEF syntax error: the
pad buffers of the lane gates took the gates' indexed names with their brackets. Pad
names now replace the brackets.

Power, development ``gmc``: 35.16 mW with the gates alone, against 44.69 mW on the
baseline, and 35.10 mW with the area recovery below. The target is 40.1 mW.

Hold repair (c63cf4d). No hold repair on the global routes, and the ECO's 5 ps margin held
as hold uncertainty with the repair aiming just under zero. On the development ``gmc``
with the gates, the global route and ECO stages then inserted 35 and 2 hold buffers
(baseline: 943 and 280), but the clock-tree stage 2,100 (baseline 1,616), for 2,125 in
the final layout.

The clock-tree stage's extra buffers (15860d9). A second scratch study of the development
layout found them on the status crossing (459 against 78), whose registers the verify gate
clocks 6.6 ps ahead of the ungated ones at FF, and at the line-buffer pins (322 against
190), whose ICGx5 gates come 6 to 15 ps after their group's flops. The placement estimates
match the final extraction there within about 2 ps, so those skews are real, and the 15 ps
margin padded every end of the crossing, which meets by 4 to 15 ps. A 5 ps margin alone
lost 9 ps of setup, because two hold buffers on a shared net of the accumulator adder made
that path the worst at routing, where the sizing pass stalled. Requiring 30 ps of setup
slack of the hold buffers kept them off it:

.. list-table::
   :header-rows: 1

   * - Development ``gmc``, clock-tree stage's hold repair
     - hold buffers, final (scan / functional / port)
     - setup, SS
     - hold, FF
     - cell area (um2)
   * - margin 15 ps
     - 2,125 (325 / 1,205 / 595)
     - +19.2 ps
     - +8.2 ps
     - 7,226.3
   * - margin 5 ps
     - 1,678
     - +10.5 ps
     - +5.3 ps
     - 7,191.5
   * - margin 5 ps, 30 ps of setup kept
     - 1,679 (25 / 1,153 / 501)
     - +19.7 ps
     - +5.6 ps
     - 7,189.9

A removal trial on the first of these layouts found 619 of its 2,125 buffers needed
(scan 4, functional 283, port 332); none of the 461 on the status crossing was, 187 of
the 321 at the line-buffer pins were. On the last one about 600 of 1,679 are needed, with
5 port-path ends left between -0.41 and -0.03 ps in that trial, so that count is not
closed. The accumulator group left 19 ps early by the balance step's 20 ps threshold, and
the needed buffers in front of the line buffers, were not worked on.

Area recovery (baa3ca9). After the setup repair on the global routes, cells on paths with
slack are sized down or moved to a higher threshold while 15 ps of setup slack is kept.
On the development ``gmc`` it resized 1,997 cells and removed 110 buffers; the routed
setup slack fell from +45.7 to +20.3 ps.

Recorded sign-off of the spin
-----------------------------

Development builds of the spin (15860d9) ran in a clean checkout with ``--record`` first;
that run was stopped before its sign-off ended, when the release run took its place, so
no figure comes from it except the first ``sdc`` failure of ``gmc_fast`` below.

Release run. A clean checkout of 153b712 beside the lock (the committed locked limits equal
to the lock's), ``build/`` a link to an empty folder, ``make signoff GRADE=<build>
THREADS=4 SIGNOFF_ARGS=--record`` once for each build, side by side, with CI running
beside it at a lower priority from 05:44 to 06:12. A first start at 05:00 stopped in
all three builds when the disk filled; the folder was emptied and
the run started again:

.. list-table::
   :header-rows: 1

   * - Build
     - ``make signoff``, one call each (UTC)
     - Result
   * - ``gmc_fast``
     - 05:08:32 to 06:13:01 (1 h 04 min 29 s), exit 2
     - ``SIGNOFF OPEN gmc_fast (not signed off): 28 passed; open: sdc; not applicable:
       frozen, antenna, rebuilt, levels, record``; every own check passed but
       ``utilization_pct 54.21 (target 54.0 +- 0.2) FAIL``
   * - ``gmc3``
     - 05:08:32 to 06:22:38 (1 h 14 min 06 s), exit 0
     - ``SIGNOFF PASS gmc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       record``; every own check passed
   * - ``gmc``
     - 05:08:32 to 06:10:42 (1 h 02 min 10 s), exit 2
     - ``SIGNOFF PASS gmc: 29 passed; ...``; every own check passed but
       ``stage_balance: spread_slow_ps 60.3 (limit 60) FAIL``

``gmc``'s stage spread: exp2 stage 4 kept 101.2 ps against log2 stage 5's 40.9 ps. The
balance step had stopped that stage at the first batch of RVT swaps that cut the block's
worst slack. It now undoes such a batch and tries the next (7e0798e), which takes the
stage to 68.0 ps on the same database; on the ECO databases of ``gmc_fast`` and ``gmc3``
the changed step writes a balance DEF byte-equal to the release run's, so their results
stand. ``gmc`` was then built and signed off once more, alone, in a clean checkout of
7e0798e, in one call of ``make signoff GRADE=gmc THREADS=4 SIGNOFF_ARGS=--record``:

.. code-block:: text

   start 2026-12-27 06:11:34, make signoff GRADE=gmc THREADS=4 SIGNOFF_ARGS=--record
   balance: exp2 4  145.2 ps to 68.0 ps
   stage_balance: spread_slow_ps 41.4 (limit 60) PASS
   SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The call ran from 06:11:34 to 07:05:11 (53 min 37 s) and exited 0, with every own check
passing; its recorded figures replace the release run's for ``gmc`` in
``runs/signoff.csv``. Its views differ from the release run's only by the balance step's
RVT swaps: the clock, IR, area and cell figures are the same.

``gmc_fast``'s ``sdc`` items, the same in the development build and the release run:

.. code-block:: text

   fail input_delay/func: hdr_tdata[0], hdr_tdata[10], hdr_tdata[11] and 178 more: [-0.004754, 0.3752] ns
     against the mean clock arrival at SS (min at most 0, max at least 0.38)

The reference pin that both modes' constraints take is
``u_encode.u_enable.en_leaf_q[68]$_DFF_P_/CLK``, which the procedure chooses in a session
with the slow corner and no parasitics, as the flow's final timing reads the
constraints. On the extracted wires it sits 4.75 ps from the mean that the sign-off
measures. The row stands in ``signoff/pending``. The next step is to choose the reference
on the extracted wires in the flow's final timing and in the SDC writer alike, so that the
read-back still matches.

.. list-table::
   :header-rows: 1

   * - Figure, release run (1.4 baseline; 1.3)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT
     - 35.06 (44.71; 44.6)
     - 38.02 mW (48.49; 48.3)
     - 49.46 mW (59.40; 59.4)
   * - sequential, combinational, clock, macros (Liberty + estimate), leakage
     - 8.22, 4.12, 2.72, 20.00 (1.00 + 19.0), 0.71
     - 8.87, 4.45, 3.09, 21.62 (1.03 + 20.59), 0.71
     - 10.28, 6.19, 3.34, 29.65 (1.15 + 28.5), 0.73
   * - setup at SS, hold
     - +23.4, +6.6 ps
     - +23.2 ps, +5.6 ps
     - +23.7 ps, +7.4 ps
   * - standard-cell area
     - 7,188.6 um2 (7,290.6; 7,288.8)
     - 7,178.3 um2 (7,298.1; 7,273.7)
     - 9,210.1 um2 (9,347.0; 9,276.9)
   * - hold buffers: scan, functional, port
     - 1,672: 28, 1,140, 504 (2,849)
     - 1,119: 29, 666, 424 (2,586)
     - 1,723: 33, 905, 785 (3,211)
   * - ``pix_clk`` insertion and skew, SS and FF
     - 317.4 / 31.1, 194.6 / 25.6 ps
     - 313.7 / 46.5, 188.1 / 24.5 ps
     - 334.4 / 31.9, 201.0 / 18.3 ps
   * - SLVT share, stage spread, IR drop
     - 2.29%, 41.4 ps, 0.94%
     - 2.83%, 50.6 ps, 0.72%
     - 2.62%, 43.0 ps, 0.56%
   * - mutants, coverage (lines, branches)
     - 27 of 30 (19 of 20 control)
     - 27 of 30 (19 of 20 control), 99.2%, 96.7%
     - 28 of 30 (18 of 20), 99.6%, 97.3%

Power by unit on ``gmc`` against the baseline (``scripts/power_units.py``, mW):

.. code-block:: text

   unit                                cells  internal switching   leakage    total  share
   logic without a unit name           36069     1.606     2.145     0.035    3.786  10.8%
   clock tree and gates                  307     0.749     1.965     0.001    2.714   7.7%
   u_input                               768     1.131     0.152     0.002    1.284   3.7%
   u_encode.u_fifo                       559     0.750     0.000     0.001    0.751   2.1%
   u_status_cross                        537     0.718     0.000     0.001    0.720   2.1%
   u_encode.u_accum                      716     0.655     0.022     0.002    0.679   1.9%
   lanes u_log2_hdr                      446     0.519     0.088     0.001    0.609   1.7%
   lanes u_log2_sdr                      446     0.506     0.079     0.001    0.586   1.7%
   u_verify.u_map_in macros                3     0.121     0.003     0.387    0.510   1.5%
   u_encode.u_accum macros                 2     0.230     0.001     0.258    0.489   1.4%
   lanes u_luma_hdr                      166     0.287     0.049     0.000    0.337   1.0%
   ...
   macro estimate from the limits          5                                 19.000  54.2%
   total                                        10.490     4.857     0.709   35.056

Against the baseline the banks fell from 5.97 to 0.49 mW, the line buffers from 3.05 to
0.51 mW, the log2 pipelines of both lanes from 1.72 to 1.20 mW and the accumulator from
0.96 to 0.68 mW; the logic without a unit name fell from 4.24 to 3.79 mW with the area
recovery.

The gates' saving matches the specification's derivation from 1.3 (34.97 mW expected).
Energy for the workload fell from 1,121 nJ to 879 nJ on ``gmc``.

gmc_fast's two open items
-------------------------

Port budgets. The sign-off reads the constraints in a session of its own, after its own
extraction, so its reference register is the one that the constraints' procedures pick on
the extracted wires, not the flow's. On the layout of the release run of 153b712, at SS
with the sign-off's parasitics (a scratch session that reads them as the sign-off does,
then the constraints):

.. code-block:: text

   pix_clk mean arrival at the registers   262.28 ps
   nearest register                        u_verify.u_compare.stage1_q.q[38]    0.006 ps off, behind the verify gate
   nearest registers outside the gates     u_input.u_hdr_skid.count_q[0]        4.754 ps early
                                           u_input.u_hdr_skid.entry_q[97]       4.757 ps
                                           u_input.u_hdr_skid.entry_q[96]       4.768 ps
   gmc, same session                       u_front.g_lane[0].u_lane.u_enable_tree.en_leaf_q[18]  0.002 ps, outside the gates

So no register outside the gates lay within 4.75 ps of the mean on ``gmc_fast``, and
choosing the reference on the extracted wires, as the pending row proposed, would not have
closed it: the pending row's diagnosis, which blamed the choice without parasitics, was
only part of the cause. The constraints now move each budget by the reference register's
offset from the mean, as the session that reads them times it (``mean_offsets``, ``budget``
in both modes' constraints): an input's delay grows by the offset and an output's shrinks
by it, at the corner of the latest mean for ``-max`` and of the earliest for ``-min``. The
flow's final timing, the SDC writer and the read-back check read the constraints after
the extracted wires, as the sign-off does, so the hand-off views carry the offsets of the
slow corner's extraction (``gmc_fast``: ``-max 385.0349`` from ``u_input.beat_q[12]``, 5.03 ps
early). In the scratch session on the old layout the procedures gave 4.7539 ps, the
sign-off's own offset to 0.0001 ps. ``make check-sdc-faults`` needed its map input fault to
add 5 ps to whatever figure stands in the view; all five faults are still caught.

Utilization. ``gmc_fast`` shares the outline frozen for ``gmc``. Its balanced synthesis
at 870 ps gave 6,883.1 um2 of cells (54.21%, 0.006 points over the band), about 21 um2
more than ``gmc``'s at 943 ps. Synthesis with the area goal beside the same clock gives
6,873.1 um2 (54.16%); the synthesis estimate then misses the clock by 0 ps, where the
balanced mapping met it with 9 ps to spare, and the layout's repair closes the gap. The
other builds keep the default goal, and ``gmc``'s synthesized netlist is byte-equal under
the changed script. (The commit message of e0377a9 says the clock is still met by the
estimate; the estimate's own words are "missed by 0 ps".)

Development builds of the changed tree (572fe6a but for ``signoff/pending``) ran the whole
flow for all three builds, the sign-off's ``timing`` group (``--only timing`` with its own
``--out``) and, for ``gmc_fast``, every own check: ``gmc_fast``'s ``sdc`` passed every port
item and failed only on the pending row that no longer had anything under it; setup and
hold at sign-off +25.8 / +6.4 ps (``gmc``), +18.6 / +3.9 ps (``gmc_fast``) and +33.3 /
+7.7 ps (``gmc3``). Their final DEFs are byte-equal to the release run's below.

Release run of 572fe6a. A clean checkout of 572fe6a beside the lock, ``build/`` a link to an
empty folder, ``make signoff GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record`` once for each
build, side by side, nothing else running but a 4-thread timing run of the development
``gmc3`` for its first minutes:

.. list-table::
   :header-rows: 1

   * - Build
     - ``make signoff``, one call each (UTC)
     - Result
   * - ``gmc``
     - 08:11:00 to 09:07:31 (56 min 31 s), exit 0
     - ``SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       record``; every own check passed
   * - ``gmc_fast``
     - 08:11:00 to 09:11:14 (1 h 00 min 14 s), exit 0
     - ``SIGNOFF PASS gmc_fast: 29 passed; ...``; every own check passed,
       ``utilization_pct 54.16 (target 54.0 +- 0.2) PASS``
   * - ``gmc3``
     - 08:11:00 to 09:22:30 (1 h 11 min 30 s), exit 0
     - ``SIGNOFF PASS gmc3: 29 passed; ...``; every own check passed

.. list-table::
   :header-rows: 1

   * - Figure, release run of 572fe6a (release run of 153b712)
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT
     - 35.07 mW (35.06)
     - 38.02 mW (38.02)
     - 49.57 mW (49.46)
   * - sequential, combinational, clock, macros (Liberty + estimate), leakage
     - 8.22, 4.12, 2.73, 20.00 (1.00 + 19.0), 0.71
     - 8.98, 4.47, 2.96, 21.62 (1.03 + 20.59), 0.73
     - 10.33, 6.24, 3.34, 29.65 (1.15 + 28.5), 0.74
   * - setup at SS, hold
     - +25.8, +6.4 ps (+23.4, +6.6)
     - +18.6, +3.9 ps (+23.2, +5.6)
     - +33.3, +7.7 ps (+23.7, +7.4)
   * - standard-cell area
     - 7,193.7 um2 (7,188.6)
     - 7,179.8 um2 (7,178.3)
     - 9,215.8 um2 (9,210.1)
   * - hold buffers: scan, functional, port
     - 1,699: 28, 1,160, 511 (1,672)
     - 1,296: 29, 963, 304 (1,119)
     - 1,727: 35, 901, 791 (1,723)
   * - ``pix_clk`` insertion and skew, SS and FF
     - 313.8 / 32.1, 191.4 / 26.3 ps
     - 309.4 / 38.4, 184.3 / 18.7 ps
     - 333.5 / 32.8, 201.4 / 19.7 ps
   * - SLVT share, stage spread, IR drop (worse rail)
     - 2.34%, 36.5 ps, 0.98%
     - 5.61%, 38.7 ps, 0.98%
     - 4.25%, 40.4 ps, 0.56%
   * - starting utilization
     - 54.11%
     - 54.16% (54.21%)
     - 54.10%
   * - mutants, coverage (lines, branches)
     - 27 of 30 (19 of 20 control), 99.2%, 96.7%
     - 27 of 30 (19 of 20 control), 99.2%, 96.7%
     - 28 of 30 (18 of 20), 99.6%, 97.3%

The ``gmc`` and ``gmc3`` layouts moved only through the budgets, which changed by a few
picoseconds in the flow's own sessions (whose reference pins are chosen without
parasitics until the final timing) and by thousandths of a picosecond at sign-off;
their setup margin rose by 2.4 and 9.6 ps and their power by 0.01 and 0.11 mW. ``gmc_fast`` has a new netlist: its
hold margin fell from +5.6 to +3.9 ps and its hold buffers rose by 177, still 1,290 fewer
than at the spin's baseline; its SLVT share doubled to 5.61%. Every build still meets its
power target and stays below 1.3's standard-cell area. The recorded figures of this run
replace the release run's in ``runs/signoff.csv``.
