Release notes: gmc 1.2
======================

gmc 1.2 releases the three-lane derivative ``gmc3`` beside the two grades of release
1.1, ``gmc`` at 1.06 GHz and ``gmc_fast`` at 1.15 GHz. ``gmc3`` is the same RTL with
``LANES = 3`` under a top module of its own, in a die of 207.36 x 129.60 um fixed at its
RTL freeze (commit 2257925). All three builds come from one flow, and the closure work
on ``gmc3`` changed that flow, so the layouts of ``gmc`` and ``gmc_fast`` are new as
well. Their pins, ports, registers and rules for software are those of 1.1.

The release is commit 7740f0c; the repository has no tag for it. Its figures come from
``make signoff GRADE=...`` for each build on one clean checkout of that commit, beside
the locked limits (run record "Release 1.2").

Building
--------

``GRADE`` picks the build for every target; the default is ``gmc``.

.. list-table::
   :header-rows: 1

   * - What
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
     - ``gmc3`` (943 ps, three lanes)
   * - hand-off views
     - ``make handoff``
     - ``make handoff GRADE=gmc_fast``
     - ``make handoff GRADE=gmc3``
   * - sign-off and own checks
     - ``make signoff``
     - ``make signoff GRADE=gmc_fast``
     - ``make signoff GRADE=gmc3``
   * - sign-off configuration
     - ``signoff/gmc.toml``
     - ``signoff/gmc_fast.toml``
     - ``signoff/gmc3.toml``
   * - layout picture
     - ``doc/layout.png``
     - ``doc/layout_fast.png``
     - ``doc/layout_gmc3.png``

Every build writes its views into ``build/GRADE/`` under the same file names. The views
of ``gmc3`` name the block ``gmc3`` (LEF macro, GDS top cell, netlist module, Liberty
libraries ``gmc3_slow`` and ``gmc3_fast``), so it can sit in one library beside
``gmc``. The integration notes describe the views and the figures of all three.

Signed-off figures
------------------

The sign-off command ended SIGNOFF PASS for all three builds, and every target of
``make -k checks`` passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - setup, func at SS
     - the build's period
     - +41.3 ps
     - +31.0 ps
     - +58.8 ps
   * - hold, all modes and corners
     - met
     - +12.3 ps
     - +12.2 ps
     - +11.4 ps
   * - throughput
     - at least 1.98 pixels a cycle (2.96 for ``gmc3``)
     - 1.9978
     - 1.9978
     - 2.9719
   * - cells after synthesis, in the reference netlist
     - about 48,000
     - 44,839, 46,667
     - 44,569, 46,386
     - 58,371, 60,496
   * - die, utilization
     - locked die area, 54% starting utilization
     - 192.24 x 120.15 um, 54.15%
     - the same, 54.17%
     - 207.36 x 129.60 um, 54.08%
   * - SLVT share
     - at most 28%
     - 2.21%
     - 6.04%
     - 2.17%
   * - ``pix_clk`` insertion and skew
     - 350 ps, 80 ps
     - 290.6 / 28.4 ps at SS, 181.4 / 23.5 ps at FF
     - 292.9 / 27.0 ps, 182.7 / 19.8 ps
     - 312.1 / 35.6 ps, 190.9 / 22.6 ps
   * - workload power, of which leakage
     - 
     - 44.6 mW, 0.71 mW
     - 48.3 mW, 0.73 mW
     - 59.4 mW, 0.73 mW
   * - static IR drop
     - 2% a rail
     - 1.08% (7.6 mV)
     - 1.07% (7.5 mV)
     - 0.90% (6.3 mV)
   * - stage balance
     - within 60 ps
     - 50.8 ps
     - 44.7 ps
     - 42.4 ps
   * - enable and constant fanout
     - at most 24
     - 24
     - 24
     - 24
   * - scan
     - 8 chains within one flop, every flop on a chain
     - 8 chains of 1,016 and 1,017, flush passes
     - the same
     - 8 chains of 1,234 and 1,235, flush passes
   * - mutants, coverage
     - 26 of 30, 90%
     - 27 of 30 (18 of 20 control), 99.2% lines, 96.6% branches
     - the same
     - 27 of 30 (18 of 20), 99.5% lines, 97.3% branches
   * - planted faults
     - each caught
     - 6 of 6
     - 6 of 6
     - 6 of 6

``signoff/pending`` is empty.

gmc3 against gmc
----------------

