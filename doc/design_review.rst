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
       reset synchronizer output, which fell at once. Since row S2 the gate is a flop that
       closes one edge before the logic is reset, which keeps the same rule.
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

Second review
-------------

A second read of the plan, again with only the requirements and the plan, found six
more cases. Each was worked through the design as built, given a directed test, and
fixed where the test failed. Rows S1, S5 and S6 were already handled by the
specification and the RTL, and their tests passed unchanged. S2 and S3 failed on the
design and were fixed. S4 was a gap in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Verify at 8,160 pixels wide: both pixel streams are valid, but the first map beat
       comes 300 cycles later. The plan says verify never stalls, so about 600 pixels
       would be scaled with old line-buffer contents. A long pause of ``map_in`` later
       in the frame does the same.
     - serious
     - Already in the design: a line enters stage 0 only when every map row that its
       bilinear pair needs is stored, and the last beat waits for the whole map. The
       pixel streams wait at the input, and the enable stays high.
     - bench run ``map_late`` (map 300 and 3,000 cycles late, and paused 5,000 cycles, with the port-side row rule); fault ``map_wait_removed``; passes
   * - S2
     - ``pix_rst_n`` falls just before a ``pix_clk`` edge while the ISP runs. The
       asynchronously asserted synchronizer output cuts ``hdr_tready`` inside the setup
       window of the ISP's flops, so one of them sees a transfer and another does not.
     - serious
     - Both edges of each reset are taken on the clock. The handshake outputs close on
       the second edge after the pin falls, from a flop, and the logic is reset from the
       third. The minimum reset lengths still cover it.
     - the every-run check that handshake outputs change only on their clock edge, which failed ``reset_traffic`` before the fix; fault ``reset_async_ports``; passes
   * - S3
     - Encode with the FIFO nearly full: a stall decided on the edge that takes the last
       beat still reaches the leaves afterwards, so the drain after the last beat
       depends on traffic and frame-done comes early.
     - serious
     - Once the rest of the map fits, the FIFO drops its stall for the rest of the pass,
       and the last beat is let in two edges later. It then reaches stage 0 on the next
       edge, always. The skid buffers cannot add a cycle (see the specification, Frame-end
       guard).
     - the second half of bench run ``frame_end`` (the last beat delayed 0 to 39 cycles with the sink held), which failed before the fix; assertions ``last_take`` and ``no_stall_after_last``; fault ``frame_end_guard_old``; passes
   * - S4
     - Register-side status a fixed count after the last beat: a request that just misses
       a ``reg_clk`` edge arrives almost four ``pix_clk`` cycles later, and a transfer
       still in progress would add a round trip.
     - moderate
     - The count stays fixed on the pixel side. The register side gets a window of 4
       ``reg_clk`` cycles over every phase. No transfer can be in progress, because a
       pass starts only after the crossing is idle.
     - bench run ``status_phase`` (32 phases of ``reg_clk``, both bounds); passes
   * - S5
     - Width 4 at two lanes: every line uses word 0 of bank 0, two cycles apart, so the
       next line's read falls on the edge that writes the last line's sums.
     - serious
     - Already in the design: a line of one word forwards the sums being written
       instead of reading the bank.
     - bench run ``limits`` (``tall_4x``, 4 x 512 at full rate); fault ``accum_no_forward``; passes
   * - S6
     - Width 8,192: word 341 holds two columns and sends its sums four cycles after word
       340 sent six, which a one-word register before the quantizer would overwrite.
     - serious
     - Already in the design: the serializer holds the current word and one waiting
       word.
     - bench run ``limits`` (``wide_8192`` at full rate); fault ``serializer_no_hold``; passes

Review of the three-lane derivative
-----------------------------------

