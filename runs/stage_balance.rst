Stage balance after routing
===========================

The third sign-off's layout met every timing target but the stage balance. Its stage
table (``make check-stages``, SS with extracted wires and the built clock tree) put
exp2 stage 4 at 149.6 ps and exp2 stage 2 at 131.6 ps, against 78.4 ps for exp2 stage
1, a spread of 71.2 ps where the specification allows 60. At placement the same RTL
had spread over 51.3 ps, so the routed wires and the clock tree moved the stages apart
by about 20 ps.

The RTL is frozen, so the fix is a layout step. ``flow/balance.tcl`` runs on the
database after the timing ECO. For every log2 and exp2 stage more than 45 ps above the
worst one, it walks the fan-in cone from the stage registers' data pins back to the
registers before them and turns LVT cells into their RVT twins, the cells with the
most slack first, 20 at a time. A batch that would leave the stage within 10 ps of the
worst stage, or lower the block's worst slack, is undone and the stage is left there.
RVT cells have the same footprint and pins, so the routing stays as it is, and they
leak less.

.. code-block:: text

   balance: before, stages from 78.1 to 149.5 ps
   balance: exp2 2  126.1 ps to 126.8 ps
   balance: exp2 4  149.5 ps to 113.4 ps
   balance: 880 cells to RVT
   balance: after, setup 48.6 ps, hold 12.6 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS, final layout)
     - Before
     - After
   * - stage spread
     - 71.2 ps
     - 48.6 ps
   * - worst stage, best stage
     - 78.4, 149.6 ps
     - 78.4, 127.0 ps
   * - SLVT share
     - 1.32%
     - 1.32%

exp2 stage 2's first batch lowered the block's worst slack and was undone, so that
stage kept its slack. The figures after the step were measured by our own scripts on
the final layout; the sign-off run that judged the same layout (the fourth) ended SIGNOFF OPEN, with 27
checks passed and the DRC markers of the macro abstracts open.
