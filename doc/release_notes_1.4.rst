Release notes: gmc 1.4
======================

gmc 1.4 is a new spin of the three builds: ``gmc`` (1.06 GHz), ``gmc_fast`` (1.15 GHz)
and ``gmc3`` (three lanes). The map-out FIFO change that 1.3 shipped as ECOs on the 1.2
layouts is now in the RTL, and new clock gates recover the power that the 1.2 layouts
left behind. Each build was taken through the whole flow again at its period, in its
frozen outline, with its pins and floorplan.

The release's code is commit 572fe6a; the repository has no tag for it. Its figures come
from the release run of 572fe6a, one clean checkout beside the locked limits where ``make
signoff THREADS=4 SIGNOFF_ARGS=--record`` ran once for each build, side by side (run
record "Release 1.4 spin", section "gmc_fast's two open items"). All three builds ended
SIGNOFF PASS with every own check passing, and ``signoff/pending`` is empty. The commits
after 572fe6a add the recorded figures, these documents and comments in ``tools/``.

A first release run, of 153b712 (and, for ``gmc``, 7e0798e after the stage balance step
was mended), closed ``gmc`` and ``gmc3`` but left ``gmc_fast`` open on its port budgets,
4.75 ps off the mean clock arrival at SS, and on its starting utilization, 54.21%. Both
are closed in 572fe6a, so every view of this release is new against that run.

For integration
---------------

- Pins, pin positions, outline, periods, port budgets and behaviour at the ports are
  those of 1.3. The budgets now count from the mean clock arrival itself: each delay in
  the SDC views is moved by the reference register's offset from the mean on the
  extracted wires at the slow corner (``gmc_fast``'s stream inputs read ``-max 385.0349``
  from its reference register, 5.03 ps early), and stays as written at another corner. The ``map_out`` drop at a new pass, ``STATUS.MAP_HELD`` and the refusal
  of an encode ``START`` behind a held beat are as in the ECO builds of 1.3.
- The views are new layouts, so the netlist, LEF obstructions, Liberty, SPEF, SDC and
  GDS are new. The LEF's pins are the same.
- The Liberty libraries are named by build and corner: ``gmc_ss`` and ``gmc_ff``,
  ``gmc_fast_ss`` and ``gmc_fast_ff``, ``gmc3_ss`` and ``gmc3_ff``. The first line of each
  SDC view names its build (``# gmc_fast functional mode ...``). The cell names stay
  ``gmc`` and ``gmc3``. No library name is also the name of a build.
- ``scan_en`` also opens every new clock gate, so in shift each macro is clocked on
  every cycle, as before. In functional mode a macro sees a clock edge only for an
  access, so the block's current is lower on average and comes in steps at each access.
- OpenSTA's shift view gives no setup check to registers behind a clock gate. More
  registers now sit behind one (the lanes' logarithms and gain, and the accumulator);
  the integration notes give the counts.

The integration notes give the figures of the views: clock latency, budgets, power and
IR drop.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT, sign-off ``power`` (1.3; target)
     - 35.07 mW (44.6; at most 40.1)
     - 38.02 mW (48.3; at most 43.4)
     - 49.57 mW (59.4; at most 53.4)
   * - sequential, combinational, clock, macros (Liberty + fixed estimate), leakage
     - 8.22, 4.12, 2.73, 20.00 (1.00 + 19.0), 0.71
     - 8.98, 4.47, 2.96, 21.62 (1.03 + 20.59), 0.73
     - 10.33, 6.24, 3.34, 29.65 (1.15 + 28.5), 0.74
   * - standard-cell area (1.3)
     - 7,193.7 um2 (7,288.8)
     - 7,179.8 um2 (7,273.7)
     - 9,215.8 um2 (9,276.9)
   * - hold buffers (1.4 baseline)
     - 1,699 (2,849)
     - 1,296 (2,586)
     - 1,727 (3,211)
   * - setup at SS, hold (1.3)
     - +25.8, +6.4 ps (+35.5, +12.3)
     - +18.6, +3.9 ps (+14.4, +12.2)
     - +33.3, +7.7 ps (+19.1, +11.4)

The fixed macro estimate of the limits is counted as before. Every build meets its
power target and keeps its standard-cell area below 1.3's.

What changed
------------

- RTL: each SRAM wrapper gates its macro's clock by the chip enable, which is now formed
  from flops (the bank's read term without the forward compare; the line buffer's row
  compare made a cycle ahead in ``row_ready_q``). One gate a lane stops the logarithms
  and the gain, and one gate the accumulator, in a verify pass; each opens on the pass
  start and in reset. Test pins are on ``scan_en``. Every gate has an assertion that its
  clock rises only by its rule, and the unit gates also one that their clock runs on
  every pass start and in reset.
- Bench: the 1.3 bench, unchanged. Its five directed runs of the map-out FIFO stand as a
  second bench of every build, since the sign-off's bench takes twelve runs, and ``make
  check-directed-runs`` judges them on the RTL and the final netlist.
- Planted faults: the 22 of 1.3 written against the folded RTL, and two that hold a gate
  open and fail the workload run through its assertion.
- Flow: the clock-tree stage hangs each macro's gate on the input net of the nearest
  leaf of its group, resized to ICGx5; placement keeps every port's net and buffer from
  the repairs; hold is repaired to 5 ps on placement estimates with 30 ps of setup
  kept, not at all on the global routes, and in the timing ECO with its margin held as
  uncertainty; cells on paths with slack are sized down or moved to a higher threshold
  on the global routes.
- Constraints: every port budget is moved by its reference register's offset from the
  mean clock arrival, as the session that reads the constraints times it, and the final
  timing, the SDC writer and the read-back check read the constraints after the
  extracted wires. On ``gmc_fast`` no register outside the clock gates arrives within
  4.75 ps of the mean, so a reference register alone could not meet it.
- Synthesis: ``gmc_fast``, which shares the outline frozen for ``gmc``, is synthesized
  with the area goal beside its clock (6,873.1 against 6,883.1 um2 of cells, 54.16%
  starting utilization against 54.21%).
- Own checks: ``scripts/power_units.py`` gives power by unit; ``make check-directed-runs``.
- The ECO builds of 1.3 and ``gmc_respin`` are gone. The ECO flow's scripts and
  ``make eco-patch-test`` stay.

Known weaknesses and open items
-------------------------------

Nothing below fails a check of ``make signoff`` unless it says so. Each is a limit of
what this release shows, and holds for all three builds unless a build is named.

New in 1.4:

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
- The hold margins are smaller than 1.3's (+3.9 to +7.7 ps against +11.4 to +12.3 ps), since hold is no longer padded past its margin; ``gmc_fast``'s is the smallest. ``gmc3``'s insertion delay is 333.5 ps at SS, 16.5 ps under the limit.
- The quantizer and the packer are not gated in a verify pass (about 0.15 mW).
- The expected saving in the specification was derived from 1.3's power by unit.
- ``make equivalence-final`` is still undecided. The checker's lead, that
  ``u_regfile.rdata_q[0]`` may hold the complement, was tried once: the only job key that
  allows it needs paired registers, and the run ended on 8,345 registers without a
  partner (``tools/equivalence_final_complement.txt``).

Carried from 1.3 and earlier:

- The encode refusal does not cover an encode ``START`` accepted after a register-side
  reset during an encode pass (interface description).
- Six sign-offs at once need more than the machine's 47 GB.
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
- The ECO flow's patch script copies each changed register's cone whole (release 1.3).