Before gmc3 was built, its job, its limits and the released two-lane plan, RTL and
flow scripts were read once more, looking for what breaks when the lane count goes
from two to three. No simulation or flow was run for the review. By that reading the
RTL's three-lane logic holds in all three passes (the accumulator's words and split
sums, the serializer, the map-out packing and FIFO, the upsampler's window and queue,
the line buffers' row release, the divide by 3 at the input, the 8-cycle latency and
the enable leaves), and the faults lay in the flow, the test list and the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The grid stage of gmc3 would derive the strap pitch from the two-lane
       workload's cell power (16.9 mW, fixed in the script) and from gmc's limits
       (5 and 3 mW macros), though three lanes draw about half as much again.
     - moderate
     - The grid stage takes the cell power and the limits file by level: gmc3 uses its
       own limits (7.5 and 4.5 mW) and 22.1 mW of cells, gmc's figure scaled by the
       cell count until gmc3 has a sign-off power of its own.
     - the grid derivation in ``runs/gmc3_outline.rst``; gmc3's sign-off ``power`` and
       ``ir`` (``runs/gmc3_first_pass.rst``)
   * - D2
     - Width 8 at three lanes is a one-word line of three beats, so the next line
       reads its word one cycle after the write, and the forward covers only a read
       and a write on the same edge. No three-lane case had a width that three
       divides. The plan said that every one-word width takes the forward, which the
       RTL does not do even at two lanes.
     - moderate
     - Bench run ``narrow`` (widths 8, 12, 24, 36 and 48 in all passes, without gaps,
       with gaps on every stream and against a slow sink). The plan's text on the
       forward is corrected (specification, Bank access and the serializer).
     - bench run ``narrow`` at three lanes; passes
   * - D3
     - The floorplan stage fixed gmc's rows and sites, so gmc3's netlist would have
       landed in gmc's core at about 61% (63.2% as built). At three lanes the stream
       handshake pins fell between lanes 0 and 1, 20 um south of mid-edge.
     - moderate
     - The outline is looked up by level, and a level without a frozen outline is
       built in the one derived from its netlist. The handshakes go in the middle of
       the data pins at every lane count, and the floorplan check holds them within
       3 um of mid-edge.
     - ``make GRADE=gmc3 check-utilization`` (54.08%); ``make floorplan-check``;
       gmc's floorplan byte-equal to release 1.1's
   * - D4
     - The throughput goal of 2.96 leaves about 22 cycles on the workload. The verify
       pass waits about 9 cycles for the first map row at any lane count, so three
       lanes give about 2.972 against an ideal of 2.977, and one bubble a line would
       fail the goal.
     - minor
     - The bench prints each pass's ideal and its lost cycles by cause, and fails if
       they do not add up.
     - bench run ``workload`` at three lanes: 2.9719 against 2.9767, 9 cycles lost
       waiting for the first map row, none in measure and encode
   * - D5
     - The macro figures of 7.5 and 4.5 mW scale the whole two-lane estimate by 3/2,
       leakage and clock included, and the static analysis loads all five macros at
       once, though the banks and the line buffers never work in the same pass.
     - minor
     - None needed: the figures are an upper bound, as the limits say, and the grid
       stage checks each macro's stacks against them.
     - gmc3's sign-off ``ir`` (``runs/gmc3_first_pass.rst``)

Review of the functional ECO on the map-out FIFO
------------------------------------------------

