Placement: stage cut of the gain, log2 and exp2 paths
=====================================================

The first placement of the complete RTL (``make place BUILD=build/timing``, func mode,
slow corner, ideal clocks, scan flops, 5% OCV, 28.3 ps setup uncertainty) missed the
clock by a little and was badly out of balance. Sixteen endpoints failed, fifteen of
them on lane 0's gain register, where both logarithms' carry-propagate adds, the
subtraction and the clamp sat in one stage. The log2 and exp2 stages spread over
297 ps, with exp2 stage 1 at +338 ps and log2 stage 4 at +41 ps.

We moved logic across stage boundaries instead of adding SLVT. The gain now spans
stages 6 and 7 (a 4:2 reduction and the low 11-bit add, then the high add and clamp).
log2 finds its leading one as a one-hot vector and selects the shifted value with AND-OR
gates, builds the squarer's carry-save tree in stage 3 and hands its stage-5 carry on as
generate and propagate terms. exp2 takes the clamp from the dequantizer and reduces
``C1*x`` to carry-save in stage 1. Gains now reach the accumulator input register eight
enabled cycles after stage 0, inside the bound of twelve.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Placed cells
     - SLVT
     - log2/exp2 stage spread (ps)
   * - before
     - -11.1
     - -110.7
     - 16
     - 44,550
     - 4.4%
     - 296.8
   * - after (commit b3d514a)
     - +40.0
     - 0
     - 0
     - 45,703
     - 3.2%
     - 51.3

Worst slack per stage after the change, from ``scripts/stage_balance.tcl``:

.. code-block:: text

   log2  stage 3   93.6    stage 4   84.7    stage 5  101.8
   exp2  stage 1  111.0    stage 2  116.0    stage 3  117.2    stage 4  136.0    stage 5  122.7

Eight intermediate runs sat between the two. One of them showed that placement alone
moves a stage's worst slack by about 45 ps (log2 stage 4 at 123.7 ps and then 77.7 ps
with the same RTL), so the 51.3 ps spread has little margin. Nothing after placement was
run here: the balance that counts is the one after routing, with the clock tree's skew in.
The fanout script still fails on the encode and input enable leaves and on the per-image
constants when fanout is counted through logic; that was not touched here.
