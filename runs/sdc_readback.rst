Hand-off SDC read-back, the two timers
======================================

``make check-sdc`` read each hand-off SDC back in OpenSTA and held its func setup slack
to the flow's final figure within 1 ps, on the assumption that the two could differ only
by the 0.1 ps rounding of the log. On gmc3 OpenSTA gave 28.99 ps against the flow's
27.6 ps and the check failed. The runs below used the finished layouts of the three
builds from the clean checkout of commit 25d8ce7, copied into a scratch folder, with
four threads.

Cause
-----

The two timers do not find the same worst path. The router's is
``u_encode.u_quant.u_stage20.q[41]`` to ``u_stage21.q[8]`` at 27.59 ps, and OpenSTA
gives the same path 29.35 ps. Its clock side agrees to 0.09 ps, and its data arrival is
1.70 ps earlier in OpenSTA (1137.038 ps against 1138.739 ps). The first arc that
differs is the third cell of the path, with the same input slew and load in both:

.. code-block:: text

   OpenSTA  0.662   15.586   39.338  417.830 v _080783_/Y (AO32x1_ASAP7_75t_L)
   router   0.662   15.595   39.695  418.142 v _080783_/Y (AO32x1_ASAP7_75t_L)

   AO32x1_ASAP7_75t_L _080783_ (.A1(_006280_), .A2(_026801_), .A3(_026801_), ...

Inputs ``A2`` and ``A3`` carry one net, and so do two inputs of the next cell, whose
output slew is 21.347 ps in OpenSTA against 21.857 ps in the router. The router times
the inputs of a gate that are tied to one net as switching together, which is the
default of a setting of its own, and OpenSTA times every arc alone. With that setting
off (the hook ``tools/tied_inputs_apart.tcl``) the router gives this arc 39.339 ps, the
path 1137.040 ps and the block 28.91 ps, 0.08 ps from OpenSTA. The same share is 5.1 ps
of the hold gap of gmc3 (29.7 ps against 34.76 ps). Both timers report version 3.1.0,
but the router's is a build of its own. OpenSTA has no such setting, and none of its
other delay calculators brings it near the router (setup 32.93 ps with the two-pole
model, 27.23 ps with Arnoldi, 28.99 ps with PRIMA), nor does ``read_spef -reduce``. So
the figures can't be made to agree by a setting in the read-back.

What is left after that is the two timers' own delay calculation. Over the 9,879
register and macro clock pins of gmc3 the late arrivals agree within 0.1 ps except at one
SRAM clock pin (299.956 ps against 299.223 ps), and 407 early arrivals differ by more
than 0.1 ps, by up to 0.14 ps. At that SRAM pin the net is almost all far capacitance, and the two timers
reduce it to different effective loads:

.. code-block:: text

   OpenSTA  Pi model C2=0.0248 Rpi=0.0957 C1=25.1631, Ceff=25.1631   Delay = 46.8941
   router   Pi model C2=0.0248 Rpi=0.0957 C1=25.1631, Ceff=23.0572   Delay = 45.8857

Check
-----

A figure of OpenSTA can't be held to the router's within 0.1 ps, so the check now asks
each timer what belongs to the SDC. OpenSTA reads the SDC, which must give no warning,
and lists the three worst setup and hold paths of every path group. The router then
reads the final database twice. Under the flow's constraints, read as the final stage
reads them, its worst slack must reproduce the log's, and it times each of OpenSTA's
paths again. Both must show the same report lines, and the lines that the constraints
decide (clock edges, ideal latency, port delays, exceptions and uncertainty) and the
required time less the tree, pessimism removal and library lines must agree within
0.1 ps. Under the hand-off SDC alone every endpoint's setup and hold slack must equal the
flow's within 0.1 ps. The check prints OpenSTA's worst and total negative slack, the gap
to the flow and how much of it the tied inputs make. ``scripts/README.rst`` describes it.

The tree, pessimism removal and library lines are shown and not judged. Held to 0.1 ps
they failed gmc_fast on one hold path whose launch clock is 0.143 ps later in OpenSTA,
with the same SDC in both timers.

Figures
-------

Before is the earlier check, after the new one, with the release layouts of commit 25d8ce7
(``make check-sdc GRADE=... BUILD=...``). Setup and hold are func mode at the slow corner.

.. list-table::
   :header-rows: 1

   * - Build
     - Before
     - After: OpenSTA against the flow
     - After: judged
   * - gmc
     - 27.42 against 27.3 ps, PASS
     - setup 27.42 against 27.25 ps, hold 35.42 against 35.02 ps (0.00 and 0.38 ps from
       tied inputs)
     - func and shift PASS; 17,098 endpoints agree
   * - gmc_fast
     - 23.70 against 23.6 ps, PASS
     - setup 23.70 against 23.61 ps, hold 32.54 against 32.53 ps (no share from tied
       inputs)
     - func and shift PASS; 17,095 endpoints agree
   * - gmc3
     - 28.99 against 27.6 ps, 1.39 ps over 1.0, FAIL
     - setup 28.99 against 27.59 ps, hold 34.76 against 29.73 ps (1.32 and 5.11 ps from
       tied inputs)
     - func PASS, 20,613 endpoints agree; shift FAIL, 3 of 15 paths

On every build the hand-off SDC gives every endpoint in the router the flow's slack to
the last digit, in both modes. The tree and library lines of OpenSTA's func paths are up
to 0.091, 0.143 and 0.089 ps from the router's on gmc, gmc_fast and gmc3.

Planted faults
--------------

``make check-sdc-faults`` applies each script of ``tests/cases/sdc_faults/`` to a copy of
``final_func.sdc``. The earlier check passed the first four on gmc and gmc_fast (on gmc
0.88, 0.12, 0.12 and 0.12 ps from the flow against its 1.0 ps). On gmc3 it failed every copy, as it
failed the SDC itself. The new check fails all five on all three builds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing lines of the new check (gmc)
   * - ``pix_clk_uncertainty``
     - 3 of 15 OpenSTA paths (``capture clock uncertainty -29.300 against -28.300``),
       group ``max pix_clk`` 26.253 against 27.253 ps, 15,666 endpoints
   * - ``map_input_delay``
     - one path (``launch input external delay 475.000 against 470.000``), 637
       endpoints (gmc3 also its group ``max pix_clk``, 26.147 against 27.592 ps)
   * - ``crossing_hold_dropped``
     - 2 endpoints, such as the hold of ``u_pix_reset_to_reg.sync1_q`` at 346.1 ps
       against none
   * - ``reg_clk_ideal``
     - 6 paths (``clock network delay (ideal)`` against ``(propagated)``), three groups,
       2,778 endpoints
   * - ``unmatched_pin``
     - the SDC reads clean in neither timer (``pin ... not found``)

A flow log with a changed setup line failed the check (``against the log's 27.4 and
35.0 FAIL``), and so did a truncated database.

Open
----

gmc3's shift SDC fails in OpenSTA. Its ``pix_clk`` port budgets count from
``u_verify.u_dequant.valid1_q[0]``, behind the verify clock gate, and with
``test_mode`` held high OpenSTA passes no rising edge through that gate:

.. code-block:: text

   u_verify.u_clock_gate.u_icg/GCLK  (pix_clk v) r ---:--- f 5089.866:5104.267
   scan_in[3] to u_encode.u_accum.u_current.q[73]/SI: line 1 is 'launch clock reg_clk (rise edge)'
     against 'launch clock pix_clk (rise edge)'

So OpenSTA drops every ``pix_clk`` budget of shift (``hdr_tvalid`` has no path at all).
With an ungated reference pin in a copy of the SDC the budgets came back in OpenSTA.
gmc and gmc_fast count from an SRAM clock pin and pass. The pin is picked by
``flow/write_sdc.tcl`` and the constraints, which this work did not change. On every
build the registers behind the gate also get no rising edge in OpenSTA in shift, so
their shift paths go untimed there (10,519 of its 10,688 endpoints in ``u_verify`` of
gmc3 have no setup check in shift, against 3,489 in func, and 8,224 of 8,381 on gmc),
while the router times every one. The check does not see that, since it is the timer's
and no listed path reaches them.

In func, OpenSTA takes an output budget's reference pin at its late arrival with no
pessimism removed, while the router takes the early arrival and removes the common path.
On gmc3 that puts ``hdr_tready`` 36.5 ps apart (required time 830.654 ps against
794.132 ps). No port path is among the worst, so the check doesn't judge it, and the
integration notes don't yet say it.

Not run: the check in a fresh build of the current tree, ``make handoff`` and the
sign-off command. The check times the slow corner alone, as before. The shift reference
is the router reading ``constraints/gmc_shift.sdc`` as the flow's shift mode does, since
the final stage times func alone.