Before the change of release 1.3 was specified, its plan, the requirements and the
released specification, integration notes and RTL of the pass sequencer, map-out FIFO
and encode unit were read again, looking for what breaks when a new pass drops the
FIFO's contents (rows E1 to E6). No simulation or flow was run for that reading. Once the
specification was written, a second reader with no part in it worked cases through it
against the released RTL and then against the draft RTL patch, cycle by cycle, and
simulated the one case that failed (rows E7 to E11).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Photo A's encode pass ends with the sink holding ``map_out_tready`` low and the
       FIFO full, and software starts photo B. A command that waits for an empty output
       register never starts B's measure pass. A drop that keeps the presented beat
       makes it the first beat that the sink takes in B's encode pass, so every beat of
       B's map is shifted by one.
     - serious
     - A presented beat leaves only to the sink or in a pixel reset. ``STATUS.MAP_HELD``
       shows it, and an encode ``START`` while it reads 1 is refused with ``CMD_ERR``. A
       measure command never waits on ``map_out``.
     - run ``map_held``: the sink let go during the measure pass, after a refused encode
       ``START`` and after the measure pass; fails on the released RTL
   * - E2
     - ``pass_start`` comes 2 edges after a measure command is taken and 36 after an
       encode command. A drop there finds the ring's head already moved up by a pop in
       between, and a drop that leaves the output register's refill alone loads a stale
       beat on the edge of the drop.
     - serious
     - The drop acts on the edge that takes the command and blocks the refill of the
       output register from the ring on that edge.
     - run ``map_drop_edge``: a pop stepped across the take edge, from two edges before
       it to two after; fails on the released RTL
   * - E3
     - An encode pass ends while the sink holds ``tready`` low for 300 cycles, and the
       verify command follows ``DONE``. A drop at every command would lose the map's
       last beats, which release 1.2 delivers whole.
     - serious
     - A verify command drops nothing. Only measure and encode commands drop the ring.
     - run ``map_verify_tail``: the whole map leaves during the verify pass; the run then
       starts the next photo with beats waiting, which fails on the released RTL
   * - E4
     - A fix in ``rtl/`` would make the released levels' ``rtl`` check compare their
       rebuilt 1.2 layouts with the new RTL, and fail.
     - serious
     - ``rtl/`` and the released flow stay at 1.2. The change is a patch in ``eco/``
       applied to a copy, read by the ECO levels' own configurations.
     - ``make signoff`` of the three released and the three ECO levels from one clean
       checkout (``runs/release_1_3.rst``)
   * - E5
     - A fresh synthesis of the patched RTL as the ``equiv`` reference lacks the
       layout's enable-copy reassignment and scan chains, so registers behind moved
       leaves stay undecided. Cones copied from it would tie the FIFO to the RTL's leaf
       rather than the layout's.
     - serious
     - The patch is applied to each build's reference netlist after the reassignment
       and the scan stitch (``copies.v``), which becomes the ECO level's reference.
       ``rtl`` relates the final netlist to the patched RTL.
     - each ECO level's ``equiv`` and ``rtl`` checks; ``make check-fanout`` on the ECO
       layouts
   * - E6
     - The router moves neighbouring wires and clock trunks when it routes the ECO's
       nets, in the east rows where ``pix_clk``'s branches end and hold slack is 11 to
       12 ps.
     - minor
     - After the ECO route the whole block is extracted, timed and repaired in both
       modes at both corners, and the nets routed again are counted as measured.
     - each ECO level's ``slack`` check and the record's count of rerouted nets
   * - E7
     - With the ``MAP_HELD`` synchronizer cleared by the register-side reset, an encode
       ``START`` written as the first access after ``reg_rst_n`` sees 0 although a beat
       of the earlier photo is held, is accepted, and that beat leads the new map (seen
       in simulation: 58 beats taken, the stale one ahead of the new photo's 32).
     - serious
     - The synchronizer takes 1 in reset, so ``MAP_HELD`` reads 1 until it has sampled
       the FIFO, and the encode ``START`` is refused.
     - run ``map_held_reg_reset``; fails with the synchronizer reset to 0 (planted fault
       ``eco_held_reset_zero``)
   * - E8
     - The synchronizer samples the FIFO's valid register, which clears on edge 4 of a
       pixel reset, while ``map_out_tvalid`` falls on edge 2. The draft text gave two or
       three ``reg_clk`` edges from ``map_out_tvalid`` for ``MAP_HELD`` in a pixel reset.
     - minor
     - The specification gives two to four edges in a pixel reset, one more with a
       metastable stage. The RTL samples the register, not the gated port.
     - run ``map_drop_reset``, whose check of every ``STATUS`` read allows that window
   * - E9
     - The draft text said when ``MAP_HELD`` changes but not from which edge a read or a
       ``START`` sees it, so a bench written from it could expect an encode ``START`` on
       the second edge after the last pop to be accepted.
     - minor
     - The specification gives the edge from which the new value is seen, in the terms of
       the ``DONE`` window.
     - run ``map_held``: the held beat taken from 3 ``reg_clk`` cycles before to 3 after
       the encode ``START``, with refusal and acceptance both seen
   * - E10
     - The plan gave about 35 edges from an encode command to its pass. The count is 36,
       for verify too, and E2's run needs it.
     - minor
     - The specification gives 36, and the take edge as seen from the ports (3 and 37
       edges before ``hdr_tready`` rises).
     - run ``map_drop_edge``
   * - E11
     - The draft text allowed a presented beat into a later pass for one beat at most,
       but a verify pass keeps up to 8 beats. It also let an encode command drop beats,
       though an encode ``START`` is accepted only with the output register empty, and
       the ring refills it while beats wait.
     - minor
     - The specification limits the one held beat to a later measure or encode pass, and
       says that before a measure command an encode ``START`` waits for every waiting
       beat, up to 8.
     - runs ``map_verify_tail`` and ``map_held``

Review of the release 1.4 spin
------------------------------

Before the clock gates of release 1.4 were specified, their plan, the requirements and
the released specification, RTL, clock tree and routing scripts and sign-off
configuration were read again, looking for what breaks between the new gates, the fold
of the 1.3 change into ``rtl/`` and the rest of the design. No simulation or flow was
run for that reading. By that reading the unit gates hold through a verify pass and the
measure pass after it, a pixel reset in mid-pass, scan shift and the four-state reset
check, because the front's valid bits travel in its ungated sideband, the log2
pipelines and the gain hold only data, and the accumulator clears its control state at
``pass_start`` while its gate is open. A bank's gate holds through stalls and the width-4
forward, since its ``ce`` already includes the accumulator's control leaf. At about 1.5
accesses a bank in 24 cycles the two banks' 5.97 mW falls below 1 mW, which alone covers
gmc's saving target of 4.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the gate inside the SRAM wrapper, the clock tree stage looks for the nearest
       leaf buffer behind the macro's first gate upstream, which is now the macro's own
       gate. It finds none and stops on every build. Left on the pin, an ICGx1 driving
       the 25 fF clock pin takes about 146 ps and gives about 300 ps of slew at SS,
       against 44 ps for the BUFx8 copy. gmc's latest sink moves from 290.6 to about
       390 ps and its skew from 28 to about 130 ps, the slew leaves the macro's
       characterized range (227 ps), and at FF about 525 macro input pins need more
       hold, which undoes the hold-buffer recovery.
     - serious
     - The macro gate is the macro's leaf. It hangs where the copied buffer was, on the
       input net of the nearest leaf of its group, with a leaf buffer's drive (a larger
       gate, or the gate and the copied buffer after it). The gated macro nets stay out
       of the tree builder. Insertion, skew, clock slew and hold at FF are measured with
       the gates in place (specification, Clock gates in the tree).
     - ``make check-clock`` and the sign-off ``clocks`` and ``slack`` checks at SS and FF
       on each build: passed in the release run of 1.4 (insertion at most 334.4 ps and
       skew at most 46.5 ps at SS); hold buffers by class fell from 2,849, 2,586 and 3,211
       at the baseline to 1,672, 1,119 and 1,723 (run record "Release 1.4 spin")
   * - P2
     - After the fold, the released levels' sign-off still carried the faults of 1.2.
       ``frame_end_guard_old.patch`` looks for ``count_q <= count_next;`` under "fill
       level and stall", which the folded FIFO no longer has, so it does not apply and
       ``faults`` fails. The ``MAP_HELD`` crossing was declared for the ECO levels only,
       so ``crossings`` meets a path with no entry, and the 16 faults on the patched
       lines patch a copy that main no longer makes.
     - minor
     - The fold (commit 141a39e) moves the ``MAP_HELD`` crossing into the common
       sign-off part and writes the frame-end fault and the faults on the patched lines
       against the folded ``rtl/``.
     - the sign-off ``crossings`` and ``faults`` checks of each build at the spin's
       baseline: both passed on all three builds (6a9aa07, 22 of 22 faults caught)
   * - P3
     - A gate held open changes no output. A mutant that ties a gate's enable to 1, or
       takes the verify term out of a unit gate's enable, survives every run of the
       locked bench. gmc catches 27 of 30 mutants against a bar of 26, so two such
       mutants in one draw fail ``mutants``.
     - minor
     - Every gate has an assertion in the RTL that its gated clock rises only with its
       enable or its test pin. For a macro, the clock pin does not rise without ``ce``
       (specification, Gate assertions and timing).
     - sign-off ``mutants``: 27, 27 and 28 of 30 in the release run of 1.4; the planted
       faults ``bank_gate_open`` and ``accum_gate_in_verify`` fail the workload run
       through their assertions (sign-off ``faults``, 24 of 24)

