gmc3, first full layout pass
============================

gmc3 went from its committed floorplan (commit 0e38427) through scan, clock trees,
routing, ECO, stage balance, fill, GDS and the hand-off views with the flow of the
two-lane grades, unchanged but for two scripts. The timing model now takes the top
module's name, so the views name the block ``gmc3`` (library ``gmc3_slow`` and
``gmc3_fast``, LEF macro, DEF design, SPEF design, netlist module and GDS top cell) and
can sit beside gmc in one library. The scan reorder at the tree stage got a fix for a
crossing fault that the first sign-off run found (below). Each layout stage ran with 4
threads and took about a minute.

Stages
------

Setup is func mode at the slow corner and hold the worst of both modes at the fast
corner, each as the stage's own log prints it. The placement row is the floorplan run's
(ideal clocks). Cells exclude the 1,218 tap cells and the five macros. Area is the
flow's design area with the macros, over the core of 25,436.9 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um2)
     - Hold buffers
     - Notes
   * - placement
     - +22.2 / 0
     - not timed
     - 62,999
     - 14,078 (55%)
     - 0
     - no overflow in a trial global route
   * - tree, before repair
     - -8.8
     - -183.8
     - 
     - 
     - 
     - 
   * - tree, repaired
     - +20.5 / 0
     - +14.8
     - 65,081
     - 14,299 (56%)
     - 2,254
     - 7,297 cells resized (3,582 to another Vt)
   * - global route
     - +26.4 / 0
     - +4.3
     - 
     - 
     - 
     - no edge short of tracks, tightest spot 89% at (185.8, 70.7)
   * - global route, repaired
     - +28.5 / 0
     - +12.3
     - 65,752
     - 14,375 (57%)
     - 2,925
     - 
   * - detailed route, extracted
     - +27.6 / 0
     - +12.1
     - 
     - 
     - 
     - 0 router violations after 9 passes
   * - ECO
     - +27.6 / 0
     - +13.2
     - 65,823
     - 
     - 2,996
     - 156 nets routed again, 0 violations
   * - stage balance
     - +27.6 / 0
     - +13.2
     - 
     - 
     - 
     - 780 cells to RVT, exp2 stage 4 from 132.7 to 112.5 ps
   * - final
     - +27.6 / 0
     - +12.9
     - 65,823
     - 14,380 (57%)
     - 2,996
     - 

The global route needed six extra passes to clear its first overflow (9,372 tracks on
4,038 edges) and ended with one edge a track over its adjusted capacity, which still had
free tracks. Its tightest spot is where the floorplan put it, in front of the east line
buffers' pins. The worst setup path after routing runs through the quantizer
(``u_encode.u_quant.u_stage19`` to ``u_stage20``), a chain of full adders that was
already among the worst at synthesis. The worst hold ends are scan inputs of the
accumulator's current line, at +12.9 ps.

The hand-off reports give these margins:

.. code-block:: text

   stage_balance: spread_slow_ps 32.4 (limit 60) PASS
   port_slack: func   slow   "map_out, map_in in"         32.1       48.0
   port_slack: func   fast   "map_out, map_in in"        216.0       15.1
   port_slack: func   fast   "register port in"         1635.3       18.7

Crossing fault and its fix
--------------------------

The first build (same scripts, before the fix) reached the same stages with setup +20.5
ps and hold +12.6 ps. Its sign-off failed one item of ``crossings``:

.. code-block:: text

   fail reset/reg_rst_n: reg_rst_n to u_reg_reset_sync.sync1_q: stage 1 of 2
   (u_reg_reset_sync.sync1_q) must feed one flip-flop of its own clock and nothing
   else, and feeds scan_lockup_leaf_4_0, u_reg_reset_sync.sync2_q

The scan reorder walks the register clock's flops first and then the pixel clock's, and
puts a lockup latch where a chain passes from one to the other. In gmc3 the walk of the
register clock happens to end on the first stage of the register reset synchronizer,
so that flop drove the latch as well as its second stage. The reorder already kept a
first stage off the end of a chain. It now also keeps one off the end of its clock's
stretch of a chain, by moving the nearest earlier flop of the same clock behind it. In
gmc3 that flop is the synchronizer's own second stage, so the chain reads
``reset_q``, ``sync1_q``, ``sync2_q``, lockup. The reorder stops with an error if no such
flop exists, where it used to go on. The tree stage was rerun with the fix. gmc and
gmc_fast rebuilt their tree stage from their release placement with the changed
script, and their ``cts.def``, ``copies.v`` and chain reports are byte-equal to the
release build's.

Sign-off
--------

Command: ``signoff run signoff/gmc3.toml --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 6``
on the second build.

