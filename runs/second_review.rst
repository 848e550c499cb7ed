Second review cases
===================

A second read of the plan listed six cases (rows S1 to S6 of the design review). Each
got a directed run or check on the design as it stood at commit 41ff149 before anything
was changed. Two of them failed there, and the RTL was changed for those two.

Frame-end stall (S3)
--------------------

We drove encode passes of ``w68`` with ``map_out_tready`` held low from the first beat,
both pixel streams paused for 0 to 39 cycles just before the frame's last beat, and the
sink released 300 cycles after the last beat. At a pause of 11 cycles the FIFO went from
3 to 4 beats on the cycle before the port took the last beat. The stall flag then rose,
the old guard closed again, and because the guard was also part of the take, the last
beat stayed in its skid buffer until the sink was released.

.. code-block:: text

   %Error: gmc_input.sv:311: Assertion failed in gmc_tb.dut.u_input.last_take
   PIXELS: read 0x21e, expected 0x220          (assertions off)

The ISP would have timed frame-done from a beat that the block had not yet processed.
The fix holds the stall low for the rest of the pass once the rest of the map fits, and
lets the last beat in two edges after that, so no low enable can still be in the tree.
With the fix the same sweep, and 400 seeds of the ``stalls`` run, passed with both new
assertions on. The sweep is now the second half of the ``frame_end`` run.

The new sweep also showed a fault of the bench itself. The ``frame_end`` run's second
case (``workload``) never held the sink, because the flag that releases it was left set
by the pass before. Once that was mended, the old hold start deadlocked, since ten map
beats were still inside the block at that point and the FIFO holds eight. The hold now
starts when only the last map row is left.

Reset at the ports (S2)
-----------------------

A new check in every run requires each handshake output to change only in the time step
of a rising edge of its own clock. On the RTL of commit 41ff149 both ``reset_traffic``
runs failed it, because the synchronizer output that gated the readies fell with the pin:

.. code-block:: text

   pixel-side output changed between pix_clk edges, 635 ps after an edge

The reset synchronizer is now three plain flops on the clock. The port gate closes on
the second edge after the pin falls and the logic is reset from the third. The crossing
check then listed 1,006 paths from ``pix_rst_n`` through the test-mode bypass, which
synthesis had folded into complex gates with the synchronized reset. With ``test_mode``
at 0 they carry nothing, and they have an entry of scheme ``other`` with that reason.

Cases that held (S1, S4, S5, S6)
--------------------------------

The run ``map_late`` sends the map 300 and 3,000 cycles after the pixels start, and
pauses it for 5,000 cycles in the middle of the frame. All results were exact on the
design as built, and the inputs waited as they should:

.. list-table::
   :header-rows: 1

   * - Case
     - Input stall, late by 300 / 3,000 / paused
   * - ``workload``
     - 259 / 2,959 / 4,464 cycles
   * - ``wide_8192``
     - 507 / 3,207 / 5,257 cycles
   * - ``tall_4x``
     - 251 / 2,951 / 4,988 cycles

Its port-side check first failed, because each port buffer takes up to two beats ahead of
stage 0. That is harmless, so the interface description now states the rule with those
two beats, and the check follows it.

The run ``status_phase`` puts the last beat at 32 phases of ``reg_clk`` and polls
``STATUS``. With seed 1, ``DONE`` was seen from 34,005 to 37,644 ps after the last beat of
a measure pass (bound 37,668 ps), 37,768 to 41,407 ps for encode (bound 41,440 ps) and
30,254 to 33,890 ps for verify (bound 33,896 ps). The window of 4 ``reg_clk`` cycles
holds in every phase. The interface description now calls it a window and says why no
earlier transfer can lengthen it.

Widths 4 and 8,192 were already covered by the ``limits`` run at full rate. To show that
it sees the two hazards, fault patches remove the one-word forward and the serializer's
waiting word. Both fail ``limits`` (``tall_4x measure, MAP_MIN: read 0x00001a64, expected
0x00001975`` and ``wide_8192 map_out beat 255 (row 0): data 000033202226291a, expected
332025292226291a``).

