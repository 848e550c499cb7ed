Release notes: gmc 1.6
======================

gmc 1.6 is a new run of the three builds ``gmc`` (1.06 GHz), ``gmc_fast`` (1.15 GHz) and
``gmc3`` (three lanes) from RTL that carries the pass flag of the 1.5 metal builds and
four mends around the resets. It has no metal-only build: each build of 1.6 behaves at
its ports as the 1.5 metal build of the same base, except in the first edges of a
register-side reset and in a short gap between two pixel resets, where 1.5 could lose
results, start a pass that nobody saw accepted, or leave ``BUSY`` high for good.

The release's code is commit 6b79d06; the repository has no tag for it. Its figures come
from the release run of 6b79d06, one clean checkout beside the locked limits where ``make
signoff THREADS=4 SIGNOFF_ARGS=--record`` ran once for each build, side by side (run
record "Release 1.6", section Release run). All three ended SIGNOFF PASS with every own check passing,
and ``signoff/pending`` is empty. A first release run, of 08ad1f8, had also ended
SIGNOFF PASS on all three but missed the starting utilization of the frozen outlines
(54.37 / 54.26 / 54.33% against 54.0 +- 0.2), and 6b79d06 sets the synthesis goal and
effort per build for it. The commits after 6b79d06 add the
recorded figures, these documents and the pictures.

For integration
---------------

- The pins, pin positions, outlines, periods and port budgets are those of 1.5. The
  layouts are new, so every view is new. Each layout carries spares as in 1.5
  (441 on ``gmc``, 461 on ``gmc_fast``, 601 on ``gmc3``), none of them in use.
- A parent that took a metal-only build of 1.5 takes the 1.6 build of the same base. Its
  Liberty libraries are named by build and corner (``gmc_ss``, ``gmc_fast_ff``,
  ``gmc3_ss`` and so on), and the cell names stay ``gmc`` and ``gmc3``.
- ``STATUS.BUSY`` also reads 1 while the pixel side holds a pass, in every build, and a
  ``START`` written then is refused with ``CMD_ERR``. ``STATUS`` resets to 0x41. The rule
  of the 1.5 base builds that software must not write an encode ``START`` after a
  register-side reset during an encode pass is gone: that ``START`` is refused until the
  old pass ends.
- A register request first sampled on edge 2 or 3 of a register-side reset, whose
  ``cfg_ack`` the closed port hides, has no effect that outlives the reset. A ``START``
  there is never sent to the pixel side, and the held request is served as the first
  access after the reset.
- Results that load on edges 1 to 3 of a register-side reset load again after it, whole,
  with ``DONE`` and ``BUSY`` low. The results' acknowledge to the pixel side comes two
  ``reg_clk`` edges after the load, so a command that waits behind the results is taken
  up to two ``reg_clk`` cycles later than in 1.5. No stated figure depends on that time.
- The pixel side takes a command from the crossing only from the 16th ``pix_clk`` edge
  after its logic leaves reset. A ``START`` that waits across two pixel resets a few
  edges apart runs after the second, or is dropped with ``ABORT`` where the register
  side saw the gap. 1.5 could take it in the gap, lose it and hold ``BUSY`` at 1 with
  neither ``DONE`` nor ``ABORT``.
- The interface description gives every edge (sections Resets, A pass that outlives a
  register-side reset, Writes and reads during a pass). It also states now that a refused
  ``START`` leaves ``DONE`` and ``ABORT`` as they are, on which edge ``cfg_ack`` rises,
  and that the time between two reset pulses is free. The integration notes give 34
  ``pix_clk`` cycles, not 33, between a measure pass's port opening and that of encode
  and verify.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT, sign-off ``power`` (1.5; at most)
     - 35.38 mW (35.21; 35.42)
     - 38.12 mW (38.12; 38.40)
     - 49.55 mW (49.57; 50.07)
   * - standard-cell area with spares; without (1.3's)
     - 7,191.0; 7,132.4 um2 (7,288.8)
     - 7,185.4; 7,124.3 um2 (7,273.7)
     - 9,298.2; 9,218.5 um2 (9,276.9)
   * - setup func SS; worst hold (1.5)
     - +22.1; +7.0 ps (+27.0; +6.0)
     - +11.4; +5.8 ps (+25.2; +5.9)
     - +26.3; +6.7 ps (+26.0; +5.8)
   * - starting utilization (54.0 +- 0.2)
     - 53.83%
     - 53.96%
     - 54.12%
   * - synthesis goal, effort
     - area, high
     - balanced, high
     - area, medium
   * - hold buffers (1.5)
     - 1,608 (1,707)
     - 1,275 (1,597)
     - 1,587 (2,170)
   * - planted faults caught
     - 34 of 34
     - 34 of 34
     - 34 of 34

Every other target of 1.5 holds on every build: clock insertion and skew, stage
balance, fanout, IR drop, SLVT share, scan, throughput and latency (README, Status).

What changed
------------

- RTL: the pass flag and its synchronizer (from ``eco/rtl.patch``), the command request
  raised only while the register port is open, the results' acknowledge two edges after
  the load and only while that port is open, and the pixel side's 16 edges before its
  first take after a reset.
- Bench: the register model follows the pass flag and the mends; the four pass-flag runs
  of the 1.5 metal levels and three new directed runs (``reg_reset_start_edge``,
  ``reg_reset_results_edge``, ``reg_reset_encode_start``) join the extra bench, which now
  holds twelve runs. ``pass_held_pix_reset`` gains a sweep of two
  close pixel resets with a ``START`` waiting in the crossing.
- Planted faults: the nine of the pass flag, three rebased onto the new register file,
  and four on the mended lines (``cmd_request_when_closed``, ``results_ack_next_edge``,
  ``results_ack_gate_ignored``, ``take_before_settled``).
- Own checks: ``make check-vt`` keeps the Vt script's exit status (it passed a layout over
  the 28% SLVT cap before), and ``make check-vt-faults``, part of CI, shows it failing on
  ``tests/cases/vt_faults/over_cap.def``.
