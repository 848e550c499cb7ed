gmc3 trial synthesis at 943 ps
==============================

gmc3 is the RTL of gmc with three lanes. Its first synthesis (``make GRADE=gmc3
synth``, commit dd99008, the same script and settings as gmc) was the trial for the
three-lane build, and its netlist went on to the floorplan unchanged. The later
commits that gave gmc3 a top module of its own give a byte-equal netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - gmc (release 1.1)
     - gmc3
   * - cells
     - 44,844
     - 58,376
   * - flops
     - 8,130
     - 9,871
   * - SLVT share of the cells
     - 2.42%
     - 2.66%
   * - cell area with every flop at the scan flop's size (um2)
     - 6,870.6
     - 8,840.8
   * - worst slack with ideal clocks and fan-out wires, before repair (ps)
     - -96.0
     - -156.5
   * - the synthesis tool's estimate of the layout (ps)
     - +0.5
     - +2.9

The lane-count trial (``lanes.rst``) estimated about 56,000 cells and 8,447 um2 at three
lanes. The netlist has 4.2% more cells and 4.7% more area, which is close enough that
nothing was padded or cut. The third lane adds its own luma units, log2 pipelines and
enable tree (about 4,400 cells a lane), a 48-bit and a 36-bit wider input path, and
the accumulator's second lane sum.

Worst paths
-----------

Before any repair, the worst path runs from the accumulator input register to the
word of column sums (``u_encode.u_accum.u_stage12`` to ``u_stage13``). At three lanes a
beat can span two region columns, so every slot of the word compares its index with
the beat's slot and with the slot after it, and adds the near or the far lane sum. The
decoded slot drives 41 and then 37 loads through single gates (156 ps in one
``INVx1``), which is a fan-out that placement buffers, not logic depth. The synthesis
tool's own layout estimate, which counts those buffers, met the clock with 2.9 ps to
spare. Its two worst paths there:

.. code-block:: text

   Path from u_pass_ctrl.u_divider.count_q[2] to u_pass_ctrl.u_divider.remainder_q[0] ... slack 2.927
   Path from map_out_tready to u_encode.u_fifo.room_q ... slack 7.996

The divider's step is a 28-cell subtract chain whose select drives 20 remainder bits,
the same logic as in gmc. The FIFO's room flag takes ``map_out_tready`` 470 ps into the
cycle (its port budget) and passes 13 cells.

Placed timing
-------------

The rule of 1.0 was to fix long paths in the RTL until placed timing at the slow
corner, with scan flops, clock gates, OCV and uncertainty in, came within about 5% of
the period. gmc3's first placement (``gmc3_outline.rst``) met the clock with +22.2 ps
and no negative slack, against -4.6 ps for gmc at the same point, so no RTL change was
made. Its worst ends were the last-beat lane mask of the input unit (the width less
three times the beat index, an 11-full-adder chain at three lanes where two lanes need
a shift), the divider step, and the two map port paths above.
