Release notes: gmc 1.5
======================

gmc 1.5 is a spin of the three builds ``gmc`` (1.06 GHz), ``gmc_fast`` (1.15 GHz) and
``gmc3`` (three lanes) whose layouts carry spare cells, with the RTL, bench, constraints
and targets of 1.4, and a metal-only build on each of those layouts, ``gmc_metal``,
``gmc_fast_metal`` and ``gmc3_metal``. The metal builds close the one interface case that
software has had to avoid since 1.3: after a register-side reset in mid-pass, ``BUSY``
read 0 while the pixel side still ran the pass, and an encode ``START`` written then could
meet a beat of the old pass.

The release's code is commit 7a12b09; the repository has no tag for it. Its figures come
from the release run of 7a12b09, one clean checkout beside the locked limits where ``make
signoff THREADS=4 SIGNOFF_ARGS=--record`` ran once for each base build, side by side,
and once for each metal level after its base had ended (run record "Release 1.5",
section Release run). All six ended SIGNOFF PASS with every own check passing, and
``signoff/pending`` is empty. The commits after 7a12b09
add the recorded figures, these documents, the pictures and the picture script's marking
of the spares that a patch took.

For integration
---------------

- The base builds have the pins, pin positions, outline, periods, port budgets and
  behaviour at the ports of 1.4. Their layouts are new: each carries about 1% of its
  cells as spares (461 on ``gmc`` and ``gmc_fast``, 601 on ``gmc3``) with inputs tied and
  outputs open, so every view is new. The scan chains are longer by the spare flops,
  1,024 or 1,025 flops a chain on ``gmc`` and ``gmc_fast`` and 1,244 on ``gmc3``.
- A metal build is its base's layout with only wires and vias on M1 to M7 changed: the
  same cells in the same places, fill included, the same pins, outline, clock tree and
  supply layers (M8, M9, V7 and V8). A chip that holds a base build takes its metal build
  on new metal masks alone. The masks that change are listed below.
- In the metal builds ``STATUS.BUSY`` also reads 1 while the pixel side holds a pass, and
  a ``START`` written then is refused with ``CMD_ERR``. Configuration writes are never
  refused by it. A ``START`` whose acknowledge comes by the fifth ``reg_clk`` edge after
  ``reg_rst_n`` rises (the sixth with a metastable stage) is refused even with the pixel
  side idle, and ``STATUS`` reads 0x41 until then, or 0x40 while the pixel side is in
  reset. Software no longer has to avoid an encode ``START`` after a register-side reset
  during an encode pass: it is refused until the old pass ends. The interface
  description, section A pass that outlives a register-side reset, gives every edge.
- In the base builds nothing changes at the ports, and the rule for software of 1.4
  stands: after a register-side reset during an encode pass, no encode ``START`` until
  the photo is started again with a measure pass.
