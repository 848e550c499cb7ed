Release 1.6: the first edges of a reset
=======================================

Release 1.6 is a new run of ``gmc``, ``gmc_fast`` and ``gmc3``. Four defects around the
resets were found at the ports of the 1.5 builds (three) and by the design review of
their mends (one), and a fifth in the Makefile. All four RTL mends went into ``rtl/``
together with the 1.5 metal levels' pass flag, so the three builds were laid out and
signed off again and the metal levels left the build. This record gives each defect with
its cause and fix, the tests, and the release run.

Defects and fixes
-----------------

Edges are counted as the interface description does: edge 1 is the first edge of the
reset's clock after the pin falls. The register side's port gate (``reg_ports_open``)
falls on edge 2 and the register file is reset from edge 4.

.. list-table::
   :header-rows: 1

   * - Defect (1.5)
     - Cause
     - Fix (commit)
   * - A ``START`` first sampled on edge 2 of a register reset has its ``cfg_ack``
       hidden, yet ``hdr_tready`` rose for its pass with the pin still low, and the
       held request was judged again after the reset (refused on the metal builds with
       the pass then holding ``BUSY``; on ``gmc3`` accepted, splitting the next frame).
     - The register file acts on every request it samples until edge 4. On edge 2 the
       ``START`` loads the command crossing, whose request rises on edge 3, and the
       pixel side catches that one-cycle pulse.
     - The command request rises only while the register port is open (8542f8e). A
       ``START`` on edge 2 or 3 stays on the register side and is cleared on edge 4.
   * - Results whose load edge is edge 1, 2 or 3 of a register reset were lost for good:
       ``STATUS`` read 0 and ``PIXELS`` 0 after the reset.
     - The results crossing acknowledged on the load edge, so the pixel side dropped its
       request, and edge 4 cleared what was loaded.
     - The acknowledge rises two edges after the load and only while the port gate is
       open, which one edge after the load shows the pin as it stood at the load
       (8542f8e). The pixel side keeps its request and the results load again after the
       reset. The gate is taken after the reset synchronizer's second stage, so the
       first stage feeds only the second, as the sign-off's crossings check requires;
       the issue's own suggestion, the first stage, would have broken that.
   * - Base builds: an encode ``START`` after a register reset in mid-encode was accepted
       while the old pass ran, and a beat of the old map could lead the new one.
     - Only ``eco/rtl.patch`` (the 1.5 metal levels) held a record of a pass that
       outlived a register reset.
     - The patch is folded into ``rtl/`` (8542f8e), with its synchronizer as a declared
       crossing of every build.
   * - Found by the review of the mends: a ``START`` waiting in the crossing across two
       pixel resets a few ``pix_clk`` cycles apart could be taken in the gap and lost,
       with ``BUSY`` held at 1 and neither ``DONE`` nor ``ABORT`` (review row R1).
     - The register side can take two close pixel resets as one, and sees no second
       onset to abort the command.
     - The pixel side takes a command only from the 16th edge after its reset (fa4acf5).
   * - ``make check-vt`` exited 0 on a layout over the 28% SLVT cap.
     - The recipe piped the script into ``tee``, and make saw only ``tee``'s status.
     - The report is written, then printed, and the target keeps the script's status
       (0011923). ``make check-vt-faults`` shows it failing on a DEF with two SLVT cells
       of three (66.67%); the old recipe exits 0 on that DEF.

The pixel side was read for the register side's pattern: what it does on edges 1 to 3
of a pixel reset either reaches the register side whole or is reported as ``ABORT`` at
the onset edge. The review's random overlapping resets agreed, except for the close
pulses of R1.

Tests
-----

The bench's register model follows the pass flag in every build (the model of the 1.5
metal levels) and the mends, and the extra bench holds twelve directed runs: the five of
1.3, the four of the pass flag, and three new ones. Each new run was run on the 1.5 RTL
(with and without ``eco/rtl.patch``) and on the mended RTL, at two and three lanes and at
943 and 870 ps, in Verilator; at two lanes and 943 ps also in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - First failing line on 1.5
   * - ``reg_reset_start_edge``
     - a measure ``START`` first sampled on edges 1, 2 and 3 of a minimum register
       reset, on a 4 x 4 frame
     - ``START first sampled on reg_clk edge 2 of reg_rst_n: hdr_tready rose for it 17010
       ps after reg_rst_n fell, with the pin still low``
   * - ``reg_reset_results_edge``
     - results loaded on edges 1 to 6 of a register reset, for each pass kind
     - ``min_4x4 measure, results loaded on reg_clk edge 1 of reg_rst_n: no DONE 30
       reg_clk cycles after the pin rose, STATUS 00000000 and PIXELS 0 (expected 16)``;
       edges 1 to 3 fail for all three pass kinds, 4 to 6 pass
   * - ``reg_reset_encode_start``
     - a register reset in mid-encode of the workload with a slow sink, then an encode
       ``START`` written again after each refusal
     - ``encode START 2 on reg_clk edge 28 after reg_rst_n rose: accepted while the old
       pass still takes its pixels``, then a beat of the old map ahead of the new map
       (base RTL; it passes with ``eco/rtl.patch``)
   * - ``pass_held_pix_reset``, new sweep
     - a measure ``START`` waiting in the crossing across two pixel resets 1 to 24
       ``pix_clk`` cycles apart, at up to 16 ``reg_clk`` phases
     - (the case of review row R1; run on the RTL with the fault ``take_before_settled``,
       which restores the take of 1.5) ``two pixel resets 3 pix_clk cycles apart, next
       reg_clk edge 3486 ps after the pixel logic leaves the first: STATUS 00000011 200
       pix_clk cycles after the second reset, BUSY stuck with no DONE or ABORT``; three to
       five trials fail in each of the four settings

