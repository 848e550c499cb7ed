Release notes: gmc 1.3
======================

gmc 1.3 changes what a new pass does to the map-out FIFO. It is delivered as three ECO
builds on the routed layouts of release 1.2: ``gmc_eco`` (1.06 GHz), ``gmc_fast_eco``
(1.15 GHz) and ``gmc3_eco`` (three lanes). Each is its 1.2 build's database with the
change patched in, with the same pins, outline, cell places and clock trees. The RTL,
testbench, constraints and flow of 1.2 stay as they were, and ``make`` still rebuilds the
1.2 layouts byte for byte. The change is a patch in ``eco/`` that the build applies to
a copy of the sources.

The release is commit 97a99cb; the repository has no tag for it. Its figures come from
one clean checkout of 97a99cb beside the locked limits, where ``make signoff`` ran once
for each of the three 1.2 builds and the three ECO builds, and every one ended SIGNOFF
PASS with all own checks passing (run record "Release 1.3").

What software sees
------------------

In 1.2 a new pass neither emptied the map-out FIFO nor cleared its pointers, so software
had to take every map beat of an encode pass before the next ``START``. A photo given
up after its encode pass, with beats still waiting, put those beats at the head of the
next photo's map. That rule is replaced.

- A measure or encode command drops the beats that wait behind the FIFO's output
  register, on the edge at which the pixel side takes the command.
- A beat that ``map_out`` already presents stays until the sink takes it, as
  AXI4-Stream requires. ``STATUS.MAP_HELD`` (bit 6) shows it through a synchronizer on
  ``reg_clk``, and reads 1 in a register-side reset until it has sampled the FIFO.
- An encode ``START`` while ``MAP_HELD`` reads 1 is refused with ``CMD_ERR``, so no beat of
  an earlier pass can lead a new map.
- A verify command drops nothing, because the tail of the same photo's map may still be
  leaving, and a measure command never waits on ``map_out``.
- ``STATUS`` reads 0x40 after a register-side reset until the synchronizer has sampled.

