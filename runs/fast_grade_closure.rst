Closure of the 1.15 GHz grade
=============================

The grade ``gmc_fast`` is the RTL of release 1.0 in the same outline with the pixel
clock at 870 ps (``signoff/gmc_fast.toml`` and its locked limits). The plan,
``fast_grade_plan.rst``, was committed (230c11a) before the first layout run. This
record gives what was run after it, in order.

Attempt 1: the grade's period in every stage
--------------------------------------------

The func constraints take the period from the grade's configuration, and ``make
GRADE=gmc_fast`` hands it to synthesis and every layout stage (commit 8fcfb31). Nothing
else in the flow changed: the same floorplan, grid, placement density, tree, repairs,
ECO and stage balance as the 1.06 GHz grade. Fixes 1 to 3 of the plan (the period in
synthesis and in every repair, SLVT by the repairs' threshold swaps, sizing by the
same repairs) were thus tried together. Command: ``make handoff GRADE=gmc_fast
THREADS=8``, with the tools pinned at 4 threads by ``flow/settings.tcl``, in about 5
minutes.

Flow figures at each stage, setup at the slow corner and hold at the fast one, from the
stage logs of this run and of the 1.06 GHz grade's rebuild of the same commit:

.. list-table::
   :header-rows: 1

   * - Stage
     - gmc (943 ps)
     - gmc_fast (870 ps)
   * - synthesis
     - 44,844 cells, 1,086 SLVT
     - 44,574 cells, 1,196 SLVT
   * - placement, WNS / TNS
     - -4.6 / -4.6 ps
     - -34.7 / -41.9 ps
   * - tree, before repair, setup / hold
     - -37.5 / -199.1 ps
     - -70.9 / -204.0 ps
   * - tree, after repair, setup / hold
     - +19.9 / +14.9 ps
     - +5.3 / +15.0 ps
   * - repair at the tree
     - 6,075 resized (3,139 to another Vt), 2,140 hold cells
     - 5,891 resized (3,255 to another Vt), 2,167 hold cells
   * - global route, setup / hold
     - +34.1 / +6.4 ps
     - +26.9 / +4.8 ps
   * - global route repaired, setup / hold
     - +34.4 / +13.1 ps
     - +28.7 / +12.2 ps
   * - ECO after detailed routing, setup / hold
     - +27.1 / +13.4 ps
     - +23.6 / +12.5 ps
   * - stage balance
     - 3,040 cells to RVT, setup +27.3 ps
     - 0 cells to RVT (stages within 41.3 ps already), +23.6 ps

The global route showed no overflow and setup met with 27 ps, so detailed routing
went ahead; the router ended with no violation. The tree stage's trial of skew on
purpose found nothing to gain within 4 ps (CTS-0911), so no useful skew was used. At
the tree, the repair rebuilt 237 cones of logic, which the sign-off's equivalence
check proves.

Fixes 4 to 7 of the plan (taking back hold cells, placement bounds by the east edge,
useful skew, extra hold work at the fast corner) were not needed and were not tried.

Slack by class after closure
----------------------------

``scripts/failing_endpoints.tcl`` with a bar of +40 ps on the final netlist, slow
parasitics and hand-off func SDC of the grade: 17 endpoints lie under +40 ps, none under
+23.7 ps.

.. code-block:: text

   class                  ends  worst ps  held
   luma                      8      23.7     0
   other                     1      28.6     1
   map port paths            5      29.5     4
   accumulator               1      33.8     1
   map-out FIFO, other       1      35.3     1
   quantizer                 1      38.1     0

