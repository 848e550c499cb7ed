Release notes: gmc 1.6.1
========================

gmc 1.6.1 signs off the layouts of 1.6 again with more tests and one more own check.
The RTL, constraints, flow and synthesis settings are those of 1.6, and the final DEFs
of ``gmc``, ``gmc_fast`` and ``gmc3`` are byte for byte those of the 1.6 release run, so
every view that a parent reads is unchanged. The GDS files differ only in the dates of
their library and cell records (compared record by record).

The release's code is commit 870144c; the repository has no tag for it. Its figures come
from the release run of 870144c, one clean checkout beside the locked limits where
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran once for each build, side by side
(run record "Release 1.6", section Release 1.6.1). All three ended SIGNOFF PASS with every own check passing, and ``signoff/pending`` is
empty. The commits after
870144c add the random-start check, the recorded figures and these documents.

For integration
---------------

Nothing changes. The pins, outlines, periods, port budgets, layouts and views are those
of 1.6, and so is the behaviour at the ports. The interface description now also says
what a ``START`` does that was accepted on the edge that loads the results of a pass
that outlived a register-side reset, or one edge before it, when a pixel reset follows:
it is dropped with ``ABORT``, and the old results stand with ``DONE``.

What changed
------------

- Bench: ``pass_held_reg_reset`` ends with four verify passes of the photo's map, each
  outliving a minimum register reset, and ``pass_held_pix_reset`` has six more trials
  with a ``START`` waiting in the crossing behind such a pass's results when
  ``pix_rst_n`` falls (design review row S9).
- Planted faults: ``pass_flag_not_on_verify`` (the pass flag is not set for a verify
  command), which passed every run of 1.6. It fails ``pass_held_reg_reset`` with
  assertions on and off, at both lane counts and both periods.
- Own checks: ``make check-sync-order`` (part of ``make checks``) times on the final
  layout, at both corners, whether the register side samples the pass flag's fall no
  later than the results' request, the last map beat no later than the flag's fall, and
  the flag's fall no later than the end of a pixel reset (row S10). ``make
  check-sync-order-faults``, part of CI, plants a long wire on the flag and on the map's
  valid bit of the placed layout, and the check must fail each.
- ``make check-random-start`` runs every bench run and directed run of ``gmc`` and
  ``gmc3`` from random start states of the top (row S8). It is not part of CI or of
  ``make checks``.
- CI: ``make check-vt-faults`` works in its build's folder. Two builds of CI shared one
  folder for it, and one could remove the other's result, which failed CI on 4f52c0c.

Figures
-------

Every figure of the layouts reads as at 1.6 (README, Status), since the layouts are the
same. The runs and checks that changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - planted faults caught (1.6)
     - 35 of 35 (34 of 34)
     - 35 of 35 (34 of 34)
     - 35 of 35 (34 of 34)
   * - coverage (lines, branches); mutants (all, control)
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.2%, 96.8%; 27 of 30, 19 of 20
     - 99.6%, 97.4%; 27 of 30, 19 of 20
   * - order check, least margin at SS / FF (map beat before the flag's fall)
     - 645.1 / 781.9 ps of 943
     - 692.9 / 766.1 ps of 870
     - 783.3 / 849.4 ps of 943
   * - random start (``make check-random-start``, run apart from the release run)
     - 768 of 768 runs from 32 start states, 192 of 192 from 8 seeds in Verilator
     - not run
     - 768 of 768, and 192 of 192

Known weaknesses and open items
-------------------------------

Those of 1.6 stand, less rows S8, S9 and S10 of the design review, which are closed as
above. New in 1.6.1:

- The order check's pairs and their edge counts (1, 1 and 14) are derived from the RTL
  and written into the script, so a change to the sequencer or either crossing must
  update them by hand. The simulation probe that measured the least gaps (1, 2 and 15
  edges) is not in the tree.
- The order check takes no pessimism removal on the shared clock path and counts both
  transitions, which understates its margins by about 25 to 35 ps. On the placed layout
  in CI the clocks are ideal and the skew is taken as zero.
- No planted fault fails the waiting-``START`` trials of ``pass_held_pix_reset`` alone.
  A fault that aborts only while ``DONE`` is low fails them, and ``pass_held_sweep`` too.
- In the verify trials of ``pass_held_reg_reset`` only a few ``START`` writes land half a
  cycle from the send edge (one refused and two accepted at ``gmc``), which meets the
  run's rule of at least one each with little margin.
- The random-start runs cover the RTL of ``gmc`` and ``gmc3`` at 943 ps, not
  ``gmc_fast``'s period or a netlist. The simulator's random start covers the design
  alone and marks the option as a trial feature; Verilator's also fills the bench's
  own variables.
