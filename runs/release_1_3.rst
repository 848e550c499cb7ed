Release 1.3
===========

Release 1.3 is commit 97a99cb. Its ECO builds were first signed off with ``--record`` on
their development layouts, and the record was committed (bc149a3). A first release run,
from a clean checkout of df227c3, built all six builds but lost four sign-offs to the
out-of-memory killer. The release run of 97a99cb then built all six builds from one clean
checkout, each in one call of ``make signoff``, and every one ended SIGNOFF PASS with all
own checks passing. Between df227c3 and 97a99cb only docs, records and one Makefile rule
changed (1c5aa01: the synthesis stamp of an ECO build lists the include files); no
flow, constraint, RTL, bench or patch file changed.

Recorded sign-off of the ECO builds, commit bc149a3's scripts
-------------------------------------------------------------

The development layouts of the three ECO builds (``runs/eco_1_3.rst``), made by the
scripts of 203eb2a on copies of the 1.2 release layouts, were signed off in the working
checkout with ``build/gmc``, ``build/gmc_fast`` and ``build/gmc3`` linked to those copies:

.. code-block:: text

   signoff run signoff/GRADE.toml --record -j 4

.. code-block:: text

   SIGNOFF PASS gmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS gmc3_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS gmc_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Release run, commit 97a99cb
---------------------------

