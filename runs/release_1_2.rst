Release 1.2
===========

Release 1.2 is commit 7740f0c. The closure work on gmc3 had changed the flow for all
three builds, so their figures were first recorded and then signed off again from a
clean checkout of the commit that holds the record.

Recorded sign-off, commit 9fce4c9
---------------------------------

One clean checkout beside the locked limits, ``build/`` a link to an empty folder, the
three builds side by side at four threads each:

.. code-block:: text

   make handoff build/GRADE/copies.v GRADE=GRADE THREADS=4
   signoff run signoff/GRADE.toml -j 4 --record
   make -k checks GRADE=GRADE THREADS=4

.. code-block:: text

   SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gmc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every target of ``make -k checks`` passed for all three, ``check-sdc`` among them. The
record check does not apply to a run that records; the new ``runs/signoff.csv`` was
committed as 7740f0c. Against the file of 1.1 and 25d8ce7 it moved, for instance:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - setup slack (ns)
     - 0.032255 to 0.041282
     - 0.033165 to 0.030959
     - 0.036114 to 0.058765
   * - hold slack (ns)
     - 0.01285 to 0.012297
     - 0.012797 to 0.01221
     - 0.01255 to 0.011383
   * - cell area (um2)
     - 7,283.38 to 7,276.56
     - 7,299.45 to 7,266.61
     - 9,354.97 to 9,270.8
   * - wire length (um)
     - 242,489 to 238,758
     - 238,989 to 234,945
     - 298,303 to 295,922
   * - power (mW)
     - 44.6114 to 44.6058
     - 48.3868 to 48.3366
     - 59.4913 to 59.3672

The first attempt at this run started ``make signoff`` without ``--record`` and was
stopped in its layout stages, since its record check would have compared the new
layouts with the old file.

Release run, commit 7740f0c
---------------------------

A second clean checkout beside the locked limits, each build in one call, side by side
at four threads each:

.. code-block:: text

   make signoff GRADE=gmc THREADS=4        44 min 45 s   exit 0
   make signoff GRADE=gmc_fast THREADS=4   45 min 19 s   exit 0
   make signoff GRADE=gmc3 THREADS=4       51 min 45 s   exit 0

.. code-block:: text

   SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gmc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gmc3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock, goals (gmc3's die area among them), record and the six planted faults passed for
all three. Every target of ``make -k checks`` passed:

.. code-block:: text

   gmc       utilization_pct 54.15, slvt_pct 2.21, insertion_slow_ps 290.6, skew_slow_ps 28.4,
             insertion_fast_ps 181.4, skew_fast_ps 23.5, spread_slow_ps 50.8, fanout worst 24,
             8131 flops in 8 chains (1016 to 1017), scan_flush PASS, xreset PASS (RTL and netlist),
             check-sdc PASS (func and shift), bench_period 12 of 12 at 0.943 ns
   gmc_fast  54.17, 6.04, 292.9, 27.0, 182.7, 19.8, 44.7, 24, 8132 flops (1016 to 1017), PASS,
             PASS, PASS, 12 of 12 at 0.87 ns
   gmc3      54.08, 2.17, 312.1, 35.6, 190.9, 22.6, 42.4, 24, 9873 flops (1234 to 1235), PASS,
             PASS, PASS, 12 of 12 at 0.943 ns

Every layout file of the release run equals the recorded run's: ``final.def``,
``final.v``, ``final.lef``, ``copies.v``, both Liberty views, both SPEF files, both SDC
views and both slack reports have the same bytes for all three builds, and
``final.gds`` the same records but for the time stamps of its headers. The sign-off
figures equal those of ``runs/signoff.csv``.

Against release 1.1
-------------------

The layouts of ``gmc`` and ``gmc_fast`` are not those of 1.1. Every file above differs
from the release run of 1.1 but ``gmc``'s ``final.lef``, whose pins and obstructions are
the same. ``gmc_fast``'s LEF differs in its obstructions, since its stage balance now
turns cells into RVT as ``gmc``'s does. The causes are the flow's changes of this
release: two-cut supply stacks (the grid), the routing capacity at the macro pins,
``reg_clk``'s root pads and the reference pins outside the clock gates (see the release
notes, What changed). The RTL is the same; synthesis gives 5 cells fewer in each build
than in 1.1 (44,839 against 44,844 for ``gmc``) since the constraints that it reads
gained the reference-pin procedures.

.. list-table::
   :header-rows: 1

   * - 
     - ``gmc`` 1.1
     - ``gmc`` 1.2
     - ``gmc_fast`` 1.1
     - ``gmc_fast`` 1.2
   * - setup, func at SS (ps)
     - +32.3
     - +41.3
     - +33.2
     - +31.0
   * - hold (ps)
     - +12.9
     - +12.3
     - +12.8
     - +12.2
   * - workload power (mW)
     - 44.6
     - 44.6
     - 48.4
     - 48.3
   * - IR drop
     - 0.86%
     - 1.08%
     - 0.98%
     - 1.07%
   * - stage spread (ps)
     - 39.7
     - 50.8
     - 49.8
     - 44.7
   * - pix_clk insertion and skew at SS (ps)
     - 291.5 / 30.2
     - 290.6 / 28.4
     - 292.3 / 24.9
     - 292.9 / 27.0

After the release run, ``make equivalence-final GRADE=gmc3`` ran on a copy of its gmc3
build (11 min 29 s at four threads) and ended INCONCLUSIVE (exit 2), no relation found
between the registers, as on the layout of 25d8ce7 (run record "Three checks on the
release layouts"; the checker's lines are in ``tools/``). It is a listed miss. Not run
in this release: the same on the two grades' layouts of 1.2 (it ended undecided on both
in 1.1), and a second seed or placement of any build.