- Synthesis: the goal and effort are set per build (``tools/flow.mk``), so that each
  build lands in its outline's starting utilization.
- Build and CI: the metal levels and the test of the 1.3 ECO patch script leave the
  Makefile and CI. Their scripts, patches and configurations stay in the tree and build
  at 7a12b09 (``eco/README.rst``).

Known weaknesses and open items
-------------------------------

Nothing below fails a check of ``make signoff`` unless it says so.

New in 1.6:

- Three planted faults of the map-out FIFO (``encode_keeps_ring``, ``count_held_lost``,
  ``count_taken_kept``) are no longer planted. Each needs an encode command taken while
  beats of an earlier pass wait, which the pass flag now rules out, so no run can show
  them. This drops a check that 1.5's base builds had.
- The last part of ``map_held_reg_reset`` (an encode ``START`` accepted behind a register
  reset in mid-encode) stays left out, as at the 1.5 metal levels, since the flag refuses
  that ``START``; ``reg_reset_encode_start`` checks the refusal instead.
- Results that load on the edge before ``reg_rst_n`` falls are acknowledged and then
  cleared with the register state, as any results loaded before a reset. The interface
  description says so.
- The new runs place the results' load edge and the request's first sampling edge from
  the stated timing; the ports do not show them. The simulators have no metastable
  stage, so the counts one edge later rest on reasoning. ``reg_reset_start_edge`` uses
  a 4 x 4 frame and ``reg_reset_encode_start`` the 256 x 64 workload, and the latter
  releases the sink once the old pass's results are in, because a sink held until the
  new command's take would hold ``MAP_HELD`` at 1 and the ``START`` refused.
- The pixel reset's close-pulse case (16 edges before a take) was found by the design
  review of the mends, not by a test of 1.5; it was in 1.5 too.
- The two-pulse sweep takes the register side as seeing a gap exactly when a ``reg_clk``
  edge falls in it, which holds in simulators without a metastable stage. Between a gap
  that no edge sees and one of two ``reg_clk`` cycles either outcome passes. It sweeps
  measure passes of a 4 x 4 frame only, and its fault fails it at three to five of the
  trials, where the phases leave a gap that no edge sees.
- The design review of the mends ran no netlist, no scan shift and no 870 ps case, and
  took metastable stages by reasoning.
- The synthesis settings were chosen from five trial syntheses by their starting
  utilization, so the three builds now differ in goal and effort. ``gmc_fast``'s setup
  margin fell from +25.2 to +11.4 ps, and ``gmc``'s power, 35.38 mW, is 0.04 mW under its
  limit. The band of +-0.2 points is narrower than the synthesis's own variation with
  the text, so the next RTL change may need the settings again.
- The bench author measured the twelve runs of the sign-off's bench at about 43 s at two
  lanes and 56 s at three, four side by side on a loaded machine, against the sign-off's
  advice of 40 s together; it was not measured on an idle machine. The bench check passed.

Carried from 1.5 and earlier (the items of the metal levels are gone with them):

From 1.5:

- No run puts a verify pass across a register reset, nor a ``START`` waiting behind a
  pass that outlived a register reset when a pixel reset comes (review row S9).
- No constraint holds the order in which the pass flag, the map valid bit and the
  results' request reach the register side; every path from ``pix_clk`` to ``reg_clk``
  has only the 3,759 ps maximum delay (review row S10).
- For a pass that outlived a register reset, ``BUSY`` can read 0 up to two edges before
  ``DONE`` reads 1 (row S7), and with the pixel side in reset a register reset leaves
  the flag masked (row S6). Both are stated in the interface description.
- The planted fault of row S2 (the flag taken from ``pass_active``) fails a run only at
  943 ps, so no run at 870 ps shows it.
- The random-start runs that showed the flag's assertion firing (row S8) were repeated
  only in part: three seeds of five runs with random start values in Verilator passed.
