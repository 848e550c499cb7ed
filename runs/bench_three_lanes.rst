Testbench at three lanes
========================

``gmc3`` is the same RTL as ``gmc`` with ``GMC_LANES=3`` and ``GMC_TOP=gmc3``. The
testbench had the lane count fixed at 2 and bound ``gmc`` by name, so it could not check
the derivative. It now takes both from the same defines as the RTL, with the same
defaults, and reads the case folders with the suffix ``_l3`` at three lanes. The model
writes the three-lane cases from the same images, so a case and its twin differ only in
the beat files.

The three-lane list of runs in ``designs/gmc3.json`` keeps every run of the two-lane
list but the second ``reset_traffic`` seed, and adds ``narrow``: widths 8, 12, 24, 36 and
48 in all passes, without gaps, with gaps on every stream and against a slow sink. Width 8
is the case that the design review of ``gmc3`` found untested (row D2). A line is three
beats, so the next line reads its bank word in the cycle after the write. ``limits``
also runs 4000 x 4 at three lanes, and the workload prints each pass's figure beside the
ideal for its width with the cycles lost by cause (row D4).

Two lanes unchanged
-------------------

Every run of ``design.json`` was run through the sign-off's bench check
(``signoff run signoff/gmc.toml --only design,bench``) before the bench was touched and
again after. The pixel and register clock edges of every run, its reset windows and
every line it printed are the same. The workload prints seven lines more.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pix_clk`` edges, before
     - after
     - ``reg_clk`` edges, before
     - after
   * - ``workload``
     - 26,591
     - 26,591
     - 6,671
     - 6,671
   * - ``stalls``
     - 34,145
     - 34,145
     - 8,566
     - 8,566
   * - ``quant``
     - 32,061
     - 32,061
     - 8,043
     - 8,043
   * - ``frame_end``
     - 188,958
     - 188,958
     - 47,403
     - 47,403
   * - ``limits``
     - 56,357
     - 56,357
     - 14,138
     - 14,138
   * - ``framing``
     - 12,361
     - 12,361
     - 3,101
     - 3,101
   * - ``reset_traffic`` seed 1
     - 17,595
     - 17,595
     - 4,414
     - 4,414
   * - ``reset_traffic`` seed 2
     - 13,920
     - 13,920
     - 3,492
     - 3,492
   * - ``reset_start``
     - 32,647
     - 32,647
     - 8,190
     - 8,190
   * - ``reset_crossing`` seed 1
     - 79,716
     - 79,716
     - 19,998
     - 19,998
   * - ``map_late``
     - 105,889
     - 105,889
     - 26,564
     - 26,564
   * - ``status_phase``
     - 168,126
     - 168,126
     - 42,177
     - 42,177

The one ``FIGURE`` line, ``FIGURE pixels_per_cycle 1.9978``, is the same before and
after. The runs took 16.4 s of simulation together before and 19.0 s after, with other
jobs on the machine. Run back to back, the old and new bench took 3.7 and 3.8 s, then
3.8 and 3.1 s, for ``status_phase``, so the difference is the machine's load.

Three lanes
-----------

Every run of the three-lane list passes in the sign-off's bench check (``signoff run
signoff/gmc3.toml --only design,bench``), 23.3 s of simulation together. Coverage of the
RTL by these runs (``--only coverage``) is 99.5% of lines and 97.3% of branches.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - ``pix_clk`` edges
     - Wall time (s)
   * - ``workload``
     - pass
     - 18,539
     - 0.75
   * - ``stalls``
     - pass
     - 26,815
     - 0.89
   * - ``quant``
     - pass
     - 26,368
     - 0.93
   * - ``narrow``
     - pass
     - 50,102
     - 1.69
   * - ``frame_end``
     - pass
     - 149,279
     - 3.64
   * - ``limits``
     - pass
     - 57,241
     - 1.71
   * - ``framing``
     - pass
     - 10,770
     - 0.38
   * - ``reset_traffic`` seed 1
     - pass
     - 14,234
     - 0.48
   * - ``reset_start``
     - pass
     - 27,624
     - 0.84
   * - ``reset_crossing`` seed 1
     - pass
     - 76,854
     - 2.49
   * - ``map_late``
     - pass
     - 81,653
     - 3.79
   * - ``status_phase``
     - pass
     - 168,126
     - 5.76

The workload's figure is 2.9719 against the goal of 2.96. The ideal for 256-pixel lines
is 256/86 = 2.9767, and the measure and encode passes reach it. The verify pass loses 9
cycles waiting for its first map row, as at two lanes.

.. code-block:: text

   workload verify: 16384 pixels in 5504 beats over 5513 cycles, 2.9719 pixels a cycle, ideal 2.9767 for width 256
   workload verify: cycles lost against 3 pixels a cycle: part-filled last beats 42.67, map row wait 9, map-out stall 0, input gaps 0, other 0
   FIGURE pixels_per_cycle 2.9719

