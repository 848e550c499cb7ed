Release notes: gmc 1.0
======================

gmc 1.0 is the first release of the gain-map composer for the ISP: a flat ASAP7 block
at a 943 ps pixel clock, about 45,000 cells around five single-port SRAMs, in a die of
192.24 x 120.15 um. The release is commit 1ee862c; the repository has no tag for it. Its figures come
from ``make signoff`` on a clean checkout of that commit (run record
``runs/release.rst``), which rebuilt every view from the committed files and ended
SIGNOFF PASS.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, ``gmc.sv`` the top
     - ``rtl/``
   * - testbench, its cases and the macros' simulation models
     - ``tb/``, ``tests/``
   * - bit-exact reference model and the coefficient tables it generates
     - ``model/``
   * - constraints of the functional and scan shift modes
     - ``constraints/``
   * - floorplan, power grid, placement, scan, clock tree, routing, ECO and finishing
       scripts
     - ``flow/``
   * - the project's own measurements
     - ``scripts/``
   * - sign-off configuration, locked limits and open items
     - ``signoff/``
   * - specification, interface, design review, integration notes and these notes
     - ``doc/``
   * - run records
     - ``runs/``
   * - everything that names a particular tool
     - ``tools/``

Building the views
------------------

Each view is a file of the Makefile under ``build/gmc/``, so it can be built alone.

.. list-table::
   :header-rows: 1

   * - View
     - Command
     - File
   * - every view below
     - ``make handoff``
     - 
   * - GDS
     - ``make build/gmc/final.gds``
     - ``final.gds``
   * - LEF
     - ``make build/gmc/final.lef``
     - ``final.lef``
   * - netlist
     - ``make build/gmc/final.v``
     - ``final.v``
   * - Liberty
     - ``make build/gmc/final_slow.lib build/gmc/final_fast.lib``
     - ``final_slow.lib``, ``final_fast.lib``
   * - SPEF
     - built with the Liberty view of its corner
     - ``final_slow.spef``, ``final_fast.spef``
   * - SDC
     - ``make build/gmc/final_func.sdc build/gmc/final_shift.sdc``
     - ``final_func.sdc``, ``final_shift.sdc``
   * - per-stage slack
     - ``make build/gmc/final_stage_slack.rpt``
     - ``final_stage_slack.rpt``
   * - interface slack
     - ``make build/gmc/final_port_slack.rpt``
     - ``final_port_slack.rpt``
   * - layout picture
     - ``make picture``
     - ``doc/layout.png``

``make signoff`` builds the views, runs the sign-off command and then ``make -k
checks``, the project's own measurements. The build needs the tools in
``tools/README.rst``, the ASAP7 platform under ``$FLOW_HOME`` and the machine's
sign-off command. The integration notes describe each view for the integrator.

Signed-off figures
------------------

From the release run (``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - setup, func at SS
     - 943 ps
     - +32.3 ps
   * - hold, all modes and corners
     - met
     - +12.9 ps
   * - throughput
     - at least 1.98 pixels a cycle
     - 1.9978
   * - cells
     - about 48,000 (limit 96,000)
     - 44,844 after synthesis, 46,661 in the reference netlist
   * - outline
     - 1.6:1 at 54% starting utilization
     - 192.24 x 120.15 um, 54.15%
   * - SLVT share
     - at most 28%
     - 1.96%
   * - ``pix_clk`` insertion and skew
     - 350 ps, 80 ps
     - 291.5 / 30.2 ps at SS, 181.9 / 24.1 ps at FF
   * - workload power, static IR drop
     - 2% a rail
     - 44.6 mW, 0.86%
   * - stage balance
     - within 60 ps
     - 39.7 ps
   * - scan
     - 8 chains within one flop, every flop on a chain
     - 8 chains of 1,016 and 1,017, flush passes
   * - mutants, coverage
     - 26 of 30, 90%
     - 27 of 30 (18 of 20 control), 99.2% lines, 96.6% branches

``signoff/pending`` is empty: the sign-off command has no open item.

Changes since the layout of commit c051939
------------------------------------------

- The test-mode reset bypass is one kit cell a domain, so case analysis cuts the reset
  pins from the logic (the only change of the RTL after the second review).
- The scan chains are stitched again by clock leaf after the tree, every flop included,
  and hold repair adds 2,663 buffers instead of 4,770.
- The final timing sessions read the RVT views, so the SPEF and Liberty views are right
  for the cells that the stage balance swaps.
- The power grid is derived at 0.63 V with the workload power, and kept.
- Self-contained SDC views, the per-stage and interface slack views, and the locked
  outline as a goal.

The run record ``runs/closure_frozen_outline.rst`` has the figures before and after.

Known weaknesses and open items
-------------------------------

Nothing below fails a check, but each is a limit of what this release shows.

Verification

- Mutant survivors: a register of the verify unit whose enable hold arm changes its
  value, the middle and leaf copies of the verify unit's enable stuck at 1, and the
  region accumulator running in a verify pass. None of them changes anything at the
  ports, as the testbench description explains. The top bits of the pixel count change
  only in frames over 2^24 pixels, which take too long for the bench.
- The block is built and signed off with ``LANES = 2`` only. One and three lanes are
  linted and were synthesized once for the lane count study, but no layout, bench or
  sign-off was run on them.
- A status request raised in the two ``pix_clk`` edges between a reset pin's fall and
  the internal reset can reach the register side on the onset edge or, with
  metastability, possibly one edge later. That rests on reasoning only, because the RTL
  simulation has no metastability. The reset checks of the bench are exact and allow
  no extra edge.
- The rule on map rows in a verify pass is checked only by the ``map_late`` run, and
  some planted faults are caught by one run each (see the testbench description).
- The map-out FIFO's pointers are not cleared by a new ``START``. The integration
  notes ask the sink to take every map beat of a pass first.

Implementation

- The SRAMs have a typical Liberty view only. Every slack through them, their share of
  the block's Liberty views, and the power and IR figures (which use the requirements'
  macro power) are estimates. The GDS holds them as empty cells, and DRC and LVS treat
  them as black boxes.
- The DRC deck runs on a sample of 52 of the die's 260 windows, as the sign-off command
  chooses.
- The IR check feeds the grid at every M9 strap. The drop of the parent grid to those
  straps comes on top.
- 494 hold buffers remain on scan paths: those at the chain heads, where the shift
  constraints time ``scan_in`` against both clocks, and those on links within one leaf,
  where the clock tree stage repairs with a 15 ps margin.
- The functional setup slack fell from +56.4 ps on c051939 to +32.3 ps, with the RTL
  change and the new placement together. The two causes were not separated.
- OpenSTA reads the hold slack of some output ports up to about 21 ps higher than the
  router's timer, from the same ``-reference_pin`` constraints.
- The clock trunk's non-default rule is double spacing only, at minimum width.
- The equivalence reference is the netlist written in the clock tree stage, after the
  enable copies and the second scan stitch. The sign-off judges the registers behind the
  moved enable copies by simulation (``[[retimed]]``).
- The scan ports carry the stream ports' budget in functional mode, where they are idle.
- The M8 strap script left M9 minimum-area faults in a trial at a strap pitch of 10.8
  um. The release pitch of 6.48 um routes clean, and the cause was not looked for.