- The metal builds' Liberty libraries are ``gmc_metal_ss`` and ``gmc_metal_ff``,
  ``gmc_fast_metal_ss`` and ``gmc_fast_metal_ff``, ``gmc3_metal_ss`` and
  ``gmc3_metal_ff``. The first line of each SDC view names its build. The cell names stay
  ``gmc`` and ``gmc3``. The views are in ``build/BUILD/``, with the file names of the base
  builds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - workload power at TT, sign-off ``power`` (1.4; at most)
     - 35.21 mW (35.07; 35.42)
     - 38.12 mW (38.02; 38.40)
     - 49.57 mW (49.57; 50.07)
   * - standard-cell area with spares; without (1.3's)
     - 7,255.5; 7,194.3 um2 (7,288.8)
     - 7,257.2; 7,196.0 um2 (7,273.7)
     - 9,324.0; 9,244.2 um2 (9,276.9)
   * - spares: cells, share of cells, share of area
     - 461, 0.95%, 0.84%
     - 461, 0.96%, 0.84%
     - 601, 0.95%, 0.86%
   * - setup func SS; worst hold (1.4)
     - +27.0; +6.0 ps (+25.8; +6.4)
     - +25.2; +5.9 ps (+18.6; +3.9)
     - +26.0; +5.8 ps (+33.3; +7.7)
   * - metal build: spares used (gates, flops), masks changed
     - 8, 3; V1 to V6 and M2 to M7
     - 23, 3; the same
     - 8, 3; the same
   * - metal build: setup; worst hold
     - +27.0; +5.6 ps
     - +25.2; +5.9 ps
     - +26.0; +5.8 ps

Every other target of 1.4 holds on every build and metal level: clock insertion and
skew, stage balance, fanout, IR drop, SLVT share, scan, throughput, latency and the
starting utilization in the frozen outline (README, Status).

What changed
------------

- Flow: a placement step (``flow/spares.tcl``) inserts the spares after global
  placement by the rule of the specification, and the scan stitching and the tree stage's
  reorder keep each spare pair adjacent with no spare last on a chain.
- Own checks: ``make check-spares`` judges the census, ties, open outputs, clocks, chains
  and area on the final layout, with 13 planted faults in ``make check-spare-faults``;
  ``make check-docs`` judges the units of every document, since ten lines of the README,
  the plan, the 1.4 release notes and the run table read "6.6z" for "GHz" from 80f30c5
  until this release.
- ECO: ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy by ``make
  eco-source``; ``scripts/metal_patch.py`` cuts the patch at rectification pins and maps
  it onto the spares; ``flow/metal_eco.tcl`` patches and routes the base's final database;
  ``scripts/gds_layers.py`` compares two GDS files layer by layer.
- Sign-off: each metal level has its configuration, with a frozen table against its
  base, the new synchronizer as a crossing, and its nine directed runs from the patched
  bench. The base builds' five directed runs moved into ``signoff/gmc_base_bench.toml``.
- CI runs the metal level ``gmc_metal``'s patched bench with mutants and coverage and its
  directed runs, and the spare check on the placed layout.

Known weaknesses and open items
-------------------------------

Nothing below fails a check of ``make signoff`` unless it says so.

New in 1.5:

- The spares cost 301 and 443 more hold buffers than 1.4 on ``gmc_fast`` and ``gmc3``,
  from the tree stage's repair on trees that came out differently. Power stayed within
  the 1% allowance.
- ``gmc_fast_metal``'s patch takes 23 spare gates where ``gmc``'s takes 8, because its
  cut of ``rdata_q[0]`` took a pin whose new value needs more of the read multiplexer.
  The cut search is greedy and does not minimise the patch over all pins.

- The patched bench changes two things of the existing runs: its register model follows
  the fix (``reset_traffic``, ``reset_start`` and ``map_held_reg_reset`` fail on the
  patched RTL with the locked model), and the last part of ``map_held_reg_reset``, which
  expected an encode ``START`` after a register reset in mid-encode to be accepted, is
  left out. With it the faults ``encode_keeps_ring``, ``count_held_lost`` and
  ``count_taken_kept`` are caught by no run of the metal levels and are left out there.
- The planted fault of review row S2 (the flag taken from ``pass_active``) fails a run
  only at 943 ps, so ``gmc_fast_metal`` has no run that shows it.
- No run puts a verify pass across a register reset, nor a ``START`` waiting behind an
  outlived pass at a pixel reset (review row S9).
- No constraint holds the order in which the flag, the map valid bit and the results'
  request reach the register side; every path from ``pix_clk`` to ``reg_clk`` has only
  the 3,759 ps maximum delay (review row S10).
- For a pass that outlived a register reset, ``BUSY`` can read 0 up to two edges before
  ``DONE`` reads 1 (review row S7), and with the pixel side in reset a register reset
  leaves the term masked (row S6). Both are stated in the interface description.
- The random-start runs that showed the new assertion firing (row S8) were not repeated
  after its guard was added.
- The ECO stage has no timing repair by spare buffers: it stops on a miss, which did not
  happen here. The patch script's own check of the patched netlists is by simulation;
  the sign-off's ``equiv`` and ``rtl`` prove them.
- Spare flops carry no ``dont_touch``, since the tree builder stops on one, so a repair
  may resize one (seen once in a development build of ``gmc3``, which the spare check
  failed).
- The metal levels' spare check reads which spares are taken from the patch's own
  report.

The items below stand from earlier releases, with the figures of 1.4 where 1.5 did not
measure again.

Carried from 1.4:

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

Carried from 1.3 and earlier:

- In the base builds the encode refusal still does not cover an encode ``START``
  accepted after a register-side reset during an encode pass (interface description);
  the metal builds close it.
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