- Spare flops carry no ``dont_touch``, since the tree builder stops on one, so a repair
  may resize one; ``make check-spares`` would fail such a layout.

From 1.4:

- ``gmc_fast`` meets its starting utilization (54.16%) only through the area goal of its
  synthesis, whose estimate then misses the 870 ps clock by 0 ps where the balanced goal
  met it with 9 ps to spare; the layout's repair closes it. The fold of the 1.3 change
  had added about 10 um2 of synthesized cells.
- The SDC views carry each budget's offset from the mean as the flow's extraction gives
  it at the slow corner. Measured for the integration notes on the sign-off's parasitics,
  the views' reference pins stand up to 1.24 ps off the mean at SS (``gmc``'s ``pix_clk``),
  and at FF ``gmc_fast``'s ``pix_clk`` budgets stand 4.38 ps late, every other one 1.21 ps
  or less. No check of ``make signoff`` judges the views' offsets at FF; the sign-off's
  ``sdc`` check reads the constraints themselves.
- The sign-off's bench takes twelve runs, so the five directed runs of the map-out FIFO
  stand in a second bench. The sign-off counts them for coverage and mutants but not
  at a release and does not judge them as a bench; ``make check-directed-runs`` does, on
  the RTL and the final netlist. Their planted faults run at two lanes for every build.
- The sign-off's mutant runs leave assertions out, so no gate assertion kills a mutant of
  a gate's enable there; such a mutant is replaced only where the sign-off proves that it
  changes no output (design review, P14).
- With a gate, a macro's read data holds its last word, so a capture taken a cycle late
  would go unseen in simulation, where the model had shown an unknown word (P10). The
  capture in the cycle after the read is a rule of the RTL, shown by a scratch run with a
  mask in the wrappers, which the RTL may not carry.
- The verify, statistics and accumulator gate assertions read their own module's inputs,
  the same that form the enable, so a wrong pass input to those units is not caught
  there, and the statistics assertion does not look at the stall enable. The guard of
  every assertion against a random start state rests on the flop's declared start value.
- About 600 of the hold buffers are needed by the final timing (a removal trial on a
  development layout of ``gmc``, with five port-path ends left a few tenths of a ps
  short in it). The accumulator's clock group is left up to 19 ps early by the balance
  step's 20 ps threshold, and the line buffers' ICGx5 gates come 6 to 15 ps after their
  group's flops, which keeps about 190 buffers at their pins.
- The hold margins are smaller than 1.3's (+5.8 to +6.0 ps in 1.5 against +11.4 to
  +12.3 ps), since hold is no longer padded past its margin. ``gmc3``'s insertion delay
  is 339.4 ps at SS in 1.5, 10.6 ps under the limit.
- The quantizer and the packer are not gated in a verify pass (about 0.15 mW).
- The expected saving in the specification was derived from 1.3's power by unit.
- ``make equivalence-final`` is still undecided. The checker's lead, that
  ``u_regfile.rdata_q[0]`` may hold the complement, was tried once: the only job key that
  allows it needs paired registers, and the run ended on 8,345 registers without a
  partner (``tools/equivalence_final_complement.txt``).

From 1.3 and earlier:

- The first global-route pass left tracks over capacity on the 1.2 layouts (34 on
  ``gmc3``, 85 on ``gmc``), which the router's extra rounds cleared; it was not measured
  again on the 1.4 layouts.
- The SDC read-back shows the timers' own clock-tree, pessimism-removal and library lines
  without judging them. OpenSTA times no register behind a clock gate in shift mode,
  reads output budgets from a reference pin's late arrival, and reads ``gmc3``'s hold up
  to 2.1 ps more optimistic.
- The stream inputs' hold buffers rest on a 0 ps minimum input delay.
- The power check counts the macros twice (their Liberty power and the limits' fixed
  estimate), and ``gmc3``'s macro figures are an upper bound.
- The sign-off's RTL-to-netlist check rests some compare points of
  ``u_encode.u_fifo.remaining_q`` on random simulation.
- The fast grade has one build, with no second seed or placement tried.
- Mutant survivors of the sign-off's draw that no short test reaches at the ports (the
  sign-off's mutants check lists them for each build).
- A status request in the two ``pix_clk`` edges between a reset pin's fall and the
  internal reset can reach the register side one edge later under metastability. That
  rests on reasoning only.
- The SRAMs have a typical view only, so every figure through them is an estimate, and
  DRC and LVS treat them as black boxes. The DRC deck runs on a sample of windows.
- The IR check feeds the grid at every M9 strap; the parent grid's drop comes on top.
- The clock trunk's non-default rule is double spacing only.
- The testbench drives zeros into the unused lanes of a part-filled beat, and the
  four-state check never sees ``map_out_tdata`` under ``tvalid``.
- ``scripts/worst_paths.tcl`` with 400 paths crashes the router.
- ``route_%.spef`` is still remade by date rather than content.
- The ECO flow's patch script of 1.3, now outside the build, copies each changed
  register's cone whole.