Every run of the three builds' benches, ``frame_end_sweep`` and the twelve directed runs
passed on the mended RTL at two and three lanes, 943 and 870 ps, in Verilator. The model
changes to existing runs are stricter where 1.5 allowed a loss: in ``reset_crossing`` a
register reset may clear results only if their request rose before the pin fell, and in
``pass_held_sweep`` a ``START`` whose ``cfg_ack`` the reset hid must start no pass.

Planted faults: each of the 25 faults that a directed run judges (the 1.3 set less three
that the flag makes unreachable, the nine of the pass flag, and three on the mended
lines) was planted in a copy of the working tree and failed its named run of ``make
check-directed-runs GRADE=gmc DIRECTED_NETLIST=none``. ``take_before_settled`` failed ``pass_held_pix_reset`` the
same way. The three faults left out (``encode_keeps_ring``, ``count_held_lost``,
``count_taken_kept``) each need an encode command taken while beats of an earlier pass
wait; with the flag an encode ``START`` is accepted only with ``MAP_HELD`` low and no pass
held, so the FIFO is empty at the take, and no run can show them.

Development builds
------------------

The flow ran on the mended RTL before the release run, in a clone of fa4acf5, whose RTL,
constraints and flow are the release's, with a partial sign-off of each build at 192baa7
(every check but the bench and its netlist runs, the decks, the grid, the antenna check
and the project checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - checks run
     - 17 of 17 passed
     - 17 of 17 passed
     - 12 passed (``rtl`` among them), then stopped to free the cores for the release run
   * - setup func SS; worst hold
     - +27.0; +5.9 ps
     - +24.1; +5.8 ps
     - 
   * - workload power at TT
     - 35.24 mW
     - 38.19 mW
     - 
   * - placed cells; standard-cell area with spares
     - 48,564; 7,276.6 um2
     - 48,546; 7,299.5 um2
     - 

A first partial sign-off of ``gmc`` on the layout of 8542f8e failed ``rtl`` with 190
registers' next states different: fa4acf5 changed ``rtl/`` while that run read it, so the
netlist and the RTL it was compared with came from different commits. The clone above passed
``rtl`` on every build.

Release run
-----------

First release run, of 08ad1f8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One clean clone beside the locked limits, ``make signoff GRADE=<build> THREADS=4
SIGNOFF_ARGS=--record`` once for each build, side by side. The final DEFs were byte for
byte those of the development builds above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup func SS; worst hold
     - +27.0; +5.9 ps
     - +24.1; +5.8 ps
     - +22.0; +6.1 ps
   * - workload power at TT
     - 35.24 mW
     - 38.19 mW
     - 49.57 mW
   * - ``make check-utilization``
     - 54.37%, FAIL
     - 54.26%, FAIL
     - 54.33%, FAIL
   * - call
     - exit 2 after 4,957 s
     - exit 2 after 4,954 s
     - exit 2 after 5,944 s

Every other own check passed. The starting utilization is judged on the floorplan DEF
against 54.0% +- 0.2 of the frozen outline. The mends add about a dozen flops (some
5 um2), but synthesis drew the whole netlist anew: the standard cells at the floorplan
came to 6,919.3 um2 on ``gmc`` against 6,862 um2 in 1.5 and the pre-mend 1.6 RTL's
54.09 / 54.20 / 54.14%, spread over every cell kind (172 fewer AO332, 164 more AO331 and
so on). The synthesis settings were then chosen per build from five trial syntheses, each
measured at the floorplan (``tools/flow.mk`` gives the figures), and the three chosen
were laid out to the hand-off views before the second run (6b79d06).

Second release run, of 6b79d06
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same commands in a new clean clone of 6b79d06, the three builds side by side. The
final DEFs were byte for byte those of the trial layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup func SS; worst hold
     - +22.1; +7.0 ps
     - +11.4; +5.8 ps
     - +26.3; +6.7 ps
   * - workload power at TT
     - 35.38 mW
     - 38.12 mW
     - 49.55 mW
   * - standard-cell area with spares; without
     - 7,191.0; 7,132.4 um2
     - 7,185.4; 7,124.3 um2
     - 9,298.2; 9,218.5 um2
   * - spares (clusters)
     - 441 (22)
     - 461 (23)
     - 601 (30)
   * - starting utilization
     - 53.83%
     - 53.96%
     - 54.12%
   * - SLVT share
     - 2.45%
     - 4.52%
     - 2.54%
   * - ``pix_clk`` insertion / skew at SS
     - 309.7 / 51.8 ps
     - 308.0 / 43.4 ps
     - 329.7 / 49.5 ps
   * - stage spread
     - 48.2 ps
     - 45.7 ps
     - 42.6 ps
   * - IR drop
     - 0.87%
     - 1.40%
     - 0.83%
   * - hold buffers: scan, functional, port (``scripts/hold_buffers.tcl`` on the final DEF)
     - 1,608: 35, 1,058, 515
     - 1,275: 23, 754, 498
     - 1,587: 26, 947, 614
   * - coverage (lines, branches); mutants (all, control)
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.6%, 97.4%; 27 of 30, 19 of 20
   * - planted faults
     - 34 of 34
     - 34 of 34
     - 34 of 34
   * - directed runs, RTL and netlist; bench at the period
     - 12 and 12; 12 of 12
     - 12 and 12; 12 of 12
     - 12 and 12; 12 of 12
   * - call
     - exit 0 after 5,089 s
     - exit 0 after 5,239 s
     - exit 0 after 6,176 s

Every own check of ``make -k checks`` passed on each build (utilization, Vt mix, clock,
stage balance, fanout, scan flush, four-state reset on RTL and netlist, SDC read-back,
bench at the period, directed runs, spares). ``gmc`` has 441 spares where 1.5 had 461:
the budget is drawn from the placed cell count, which fell with the area-goal synthesis
(45,321 placed cells give 22 clusters, within one of the computed 23). ``gmc``'s power is
0.04 mW under its limit of 1% above 1.4.

Release 1.6.1
-------------

Three gaps of the 1.5 design review were still open at 1.6, and CI failed on 4f52c0c.
1.6.1 closes all four without touching the RTL, the constraints or the flow.

CI. ``.ci/run`` runs ``make ci`` for ``gmc`` and ``gmc3`` side by side, and both ran
``make check-vt-faults`` in one folder, ``build/vt-faults``. One build's ``rm -rf`` could
take the other's result, whose ``grep`` then failed with ``Makefile:260:
check-vt-faults Error 1`` and no other line. On a clean clone of 4f52c0c, three of five
side-by-side pairs failed. 773b40c gives each build its own folder, after which eight
pairs passed, and CI passed on 773b40c in 981 s.

Row S9 (a verify pass across a register reset, and a ``START`` waiting behind an
outlived pass at a pixel reset) is closed by directed trials in ``pass_held_reg_reset``
and ``pass_held_pix_reset`` (fa16c24). The new planted fault
``pass_flag_not_on_verify`` had passed every run of 1.6. It now fails
``pass_held_reg_reset`` at both lane counts and both periods, with the first bench line

.. code-block:: text

   BENCH FAIL [15062719 ps] pass_held_reg_reset: STATUS.BUSY read 0 with the register side idle,
   but the pass flag sampled on the second and third reg_clk edges before the read was 1

Row S10 (the order of three changes at their synchronizers) is closed by a measurement,
``make check-sync-order`` (870144c). Row S8 (random start states) is closed by ``make
check-random-start`` (92481bf), which came after the release commit and ran on its own:
1,536 of 1,536 runs from 32 start states passed in the simulator and 384 of 384 from 8
seeds in Verilator, and with the old guard planted 6 of 16 start states failed at the
first ``pix_clk`` edge.

Release run, of 870144c
~~~~~~~~~~~~~~~~~~~~~~~

The same commands as for 1.6, in a new clean clone of 870144c, the three builds side by
side. The final DEFs are byte for byte those of the 1.6 release run, and the GDS files
equal them record by record apart from the dates in their library and cell records. The
14 figures that ``--record`` writes to ``runs/signoff.csv`` came out equal to 1.6's, so
the file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup func SS; worst hold; power at TT
     - as 1.6 (+22.1; +7.0 ps; 35.38 mW)
     - as 1.6 (+11.4; +5.8 ps; 38.12 mW)
     - as 1.6 (+26.3; +6.7 ps; 49.55 mW)
   * - coverage (lines, branches); mutants (all, control)
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.6%, 97.4%; 27 of 30, 19 of 20
   * - planted faults
     - 35 of 35
     - 35 of 35
     - 35 of 35
   * - directed runs, RTL and netlist
     - 12 and 12
     - 12 and 12
     - 12 and 12
   * - order check, least margin SS / FF (pair)
     - 645.1 / 781.9 ps of 943 (map before flag)
     - 692.9 / 766.1 ps of 870 (map before flag)
     - 783.3 / 849.4 ps of 943 (map before flag)
   * - call
     - exit 0 after 4,871 s
     - exit 0 after 4,905 s
     - exit 0 after 5,937 s

Every own check of ``make -k checks`` passed on each build, the new order check
included. Utilization, Vt share, clock, stage balance, fanout, scan flush and spares
read as at 1.6. The bench's new trials add about a third of a second to
``pass_held_reg_reset`` and half a second to ``pass_held_pix_reset`` in Verilator.

What was not run: ``make check-random-start`` on a netlist or at 870 ps, and the order
check's planted faults at the fast corner (CI plants them on each build's placed layout
at the slow corner).
