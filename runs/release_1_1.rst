Release run of 1.1
==================

The release commit 4bd27a7 was cloned into a folder beside the locked limits, with
``build/`` a link to an empty folder. Both grades were built and signed off from that
one checkout, each in one call, the two calls side by side:

.. code-block:: text

   make signoff THREADS=8                  36 min 21 s
   make signoff GRADE=gmc_fast THREADS=8   35 min 51 s

Each call synthesized the RTL at the grade's period, ran every layout stage (the layout
tools pinned at 4 threads by the flow's settings), built the hand-off views, ran the
sign-off command and then ``make -k checks``. Both calls ended with exit status 0.

Layouts
-------

- ``gmc``: ``final.def``, ``final.v``, ``final.lef``, ``copies.v``, both Liberty views,
  both SPEF files, ``final_shift.sdc`` and both slack reports have the same bytes as in
  the release run of 1.0 (commit 1ee862c). ``final.gds`` has the same records apart
  from the time stamps of its library and cell headers. ``final_func.sdc`` has four
  more comment lines, on where the period comes from, and the same commands.
- ``gmc_fast``: every view above has the same bytes as the layout whose sign-off was
  recorded at commit 03a167c (``fast_grade_closure.rst``), and the GDS the same records
  apart from its time stamps.

Sign-off
--------

.. code-block:: text

   gmc (943 ps)
   PASS  lock 3/3, goals 3/3, record 16/16, slack 36/36, equiv 6/6, rtl 7/7, crossings 7/7,
         mutants 2/2, faults 6/6, power 4/4, ir 2/2, drc 3/3, and 18 more
   figures: bench_pixels_per_cycle=1.9978 synth_cells=46661 die_area_um2=23098
            core_area_um2=21767 cell_area_um2=7283.4 wire_length_um=2.4249e+05
            power_mw=44.611 period_ns=0.943 setup_slack_ns=0.032255 hold_slack_ns=0.01285
            timed_endpoints=33716 exceptions=14 excepted_endpoints=4598 max_delays_ns=14.702
   SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   gmc_fast (870 ps)
   PASS  lock 3/3, goals 3/3, record 16/16, slack 36/36, equiv 6/6, rtl 7/7, crossings 7/7,
         mutants 2/2, faults 6/6, power 4/4, ir 2/2, drc 3/3, and 18 more
   figures: bench_pixels_per_cycle=1.9978 synth_cells=46380 die_area_um2=23098
            core_area_um2=21767 cell_area_um2=7299.4 wire_length_um=2.3899e+05
            power_mw=48.387 period_ns=0.87 setup_slack_ns=0.033165 hold_slack_ns=0.012797
            timed_endpoints=33720 exceptions=14 excepted_endpoints=4598 max_delays_ns=14.629
   SIGNOFF PASS gmc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check found the locked limits of each grade unchanged and included. The goals
check held both dies to the frozen outline. Every recorded figure of each grade
equalled ``runs/signoff.csv``. Other figures from the reports: leakage 0.71 mW (gmc)
and 0.73 mW (gmc_fast) at TT; macros 28.0 and 30.3 mW; IR drop 0.86% / 0.84% (VDD /
VSS) and 0.68% / 0.98%; coverage 99.2% of lines and 96.6% of branches, mutants 27 of 30
(18 of 20 control) for both. The rtl check of each grade notes compare points of
``u_encode.u_fifo.remaining_q`` that rest on 20,000 random cycles: 44 of 25,996 for
gmc and 42 of 25,999 for gmc_fast.

Own checks
----------

.. code-block:: text

   check                    gmc                          gmc_fast
   utilization_pct          54.15 PASS                   54.17 PASS
   slvt_pct                 1.96 PASS                    5.78 PASS
   insertion / skew, SS     291.5 / 30.2 ps PASS         292.3 / 24.9 ps PASS
   insertion / skew, FF     181.9 / 24.1 ps PASS         182.1 / 19.0 ps PASS
   stage spread, SS         39.7 ps PASS                 49.8 ps PASS
   fanout, worst            24 flops PASS                24 flops PASS
   scan chains              all 8132 flops and latches   all 8133 flops and latches
                            on a chain, flush PASS       on a chain, flush PASS
   four-state reset         both orders PASS             both orders PASS
   hand-off SDC, func       27.42 against 27.3 ps PASS   23.70 against 23.6 ps PASS
   hand-off SDC, shift      read PASS                    read PASS
   bench at the period      12 of 12 at 0.943 ns PASS    12 of 12 at 0.87 ns PASS