The classes that failed by most at 870 ps on the 1.0 layout (log2 and exp2 segment
multiplies, the FIFO's remaining count, the upsampler) now have 43.5 ps or more.

SLVT share and where it went
----------------------------

``make check-vt GRADE=gmc_fast``: 2,831 SLVT cells of 49,020 (5.78%, limit 28%), no
RVT. ``scripts/slvt_paths.tcl`` takes the worst path through each SLVT cell, and
``scripts/path_classes.py`` counts them by the class of that path (column "cells"; the
slack is the worst of those paths):

.. code-block:: text

   class                                  cells  worst ps
   compare                                  375      44.9
   luma                                     347      23.7
   input control                            327      93.8
   map port paths                           322      29.5
   quantizer                                242      38.1
   log2 segment multiply                    173      43.5
   log2 input (luma to log2)                167      56.3
   accumulator                              162      33.8
   exp2 input (dequantizer, luma to exp2)   145      80.0
   exp2 segment multiply                    114      56.1
   upsampler                                 99      58.2
   map-out FIFO remaining count              88      46.9
   register port                             88    1397.5
   dequantizer                               44      65.7
   SRAM paths, accumulator                   28     160.4
   map-out FIFO, other                       25      35.3
   divider                                   25     121.6
   other                                     23     174.3
   minimum and maximum                       17      77.1
   SRAM paths, line buffers                  11     216.8
   gain                                       9      76.4

Some SLVT cells sit on paths with much slack (the register port, input control).
Synthesis put 1,196 cells into SLVT by its own estimate before layout, and this record
does not trace which of them are still SLVT; the share is small against the cap either
way.

Own checks
----------

``make -k checks GRADE=gmc_fast`` on this layout, all passed:

.. code-block:: text

   utilization: utilization_pct 54.17 (target 54.0 +- 0.2) PASS, die 192.240 x 120.150 um
   vt_mix: slvt_pct 5.78 (limit 28) PASS
   clock_tree: insertion_slow_ps 292.3 (limit 350) PASS, skew_slow_ps 24.9 (limit 80) PASS
   clock_tree: insertion_fast_ps 182.1 (limit 350) PASS, skew_fast_ps 19.0 (limit 80) PASS
   stage_balance: spread_slow_ps 49.8 (limit 60) PASS
   fanout: worst 24 flops (u_encode.u_enable.en_leaf_q[11]$_DFF_P_) (limit 24) PASS
   trace_chains: all 8133 flops and latches are on a chain, 8 chains of 1016 to 1017
   scan_flush: PASS (8 chains, 1145 cycles)
   xreset: pix_first PASS, pix_last PASS
   sdc_view: func setup_slow_ps 23.70 against the flow's 23.6, difference 0.10 (limit 1.0) PASS
   sdc_view: shift read PASS

Hold cells by class (``scripts/hold_buffers.tcl`` on ``final.def``): 537 scan, 1,559
functional, 578 port and 1 mixed, 2,675 in all, against 494, 1,628, 541 and 0 (2,663)
for the 1.06 GHz grade. The faster cells cost 12 hold cells.

Sign-off
--------

The first full sign-off of the grade (``signoff run signoff/gmc_fast.toml -j 8``)
passed 27 checks and failed three: power, because the workload ran the bench at the
design description's 943 ps while the func mode signs off 870 ps; ir, which needs the
workload's power; and record, since the grade had no recorded figures yet. The
configuration now passes ``+period_ns=0.870`` to the workload run (commit 03a167c), and
power and IR passed on their own (48.4 mW, IR 0.98%). The full sign-off was then run
again with ``--record`` on the same layout:

.. code-block:: text

   SIGNOFF PASS gmc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_pixels_per_cycle=1.9978 synth_cells=46380 die_area_um2=23098 core_area_um2=21767
            cell_area_um2=7299.4 wire_length_um=2.3899e+05 power_mw=48.387 period_ns=0.87
            setup_slack_ns=0.033165 hold_slack_ns=0.012797 timed_endpoints=33720 exceptions=14
            excepted_endpoints=4598 max_delays_ns=14.629

The worst setup path at SS is ``scan_in[1]`` to a luma stage register's scan input in
func mode (+33.2 ps); the worst register to register path, in the luma stage, reads +23.7 ps
in OpenSTA on the flow's own parasitics. Leakage is 0.73 mW of the 48.4 mW. The rtl check notes that 42 of its
25,999 compare points (``u_encode.u_fifo.remaining_q``) rest on 20,000 random cycles;
mutants 27 of 30 (18 of 20 control), coverage 99.2% of lines and 96.6% of branches, and
all six planted faults caught, as for the 1.06 GHz grade.

In the same session, ``signoff run signoff/gmc.toml -j 8`` on the 1.06 GHz grade,
rebuilt by the same flow at 943 ps, ended SIGNOFF PASS with 30 checks passed, the lock
and record checks among them: its layout equals that of release 1.0. Its rtl check
noted 105 compare points of ``remaining_q`` on random cycles, where the release run of
1.0 noted 44; the count moves from run to run.