Fault hunt between the clock-gate specification and the RTL
-----------------------------------------------------------

Before the gates' RTL was taken, the specification above (the plan's section on clock
gates and rows P1 to P3) and the RTL were read side by side, hunting cases where a gate
changes what the ports show, loses state, misses a reset, breaks scan or fails timing by
construction. That hunt ran the bench with every gate forced open, with ``scan_en`` forced
high and with the lane gates forced shut, the pixel and register resets inside a verify
pass, the four-state reset check on the RTL and on a synthesized netlist, the bench on a
synthesized netlist, scratch mutants of each enable, and Verilator from a random start
state (seeds 1 to 40). No layout step ran. It found no case in which a gate changes the
ports' behaviour. The rows below are what it added. Where a row names an assertion, it
was seen to fire on the fault in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P4
     - The RTL has each macro's gate in its wrapper, but the clock-tree stage still looks
       for a leaf whose first gate upstream is the macro's own, finds none and stops on
       every build. It would also hand the five macro clock nets to the tree builder.
     - serious
     - The clock-tree stage sets each macro gate's clock pin aside before the trees are
       built, keeps the gated macro nets out of the builder, and afterwards hangs the gate,
       sized to ICGx5, on the input net of the nearest leaf of the group upstream (the
       accumulator gate for the banks, the verify gate for the line buffers) (P1).
     - every build's clock-tree stage; ``make check-clock``; sign-off ``clocks`` and
       ``slack``
   * - P5
     - The specification named the lane gates ``u_front.g_lane[k].u_lane.u_clock_gate`` and
       the accumulator gate ``u_encode.u_accum.u_clock_gate``; the RTL has
       ``u_front.g_lane[k].u_clock_gate`` and ``u_encode.u_accum_clock_gate``.
     - minor
     - The specification takes the RTL's names.
     - the synthesized netlist's instance names
   * - P6
     - The verify and statistics gates had no assertion of their own. With the statistics
       gate held open every run passed.
     - minor
     - ``verify_clock_stopped`` and ``statistics_clock_stopped`` state each gate's rule
       from pass state, update and reset, outside scan.
     - the gate forced open in the workload run fires each
   * - P7
     - The lane gates' assertion read the same inputs as their enable, so a wrong pass input
       to the front (``pass_active`` tied low) kept the lane gates open for ever unseen.
     - minor
     - ``gain_clock_stopped`` stands in the top body and reads the pass controller's own
       outputs.
     - that mutant fires it in the workload run
   * - P8
     - The ``pass_start`` and reset terms of the unit gates' enables could be dropped
       unseen, since the assertions only held the clock still where it must be.
     - minor
     - ``gain_clock_running`` and ``accum_clock_running``: the gated clock must rise on
       every pass-start edge and on every edge in reset, outside scan.
     - each term dropped fires them (workload, ``reset_traffic`` seed 1)
   * - P9
     - The macro assertion checked the macro clock against ``ce`` itself, so a line buffer
       with ``ce`` tied high (8,193 reads in place of 352) passed every run.
     - minor
     - ``line_buffer_access`` states a line buffer's access from state: a write that is due
       or a fetch that advances.
     - ``ce`` of buffer 0 tied high fires it
   * - P10
     - With the gates a macro's output holds its last word, so a capture taken a cycle late
       goes unseen, where the macro model had shown an unknown word.
     - minor
     - None in the RTL, which may hold no simulation-only mask. The capture in the cycle
       after the read stays a rule of the RTL, and a masked scratch run of every bench run
       passed.
     - listed as a weakness
   * - P11
     - Assertions guarded by ``rst_n`` fired at time 0 from a random start state, where
       that flop can start at 1 (``row_ready_exact`` and three older ones).
     - minor
     - Each module's assertions wait for a flop that is set in reset and read by
       assertions alone, so synthesis drops it.
     - Verilator from random start states, seeds 1 to 40, no assertion fires
   * - P12
     - The plan's reset table still said that every clock gate passes an edge in reset,
       and a macro gate does not. At power-on a macro clock pin sees a few edges while
       ``ce`` is still unknown.
     - minor
     - The plan and interface say "each clock gate with flops behind it" and state the
       power-on edges, which no result depends on.
     - reading
   * - P13
     - The upsampler's assertions from 1.3 fired in scan shift (``scan_en`` forced high).
     - minor
     - They skip while the test pin is high.
     - ``scan_en`` forced high, every run passes with no assertion
   * - P14
     - In the sign-off's mutants the RTL runs without its assertions, so no assertion kills
       a mutant of a gate's enable there. Such a mutant changes no output and is replaced
       when the sign-off proves that, or stays a survivor where the proof does not finish.
     - minor
     - None in the design. The assertions kill these faults in the bench, as the planted
       faults show.
     - sign-off ``mutants``; the planted faults ``bank_gate_open`` and
       ``accum_gate_in_verify``

