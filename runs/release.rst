Release run
===========

The release commit 1ee862c was cloned into a folder beside the locked
limits, with ``build/`` a link to an empty folder, and built in one call:

.. code-block:: text

   make signoff THREADS=8        25 min 51 s

The call synthesized the RTL, ran every layout stage, built the hand-off views, ran the
sign-off command and then ``make -k checks``. The layout came out identical to that of
the recorded sign-off of 23d113c: ``final.def``, ``final.v``, ``final.lef``,
``copies.v``, ``final_slow.spef``, ``final_func.sdc`` and the stage slack report have
the same SHA-256.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_pixels_per_cycle=1.9978 synth_cells=46661 die_area_um2=23098
            core_area_um2=21767 cell_area_um2=7283.4 wire_length_um=2.4249e+05
            power_mw=44.611 period_ns=0.943 setup_slack_ns=0.032255 hold_slack_ns=0.01285
            timed_endpoints=33716 exceptions=14 excepted_endpoints=4598 max_delays_ns=14.702
   SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check found the locked limits unchanged and included, and the goals check held
the die to the frozen outline (``die_area_um2`` 23,098 within 23,097.0 to 23,098.5).
Every recorded figure equalled ``runs/signoff.csv``. Mutants: 27 of 30 caught, 18 of 20
in control logic. Coverage: 99.155% of lines, 96.629% of branches. IR drop: 0.858% on
VDD and 0.839% on VSS at 44.61 mW. Four checks do not apply to this block (no frozen
placement, no antenna rules in the kit, no rebuilt view, no hardened macro).

Own checks
----------

.. code-block:: text

   utilization: utilization_pct 54.15 (target 54.0 +- 0.2) PASS
   utilization: die_aspect 1.6000 (target 1.6 +- 0.3%) PASS
   vt_mix: slvt_pct 1.96 (limit 28) PASS
   clock_tree: insertion_slow_ps 291.5 (limit 350) PASS
   clock_tree: skew_slow_ps 30.2 (limit 80) PASS
   clock_tree: insertion_fast_ps 181.9 (limit 350) PASS
   clock_tree: skew_fast_ps 24.1 (limit 80) PASS
   stage_balance: spread_slow_ps 39.7 (limit 60) PASS
   fanout: worst 24 flops (u_encode.u_enable.en_leaf_q[11]$_DFF_P_) (limit 24) PASS
   trace_chains: all 8132 flops and latches are on a chain
   scan_flush: PASS (8 chains, 1145 cycles)
   xreset: pix_first PASS (271 cycles checked)
   xreset: pix_last PASS (253 cycles checked)
   sdc_view: func setup_slow_ps 27.42 against the flow's 27.3, difference 0.12 (limit 1.0) PASS
   sdc_view: shift read PASS

Both hand-off SDC views loaded in OpenSTA with the final netlist, the slow libraries and
the slow SPEF, with no warning and no unmatched object.

Per-stage slack
---------------

``final_stage_slack.rpt`` of this run:

.. code-block:: text

   pipeline stage endpoints   slack ps  worst endpoint
   exp2         1       150       37.7  u_verify.u_exp2.stage1_q.q[59]$_DFFE_PP_
   exp2         2        98       51.8  u_verify.u_exp2.stage2_q.q[81]$_DFFE_PP_
   exp2         3        44       47.7  u_verify.u_exp2.stage3_q.q[15]$_DFFE_PP_
   exp2         4       134       39.7  u_verify.u_exp2.stage4_q.q[37]$_DFFE_PP_
   exp2         5        62       33.1  u_verify.u_exp2.stage5_q.q[10]$_DFFE_PP_
   log2         3       408       44.6  u_front.g_lane[0].u_lane.u_log2_hdr.stage3_q[70]$_DFFE_PP_
   log2         4       272       67.2  u_front.g_lane[1].u_lane.u_log2_sdr.stage4_q[0]$_DFFE_PP_
   log2         5       212       27.4  u_front.g_lane[1].u_lane.u_log2_hdr.stage5_q[28]$_DFFE_PP_
   stage_balance: worst 27.4 ps, best stage 67.2 ps
   stage_balance: spread_slow_ps 39.7 (limit 60) PASS

Interface slack
---------------

``final_port_slack.rpt`` of this run, in ps:

.. code-block:: text

   mode   corner interface                setup_ps    hold_ps
   func   slow   "HDR and SDR in"             81.9       53.8
   func   slow   "HDR and SDR ready"         211.3      119.8
   func   slow   "map_out, map_in in"         36.4       58.8
   func   slow   "map_out, map_in out"       144.7       99.7
   func   slow   "register port in"         1425.1       38.5
   func   slow   "register port out"        1651.8      103.8
   func   fast   "HDR and SDR in"            289.9       17.3
   func   fast   "HDR and SDR ready"         366.7       60.4
   func   fast   "map_out, map_in in"        212.0       24.8
   func   fast   "map_out, map_in out"       279.3       52.6
   func   fast   "register port in"         1654.2       16.2
   func   fast   "register port out"        1784.5       48.7
   shift  slow   "scan_in"                  7282.5      104.0
   shift  slow   "scan_out"                 7467.9      121.4
   shift  fast   "scan_in"                  7477.3       40.7
   shift  fast   "scan_out"                 7580.3       62.9

Not run here: DRC outside the 52 sampled windows, any check of the SRAMs' own layout,
and the lane counts other than two.
