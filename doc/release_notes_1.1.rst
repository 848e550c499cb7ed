Release notes: gmc 1.1
======================

gmc 1.1 adds a faster speed grade of the released block. ``gmc_fast`` is the RTL of
1.0 closed at a 870 ps pixel clock (1.15 GHz) in the same 192.24 x 120.15 um outline,
with the same pins, grid and port budgets, so that it drops into the same place in the
ISP. The 1.06 GHz grade ``gmc`` of release 1.0 stays as it was: the flow rebuilds its
layout unchanged and it is signed off again. The release is commit 4bd27a7; the
repository has no tag for it. Its figures come from ``make signoff`` for each grade on
one clean checkout of that commit (run record ``runs/release_1_1.rst``).

Building either grade
---------------------

``GRADE`` picks the grade for every target; the default is ``gmc``.

.. list-table::
   :header-rows: 1

   * - What
     - ``gmc`` (943 ps)
     - ``gmc_fast`` (870 ps)
   * - hand-off views
     - ``make handoff``, into ``build/gmc/``
     - ``make handoff GRADE=gmc_fast``, into ``build/gmc_fast/``
   * - sign-off and own checks
     - ``make signoff``
     - ``make signoff GRADE=gmc_fast``
   * - sign-off configuration
     - ``signoff/gmc.toml``
     - ``signoff/gmc_fast.toml``
   * - layout picture
     - ``doc/layout.png``
     - ``doc/layout_fast.png``

The views of both grades have the same file names; the integration notes describe them
and give the figures of each grade.

Signed-off figures
------------------

From the release run (``runs/release_1_1.rst``). The sign-off command ended SIGNOFF
PASS for both grades.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``gmc``, 943 ps
     - ``gmc_fast``, 870 ps
   * - setup, func at SS
     - the grade's period
     - +32.3 ps
     - +33.2 ps
   * - hold, all modes and corners
     - met
     - +12.9 ps
     - +12.8 ps
   * - throughput
     - at least 1.98 pixels a cycle
     - 1.9978
     - 1.9978
   * - cells after synthesis, in the reference netlist
     - about 48,000 (limit 96,000)
     - 44,844, 46,661
     - 44,574, 46,380
   * - outline, utilization
     - die 23,097.0 to 23,098.5 um2, 54% starting utilization
     - 192.24 x 120.15 um, 54.15%
     - 192.24 x 120.15 um, 54.17%
   * - SLVT share
     - at most 28%
     - 1.96%
     - 5.78%
   * - ``pix_clk`` insertion and skew
     - 350 ps, 80 ps
     - 291.5 / 30.2 ps at SS, 181.9 / 24.1 ps at FF
     - 292.3 / 24.9 ps at SS, 182.1 / 19.0 ps at FF
   * - workload power, of which leakage
     - 
     - 44.6 mW, 0.71 mW
     - 48.4 mW, 0.73 mW
   * - static IR drop
     - 2% a rail
     - 0.86%
     - 0.98%
   * - stage balance
     - within 60 ps
     - 39.7 ps
     - 49.8 ps
   * - enable and constant fanout
     - at most 24
     - 24
     - 24
   * - scan
     - 8 chains within one flop, every flop on a chain
     - 8 chains of 1,016 and 1,017, flush passes
     - the same
   * - mutants, coverage
     - 26 of 30, 90%
     - 27 of 30 (18 of 20 control), 99.2% lines, 96.6% branches
     - the same
   * - planted faults
     - each caught
     - 6 of 6
     - 6 of 6

``signoff/pending`` is empty: the sign-off command has no open item for either grade.
The SLVT cells of the faster grade serve, by the class of the worst path through each,
the compare unit (375), luma (347), input control (327), the map ports (322), the
quantizer (242) and the log2 segment multiply (173) most; the closure record gives the
whole table.

Power against 1.0
-----------------

The faster grade draws 48.4 mW on the workload against 44.6 mW, 8.5% more, of which
2.3 mW are the macros' power estimate scaled by the clock and 1.5 mW the cells. The
workload takes 7.3% less time, so its energy rises by only 0.6% (1,126 nJ against
1,119 nJ). Leakage at TT rises from 0.71 to 0.73 mW: the faster grade has 5.78% SLVT
cells against 1.96% and no RVT cells, where the 1.06 GHz grade's stage balance turns
3,040 cells into RVT. The static IR drop rises from 0.86% to 0.98% of the supply, within
the 2% a rail.

What changed in the flow
------------------------

- The pixel clock's period is set in one place for each grade, its sign-off
  configuration, as the variable ``PIX_CLK_PERIOD`` of its func mode. The func
  constraints read it and derive the 3% setup uncertainty from it, so there is no second
  SDC, and ``make`` reads it from the same file for synthesis and every layout stage.
  ``make`` takes ``GRADE=gmc`` or ``GRADE=gmc_fast`` and builds in ``build/GRADE/``;
  every stage's stamp holds the period.