The run ended SIGNOFF PARTIAL: 21 checks passed, antenna was not applicable (the kit has
no antenna rules), and none failed. The first build's run of the same list ended SIGNOFF
FAIL on the crossing fault above alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - gmc3
   * - setup slack, func SS
     - +36.1 ps (``u_encode.u_quant.u_stage20`` to ``u_stage21``)
   * - hold slack, FF (func and shift)
     - +12.6 ps
   * - pix_clk mean arrival, SS and FF
     - 271.3 ps, 168.0 ps
   * - pix_clk skew, clock-pin slew
     - 31.2 ps, 38.5 ps
   * - port register skew
     - 13.0 ps (limit 47.2 ps)
   * - placed cells, cell area, utilization
     - 63,287, 9,355.0 um2, 56.53%
   * - die, core
     - 207.36 x 129.60 um, 203.04 x 125.28 um
   * - signal wire, vias
     - 298,303 um, 579,208
   * - router violations, DRC violations
     - 0, 0 (51,436 markers in the 17 stock rules, 55 of 273 windows)
   * - static IR drop
     - 0.81% (5.67 mV) on VSS, 0.71% (4.94 mV) on VDD, limit 2%
   * - synthesized cells (reference netlist)
     - 60,491, of which 58,978 logic cells and 9,874 registers

The IR check ran the three-lane bench's workload on the final netlist to weight its
currents. The cells drew 22.1 mW at TT (0.73 mW of it leakage), as the grid derivation
estimated by scaling gmc's figure, and the macros 8.9 mW. The RTL check proves every
output and all but 48 of 10,528 register next states, and rests those 48 (the map-out
FIFO's remaining count) on 64 random runs of 20,000 cycles, as for gmc.

Own checks
----------

``make -k GRADE=gmc3 checks THREADS=6``, with every layout file marked old (``-o``) so that
the edited Makefile did not rebuild them. Eight of nine targets passed.

.. code-block:: text

   utilization: utilization_pct 54.08 (target 54.0 +- 0.2) PASS
   vt_mix: slvt_pct 2.07 (limit 28) PASS
   clock_tree: insertion_slow_ps 311.5 (limit 350) PASS
   clock_tree: skew_slow_ps 35.2 (limit 80) PASS
   clock_tree: insertion_fast_ps 190.2 (limit 350) PASS
   clock_tree: skew_fast_ps 22.3 (limit 80) PASS
   stage_balance: spread_slow_ps 32.4 (limit 60) PASS
   fanout: worst 24 flops (u_encode.u_enable.en_leaf_q[11]$_DFF_P_) (limit 24) PASS
   scan_flush: PASS (8 chains, 1363 cycles)
   xreset: pix_first PASS (271 cycles checked)
   xreset: pix_last PASS (253 cycles checked)
   sdc_view: func setup_slow_ps 28.99 against the flow's 27.6, difference 1.39 (limit 1.0) FAIL
   sdc_view: shift read PASS
   bench_period: 12 of 12 runs passed at 0.943 ns PASS

The clock plan expected 300 to 310 ps of insertion at SS. The tree came to 311.5 ps,
against 291.5 ps on gmc.

``check-sdc`` fails. Its worst path is the same in both timers, from
``u_encode.u_quant.u_stage20.q[41]`` to ``u_stage21.q[8]``, with the same clock latency,
uncertainty and reconvergence credit. The data path's 30 stages come out 1.7 ps faster in
OpenSTA, a few tenths of a picosecond in single stages. The layout tool, given the same
final netlist, SPEF and hand-off func SDC, gives 27.59 ps, the flow's figure exactly. So
the hand-off constraints carry the flow's timing, and the gap lies between the two
timers' delay calculation on this path (gmc's was 0.12 ps). The check stays failed
until its tolerance or reference is settled. No layout change is planned for it.

Not run or open
---------------

The sign-off's design, bench, coverage, mutants, gatesim, frozen, power, rebuilt, levels,
goals, faults and record checks were not in this run. ``make equivalence-final`` was
not run. Both gmc3 builds came from the netlist that
synthesis made of the RTL before commit 76f81c1 (58,376 cells). The RTL, the Makefile
and the synthesis script changed during the run (gmc3's own top module by include, in
commits 0529c4b to 75302c7), and with those changes ``make`` would have synthesized again.
So the second build ran the layout commands of the Makefile of commit 1f1f6d9 by hand
from the tree stage on, and its stamps are stale from there. The next ``make
GRADE=gmc3`` synthesizes the new RTL and redoes every stage. It did so in the
clean-checkout runs that followed (``three_builds.rst``), from a byte-equal netlist, and
their final DEF and GDS equal this build's, so these figures hold for the current RTL.
