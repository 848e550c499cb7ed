Release 1.5: spare cells and a metal-only ECO through them
==========================================================

Release 1.5 is a spin of ``gmc``, ``gmc_fast`` and ``gmc3`` with the RTL, bench,
constraints and targets of 1.4, whose layouts carry a designed spare population, and a
metal-only ECO on each of those layouts, ``gmc_metal``, ``gmc_fast_metal`` and
``gmc3_metal``. The ECO closes the case that software has had to avoid since 1.3: after a
register-side reset in mid-pass, ``BUSY`` read 0 while the pixel side still ran the pass.
This record gives the spare population, the fix and its tests, the patch on each layout,
and the release run.

Spare population
----------------

The placement stage inserts the spares right after global placement
(``flow/spares.tcl``), before the scan chains are stitched, by the rule of the
specification (Spare cells). The budget is computed from the placed cell count, so each
build sizes its own population.

The census of the release run (``make check-spares``, ``build/GRADE/checks/spares.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - clusters (grid, north, east)
     - 23 (12, 6, 5)
     - 23 (12, 6, 5)
     - 30 (15, 8, 7)
   * - budget: placed cells before the spares, over 20.0 cells a cluster
     - 46,399
     - 46,189
     - 60,387
   * - each of the 19 single kinds (INV twice, NAND2, NOR2, AND2, OR2, AO22, AOI22, AO21,
       OAI21, AO32, OA332, XOR2, BUFx2, BUFx4, TIELO, TIEHI, and the ``pix_clk`` pair)
     - 23
     - 23
     - 30
   * - full adders (even clusters)
     - 12
     - 12
     - 15
   * - ``pix_clk`` and ``reg_clk`` spare flops
     - 46 and 12
     - 46 and 12
     - 60 and 16
   * - spare cells, share of all cells
     - 461 of 48,564 (0.95%)
     - 461 of 48,214 (0.96%)
     - 601 of 63,064 (0.95%)
   * - spare area, share of standard-cell area (limit 1.5%)
     - 61.1 um2 (0.84%)
     - 61.1 um2 (0.84%)
     - 79.8 um2 (0.86%)
   * - standard-cell area with and without the spares (1.3's)
     - 7,255.5 and 7,194.3 um2 (7,288.8)
     - 7,257.2 and 7,196.0 um2 (7,273.7)
     - 9,324.0 and 9,244.2 um2 (9,276.9)
   * - scan chains
     - 8 of 1,024 flops
     - 1,024 to 1,025
     - 8 of 1,244

Each spare flop's clock pin is 6 cells from ``pix_clk`` (10 from ``reg_clk``) on
``gmc``, the depth of the other ungated flops. The pictures ``doc/layout.png``,
``doc/layout_fast.png`` and ``doc/layout_gmc3.png`` mark the spares in yellow.

The chains and trees took the spare flops as the rule asks. No spare flop ends a chain,
each pair lies next to each other on its chain, and every spare flop's clock pin hangs on
a leaf of its clock's tree at the depth of the other ungated flops. ``make check-spares``
judges all of it on the final layout, and ``make check-spare-faults`` shows it failing on
13 planted faults, among them a spare with a floating input and a missing cluster (each
caught on all three builds in a development build, and again in the release run).

Two details of the population came from the layout rather than the first draft of the
rule. No cluster goes in the 4 um strip in front of a macro's pin edge, which the router
already gives half of its M2 and M4 for the pin escapes, and each cluster keeps 5 um from
the clock trunk's path. In a development build of ``gmc3`` the clock-tree stage's repair
once sized a spare flop up to SDFHx2 for a long scan wire, and the spare check failed it.
Spare flops carry no ``dont_touch``, since the tree builder stops on one, so nothing in
the flow prevents that from recurring.

The fix and its tests
---------------------

``eco/rtl.patch`` adds the pixel side's flag ``u_pass_ctrl.pass_held_q``, high from the
edge that takes a command to the edge that hands its results to the crossing, the
two-flop synchronizer ``u_pass_held_sync`` on ``reg_clk`` that reads 1 in register reset,
and the term ``pass_held_reg & pix_running_reg`` on the register side, which is ORed into
``STATUS.BUSY`` and refuses a ``START`` with ``CMD_ERR``. Configuration writes stay gated
by ``busy_q`` alone. The review's row S3 allowed a mask on the onset edge alone. The
patch masks the term for as long as the register side sees the pixel side in reset,
because the flag can reach the register side an edge after the reset does, and a mask of
one edge would then leave it at 1 on the edge after the onset.

``eco/bench.patch`` adds four directed runs to a copy of the bench and makes its register
model follow the flag (``eco/README.rst`` gives each run). Each new run fails on the 1.5
RTL and passes on the patched RTL at two and three lanes and at 943 and 870 ps (runs of
the simulator on the RTL, development). The first failing lines on the 1.5 RTL at two
lanes and 943 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - First failing line on the 1.5 RTL
   * - ``pass_held_reg_reset``
     - S2
     - ``STATUS.BUSY read 0 with the register side idle, but the pass flag sampled on the
       second and third reg_clk edges before the read was 1`` at 455,245 ps
   * - ``pass_held_sweep``
     - S2
     - the same line at 9,394,147 ps
   * - ``pass_held_config``
     - S1
     - ``measure START as the first access, cfg_ack on reg_clk edge 4 after reg_rst_n
       rose, STATUS: read 0x00000000, expected 0x00000004`` at 3,334,639 ps
   * - ``pass_held_pix_reset``
     - S3
     - the ``BUSY`` line of ``pass_held_reg_reset`` at 252,259 ps

The configuration write of ``pass_held_config`` and the onset-edge rule of
``pass_held_pix_reset`` already hold on the 1.5 RTL. Those two runs fail there on their
refusal and ``BUSY`` checks.

On the final netlist of the 1.5 base ``gmc`` (a development build of the same flow),
``make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=build/gmc/final.v`` failed
the four new runs and ``map_held_reg_reset``, whose model now follows the fix, and passed
the other four. On the final netlist of ``gmc_metal`` all nine pass, and the release
run's own checks repeat that on every metal level.

Two things of the existing bench changed with the fix. With the locked bench, the
patched RTL fails ``reset_traffic`` (both seeds), ``reset_start`` and
``map_held_reg_reset``, because their register model expects ``BUSY`` at 0 after a
register reset in mid-pass. The patched bench's model follows the flag instead, and
their sequences are unchanged. The last part of ``map_held_reg_reset`` wrote an encode
``START`` after a register reset in mid-encode and expected it to be accepted. The fix
refuses exactly that, so the part was left out of the patched bench, and
``pass_held_reg_reset`` checks the new behaviour there. The base builds keep the locked
bench unchanged.

Planted faults of the patched lines, each in the patched copy under ``build/eco/src``,
and the run that fails on each (``make check-directed-runs GRADE=gmc_metal
DIRECTED_NETLIST=none``, and the sign-off's ``faults`` of each metal level):

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``pass_flag_gates_config`` (the term gates configuration writes)
     - ``pass_held_config``, and the other three new runs
   * - ``pass_sync_reset_zero`` (the synchronizer resets to 0)
     - ``pass_held_config``
   * - ``pass_refusal_silent`` (no ``CMD_ERR`` on the refusal)
     - ``pass_held_config``
   * - ``pass_refusal_encode_only``
     - ``pass_held_config``
   * - ``pass_flag_cleared_when_drained``, ``pass_flag_cleared_when_idle``
     - the assertion ``pass_held_state`` in ``pass_held_reg_reset``
   * - ``busy_without_pass_flag``
     - ``pass_held_reg_reset``
   * - ``pass_mask_removed``
     - ``pass_held_pix_reset``
   * - ``pass_flag_from_pass_active``
     - ``pass_held_sweep``, at 943 ps only
   * - ``status_bit7``, ``frame_end_guard_old``, ``refusal_removed``,
       ``refusal_every_pass``
     - the base builds' faults, written again against the patched copy

Three faults of the base builds are left out of the metal levels:
``encode_keeps_ring``, ``count_held_lost`` and ``count_taken_kept``. Only the removed
part of ``map_held_reg_reset`` caught them, and with the fix an encode command is taken
only with the FIFO empty, so no run can see them. ``pass_flag_from_pass_active`` shows
only at 943 ps, where the divide step ends late enough, so ``gmc_fast`` has no run that
shows review row S2's fault.

A fault hunt between the specification change and the patched RTL, by a reviewer with
no part in it, added rows S5 to S11 of the design review. S5 (the metal levels ran the
1.3 runs from the released bench) and S8 (the new assertion fired from a random start)
were mended before the release run. S6, S7 and S11 are stated in the interface
description. S9 (no run puts a verify pass across a register reset) and S10 (no
constraint holds the order of the flag, the map valid bit and the results' request
across the crossing) are open.

The patch on each layout
------------------------

``scripts/metal_patch.py`` cuts the patch on each base layout (see the specification,
Metal-only ECO), and ``flow/metal_eco.tcl`` applies it to the base's final database and
routes the touched nets again.

On every build the comparison found the same 77 changed points and 3 new registers
(``u_pass_ctrl.pass_held_q`` and the two stages of ``u_pass_held_sync``). 76 of the points
change only through the acceptance of a ``START``: ``busy_q``, ``done_q``, ``cmd_err_q``,
``abort_q`` and ``cmd_pending_q`` of the register file and the 71 registers of the command
crossing (``send_q`` and the command word). The last is ``rdata_q[0]``, the ``BUSY`` bit
of the read data. About 8,750 points are unchanged, most equal by structure or proved;
44 to 67 points a build, all in the datapath and behind no new register, rest on 135,168
random vectors where the solver ran out of time, and the sign-off's ``equiv`` and ``rtl``
prove the final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc_metal``
     - ``gmc_fast_metal``
     - ``gmc3_metal``
   * - rectification pins (the net each one left)
     - 2: the acceptance gate's pin and the ``STATUS`` read mux's pin on ``busy_q``'s
       output net, both moved to ``busy_q`` OR the term
     - 2: the acceptance gate's pin on ``busy_q``'s output net, and a read-mux pin that
       carries more of the ``STATUS`` word
     - 2: as on ``gmc``, both on ``busy_q``'s output net
   * - rounds of the cut until proved
     - 5
     - 6
     - 5
   * - spare gates used, by kind
     - 8: AND2, 2 INV, NAND2, NOR2, OAI21, 2 OR2
     - 23: 7 AND2, 2 AOI22, INV, NAND2, 6 NOR2, 2 OAI21, 4 OR2
     - 8: AND2, 2 INV, 2 NAND2, NOR2, OAI21, OR2
   * - spare flops used
     - ``pix1`` of cluster 13 (the flag), ``reg0`` and ``reg1`` of cluster 16 (the
       synchronizer)
     - ``pix0`` of cluster 10, ``reg0`` and ``reg1`` of cluster 17
     - ``pix0``, ``reg0`` and ``reg1`` of cluster 19, a north cluster
   * - distance of each spare from the logic it joins
     - 1.4 to 23.1 um, median 7.5 um
     - 1.7 to 73.4 um, median 14.1 um
     - 2.3 to 25.0 um, median 9.0 um
   * - spares left (of the non-tie spares)
     - 404 of 415
     - 389 of 415
     - 530 of 541
   * - nets rerouted, sign-off ``frozen`` (the stage's count of base nets, and new or
       renamed ones)
     - 26 (12, 11)
     - 65 (36, 26)
     - 23 (9, 11)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - masks changed (``scripts/gds_layers.py``, base GDS against ECO GDS)
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - the same 12
     - the same 12 (at most 1.8 um2 a layer, M4)
   * - setup, func at SS: ECO (base)
     - +27.0 ps (+27.0)
     - +25.2 ps (+25.2)
     - +26.0 ps (+26.0)
   * - hold, worst of both modes and all corners: ECO (base)
     - +5.6 ps (+6.0), shift at SS; func at FF +5.8 (+6.1)
     - +5.9 ps (+5.9)
     - +5.8 ps (+5.8)

Before the release run, the ECO stage was tried on development bases of all three
builds (the working tree before bcf5b89; the bases were byte-equal to the release run's
for ``gmc_fast`` and ``gmc3``, and an earlier flow's for ``gmc``), and the sign-off's
``frozen``, ``crossings``, ``structure``, ``equiv`` and ``rtl`` passed on that
``gmc_metal``. The first try on ``gmc_fast`` stopped on a boundary net whose equal in the
layout was not proved in the reference netlist, which the layout's repair had rebuilt; the
cut now goes through such a net and looks again.

Every base layer, M1 and the supply layers V7, M8, V8 and M9 are unchanged on each
level. The area that differs is at most 3.2 um2 a layer on ``gmc_metal`` (M4) and
10.2 um2 on ``gmc_fast_metal`` (M5), whose larger patch runs farther.
The sign-off's ``frozen`` check passed ``base_layers``, ports, pins, pin order, outline,
the clock tree and the four held layers on each level.

``gmc_fast_metal``'s patch is larger than the others because its cut of ``rdata_q[0]``
took a pin of the read multiplexer whose new value needs more of the ``STATUS`` word's
logic (16 boundary nets, against 9 on ``gmc``). It is still cut at the changed logic:
the 76 points of the acceptance share one pin. The search takes the pin that fixes the
most points first and, among equal pins, the smallest cone, but it does not minimise
the patch over all pins.

Release run
-----------

One clean clone of 7a12b09 beside the locked limits, with ``build/`` linked to an empty
folder. ``make signoff GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record`` ran once for each
base build, the three side by side, and once for each metal level as soon as its base's
call had ended, so at most three sign-offs ran at once. No call was repeated. A first
start of the same run, of 31d8b69, was stopped after a few minutes when a look at the
Makefile showed that a metal level's final stamp also depended on a balance stage of its
own, which would have run the whole base flow on the patched netlist; 7a12b09 mends that
and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Build
     - Start
     - End
     - Time
     - Verdict
     - Own checks (``make -k checks``)
   * - ``gmc``
     - 12:20:16
     - 13:22:35
     - 62 min 19 s
     - SIGNOFF PASS, 29 passed
     - every one passed, exit 0
   * - ``gmc_fast``
     - 12:20:16
     - 13:23:44
     - 63 min 28 s
     - SIGNOFF PASS, 29 passed
     - every one passed, exit 0
   * - ``gmc3``
     - 12:20:16
     - 13:36:43
     - 76 min 27 s
     - SIGNOFF PASS, 29 passed
     - every one passed, exit 0
   * - ``gmc_metal``
     - 13:22:38
     - 14:27:23
     - 64 min 45 s
     - SIGNOFF PASS, 30 passed (``frozen`` among them)
     - every one passed, exit 0
   * - ``gmc_fast_metal``
     - 13:23:58
     - 14:29:03
     - 65 min 6 s
     - SIGNOFF PASS, 30 passed
     - every one passed, exit 0
   * - ``gmc3_metal``
     - 13:36:58
     - 14:49:09
     - 72 min 11 s
     - SIGNOFF PASS, 30 passed
     - every one passed, exit 0

The last lines of the six sign-offs, and ``gmc_metal``'s checks of the patch:

.. code-block:: text

   SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS gmc3_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    9 of 9 items passed, 135 s
   PASS  frozen       10 of 10 items passed, 244 s
   PASS  rtl          7 of 7 items passed, 2580 s
           note: not a full proof: 43 of 26045 compare points rest on 20000 random cycles
           (u_encode.u_fifo.remaining_q[10], ... and 39 more)

On ``gmc_metal`` the 43 points of ``rtl`` that rest on random cycles are 14 bits of the
map-out FIFO's remaining count, 21 bits of the quantizer's last stage and the two low
bits of the width and height in the command crossing and the sequencer, which the base
``gmc``'s ``rtl`` also leaves undecided, among its 108. The patch's new registers, the
register file's status bits and the rest of the command word are proved. ``equiv``,
the final netlist against the patched reference netlist, left no point undecided.

The base builds' final DEFs are byte for byte those of the development builds of the
same flow (sha256 ``b945811469ea...``, ``27f1451f4fc5...``, ``56f7a5756ed2...``), on
which the hold buffers were counted by class. Beside the run, ``make check-spare-faults``
caught each of its 13 faults on each base build, and ``scripts/gds_layers.py`` compared
each base GDS with its metal build's. CI ran on a clean clone of 72bfe07 beside the metal
levels' sign-offs and passed in 1,150 s.

Base builds against 1.4 (release run of 572fe6a):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT (1.4; at most)
     - 35.21 mW (35.07; 35.42)
     - 38.12 mW (38.02; 38.40)
     - 49.57 mW (49.57; 50.07)
   * - sequential, combinational, clock, macros, leakage (mW)
     - 8.28, 4.14, 2.79, 20.00, 0.71
     - 9.07, 4.50, 2.93, 21.62, 0.73
     - 10.38, 6.19, 3.35, 29.65, 0.73
   * - setup func SS; hold, worst (1.4)
     - +27.0; +6.0 ps (+25.8; +6.4)
     - +25.2; +5.9 ps (+18.6; +3.9)
     - +26.0; +5.8 ps (+33.3; +7.7)
   * - hold buffers (1.4)
     - 1,707 (1,699)
     - 1,597 (1,296)
     - 2,170 (1,727)
   * - insertion and skew at SS
     - 317.2, 34.8 ps
     - 295.8, 38.2 ps
     - 339.4, 30.9 ps
   * - stage spread; SLVT; utilization; IR drop
     - 40.5 ps; 2.48%; 54.11%; 0.71%
     - 49.4 ps; 5.83%; 54.16%; 1.15%
     - 43.2 ps; 2.67%; 54.10%; 0.67%

Every 1.4 target holds on every build. Power rose by 0.14, 0.10 and 0.00 mW, within the
1% allowance (0.35, 0.38 and 0.50 mW); the spare flops' clock pins and the extra hold
buffers are most of it. The hold buffers rose on ``gmc_fast`` and ``gmc3``: with the
spares the trees come out differently, and the tree stage's repair adds them. That was
not tuned.

What went unchecked: the random-start runs of review row S8 were not repeated after the
fix; the patch script checks the patched netlists by simulation and leaves their proof to
the sign-off; no run covers review rows S9 and S10; and the metal levels' workload power
is that of the same workload on the patched netlist, which never meets the fixed case.
