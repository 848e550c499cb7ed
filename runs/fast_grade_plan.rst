Plan of the 1.15 GHz grade: the 1.0 layout timed at 870 ps
===========================================================

Written before the first layout run of the faster grade. The routed layout of release
1.0 (commit 1ee862c, rebuilt by its release run) was timed again with no change to it:
its final netlist, its slow and fast parasitics from the flow's own extraction, and its
hand-off func constraints with the pixel clock at 870 ps, a setup uncertainty of
26.1 ps and the two one-period bounds (the pixel reset and the reg_clk to pix_clk
crossing) at 870 ps. Every other constraint, the -reference_pin of the port budgets
included, is the 1.0 file's.

Commands (OpenSTA, 4 threads), in ``/var/cache`` folders outside the repository::

    NETLIST=final.v SPEF=final_slow.spef SDC=final_func_870.sdc CORNER=slow \
      OUT=fail_slow.tsv SLACK_BAR=0 sta scripts/failing_endpoints.tcl
    python3 scripts/path_classes.py fail_slow.tsv
    NETLIST=final.v SPEF_SLOW=final_slow.spef SPEF_FAST=final_fast.spef \
      SDC=final_func_870.sdc sta scripts/slvt_whatif.tcl

Setup at 870 ps, slow corner
----------------------------

WNS -43.4 ps, TNS -3,408 ps, 217 failing endpoints, all of them pix_clk. "Held" counts
the endpoints whose worst path passes a cell that hold repair added.

.. code-block:: text

   class                                  ends  worst ps    TNS ps  held
   log2 segment multiply                    34     -43.4    -557.5     0
   map-out FIFO remaining count              8     -39.6    -219.7     0
   exp2 segment multiply                    21     -37.7    -303.2     0
   upsampler                                 4     -34.5    -122.7     0
   map port paths                           41     -34.4    -807.2    34
   quantizer                                20     -34.2    -294.5     0
   exp2 input (dequantizer, luma to exp2)   32     -33.1    -505.1     0
   compare (histogram counters)             15     -30.6    -233.0     0
   log2 input (luma to log2)                10     -26.2    -112.5     0
   luma                                     20     -22.8    -157.0     0
   input control (skid ready, row count)    12     -19.0     -95.8     0
   SRAM paths, accumulator                   0     (+46.4, write data)
   SRAM paths, line buffers                  0     (+128.2, chip enable)

With a bar of +40 ps instead of 0, 619 endpoints fall under it, in the same classes
(and 22 others, the best at +13.9 ps in the divider). Reading from the macros has 400 ps
or more to spare.

Causes, read from the worst path of each class
----------------------------------------------

- **log2 segment multiply** (``u_log2_hdr``/``u_log2_sdr`` stage 4 to 5): a carry-save
  tree of LVT ``FAx1`` whose sum outputs switch with 80 to 130 ps slews (94 to 114 ps
  per adder), launched by a ``SDFHx1`` whose QN drives 13 pins (119 ps clock to
  output). Logic depth, not wire: the worst path has 15 cells and no net over 25 fF.
- **exp2 segment multiply** (``u_exp2`` stage 4 to 5): the same ``FAx1`` chain, then a
  chain of five ``AO32``/``AO33`` of the segment select, all LVT.
- **map-out FIFO remaining count** (``u_pass_ctrl.width_q`` to
  ``u_fifo.remaining_q``): 22 cells of subtract, compare and select from the frame
  width to the count, mostly LVT; synthesis at 870 ps names it its latest path too.
- **upsampler** (stage 3 to 4): a register whose QN feeds an ``INVx4`` with fanout 58
  (108 ps slew), then a ripple carry of 13 ``FAx1``, LVT.
- **map port paths**: ``map_in_tvalid`` reaches ``u_map_in.write_data_q`` through an
  enable tree and then four ``BUFx4`` hold cells (about 120 ps at the slow corner) that
  hold repair put on the data pin, behind the merge with ``map_in_tdata``. At the fast
  corner that data pin has 32.8 ps of hold slack, two cells more than it needs. The
  capture registers are also clocked 22 ps before the reference pin, and the budget
  leaves 400 ps for logic. ``map_out_tready`` to ``u_fifo.room_q`` is 14 cells deep.
- **quantizer**, **exp2 input**, **compare**, **luma**, **log2 input**, **input
  control**: arithmetic or select chains of 10 to 20 cells, mostly LVT, each 19 to 34
  ps short.
- **SRAM paths**: none fails; the accumulator's write data has 46 ps to spare.

So the block is short everywhere by about the same 20 to 45 ps (2 to 5% of the
period), in cones of LVT logic. The clock tree (insertion 291.5 ps, skew 30.2 ps at SS)
is not the cause: on the worst path of each class read above, launch and capture
latencies differ by under 40 ps.

What SLVT alone would buy
-------------------------

``scripts/slvt_whatif.tcl`` turns the cells on the failing paths into their SLVT twins
(same footprint, no wire moves), round after round, on the same layout:

.. code-block:: text

   before    setup WNS -43.4 ps TNS -3408.2 ps, hold WNS 13.4 ps, SLVT  964 of 49147 cells (1.96%)
   round 1   setup WNS -20.5 ps TNS   -87.3 ps, hold WNS  8.2 ps, SLVT 2498 of 49147 cells (5.08%)
   round 8   setup WNS -19.1 ps TNS   -19.1 ps, hold WNS  8.2 ps, SLVT 2544 of 49147 cells (5.18%)

1,580 cells (3.2 points of the 28% cap) close every class but one endpoint,
``map_out_tready`` to ``u_fifo.room_q`` (-19.1 ps), whose path was SLVT already. Hold
stays positive at the fast corner (8.2 ps) with no new hold cell.

Plan
----

Fixes by class, in the order that they are tried:

1. **The grade's period in every stage.** The func constraints take the period from
   the grade's sign-off configuration, so synthesis, placement, the tree and every
   repair aim at 870 ps. Synthesis already mixes LVT and SLVT logic and puts SLVT where
   its estimate needs it (at 870 ps it gives 44,574 cells, 1,196 of them SLVT, against
   44,844 and 1,086 at 943 ps); each repair swaps threshold voltage, sizes and buffers
   as it does for 1.0. For every class above.
2. **SLVT on the critical cones, within the cap**, by the repairs at the tree, at
   global route and in the ECO. The what-if above bounds the need at about 5% of cells
   against 28%. For every logic class.
3. **Sizing** of launch registers with large fanout (the log2 stage 4 register,
   fanout 13) and of the upsampler's fanout-58 inverter, by the same repairs.
4. **Hold cells on setup paths** (map port class): the repair after routing may take
   back hold cells where the fast corner has slack to spare; the hold margin of the
   tree stage (15 ps) is what left two cells too many.
5. **Placement**: the map port registers and the FIFO's room logic near the east
   edge, by a bound, only if the global route still shows the port class failing.
6. **Useful skew**: the repair's own small clock changes where a miss is under 4%;
   registers on port paths must stay within 30 ps of the mean arrival (sign-off's
   port skew), so a port class can't take much.
7. **Hold at FF**: the SLVT cells make the fast corner faster; hold is repaired at the
   fast corner in both modes, as for 1.0, and the hold buffers counted by class.

Each idea is judged at placement and global route before detailed routing. The stage
balance of the log2 and exp2 pipelines (within 60 ps) is watched at each step, since
SLVT on the worst stages alone widens it; the balance step gives slack back by RVT.