Faults
------

The five patches in ``tests/faults`` are [[fault]] entries of the sign-off configuration,
so every full sign-off plants them again.

.. list-table::
   :header-rows: 1

   * - Patch
     - Run that must fail
     - First message
   * - ``map_wait_removed``
     - ``map_late``
     - HDR beat 2 (line 0) taken with 0 of 128 map_in beats in, 8 needed
   * - ``reset_async_ports``
     - ``reset_traffic +seed=1``
     - first read after reg_rst_n completed on reg_clk edge 4 after the pin rose
   * - ``frame_end_guard_old``
     - ``frame_end``
     - workload encode: no transfer for 52768 cycles
   * - ``accum_no_forward``
     - ``limits``
     - tall_4x measure, MAP_MIN wrong
   * - ``serializer_no_hold``
     - ``limits``
     - wide_8192 map_out beat 255 wrong

Macro DRC
---------

The GDS merge used to draw each fakeram cell from its LEF abstract, and the deck flagged
70 M4.S.2 markers between the abstract's own supply and signal pins. A trial on the
previous layout with the macro cells left empty passed LVS and DRC, because the decks then
take the macros as black boxes drawn from their pins. The merge now leaves them empty.

Layout
------

The whole flow was run again on the new RTL (``make handoff THREADS=8``), and our own
checks on its final layout (``make -k checks``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (740f8b4)
     - After
   * - cells after synthesis
     - 44,486
     - 44,575
   * - setup, SS, flow's own timing
     - +57.9 ps
     - +47.8 ps
   * - hold, FF, flow's own timing
     - +9.2 ps
     - +9.9 ps
   * - stage spread after routing
     - 48.6 ps
     - 26.7 ps
   * - pix_clk insertion and skew, SS
     - 281.3 / 15.7 ps
     - 285.6 / 20.7 ps
   * - SLVT share
     - 1.32%
     - 1.56%
   * - utilization, die aspect
     - 54.07%, 1.600
     - 54.07%, 1.600

Sign-off
--------

The full run on this layout (``signoff run signoff/gmc.toml -j 8 --record``, 21 minutes)
ended:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 265 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  faults       5 of 5 items passed, 153 s
   SIGNOFF PASS gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup was +56.4 ps at SS and hold +11.2 ps at FF, power 44.9 mW and IR drop 0.69%. The
mutant check caught 26 of 30 (18 of 20 in control). One survivor is new: the value that
``room_q`` takes at a pass start, inverted, which drops the FIFO's stall for the whole
pass. No run held the sink long enough in mid-frame to overflow the FIFO. The DRC deck
ran on 52 of the die's 260 windows.

Since that run the ``frame_end`` run also holds ``map_out_tready`` low for 3,000 cycles
from region row 2 of ``workload``, and again from region row 14. The inputs stall for
2,553 cycles and resume 6 cycles after the release. With the mutant planted
(``tests/faults/fifo_room_at_start.patch``, now a sixth [[fault]] entry) the run fails on
``workload map_out beat 15 (row 1): data 5b4d4033302e2c2d, expected 2126292e2e2a2831``.

A last full run on commit c051939 (the same layout, 20 minutes) also ended SIGNOFF PASS,
with the same timing, power and IR figures. The mutant check then caught 27 of 30 (18 of
20 in control), the room flag's mutant among them, all six faults were caught, and
branch coverage rose from 93.8% to 96.2%. The survivors that remain (three of the 30 and
two of the 20 in control) sit in the verify unit's enable and the accumulator's activity
in a verify pass, which cannot be seen at the ports, and in the top bits of the pixel
count, which change only in a frame of more than 2^24 pixels (see the testbench notes).

Then ``make signoff`` ran in one call from a clean clone of commit ee121af, at 8
threads. It rebuilt every stage from the RTL, and the sign-off command ended SIGNOFF
PASS with its record check passed (16 figures within 2% of ``runs/signoff.csv``). The
own checks that follow it all passed, with the figures given above. The lock check was
not applicable there, because the clone had no locked copy beside it.