One clean checkout of 97a99cb (``git clone`` of the repository, the committed locked
limits equal to the lock's), ``build/`` a link to an empty folder, 15 cores and 47 GB,
nothing else running. The three released builds started together; each ECO build started
when its base's ``make signoff`` had ended, so at most three sign-offs ran at once, four
threads each:

.. code-block:: text

   make signoff GRADE=gmc THREADS=4            (and gmc_fast, gmc3), from 20:46
   make signoff GRADE=gmc_eco THREADS=4        (and gmc_fast_eco, gmc3_eco), each after its base

Each ECO build's make found its base's layout up to date in the same checkout and built
no stage of it again.

.. list-table::
   :header-rows: 1

   * - Build
     - ``make signoff``, one call each (UTC)
     - Result
   * - ``gmc``
     - 20:46:53 to 21:33:20 (46 min 27 s), exit 0
     - ``SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels``;
       lock, goals, faults and record among them; every own check passed
   * - ``gmc_fast``
     - 20:46:58 to 21:34:08 (47 min 10 s), exit 0
     - ``SIGNOFF PASS gmc_fast: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels``; every own check passed
   * - ``gmc3``
     - 20:47:03 to 21:43:13 (56 min 10 s), exit 0
     - ``SIGNOFF PASS gmc3: 30 passed; not applicable: frozen, antenna, rebuilt, levels``;
       every own check passed
   * - ``gmc_eco``
     - 21:33:20 to 22:21:53 (48 min 33 s), exit 0
     - ``SIGNOFF PASS gmc_eco: 31 passed; not applicable: antenna, rebuilt, levels``; lock,
       frozen, equiv, rtl, goals, faults and record among them; every own check passed,
       ``eco_runs: 5 of 5 runs passed`` among them
   * - ``gmc_fast_eco``
     - 21:34:08 to 22:24:32 (50 min 24 s), exit 0
     - ``SIGNOFF PASS gmc_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels``;
       every own check passed
   * - ``gmc3_eco``
     - 21:43:13 to 22:43:01 (59 min 48 s), exit 0
     - ``SIGNOFF PASS gmc3_eco: 31 passed; not applicable: antenna, rebuilt, levels``;
       every own check passed

The whole run took 1 h 56 min. The sign-off figures equal the recorded ones: setup
+41.3, +31.0, +58.8, +35.5, +14.4 and +19.1 ps and hold +12.3, +12.2, +11.4, +12.3,
+12.2 and +11.4 ps (``gmc``, ``gmc_fast``, ``gmc3``, ``gmc_eco``, ``gmc_fast_eco``,
``gmc3_eco``), and the ECO builds' cells added, removed, resized and moved are 280, 132,
9, 0; 219, 138, 3, 0; and 200, 128, 1, 0.

First release run, commit df227c3
---------------------------------


One clean checkout beside the locked limits, ``build/`` a link to an empty folder. The
three released builds started together, and each ECO build started once its base's
``make signoff`` had begun its sign-off run, six builds at four threads each on 15
cores, with CI's run on the same machine for part of the time. This run is superseded by
the one above; it is kept because its figures were the first of 1.3:

.. code-block:: text

   make signoff GRADE=gmc THREADS=4            (and gmc_fast, gmc3)
   make signoff GRADE=gmc_eco THREADS=4        (and gmc_fast_eco, gmc3_eco)

.. list-table::
   :header-rows: 1

   * - Build
     - Calls of ``make signoff``
     - Result
   * - ``gmc``
     - one, 18:22 to 20:03 (101 min)
     - ``SIGNOFF PASS gmc: 30 passed; not applicable: frozen, antenna, rebuilt, levels``;
       every own check passed, exit 0
   * - ``gmc_fast``
     - one, 18:22 to 20:05 (102 min)
     - ``SIGNOFF PASS gmc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels``;
       every own check passed, exit 0
   * - ``gmc3``
     - first killed at 19:07 (out of memory, 45 min, 10 checks passed, none failed);
       second from 19:34
     - ``SIGNOFF PASS gmc3: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` at
       20:32; its own checks were still running when the run was
       stopped
   * - ``gmc_eco``
     - one, 18:31 to 19:58, killed (out of memory)
     - 25 checks passed and none failed before the kill, ``frozen``, ``equiv``, ``rtl``,
       ``slack``, ``routing``, ``drc``, ``lvs``, ``bench`` and ``gatesim`` among them; not
       run: mutants, faults, goals, record and the own checks. Not run again for want of
       time.
   * - ``gmc_fast_eco``
     - first killed at 19:11 (out of memory, 4 checks passed, none failed); second from 19:39
     - ``SIGNOFF PASS gmc_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels`` at
       20:32, lock, frozen, equiv, rtl, faults and record among them; the call ended with
       exit 0 at 20:33, every own check passed
   * - ``gmc3_eco``
     - first killed at 19:39 (out of memory, 11 checks passed, none failed); second from
       19:55
     - 25 checks passed and none failed by 20:33, when the run was stopped

The machine has 15 cores and 47 GB. Each sign-off's own process grew to 6 to 8 GB, and
with six of them and CI's three benches on the machine the kernel's out-of-memory killer
stopped four of them (its log names the sign-off processes). CI's run was stopped at
19:35 to free memory. A release run of six builds needs the ECO builds to start after
their bases' sign-offs end, or fewer at once.

Each ECO build's views in that run equal those of its recorded sign-off (the development
layouts), so the recorded SIGNOFF PASS of each ECO build stands for these views. ``gmc_fast_eco``'s second call synthesized again, because its first call had stamped
synthesis before the patched copy existed, without the include files (fixed in
1c5aa01); the netlist came out the same and nothing after it was redone.

The 1.2 builds against release 1.2
----------------------------------

In both release runs every file that the job names came out equal to the 1.2 release
run's (first 16 hex digits of SHA-256), and each GDS equals the 1.2 release run's once
the BGNLIB and BGNSTR time stamps are blanked:

.. list-table::
   :header-rows: 1

   * - File
     - ``gmc``
     - ``gmc_fast``
     - ``gmc3``
   * - ``final.def``
     - 409691d51f456508
     - f6c3b3f9c393f747
     - c7293205a7602d12
   * - ``final.v``
     - 6da1bd6c5618e314
     - f2666fc10f54d9df
     - 22a1d42ae73351da
   * - ``final.lef``
     - 6f329674c08709a5
     - 6f329674c08709a5
     - cfae0594e8d06c2d
   * - ``final_slow.spef``
     - d2407be341a5dac7
     - 9c2f85455534485d
     - bdce756f29c86ddb
   * - ``final_fast.spef``
     - b3eea36d3807b5d4
     - 7a3868a926b5718c
     - 66bc023d062826fb
   * - ``final_slow.lib``
     - 315cf88060bf215a
     - 94c5a7e0d7711345
     - bddbfe550f72b60b
   * - ``final_fast.lib``
     - 8d5c5b39ad5bb70d
     - 6a6cd6b272f4a8fe
     - 0d50b6c5eae010cc
   * - ``final_func.sdc``
     - 0133e24a42f11a13
     - 75dbafaecb69c27b
     - 7c5f538d1d96351d
   * - ``final_shift.sdc``
     - d6b00edd7c96aa60
     - c6485fa375fe0417
     - b90eeed9f05e1a00
   * - ``final_port_slack.rpt``
     - 50da7f4e6da7dc0d
     - 4f99525edde39eab
     - 3da52e132ba9dd5f
   * - ``final_stage_slack.rpt``
     - 8f3e2a67dec673aa
     - f9e572c808e0a49b
     - 378bc6501420fe10

The ECO builds
--------------

Each ECO build's LEF is byte for byte its base's. In both release runs every view of the
three ECO builds equals the development run's that was recorded, but for the file name in
the first line of the stage slack report, and each GDS equals the development run's once
the time stamps are blanked. The hashes of the release views:

.. list-table::
   :header-rows: 1

   * - File
     - ``gmc_eco``
     - ``gmc_fast_eco``
     - ``gmc3_eco``
   * - ``final.def``
     - 21df0e74b7b60311
     - f9c9fe46b046cd45
     - e3af9e7639563e63
   * - ``final.v``
     - f6e1120cbbfc8a60
     - 54cb6f8248658422
     - 730effe08f803e81
   * - ``final.lef``
     - 6f329674c08709a5
     - 6f329674c08709a5
     - cfae0594e8d06c2d
   * - ``final_slow.spef``
     - 84cb81916e94357c
     - 64ff615ba6cc6bc0
     - 48bcdbf380b02bb4
   * - ``final_fast.spef``
     - 2b7e9ac7438d671e
     - 4d125f2dd338cdf1
     - 10e60b3468602f12
   * - ``final_slow.lib``
     - 86a88fdba29951eb
     - ca3cb62e04878d73
     - 6cd7c2e4dd04e32e
   * - ``final_fast.lib``
     - c5e8eeb083bbb4a3
     - f9d332b12e7d1f62
     - 57fbf36493753a1d
   * - ``final_func.sdc``
     - d1efbd76168380fe
     - 0b04f423a82b4157
     - 46cd57a07e6e38a5
   * - ``final_shift.sdc``
     - 18d0021dac57fb35
     - 3942999b25e9c99a
     - 76d4c5465b6cee6e
   * - ``final_port_slack.rpt``
     - d2723778c6a7379b
     - 9eb19104babf8ec6
     - 75baab26ed5bbcc8
   * - ``final_stage_slack.rpt`` (97a99cb run)
     - 3494d38c2ee0e8cf
     - ab3ed0101a2f6356
     - 784126b90e2c0d9e
   * - ``copies.v``
     - 2b1a5a64f0915811
     - beeb8bd9d35e652c
     - 24ea60e2fde2cf44

Figures of the ECO builds are in the README and the release notes, and the ECO's
changes to each base in ``runs/eco_1_3.rst``.

Timing views and the ports' driving cells
-----------------------------------------

The timing view of each corner is written in a session with that corner alone. Before
writing it, the view script sets an ideal drive on every input, so that the model does
not count the clock ports' BUFx8 and the data inputs' BUFx2 driving cells of the
constraints into its arcs. The router's log warns at that line that the ports keep their
driving cells, so whether the ideal drive takes effect was measured after the release
run. In
a scratch session on the release run's ``gmc`` and ``gmc_eco`` databases, the views of
both corners were written again from a copy of the build's SDC with its
``set_driving_cell`` lines removed, and every table's first entry was compared with the
release views': all 1,584 entries of each view (clock to output, setup and hold
constraints, pulse width, period and clock tree paths) agree within 0.01 ps. The released
views therefore hold no driving-cell delay. The scratch script is not part of the
repository, and ``gmc_fast``, ``gmc3`` and their ECO builds were not compared.