.. list-table:: Workload, 256 x 64, cycles from the first to the last accepted beat
   :header-rows: 1

   * - Lanes, pass
     - Beats
     - Cycles
     - Pixels a cycle
     - Ideal
     - Part-filled beats
     - Map row wait
     - Other losses
   * - 2, measure and encode
     - 8,192
     - 8,192
     - 2.0000
     - 2.0000
     - 0
     - 0
     - 0
   * - 2, verify
     - 8,192
     - 8,201
     - 1.9978
     - 2.0000
     - 0
     - 9
     - 0
   * - 3, measure and encode
     - 5,504
     - 5,504
     - 2.9767
     - 2.9767
     - 42.67
     - 0
     - 0
   * - 3, verify
     - 5,504
     - 5,513
     - 2.9719
     - 2.9767
     - 42.67
     - 9
     - 0

The part-filled beats are counted against the lane count, since each 256-pixel line has
86 beats for 85.33 beats' worth of pixels. The other causes (map-out stalls, input gaps
and cycles without a beat in measure) count 0 in every pass.

The first coverage run, before ``w36`` was in ``narrow``, left one three-lane branch
unreached: the upsampler's queue dropping two words at once (``pop == 2``). It happens
where a line's last beat still takes its left codes from the line's second-to-last
map word, which at three lanes needs a width of 4 more than a multiple of 32 that three
divides (36, 132 and so on). No case had one. ``w36`` reaches it and passes, with and
without back-pressure, and the second coverage run above counts it.

Beyond the list, the three-lane bench ran ``narrow`` with seeds 1 to 24 (and at two
lanes too), ``stalls``, ``reset_traffic`` and ``reset_start`` with seeds 1 to 16,
``reset_crossing`` and ``framing`` with seeds 2 to 6, ``map_late``, ``frame_end``,
``limits``, ``quant`` and ``workload`` with seeds 2 to 4, and ``status_phase`` and
``frame_end_sweep`` with seed 2. All passed, so no fault of the three-lane RTL was
found. Every run of both lists also passes in the project's four-state simulator, through
the script of the bench at a grade's period (``scripts/bench_period/run.sh`` with each
description, at 0.943 ns), which passes the description's defines. Of the three-lane
runs, the logs of ``workload``, ``stalls``, ``narrow``, ``frame_end``,
``reset_crossing`` and ``status_phase`` there are line for line those of Verilator.

Planted faults
--------------

Each planted fault was applied to a copy of the project, and every run of both lists
was built and run by hand in Verilator. Every fault still fails its named run at two
lanes, and at three lanes the same named run fails too, so the faults check can keep
its run names for ``gmc3``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Named run
     - Three-lane runs that fail
   * - ``accum_no_forward``
     - ``limits``
     - ``limits``, ``stalls``, ``framing``, ``reset_crossing``, ``status_phase``
   * - ``serializer_no_hold``
     - ``limits``
     - ``limits``, ``stalls``, ``quant``, ``frame_end``, ``narrow``
   * - ``frame_end_guard_old``
     - ``frame_end``
     - ``frame_end``
   * - ``fifo_room_at_start``
     - ``frame_end``
     - ``frame_end``, ``narrow``
   * - ``map_wait_removed``
     - ``map_late``
     - every run but ``frame_end`` and ``status_phase``
   * - ``reset_async_ports``
     - ``reset_traffic`` seed 1
     - every run

``accum_no_forward`` fails only where lines are 4 pixels wide (two beats at either lane
count). ``narrow`` does not catch it, because width 8 at three lanes reads the word a
cycle after the write and takes no forward.

New checks seen to fail
-----------------------

The slow sink of ``narrow`` first refused ``map_out`` at random, 80% to 95% of the
cycles. No encode pass stalled, and the run failed on all four cases. At 99% it still
failed on ``w24`` with 3 of 24 seeds, because 12 map rows gave the FIFO too little to
hold before the frame-end guard. The sink now takes a beat on a fixed period of 100 to
149 cycles and ``w24`` has 24 map rows. In the 48 runs of seeds 1 to 24 at both lane
counts, each of the 240 slow-sink encode passes stalled 307 cycles or more.

In a scratch copy whose map row wait went uncounted, the workload failed with
``workload verify: 5513 cycles for 5504 beats, but 0 lost cycles counted``. A scratch
copy of ``w8_l3`` with one code changed failed ``narrow`` on that map beat and on the
verify histogram. The two new model tests of the three-lane beat packing failed on a
scratch copy of the case writer with lanes 0 and 1 swapped.

Not run
-------

The sign-off's own faults, mutants and gate-level checks were not run for ``gmc3``
here.

``make model`` compares one lane count's cases with the whole of ``tests/cases``, so
with the ``_l3`` folders committed it reports them as extra at either lane count until
its comparison takes both sets (``make_cases.py --lanes 2 --lanes 3``). The folders
themselves equal the model's output for both lane counts.
