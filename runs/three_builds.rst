Three builds from one clean checkout
====================================

After gmc3's first full pass and the freeze of its outline, all three builds were made
and signed off from one clean checkout, each in one call of ``make signoff``, the three
side by side at four threads each. The checkout lay beside the locked limits, with
``build/`` a link to an empty folder. It was done twice.

First run, commit 2257925
-------------------------

.. code-block:: text

   make signoff THREADS=4
   make signoff GRADE=gmc_fast THREADS=4
   make GRADE=gmc3 handoff; signoff run signoff/gmc3.toml -j 4 --record; make -k GRADE=gmc3 checks

All three ended SIGNOFF FAIL on one item of the planted-fault check, with every other
check passed:

.. code-block:: text

   ERROR faults       5 of 6 items passed
         error reset_async_ports: patch exited with 1: 5 out of 5 hunks FAILED -- saving rejects to file rtl/gmc.sv.rej

The patch of ``reset_async_ports`` still edited ``rtl/gmc.sv``, whose body had moved into
``rtl/gmc_body.svh`` when gmc3 got a top module of its own. The patch was rewritten
against the new file (commit 74d37eb), and ``signoff run ... --only faults`` then caught
all six faults at two lanes and at three. gmc3's figures were recorded from this run
(``signoff.csv``), and its own checks passed but for the SDC read-back (below). The
``make signoff`` of the two grades stopped at the sign-off and did not reach their own
checks.

Second run, commit 25d8ce7
--------------------------

.. code-block:: text

   make signoff THREADS=4                  37 min 0 s    exit 0
   make signoff GRADE=gmc_fast THREADS=4   37 min 48 s   exit 0
   make signoff GRADE=gmc3 THREADS=4       43 min 16 s   exit 2 (check-sdc)

.. code-block:: text

   SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gmc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gmc3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock, goals, record and faults passed for all three. For gmc and gmc_fast every target
of ``make -k checks`` passed, with the figures of the release run of 1.1. For gmc3 every
target passed but ``check-sdc``.

Two-lane layouts
~~~~~~~~~~~~~~~~

For both grades ``final.def``, ``final.v``, ``final.lef``, ``copies.v``, both Liberty
views, both SPEF files, both SDC views and both slack reports have the same bytes as
in the release run of 1.1, and ``final.gds`` the same records apart from the time
stamps of its headers. Every figure of the sign-off equalled ``signoff.csv``.

The fast grade's design description now gives its 870 ps clock, so the sign-off ran its
bench, gate simulation, coverage, mutants and power workload at 870 ps
(``+period_ns=0.87`` in every run's command line). The bench and all 24 gate simulations
passed; coverage is 99.2% of lines and 96.6% of branches and mutants 27 of 30 (18 of
20 control), as at 943 ps; power is 48.4 mW with 0.73 mW of leakage, as before, since
the workload already ran at 870 ps.

gmc3
~~~~

gmc3's layout is byte-equal to that of the first run and to the second build of its
first full pass (``gmc3_first_pass.rst``), so the figures there hold for the current RTL.

.. code-block:: text

   figures: bench_pixels_per_cycle=2.9719 synth_cells=60491 die_area_um2=26874 core_area_um2=25437
            cell_area_um2=9355 wire_length_um=2.983e+05 power_mw=59.491 period_ns=0.943
            setup_slack_ns=0.036114 hold_slack_ns=0.01255 timed_endpoints=40684 exceptions=14
            excepted_endpoints=4640 max_delays_ns=14.702
   utilization: utilization_pct 54.08 (target 54.0 +- 0.2) PASS
   vt_mix: slvt_pct 2.07 (limit 28) PASS
   clock_tree: insertion_slow_ps 311.5 (limit 350) PASS
   clock_tree: skew_slow_ps 35.2 (limit 80) PASS
   clock_tree: insertion_fast_ps 190.2 (limit 350) PASS
   clock_tree: skew_fast_ps 22.3 (limit 80) PASS
   stage_balance: spread_slow_ps 32.4 (limit 60) PASS
   fanout: worst 24 flops (u_encode.u_enable.en_leaf_q[11]$_DFF_P_) (limit 24) PASS
   trace_chains: 9873 flops in 8 chains, 1234 to 1235 a chain
   scan_flush: PASS (8 chains, 1363 cycles)
   xreset: pix_first PASS (271 cycles checked)
   xreset: pix_last PASS (253 cycles checked)
   sdc_view: func setup_slow_ps 28.99 against the flow's 27.6, difference 1.39 (limit 1.0) FAIL
   bench_period: 12 of 12 runs passed at 0.943 ns PASS

Other figures from its report: leakage 0.73 mW at TT; IR drop 0.71% (4.94 mV) on VDD
and 0.81% (5.67 mV) on VSS; coverage 99.5% of lines and 97.3% of branches; mutants 27 of
30 (18 of 20 control); 0 router and DRC violations, with 51,436 markers in the stock
rules on 55 of 273 windows. The rtl check rests 48 of 31,541 compare points, all of
``u_encode.u_fifo.remaining_q``, on 20,000 random cycles.

``check-sdc`` misses its tolerance by 0.39 ps. Its cause is given in the record of the
first full pass: the same path and clock figures in both timers, and a delay calculation
of the data path that differs between them. It stands in ``signoff/pending``, so gmc3
is not signed off.