The interface description gives the cycle rules (section "The map-out FIFO at a new
pass"), and the integration notes what software does with them. A photo given up is
started again with its measure pass as usual. One case stays with software: after a
reset of the register side alone during an encode pass, it must start the photo again
with a measure pass.

Building
--------

.. list-table::
   :header-rows: 1

   * - What
     - ``gmc_eco``
     - ``gmc_fast_eco``
     - ``gmc3_eco``
   * - base, built first in the same checkout
     - ``build/gmc``
     - ``build/gmc_fast``
     - ``build/gmc3``
   * - hand-off views
     - ``make handoff GRADE=gmc_eco``
     - ``make handoff GRADE=gmc_fast_eco``
     - ``make handoff GRADE=gmc3_eco``
   * - sign-off and own checks
     - ``make signoff GRADE=gmc_eco``
     - ``make signoff GRADE=gmc_fast_eco``
     - ``make signoff GRADE=gmc3_eco``
   * - sign-off configuration
     - ``signoff/gmc_eco.toml``
     - ``signoff/gmc_fast_eco.toml``
     - ``signoff/gmc3_eco.toml``

An ECO build makes its base by a make of the released build if the base is missing or
stale, so run the released build's ``make signoff`` first, or start the ECO build's once
the base's layout stands. The Liberty libraries are named by build and corner
(``gmc_eco_ss``, ``gmc_eco_ff`` and so on), and each SDC view's first line names its build.

Signed-off figures
------------------

The ECO builds ended SIGNOFF PASS in the release run of 97a99cb, each in one call of
``make signoff`` with 31 checks (lock, frozen, equiv, rtl, goals, faults and record among
them), and every own check passed there. Their figures equal those of their recorded
sign-off (bc149a3) on the development layouts, whose views the release run rebuilt byte
for byte. The 1.2 builds ended SIGNOFF PASS in the same run and came out byte for byte as
in release 1.2, so their figures are those of the release notes of 1.2. A first release
run of df227c3, with six sign-offs side by side, lost four of them to the out-of-memory
killer (run record "Release 1.3").

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``gmc_eco``
     - ``gmc_fast_eco``
     - ``gmc3_eco``
   * - setup, func at SS (1.2 in brackets)
     - the build's period
     - +35.5 ps (+41.3)
     - +14.4 ps (+31.0)
     - +19.1 ps (+58.8)
   * - hold, all modes and corners
     - met
     - +12.3 ps (+12.3)
     - +12.2 ps (+12.2)
     - +11.4 ps (+11.4)
   * - cells added, removed, resized, moved
     - ports, pins, outline, placement and clock trees kept
     - 280, 132, 9, 0
     - 219, 138, 3, 0
     - 200, 128, 1, 0
   * - nets routed again
     - 
     - 835
     - 705
     - 664
   * - cells in the reference netlist
     - about 48,000
     - 46,735
     - 46,458
     - 60,563
   * - throughput
     - at least 1.98 pixels a cycle (2.96 for ``gmc3_eco``)
     - 1.9978
     - 1.9978
     - 2.9719
   * - SLVT share
     - at most 28%
     - 2.20%
     - 6.03%
     - 2.18%
   * - ``pix_clk`` insertion and skew
     - 350 ps, 80 ps
     - 291.5 / 29.1 ps at SS, 181.5 / 23.5 ps at FF
     - 292.4 / 26.1 ps, 182.9 / 19.8 ps
     - 313.8 / 37.1 ps, 192.0 / 23.7 ps
   * - workload power, of which leakage
     - 
     - 44.6 mW, 0.71 mW
     - 48.3 mW, 0.73 mW
     - 59.4 mW, 0.73 mW
   * - static IR drop
     - 2% a rail
     - 1.08%
     - 1.08%
     - 0.90%
   * - stage balance
     - within 60 ps
     - 50.8 ps
     - 45.1 ps
     - 42.3 ps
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
     - 27 of 30 (18 of 20 control), 99.2% lines, 96.7% branches
     - the same, at 870 ps
     - 28 of 30 (18 of 20), 99.5% lines, 97.3% branches
   * - planted faults
     - each caught
     - 22 of 22
     - 22 of 22
     - 22 of 22

``signoff/pending`` is empty.

What changed
------------

- ``eco/rtl.patch``: the FIFO's drop (read pointer, stored count, output valid bit and
  fill level), the command decode that drives it, the encode refusal and ``STATUS``
  bit 6, and a two-flop synchronizer that resets to 1.
- ``eco/bench.patch``: the testbench's reference follows the new rules, and five
  directed runs in a second bench of the same file (``map_drop_edge``, ``map_held``,
  ``map_verify_tail``, ``map_drop_reset``, ``map_held_reg_reset``) cover rows E1 to E3
  and E7 of the design review, the edges of a pop, back-to-back commands and both
  resets. Each fails on the released RTL. No existing run changed. The model needed no
  change, since it computes one frame's results and the drop is a sequencing rule.
- ``scripts/eco_patch.py``, ``flow/eco_reference.tcl`` and ``flow/eco_layout.tcl``
  derive the netlist patch from a synthesis of the patched RTL and apply it to the
  base's reference netlist and routed database. ``make eco-patch-test`` tests the
  derivation on small netlists.
- 16 planted faults on the patched lines, each caught by ``make check-eco-runs``.
- ``gmc_respin`` takes the patched RTL through ``gmc``'s whole flow with no ECO, to show
  that the change closes from its RTL. It is no release build.

Known weaknesses and open items
-------------------------------

Nothing below fails a check of ``make signoff``, but each is a limit of what this release
shows. They hold for all six builds unless a build is named.

New in 1.3:

- The netlist patch copies each changed register's cone whole. The 71 command-word
  registers changed only through the ``START`` acceptance, so about 70 AO32 muxes were
  copied where rebuilding the acceptance net alone would have taken a few gates. A
  metal-only version of this patch would need about 200 spare gates a build (run record
  "Functional ECO of release 1.3").
- The ECO's setup margin is smaller than the 1.2 build's: +14.4 ps on ``gmc_fast_eco``
  and +19.1 ps on ``gmc3_eco`` against +31.0 and +58.8 ps, on paths from the command
  word to the FIFO's pointers through copied gates. The re-spin of the same RTL closes
  at +48.0 ps.
- The write pointer's next state changed formally (it does not advance on a drop edge,
  on which no push can come), so it is patched too.
- The planted faults of the patched lines run at two lanes for every ECO build, and the
  sign-off's own mutant draw hit none of those lines.
- The sign-off's bench check does not run the five directed runs, which stand in a
  second bench; they count in its coverage and mutants checks, which need every run to
  pass, and ``make check-eco-runs`` runs them.
- The encode refusal does not cover an encode ``START`` accepted after a register-side
  reset during an encode pass (interface description).
- ``make equivalence-final`` still ends undecided, with the resets named too
  (``tools/equivalence_final_reset.txt``).
- At df227c3 the synthesis stamp of an ECO build was written without the include files
  on its first make in a fresh checkout, so a second call synthesized again and found
  the rest unchanged. 1c5aa01 fixes the Makefile; the release run of 97a99cb made each
  build in one call.
- Six sign-offs at once need more than the machine's 47 GB (6 to 8 GB each): in the
  first release run the out-of-memory killer stopped four of them. The release run ran
  at most three at once.
- The 1.2 builds keep their view names, so ``gmc_fast`` is still both a build and the
  fast-corner library of the 1.2 views, and the SDC views of ``gmc3`` keep the title
  "gmc functional mode".

From 1.2, 1.1 and 1.0, for all builds:

- The first global-route pass leaves 34 tracks over capacity on ``gmc3`` (85 on
  ``gmc``), which the router's extra rounds clear.
- The SDC read-back shows the timers' own clock tree, pessimism-removal and library
  lines without judging them. OpenSTA times no register behind a clock gate in shift
  mode, reads output budgets from a reference pin's late arrival and reads ``gmc3``'s
  hold up to 2.1 ps more optimistic.
- The command word's crossing keeps 272 hold buffers in shift and capture on ``gmc3``.
  The global-route repair adds hold buffers that the extracted wires do not need (602 on
  one leaf of ``gmc``, about 290 on ``gmc3``'s compare paths), for a cause not found.
- The stream inputs' hold buffers rest on a 0 ps minimum input delay.
- The power check counts the macros twice, and ``gmc3``'s macro figures are an upper
  bound.
- ``gmc3``'s insertion delay is set by the statistics gate's last pad buffer.
- The sign-off's RTL-to-netlist check rests some compare points of
  ``u_encode.u_fifo.remaining_q`` on random simulation.
- The fast grade has one build, with no second seed or placement tried.
- Mutant survivors of the sign-off's draw: the verify unit's enable and its hold arm,
  the accumulator running in a verify pass, and the top leaf of the ``PIXELS`` count.
  None changes anything at the ports that a short test reaches.
- A status request in the two ``pix_clk`` edges between a reset pin's fall and the
  internal reset can reach the register side one edge later under metastability. That
  rests on reasoning only.
- The SRAMs have a typical view only, so every figure through them is an estimate, and
  DRC and LVS treat them as black boxes. The DRC deck runs on a sample of windows.
- The IR check feeds the grid at every M9 strap; the parent grid's drop comes on top.
- Hold buffers remain on scan paths, and the clock trunk's non-default rule is double
  spacing only.
- The testbench drives zeros into the unused lanes of a part-filled beat, and the
  four-state check never sees ``map_out_tdata`` under ``tvalid``.
- ``scripts/worst_paths.tcl`` with 400 paths crashes the router.