.. list-table::
   :header-rows: 1

   * - 
     - ``gmc``
     - ``gmc3``
     - ``gmc3`` / ``gmc``
   * - die area
     - 23,097.6 um2
     - 26,873.9 um2
     - 1.16
   * - cells after synthesis
     - 44,839
     - 58,371
     - 1.30
   * - cell area after layout
     - 7,276.6 um2
     - 9,270.8 um2
     - 1.27
   * - throughput on the workload
     - 1.9978 pixels a cycle
     - 2.9719 pixels a cycle
     - 1.49
   * - workload power
     - 44.6 mW
     - 59.4 mW
     - 1.33
   * - energy a pixel and pass (the workload's 1,118.6 and 1,037.9 nJ over 49,152)
     - 22.8 pJ
     - 21.1 pJ
     - 0.93
   * - energy a pixel from power, period and throughput
     - 21.1 pJ
     - 18.8 pJ
     - 0.90

An 8160 x 6120 photo takes about 50 million cycles in ``gmc3`` instead of 75. Of the
14.8 mW that ``gmc3`` draws over ``gmc``, 9.5 mW are the macros' figure from the locked
limits, which ``gmc3`` scales by 3/2 as an upper bound (design review, row D5): the
banks and line buffers do the same work a pixel at either lane count. The sign-off's
power check adds that figure to the macros' own Liberty power (about 9 mW in either
build), so the macro part of every power figure here counts twice and is an estimate.
The cells draw 5.3 mW more, about a third more for half again the pixels a cycle.

What changed
------------

In the flow, for all three builds:

- The core's supply stacks are two cuts wide instead of four, and the strip in front of
  each macro's pins keeps its M3 capacity. The routing stage's first global route of
  ``gmc3`` had overflowed 702 tracks on 633 gcell edges, nearly all of them M3 tracks in
  the strap columns and in the strip before the east line buffers. It now ends its
  normal passes at 34 tracks (``gmc`` 85, ``gmc_fast`` 69) and needs three extra rounds,
  against six. The IR drop rises by about 0.1 to 0.2 points. The placement's trial
  route now sees the router's capacity (run record "gmc3 global route at its frozen
  outline").
- The clock tree stage delays ``reg_clk``'s root with pad buffers until its mean latency
  is within 50 ps of ``pix_clk``'s at SS. In shift and capture the tester drives both
  clocks in phase, and the command word's crossing had taken 577 hold buffers in
  ``gmc3`` for the 185 ps by which ``reg_clk`` ran ahead. ``gmc3`` has 2,516 hold
  buffers in the flow, against 2,996 before (run record "gmc3 closure read beside gmc").
- The port budgets count from a register outside the clock gates. In ``gmc3`` the
  register nearest the mean arrival sat behind the verify clock gate, and OpenSTA passes
  no edge through a gate whose test input is held at 1, so the shift SDC lost its
  ``pix_clk`` budgets there. The SDC writer stops if a reference pin is behind a gate.

In the checks:

- The SDC read-back (``make check-sdc``) judges what belongs to the SDC: the router
  times the final database under the flow's constraints and under the hand-off SDC
  alone, endpoint by endpoint within 0.1 ps, and OpenSTA must read the SDC clean and show
  the flow's constraint lines on its worst paths. The two timers' data paths differ,
  mostly because the router times gate inputs tied to one net as switching together,
  and that gap is printed with its cause. ``make check-sdc-faults`` plants five faults,
  each smaller than the old 1.0 ps tolerance would notice, and the check fails on each
  (run record "Hand-off SDC read-back, the two timers").
- The four-state reset check runs on each build's stitched final netlist as well as on
  the RTL. The specification states how ``scan_out`` behaves in functional mode.
- The fanout check counts a constant's loads through the buffers and inverters on its
  net, as the copy step does, and the specification states the rule.
- New measurements: ``make congestion-map`` (the router's first pass as a tile map),
  ``scripts/stage_cells.py`` (what each layout stage added), and the closure scripts
  ``hold_paths``, ``clock_levels``, ``worst_paths``, ``constant_loads`` and
  ``power_split``.
- The scan reorder's error path and the equivalence run on ``gmc3``'s final netlist were
  run once (run record "Three checks on the release layouts").

The RTL did not change. The layout of ``gmc`` and ``gmc_fast`` is not byte-equal to
release 1.1: the grid, the routing capacity, the clock tree and the reference pins moved
with the changes above, and both builds were recorded again (``runs/signoff.csv`` at
commit 7740f0c). Setup moved from +32.3 to +41.3 ps for ``gmc`` and from +33.2 to
+31.0 ps for ``gmc_fast``, hold from +12.9 to +12.3 and from +12.8 to +12.2 ps, and
workload power by less than 0.2%.

Known weaknesses and open items
-------------------------------

Nothing below fails a check of ``make signoff``, but each is a limit of what this
release shows. They hold for all three builds unless a build is named.

New in 1.2:

- The equivalence run on ``gmc3``'s final netlist (``make equivalence-final
  GRADE=gmc3``) ended INCONCLUSIVE (exit 2) after 10 to 12 minutes, on the layout of
  25d8ce7 and on the release layout, as it does for the two grades: no point was
  compared and no difference found. The final netlists rest on the
  sign-off's netlist-to-netlist check. The likely cause is the register copies made in
  the clock tree stage, which are equal only because they leave reset together; the run
  names no reset. That was not tried.