Review of release 1.5: spare cells and the metal-only ECO
---------------------------------------------------------

Before the spare cells and the metal-only ECO of release 1.5 were specified, their plan,
the requirements and the released specification, interface description, register file,
pass sequencer, synchronizer wrapper, flow scripts, sign-off configuration and the run
record of the 1.3 ECO were read again, looking for what breaks between the spare cells,
the metal-only patch and the rest of the design. No simulation or flow was run for that
reading. By that reading the spares fit their budget. With the kit's cell sizes a
cluster of the 17 fixed cells and two scan flops takes 2.36 um2, so the 23 clusters of
gmc (461 cells with the full adders and the north region's ``reg_clk`` flops) take about
61 um2, 0.85% of 1.4's 7,193.7 um2 of standard cells against the cap of 1.5%. Their 58
free-running spare flops add at most about 0.08 mW, within the 1% power allowance. The
starting utilization does not see the spares, because it is measured on the
synthesized netlist. The normal end of a pass lowers the new term one ``pix_clk`` edge
before the results' request rises, so ``BUSY`` still falls with ``DONE`` for a pass that
the register side started (row S7 gives the case where it does not). The existing
maximum delay from ``pix_clk`` to ``reg_clk`` covers the new crossing, and the crossings
check accepts a synchronizer that reads 1 in reset, as it does for ``MAP_HELD``. The last
column names the run that must show each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The pixel side is idle and ``reg_rst_n`` is pulsed. The new synchronizer reads 1
       from reset until its second stage has sampled. If the term blocked writes as
       ``BUSY`` does, a ``WIDTH`` write of 8,160 as the first access after the reset
       (edge 5 of ``reg_clk``, which the interface allows) would be acknowledged but
       ignored, with no ``CMD_ERR``, and the next ``START`` would run 64-pixel lines on
       an 8,160-pixel frame.
     - serious
     - The term gates the ``START`` acceptance and the ``BUSY`` bit only, never a
       configuration write. The interface description states that a ``START`` in the
       first edges after a register-side reset is refused, as for ``MAP_HELD``.
     - directed run ``pass_held_config``: a configuration write as the first access
       after a register-side reset, with no pass running, must take effect; it fails on
       the planted fault ``pass_flag_gates_config``, which gates the writes
   * - S2
     - ``pass_active_q`` rises only when the range or divide step ends, about 35
       ``pix_clk`` edges after an encode command is taken. With it as the term, an
       encode ``START`` written right after ``DONE`` and then a register reset of
       minimum length let the register side leave reset and sample 0 before the pixel
       side enters its run state. A second encode ``START`` then passes with ``BUSY``
       and ``MAP_HELD`` low and waits behind the first encode, whose last beat can
       still be in the output register when the second command is taken.
     - serious
     - The term is a registered flag of its own, high from the edge that takes a command
       to the edge that sends its results. It is the sequencer's state away from idle,
       kept in a flop, since a decode of two state bits can glitch from range to
       divide. The patch is about three flops.
     - directed runs ``pass_held_sweep`` (a register reset of minimum length in each
       cycle from a ``START`` to the run state, each followed by an encode ``START`` as
       early as the interface allows, which must be refused until the old pass ends)
       and ``pass_held_reg_reset``; the planted fault ``pass_flag_from_pass_active``
       fails the sweep at 943 ps only, so ``gmc_fast`` has no run that shows it
   * - S3
     - A pass that outlived a register reset runs and ``pix_rst_n`` falls. The new term
       clears one ``pix_clk`` edge after the reset register that the register side
       samples, so in about a quarter of the phases it still reads 1 on the onset
       edge, where the interface says that a ``START`` leaves ``BUSY`` low, clears
       ``DONE`` and sets ``ABORT``. A refusal there breaks that rule.
     - minor
     - The term is masked by the pixel reset seen on the register side, from the onset
       edge for as long as the register side sees that reset.
     - directed run ``pass_held_pix_reset``: a pixel reset during a pass that outlived a
       register reset, with a ``START`` on the onset edge; it fails on the planted fault
       ``pass_mask_removed``
   * - S4
     - The plan's spare mix names the OA332 and full adders of the 1.3 patches as its
       basis, but leaves both out of its list.
     - minor
     - OA332 is in every cluster and a full adder in every other one (specification,
       Spare cells).
     - the spare census of each base build (``reports/spares.txt`` and
       ``make check-spares``)

A second reading was made before the patch landed, by a reviewer with no part in the
specification change, hunting faults between the interface description, the plan and
the patched RTL. It read the patches, the patched modules, the crossings and the
sign-off configuration, and confirmed five of its rows by simulation of the RTL (the
simulator, with probe accesses beside the bench). It added these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - The metal levels took the five directed runs of 1.3 from the released bench,
       whose register model expects ``BUSY`` at 0 after a register reset in mid-pass, so
       ``map_held_reg_reset`` failed on the patched RTL (``STATUS`` read 1 on the
       acknowledge edges 4 and 5 after ``reg_rst_n`` rose), and with it the directed-run
       check and the sign-off's mutants. Confirmed by simulation.
     - serious
     - The base builds' extra bench moves to a file of their own, and the metal levels
       run all nine directed runs from the patched bench.
     - ``make check-directed-runs GRADE=gmc_metal`` and the sign-off's ``mutants`` of
       each metal level
   * - S6
     - With ``pix_rst_n`` held low, a register-side reset leaves the term masked, so
       ``STATUS`` reads 0x40 and a ``START`` as the first access is accepted, where the
       draft said 0x41 and a refusal. Confirmed by simulation.
     - minor
     - Specification: the exception is stated (interface, After a register-side reset).
     - no run; listed as open
   * - S7
     - For a pass that outlived a register reset, only the term holds ``BUSY``, and it
       falls up to two edges before the results load, so a read can see ``BUSY`` and
       ``DONE`` both at 0. Confirmed by simulation. No data is lost.
     - minor
     - Specification: the rule that ``BUSY`` falls as ``DONE`` rises is limited to passes
       that the register side started, and the case is stated.
     - no run; listed as open
   * - S8
     - The new assertion ``pass_held_state`` was guarded by the reset input alone and
       fired at the first edge from a random start state (6 of 16 seeds). Confirmed by
       simulation.
     - minor
     - RTL: the assertion waits for the domain's first reset, as those of the encoder do.
     - ``make check-random-start``: every bench run and directed run at two and three
       lanes from 32 random start states in the simulator and 8 in Verilator, all
       passing; with the old guard, 6 of 16 start states fail at the first edge
   * - S9
     - No new run puts a verify pass across a register reset, nor a ``START`` waiting
       behind an outlived pass when a pixel reset comes. A fault that does not set the
       flag for a verify command passed every new run with assertions off. Confirmed by
       simulation.
     - minor
     - Tests only. ``pass_held_reg_reset`` ends with four verify passes of the photo's
       map, each outliving a minimum ``reg_rst_n``. ``pass_held_pix_reset`` has six more
       trials, where a ``START`` accepted on the old results' load edge, or one edge
       before it, waits in the crossing when ``pix_rst_n`` falls.
     - directed runs ``pass_held_reg_reset`` and ``pass_held_pix_reset``; the planted
       fault ``pass_flag_not_on_verify`` fails ``pass_held_reg_reset`` with assertions on
       and off, at two and three lanes and at 943 and 870 ps. No planted fault fails the
       waiting-``START`` trials alone: one that aborts only while ``DONE`` is low fails
       them and ``pass_held_sweep`` too
   * - S10
     - The rules rely on the flag reaching its synchronizer at least a pixel cycle
       before the results' request, and on the last map beat reaching ``MAP_HELD``'s
       synchronizer before the flag falls. Every path from ``pix_clk`` to ``reg_clk``
       has only the 3,759 ps maximum delay, so a long ECO wire could break the order.
       Found by reading.
     - minor
     - A reported order check on the layout, with no RTL or constraint change. For the
       flag's fall before the results' request, the last map beat before the flag's
       fall, and the flag's fall before the end of a pixel reset, the late arrival of the
       earlier change at its first synchronizer stage, the skew of the two stages and
       their setup and hold window must fit within the ``pix_clk`` edges between the
       launches (1, 1 and 14).
     - ``make check-sync-order`` at both corners on every build (part of ``make
       checks``); in CI, ``make check-sync-order-faults`` must see it fail on the placed
       layout for a 1,200 ps wire on the flag and on the map-out valid bit
   * - S11
     - A ``START`` as the first access after a register reset is refused only when its
       acknowledge comes by edge 5 (6 with a metastable stage); one three cycles later
       is judged on the sampled term. Confirmed by simulation.
     - minor
     - Specification: the edges are given (interface, After a register-side reset).
     - ``pass_held_config`` covers edges 4 to 6

Review of release 1.6: the first edges of a reset
--------------------------------------------------

A reviewer with no part in the change read the mends of 1.6 (the pass flag in every
build, the command request raised only while the register port is open, and the
results' acknowledge two edges after the load) against the interface description, and
ran them in a bench of its own at one clock phase and in sweeps of the reset's fall. The
START on each edge of a minimum register reset, results loaded across it, a START with
results on the same edges, a pixel reset across the results' send, and random
overlapping resets of both sides held. Metastable stages were worked by reasoning only,
and no netlist, scan shift or 870 ps run was part of the review.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A measure ``START`` accepted after a pixel reset's onset waits in the crossing.
       ``pix_rst_n`` rises for three ``pix_clk`` cycles and falls again for its minimum.
       The pixel logic runs for those edges and takes the command, the second reset
       drops the pass, and the register side, which took the two pulses as one, sees no
       second onset: ``STATUS`` reads 0x01 for good and every later ``START`` is refused.
       Seen at 4 of 19 clock phases, and in release 1.5 as well.
     - serious
     - RTL: the pixel side takes a command only from the 16th edge after it leaves
       reset, more than three ``reg_clk`` cycles, so a take implies a gap that the
       register side sees. The review's proposal, the take gated by the pixel port
       gate, closes a three-cycle gap but not a four-cycle one.
     - the two-pulse sweep of ``pass_held_pix_reset``, which fails on the fault
       ``take_before_settled`` (the take without the 16 edges)
   * - R2
     - The bench and the planted faults still followed release 1.5: five runs failed on
       the mended RTL, three fault patches no longer applied, and five faults aimed at a
       run that failed without them.
     - minor
     - Bench model, runs and faults brought to the mended RTL.
     - the twelve runs of each build, the twelve directed runs and the planted faults
       on the RTL

Changes since the review
------------------------

Two changes to the plan came after the review and have not had a review of their own.
The divider now runs at the start of the encode and verify passes instead of the end of
the measure pass, so that it is off the path from the last beat to the results and
``MAP_MIN`` and ``MAP_MAX`` may be written by software before a verify. The skid buffers
hold two entries, fewer than the plan's sizing by the enable tree's latency, because
their ready flag is computed from the next fill level and the take gates each entry
with its own leaf (see the specification, Flow control).
