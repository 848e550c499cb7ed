Closure at the frozen outline
=============================

The layout of commit c051939 ended SIGNOFF PASS. A read of its picture, constraints,
scripts and reports found four things to fix at their cause: hold buffers on scan
paths, constant copies that no chain observed, the reset bypass that synthesis had
folded into the logic, and a power grid derived at the wrong supply. The outline stays
the one frozen with the RTL, now also a goal of the locked limits (``die_area_um2``
from 23,097.0 to 23,098.5 um2). "Before" below is the recorded sign-off of c051939,
"after" the full sign-off of commit 23d113c (``signoff run signoff/gmc.toml -j 8
--record``), whose layout the release run rebuilt.

Hold buffers on scan paths
--------------------------

``scripts/hold_buffers.tcl`` follows each buffer that hold repair added to the pins it
finally reaches. On the layout of c051939 it found 4,770, about one cell in eleven:

.. code-block:: text

   hold_buffers: scan        2446
   hold_buffers: functional  1751
   hold_buffers: port         511
   hold_buffers: mixed         62
   hold_buffers: total       4770

3,937 of them came at the clock tree stage, 703 at global route and 130 in the ECO. The
chains were stitched by location after the first placement, before any tree existed,
so consecutive flops sat on unrelated leaves. A shift-mode link between two leaves
shares only the upper tree, and with the 5% derates and 8 ps of hold uncertainty at the
fast corner it misses hold by tens of picoseconds. With the stitch of c051939 on the
placement of this change, the clock tree stage put 1,173 hold buffers on 756 links
between distant leaves and 709 on 1,603 links between sibling leaves.

``flow/scan_reorder.tcl`` stitches every scan flop again once the trees stand. It walks
the tree itself, nearest branch first and each branch whole, and cuts the walk into the
8 chains. 189 of the 8,131 links now pass from one leaf to another, one lockup latch
joins the ``reg_clk`` flops to the ``pix_clk`` flops, and the chain lengths stay 1,016
and 1,017.

.. code-block:: text

   scan reorder: 8131 flops in 8 chains of 1016 1017, 1 lockup latches, leaf changes by port 24 24 22 25 23 23 25 23
   hold_buffers: scan         494
   hold_buffers: functional  1628
   hold_buffers: port         541
   hold_buffers: mixed          0
   hold_buffers: total       2663

Of the 477 scan-path buffers that the clock tree stage now adds, 357 sit on links within
one leaf, where the scan flop's own clock to output is close to its hold time plus the
uncertainty, and the stage repairs with a margin of 15 ps. 65 sit at the chain heads: the shift constraints time each
``scan_in`` against both clocks' mean arrival, and a ``pix_clk`` head flop clocks about
135 ps after the ``reg_clk`` mean. We left both as they are.

.. list-table::
   :header-rows: 1

   * - 
     - Before (c051939)
     - New RTL, old stitch
     - After (23d113c)
   * - hold buffers, scan / functional / port / mixed
     - 2,446 / 1,751 / 511 / 62
     - 2,601 / 1,592 / 524 / 19
     - 494 / 1,628 / 541 / 0
   * - hold buffers in all
     - 4,770
     - 4,736
     - 2,663
   * - placed cells (without taps and fillers)
     - 51,146
     - 51,239
     - 49,147
   * - cell area (um2)
     - 7,454.8
     - 7,467.6
     - 7,283.4
   * - workload power (mW, TT)
     - 44.86
     - not run
     - 44.61
   * - hold WNS at FF, func / shift (ps)
     - +11.2 / +11.2
     - not run
     - +12.9 / +12.9
   * - setup WNS at SS, func / shift (ps)
     - +56.4 / +4,518.6
     - not run
     - +32.3 / +4,609.6
   * - routed wire (um)
     - 247,786
     - 247,872
     - 242,489
   * - static IR drop, VDD
     - 0.69%
     - not run
     - 0.86%

The middle column is the flow of c051939 run on the netlist of this change, to the end;
its counts come from ``hold_buffers.tcl`` and the router's log, and the sign-off was not
run on it.

No setup or hold check fails in either mode at any corner. The functional setup slack is
24 ps lower. The RTL change below moved placement as well, and its worst path is now
``u_verify.u_exp2.stage4_q`` after the stage balance (exp2 stage 4 at 39.7 ps, log2
stage 5 at 27.4 ps). We did not separate the two causes.

Every flop on a chain
---------------------

The constant copies that the layout makes (``*_copyN``) shared their original's scan
input, so no chain observed their outputs. The second stitch takes them like any other
flop. ``scripts/scan_flush/trace_chains.py`` now counts every flop and latch of the
netlist against the traced chains and fails on one that no chain passes through. On the
final netlist of c051939 it fails at the copy, and on the new one it passes:

.. code-block:: text

   trace_chains: FAIL: chain 5: _045342_ leads to flop \u_encode.recip_q[1]$_DFFE_PP_, flop ...recip_q[1]$_DFFE_PP__copy1
   trace_chains: all 8132 flops and latches are on a chain
   scan_flush: PASS (8 chains, 1145 cycles)

``scripts/scan_flush/leave_one_off.py`` writes a copy of a netlist with one flop taken
off its chain (its successor takes the flop's scan input, and the flop's scan input is
tied to its own output). On the new final netlist:

.. code-block:: text

   leave_one_off: \en_root_encode_q$_SDFF_PP1_ is off its chain; \u_encode.u_accum.u_current.q[14]$_DFFE_PP_ now takes its scan input _007986_
   trace_chains: FAIL: 1 of 8132 flops and latches are on no chain, such as \en_root_encode_q$_SDFF_PP1_
   scan_flush: FAIL: chains not traced

