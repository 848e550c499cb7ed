First full sign-off
===================

The first layout built end to end by ``make handoff`` (commit 0e99ba6's flow on the
RTL of a411781, before the die was resized) was given to the sign-off command whole
(``signoff run signoff/gmc.toml -j 8``, 10 min 51 s). It routed with no router
violation, and setup and hold met in the func mode at every corner. The verdict was
SIGNOFF FAIL, with 17 checks passed.

.. code-block:: text

   PASS  lock, size, design, placement, coverage, grid, lvs, corners, macros, bench,
         clocks, exceptions, constrained, sdc, routing, mutants, goals
   ERROR gatesim, equiv, rtl, structure, crossings, power, ir
         yosys: Cannot add cell `\pix_clk_trunk_1' because a signal with the same name
         was already created
   FAIL  parasitics  394 of 55446 loaded nets have no or partial parasitics
   FAIL  slack       hold/shift/SS: -0.069614 ns, u_status_cross.ack_q to
                     u_status_cross.u_ack_sync.sync1_q/D; 112 of 17073 endpoints miss
   FAIL  electrical  port_buffers: 104 ports meet logic with no buffer or pad between
   FAIL  drc         rule/M4.S.2: 70 at the banks' pin edges; rule/M7.W.2: 147 near bank 0
   ERROR record      runs/signoff.csv has no row for gmc

figures: setup_slack_ns=0.03747 hold_slack_ns=-0.069614 synth_cells=44342
         die_area_um2=23084 cell_area_um2=7438.6 wire_length_um=2.4771e+05

The seven errors share one cause: the clock trunk's buffers and their nets had the same
names, which the netlist reader refuses. The hold misses are all in the shift mode,
because the flow repaired hold with the func constraints alone, where ``scan_en`` is
held at 0. The port buffers were never inserted. The DRC markers sit where the router
meets the banks' M4 pin stubs and where the macro supply stacks land on M7.

Our own measurements on the same layout (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - utilization, die aspect (floorplan)
     - 54.00%, 1.578
     - aspect missed (the core, not the die, was 1.6:1)
   * - SLVT share
     - 1.68%
     - met
   * - pix_clk insertion, skew (slow)
     - 250.2 ps, 17.3 ps
     - met
   * - pix_clk insertion, skew (fast)
     - 147.5 ps, 15.1 ps
     - met
   * - stage balance after routing
     - spread 104.3 ps (worst stage 49.3 ps, best 153.6 ps)
     - missed
   * - enable and constant fanout
     - 2 registers over 24, worst 33 flops (an encode leaf)
     - missed
   * - scan flush
     - chain 1 could not be traced
     - failed
   * - four-state reset
     - no control output unknown, both release orders
     - met

The scan trace found that the enable-copy step had treated chain 1's scan-out buffer as
an enable load and moved it to another leaf, so the chain's end now hung off the wrong
flop. That step now leaves any buffer that drives a port alone. The die is now sized
at 1.6:1 (commit 0e99ba6), and the other faults went to the next run.
