Design review
=============

The plan was read by reviewers who had no part in it, with only the requirements and the
plan in hand. They worked concrete cases through it and reported the faults that they
could show. Each fault was fixed in the plan before the RTL was written. The last column
names the test or run that shows the fix, and says where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quantizer with ``min = -1.0``, ``max = 0.75``, ``g = -0.125``: the exact code is
       127.5 and must round to 128, but a truncated reciprocal gives 127. A rounded-up
       32-bit reciprocal gives 101 where ``d = 400005``, ``a = 157649`` needs 100. A flat
       image has ``max = min`` and divides by zero.
     - serious
     - The code is ``floor((510a + d)/(2d))``, from a reciprocal guess and one corrective
       step with a multiply and compare; ``d = 0`` gives code 0.
     - bench run ``quant`` (``quant_mid``, ``quant_near``, ``flat`` and six tie cases);
       model self-test; both pass
   * - R2
     - With three lanes one beat spans two region columns, and one lane sum a beat credits
       them to one region. A width rule of multiples of 12 rejects 8,192 and 64.
     - serious at 3 lanes
     - Lanes are steered by ``x % 4`` into two partial sums; the upsampler fetches up to
       three code columns; widths are multiples of 4 and padding lanes are ignored.
     - ``make rtl-lint`` elaborates 1, 2 and 3 lanes. Two lanes were chosen, so the
       three-lane runs at 8,192 and 4,000 were not made
   * - R3
     - A 64-pixel row has words of 6, 6 and 4 region columns. The two empty slots enter
       min and max and add codes, so a map row grows from 2 beats to 3.
     - serious
     - The accumulator carries the valid column count, and only valid slots reach the
       quantizer and the packer.
     - bench run ``quant`` (``w64``, ``w68``) in all three passes; passes
   * - R4
     - ``map_out_tready`` low for 2,000 cycles near the frame end stalls the last pixel,
       while the ISP times frame-done from it. The divider and the crossing also delay the
       final statistics.
     - serious
     - The frame's last beat is taken only when the map-out FIFO can hold every code still
       to come, and nothing stalls after it. Each pass has a fixed count from the last
       beat to its results. The divider now runs at the start of encode and verify, so it
       is not on that path.
     - bench run ``frame_end`` and the done bound on every pass; the drain assertion in
       the pass sequencer; pass
   * - R5
     - ``pix_rst_n`` falls just after an edge with ``hdr_tvalid`` and ``hdr_tready`` high.
       A flop-driven ``tready`` stays high to the next edge, the ISP sees a transfer, and
       the skid buffer resets and loses the beat.
     - serious
     - Every ``tready`` and ``tvalid`` output, and ``cfg_ack``, is ANDed with its domain's
       reset synchronizer output, which falls at once.
     - bench runs ``reset_traffic`` (two seeds); pass
   * - R6
     - A verify-path clock gate is closed when reset comes. Its flops see no edge, stale
       valid bits survive, and the next pass counts extra pixels.
     - serious
     - Every clock gate opens while its domain is in reset, and the minimum reset length
       covers one gated edge. Statistics are cleared at the start of the pass that makes
       them.
     - bench runs ``reset_start`` (two seeds); ``make check-xreset``; pass
   * - R7
     - The register side loads its statistics shadows while ``pix_rst_n`` clears the held
       statistics, and reads a mix of old, cleared and metastable bits.
     - serious
     - Only request, acknowledge and valid flops of a crossing are reset. Held data has no
       reset, so a one-sided reset completes a transfer whole or drops it, as the
       interface description says.
     - bench run ``reset_crossing``; passes
   * - R8
     - A stage holding a whole 14x11 multiply misses 943 ps by about 70 ps in LVT, while a
       leading-one stage has 549 ps spare. The 60 ps balance cannot be met.
     - serious
     - Stages are cut by logic depth, multiplies cross a boundary in carry-save form, LVT
       is the default and SLVT only serves the paths that remain.
     - ``scripts/stage_balance.tcl``: 51.3 ps spread at placement, 48.6 ps after routing
       and the balance step (met); SLVT 1.3% of cells
   * - R9
     - Three line buffers upright on the east edge need 126 um of a core about 115 um high.
     - serious
     - Pin edges stay vertical, a column holds one bank or two line buffers, and there are
       four macro columns.
     - first placement confirmed the columns; ``scripts/check_floorplan.py`` in CI
   * - R10
     - Straps sized on the macros' 19 mW alone drop about 4% at the real 40 mW.
     - serious
     - Strap pitch from the total power, the followpin drop included.
     - sign-off power and IR on the routed layout pass: 44.9 mW, 0.60% drop
   * - R11
     - Throughput counted N beats over N - 1 cycles, so a run that loses a cycle still
       reads 2.000.
     - minor
     - Cycles are counted from the first to the last accepted beat, both included.
     - the workload run's ``FIGURE pixels_per_cycle``: 1.9978

Changes since the review
------------------------

Two changes to the plan came after the review and have not had a review of their own.
The divider now runs at the start of the encode and verify passes instead of the end of
the measure pass, so that it is off the path from the last beat to the results and
``MAP_MIN`` and ``MAP_MAX`` may be written by software before a verify. The skid buffers
hold two entries, fewer than the plan's sizing by the enable tree's latency, because
their ready flag is computed from the next fill level and the take gates each entry
with its own leaf (see the specification, Flow control).