- The aim of a first global-route pass with no edge over capacity is not met: 34 tracks
  remain in ``gmc3``, most of them on M6 over the south end of accumulator bank 0, which
  bank 1's read data must cross. The router clears them in three rounds.
- The SDC read-back judges the timers' own clock tree, pessimism-removal and library
  lines only by showing them. In shift mode they read up to 8.6 ps apart on a path into
  a lockup latch, and the worst shift setup slack of ``gmc3`` 63 ps apart (on a 10 ns
  period). OpenSTA times no register behind a clock gate in shift mode, and reads
  output budgets from a reference pin's late arrival where the router takes the early
  one; the integration notes say what an OpenSTA user sees.
- The command word's crossing keeps some hold buffers in shift and capture (272 in
  ``gmc3``, against 577), for the up to 50 ps that ``reg_clk`` still runs ahead. The
  global-route repair adds buffers that the extracted wires do not need: about 290 on the
  compare unit's paths in ``gmc3`` at 25d8ce7, and 602 between the histogram registers
  on one leaf in ``gmc`` at 9fce4c9, which is why ``gmc`` has 42 more hold buffers than
  in 1.1 (2,705). Why that repair adds them was not found, and they were left in.
- The stream inputs' hold buffers rest on a 0 ps minimum input delay, for want of a
  figure from integration, and ``gmc3`` has 1.5 times as many such bits.
- The power check counts the macros twice (their Liberty power and the limits' figure),
  and ``gmc3``'s limits scale the macros by 3/2 as an upper bound.
- The insertion delay of ``gmc3`` (312.1 ps at SS) is set by the statistics gate's last
  pad buffer, which overshoots the verify tree by a few picoseconds.

From 1.1:

- The sign-off's RTL-to-netlist check rests some compare points of
  ``u_encode.u_fifo.remaining_q`` on random simulation rather than a proof (43 of
  25,996 for ``gmc``, 43 of 25,999 for ``gmc_fast`` and 48 of 31,541 for ``gmc3`` in the
  recorded sign-off of 9fce4c9; the count moves from run to run). The project's own
  equivalence run proves the placed netlists at the outputs and macro pins with
  registers free, which does not prove those registers one by one.
- The fast grade has one build, with no second seed or placement tried, and its macro
  power is the specification's figure scaled by the clock.
- The sign-off's bench, gate simulation, coverage and mutants of the fast grade run at
  its own 870 ps since 25d8ce7; ``make check-bench-period`` runs all twelve bench runs at
  each build's period.

From 1.0:

- Mutant survivors: a register of the verify unit whose enable hold arm changes its
  value, the verify unit's middle and leaf enable copies stuck at 1, and the region
  accumulator running in a verify pass. None changes anything at the ports.
- A status request raised in the two ``pix_clk`` edges between a reset pin's fall and the
  internal reset can reach the register side one edge later under metastability. That
  rests on reasoning only.
- The rule on map rows in a verify pass is checked by the ``map_late`` run alone, and
  some planted faults are caught by one run each.
- The map-out FIFO's pointers are not cleared by a new ``START``; the sink must take
  every map beat of a pass first.
- The SRAMs have a typical Liberty view only, so every slack through them, their share
  of the block's Liberty views, and the power and IR figures are estimates. The GDS holds
  them as empty cells, and DRC and LVS treat them as black boxes.
- The DRC deck runs on a sample of the die's 10 um windows, as the sign-off command
  chooses.
- The IR check feeds the grid at every M9 strap; the parent grid's drop comes on top.
- Hold buffers remain on scan paths, at the chain heads and on links within one leaf.
- The clock trunk's non-default rule is double spacing only, at minimum width.
- The equivalence reference is the netlist written in the clock tree stage, after the
  enable copies and the second scan stitch; the sign-off judges the registers behind
  the moved enable copies by simulation.
- The scan ports carry the stream ports' budget in functional mode, where they are
  idle.
- The M8 strap script left M9 minimum-area faults in a trial at a strap pitch of
  10.8 um; the release pitch of 6.48 um routes clean.