- The two configurations share everything but their limits, files and modes through
  ``signoff/gmc_block.toml``. The faster grade's power workload runs the bench at
  870 ps.
- Nothing else in the flow changed. The faster grade closed in its first layout run with
  the flow of 1.0 at the new period: synthesis at 870 ps and the same repairs, which
  swap cells to SLVT where the slack needs it. The plan, written before that run, and the
  closure record are ``runs/fast_grade_plan.rst`` and ``runs/fast_grade_closure.rst``.
- CI also synthesizes, places and proves the faster grade (``make ci-layout
  GRADE=gmc_fast``), and ``make checks`` gains ``check-bench-period``, every bench run at
  the grade's period.
- New measurements: ``scripts/failing_endpoints.tcl`` and ``scripts/path_classes.py``
  (setup endpoints by path class), ``scripts/slvt_whatif.tcl`` (what SLVT alone buys on
  a finished layout), ``scripts/slvt_paths.tcl`` (which classes the SLVT cells serve)
  and ``make equivalence-final`` (the project's own equivalence run on the final
  netlist).
- The README and the notes of 1.0 no longer claim a tag ``v1.0``; they name the commit.
- After the release commit, the synthesis rule fails unless every constraint applied and
  the grade's period was met: the synthesis tool only warns about a constraint that it
  can't apply, and without ``PIX_CLK_PERIOD`` it mapped the block with no pixel clock.
  No view changes with it.

The 1.06 GHz grade
------------------

Its layout is the one of release 1.0. In the release run, ``final.def``, ``final.v``,
``final.lef``, ``copies.v``, both Liberty views, both SPEF files, ``final_shift.sdc`` and
both slack reports equal those of the 1.0 release run byte for byte. Two files differ,
for these reasons:

- ``final_func.sdc`` has four more comment lines, the note on where the period comes
  from; its commands are the same.
- ``final.gds`` differs only in the time stamps of its library and cell records; every
  other record is the same.

Known weaknesses and open items
-------------------------------

Nothing below fails a check, but each is a limit of what this release shows. Those of
1.0 stand for both grades (see the release notes of 1.0, "Known weaknesses and open
items"); these are new or changed:

- The sign-off's RTL-to-netlist check notes, for both grades, that compare points of
  ``u_encode.u_fifo.remaining_q`` (44 of 25,996 for ``gmc``, 42 of 25,999 for
  ``gmc_fast`` in the release run) rest on 20,000 random cycles of simulation, not on a
  proof. The project's own equivalence run does not prove them
  either as registers: it compares the placed netlist with the RTL at the block's 102
  outputs and the macros' pins, with registers free (mode replace), and passes with a
  certificate that its checker accepted, for both grades. That proves what
  ``remaining_q`` drives as far as it reaches those pins, not the 44 registers one by
  one. On the final netlists the same job (``make equivalence-final``) ended INCONCLUSIVE
  (exit 2) for both grades, after about 15 minutes each: its checker found no relation
  between the registers. The final netlists therefore rest on the sign-off's
  netlist-to-netlist check, which proves every register of the final netlist equal to
  the reference netlist written at the tree stage. The count of points left to
  simulation moves from run to run: 44 for ``gmc`` in the release runs of 1.0 and 1.1
  (105 in another sign-off of the same layout), and 42 for ``gmc_fast`` in its recorded
  sign-off and in the release run. Their next state holds a 20-bit product
  (a quarter of the height times the beats of a row), which the check's prover leaves
  open.
- The faster grade has one build only: it was closed in its first run, and no second
  placement or seed was tried, so its margin to variation of the flow is not known.
  Its setup slack at sign-off, +33.2 ps, rests as before on the typical-only SRAM view
  for paths through the macros (the worst of which has 46 ps in the 1.0 layout timed at
  870 ps).
- The power and IR figures of the faster grade use the specification's macro power
  scaled by the clock (5.42 and 3.25 mW), which is an estimate like 1.0's.
- The sign-off runs the testbench in every run at the design description's first clock
  (943 ps) for both grades, and the faster grade's power workload alone at 870 ps.
  ``make check-bench-period GRADE=gmc_fast`` runs all twelve runs at 870 ps in the
  simulator, and they pass, but the sign-off's own bench, gate-level, coverage and
  mutant runs of the faster grade are at 943 ps. The bench counts cycles, so its checks
  do not depend on the period, except where the two clocks' phases meet.
- Synthesis at 870 ps puts 1,196 cells into SLVT by its estimate before layout, some of
  them on paths with much slack (the register port). The share (5.78%) is far from the
  cap, and no recovery of that power was tried.
- The faster grade's hold repair adds 2,675 buffers (537 on scan paths), against 2,663
  (494) in the 1.06 GHz grade, for the same reasons that 1.0 lists.