The equivalence proof compares the final netlist with a reference written inside the
clock tree stage. That reference now comes after the second stitch, because the proof
also compares the scan paths and failed on the old chains (8 ``scan_out`` and 7,065
registers' next states differed).

Reset bypass
------------

Synthesis had folded the test-mode bypass of the pixel reset synchronizer into complex
gates that also take the synchronized reset. Case analysis at ``test_mode = 0`` then
left 1,006 paths from ``pix_rst_n`` into the logic, which needed a crossing entry of
scheme ``other``, and the pin's maximum delay excepted about a thousand functional
endpoints. The crossing report was the reason for this change of the RTL after the
freeze. ``gmc_reset_bypass`` now holds the selection as one ``AO22x1`` instance, the only
driver of each domain's reset net, with the port gate behind it. The ``other`` entry is
gone, and the crossing check passes with the pin reaching only the first synchronizer
stage. Synthesis gives 44,844 cells, 269 more, because the reset is no longer merged into
the gates behind it, and the utilization of the frozen outline goes from 54.07% to
54.15%.

``scripts/exceptions.tcl`` lists the endpoints under each exception on the final
netlist with the hand-off constraints. Case analysis is given the endpoints in the
fanout of the held pin, which the sign-off does not count.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Before
     - After
     - Why these endpoints
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - 8,134
     - 8,133
     - the scan input of every flop and the test pin of the clock gates
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - 1,686
     - 1,686
     - the synchronous resets of both domains and the handshake outputs, through the
       bypass
   * - func
     - ``set_max_delay``, ``set_false_path -hold`` from ``pix_rst_n``
     - 1,012 each
     - 2 each
     - ``u_pix_reset_sync.sync1_q/D`` and the bypass cell's pin input, where the cut arc
       ends
   * - func
     - the same from ``reg_rst_n``
     - 3 each
     - 2 each
     - the same on the register side
   * - func
     - ``reg_clk`` to ``pix_clk``, both
     - 73 each
     - 73 each
     - the command word held for the pixel side (70 in ``u_pass_ctrl``) and the
       synchronizers' first stages
   * - func
     - ``pix_clk`` to ``reg_clk``, both
     - 534 each
     - 534 each
     - the pass results held for the register side (531 in ``u_regfile``) and the
       synchronizers' first stages
   * - shift
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - 8,134 / 1,686
     - 8,133 / 1,686
     - as in func
   * - shift
     - ``set_max_delay``, ``set_false_path -hold`` from both reset pins
     - 1,688 each
     - 1,688 each
     - in scan test each pin is the reset of its whole domain, so every reset register
       and handshake output is expected

The sign-off counts the endpoints of the 12 path exceptions: 6,620 before and 4,598
after (1,222 in func, 3,376 in shift).

Power grid
----------

The strap pitch had been derived at 0.70 V from a synthesis estimate of 50 mW with
default activity. Derived at the slow corner's 0.63 V from the cells' 16.9 mW of the
workload run of c051939, the drop allows straps up to 10.8 um apart (the specification's
power grid section has the numbers). ``scripts/stack_load.py`` read that run's IR current
files: the busiest via stack carries 8.9 (VDD) and 12.0 (VSS) times the average, below
the ``k = 25`` of the derivation.

We tried 10.8 um on the netlist of this change (scan stitch as in c051939), to the end
of the flow, against the same netlist at 6.48 um:

.. list-table::
   :header-rows: 1

   * - Strap pitch
     - 6.48 um
     - 10.8 um
   * - M8 strap pieces
     - 104
     - 61
   * - routed wire (um)
     - 247,780
     - 248,833
   * - vias
     - 469,278
     - 466,440
   * - final setup at SS, flow's own timing (ps)
     - +34.2
     - +12.3
   * - router violations
     - 0
     - 56 (minimum area on M9, at the joints of the M8 straps)

The wider pitch gained nothing for the signals, so the grid stays at 6.48 um. The
uniform model also underestimates the drop (3.7 mV at 6.48 um with ``k = 25``, against
4.8 mV measured on c051939), because the worst points lie where the macros cut the
rails short. The 56 faults are small M9 shapes at the cuts that join an M8 strap to an
M9 strap (near x = 93.3 um). We did not look for their cause, since the grid stays. The power grid stage now fails if it builds a pitch wider than the derivation
allows.

Final timing views
------------------

While checking the hand-off views we found that the final stage's per-corner sessions
read no RVT library, although the stage balance turns cells into their RVT twins (2,260
on c051939, 3,040 now). Their SPEF gave the nets of those cells a third more capacitance at the
median, and their Liberty views and printed figures came from that (on c051939, exp2
stage 4 read 53.3 ps with that SPEF and 83.3 ps with the ECO's). The sign-off extracts
on its own and was not affected. The sessions now read the RVT views, and their SPEF
equals the ECO's net for net.

Sign-off
--------

The full sign-off of 23d113c with ``--record`` ended SIGNOFF PASS. The run of the same
layout before the reference netlist was moved (working tree, ``--out
build/signoff-int``) had failed equivalence on the scan paths as above, and the record
check on the moved figures:

.. code-block:: text

   FAIL  record       12 of 16 items passed
         fail cell_area_um2: 7283.4, recorded as 7454.8 (within 149)
         fail excepted_endpoints: 4598, recorded as 6620 (within 0.02)
         fail setup_slack_ns: 0.032255, recorded as 0.056422 (within 0.0189)
         fail wire_length_um: 2.4249e+05, recorded as 2.4779e+05 (within 4.96e+03)

``runs/release.rst`` has the ``make signoff`` run from a clean checkout of the release
commit.
