Three checks on the release layouts
===================================

Three checks of the project had never run on the design's real outputs: the error path
of the scan reorder, the four-state reset check on a stitched netlist, and the
equivalence run on gmc3's final netlist. All three ran on copies of the finished
layouts of commit 25d8ce7 (run record "Three builds from one clean checkout"), each in a
scratch folder of its own, at four threads.

The copies sit in other folders than the ones their stamps name, so a plain ``make``
on them would redo every stage from synthesis. Every ``make`` below was therefore given
``-o BUILD/final.odb``, which keeps make from remaking the final database and anything
behind it, and ran only the recipe of its own target.

Scan reorder with no flop to follow a first stage
-------------------------------------------------

The reorder keeps a synchronizer's first stage off the end of its clock's stretch of a
chain by moving an earlier flop of the same clock in behind it, and it should stop with
an error when there is none. We cut that case from the clock tree stage of each build
(``cts.def``). ``tests/cases/scan_reorder_bad/make_input.tcl`` removes every scan flop
of ``reg_clk`` but its four first stages, so that chain 0 opens with those four and then
passes to pixel flops. ``reorder.tcl`` in the same folder sources the reorder on the
trimmed copy as the clock tree stage does. Both ran in the layout tool, which takes
OpenROAD's command line (``LAYOUT`` below):

.. code-block:: text

   BUILD=SCRATCH DEF=COPY/cts.def OUT=SCRATCH/cts_bad.def LAYOUT -exit -no_splash -threads 4 tests/cases/scan_reorder_bad/make_input.tcl
   BUILD=SCRATCH DEF=SCRATCH/cts_bad.def LAYOUT -exit -no_splash -threads 4 tests/cases/scan_reorder_bad/reorder.tcl

.. code-block:: text

   scan_reorder_bad: 677 scan flops of reg_clk removed, 4 first stages kept: u_cmd_cross.u_ack_sync.sync1_q$_SDFF_PP0_,
     u_pix_reset_to_reg.sync1_q$_DFF_P_, u_reg_reset_sync.sync1_q$_DFF_P_, u_status_cross.u_req_sync.sync1_q$_SDFF_PP0_
   scan_reorder_bad: PASS: the reorder stopped with "scan reorder: u_status_cross.u_req_sync.sync1_q$_SDFF_PP0_ ends its
     clock's flops in a chain, with none to follow it"

.. list-table::
   :header-rows: 1

   * - Build
     - Flops removed
     - First stages kept
     - Flop named by the error
   * - gmc
     - 677
     - 4
     - ``u_status_cross.u_req_sync.sync1_q``
   * - gmc_fast
     - 677
     - 4
     - ``u_status_cross.u_req_sync.sync1_q``
   * - gmc3
     - 677
     - 4
     - ``u_reg_reset_sync.sync1_q``

In every build the reorder stopped with its written message before it touched a chain,
and the scratch reports folder stayed empty, so no chain report was written. The same
``reorder.tcl`` on the untrimmed ``cts.def`` gets past the rule on first stages and stops
later, at ``scan reorder: scan_out_buffer_1 is missing`` (``scan_out_buffer_2`` for
gmc_fast and ``scan_out_buffer_3`` for gmc3), so the script fails there as it should. That later stop comes from the timing
repair that follows the reorder in the clock tree stage, which removed one or two of
the eight scan output buffers. The reorder only ever runs before that repair, so this is no fault
of the flow. The error path is right as written, and ``flow/scan_reorder.tcl`` is
unchanged.

OpenROAD reads the DEF and writes the trimmed copy as well, but it can't run the reorder,
because its boxes have no ``xCenter`` method. That step was run in the layout tool
alone.

Not run: the stop inside a whole clock tree stage (``make cts``), since the state between
the tree and the reorder exists only inside that stage.

Four-state reset check on the stitched netlists
-----------------------------------------------

``make check-xreset`` ran the bench on the RTL alone. Run as it was on a stitched
``final.v``, it failed on ``scan_out`` in all three builds and on nothing else:

.. code-block:: text

   xreset: 16992 ps: hdr_tready 0 sdr_tready 0 map_in_tready 0 map_out_tvalid 0 map_out_tlast 0 scan_out x1xxxx11
   xreset: FAIL (221 of 271 cycles with a bad output)

Each ``scan_out`` is driven from the last flop of its chain (the specification, "Scan"),
and in functional mode that flop is often a data register, which has no reset (the
specification, "Block structure"). The interface description now says so ("Ports"),
and ``scripts/xreset/run.sh`` states the whole rule. In functional mode every output
must be known from two edges after its reset ends, except ``map_out_tdata``, which is
data read only with ``map_out_tvalid`` (the interface description, "Streams"), and
``scan_out``, which may stay X but must never be Z. ``make check-xreset`` now runs the
RTL and the grade's stitched ``final.v``, the netlist on the kit's cell models as the
scan flush takes them. The bench prints the judged outputs and ``scan_out`` at the end
of each run.

.. code-block:: text

   make -o COPY/final.odb check-xreset GRADE=X BUILD=COPY THREADS=4

.. list-table::
   :header-rows: 1

   * - Build
     - RTL, pixel reset first and last
     - Netlist before
     - Netlist after
     - ``scan_out`` at the end
     - Time of the target
   * - gmc
     - PASS 271 and 253 cycles
     - FAIL 221 of 271 and 203 of 253
     - PASS 271 and 253 cycles
     - ``x1xxxx11``
     - 2.2 s
   * - gmc_fast
     - PASS 271 and 253 cycles
     - FAIL 221 of 271 and 203 of 253
     - PASS 271 and 253 cycles
     - ``xxxxx111``
     - 2.2 s
   * - gmc3
     - PASS 271 and 253 cycles
     - FAIL 221 of 271 and 203 of 253
     - PASS 271 and 253 cycles
     - ``xxxx1x11``
     - 2.3 s

Every other output ended known, at the same value on the RTL and the netlist (ready,
valid and ``map_out_tlast`` low, ``cfg_ack`` low, ``cfg_rdata`` zero).

The check was then seen to fail on planted faults. ``tests/cases/xreset_faults/plant.py``
writes a copy of a ``final.v`` in which one control flop's data input is tied to its own
``QN``, so that it never takes its reset value, or in which a scan output is left open.
Each copy was put as ``final.v`` into a scratch build folder and judged by the same
``make`` target, which exited with an error each time.

.. list-table::
   :header-rows: 1

   * - Build
     - Fault
     - First error
     - Failing cycles (pixel reset first, last)
   * - gmc
     - ``cfg_ack_no_reset`` (``u_regfile.ack_q``)
     - ``42561 ps: cfg_ack x cfg_rdata xxxxxxxx``
     - 49 of 271, 49 of 253
   * - gmc3
     - ``hdr_ready_no_reset`` (``u_input.u_hdr_skid.ready_q``)
     - ``17936 ps: hdr_tready x ...``
     - 220 of 271, 202 of 253
   * - gmc_fast
     - ``scan_out_open`` (``scan_out[0]``)
     - ``16992 ps: ... scan_out xxxxx11z``
     - 221 of 271, 203 of 253

All three faults were also run straight through ``scripts/xreset/run.sh`` on gmc's
netlist, with the same result. The netlist run now also fails when the netlist has no
module of the grade's top, as it did for gmc3's netlist given to gmc.

The simulator's option that switches timing checks off is now given to both runs, as
to the scan flush. With and without it the RTL and gmc's netlist gave the same lines.

Not run: the bench at the faster grade's own period, since the simulation has no delays
and the period does not matter to it, and a check of ``map_out_tdata`` while
``map_out_tvalid`` is high, which the idle bench never raises.

Equivalence of gmc3's final netlist
-----------------------------------

``make equivalence-final`` had run on the two grades only. On a copy of gmc3's whole
build folder, with the job unchanged:

.. code-block:: text

   make -o COPY/final.odb equivalence-final GRADE=gmc3 BUILD=COPY THREADS=4       10 min 0 s   exit 2

The result is INCONCLUSIVE with exit 2, a listed miss as on the two grades. The checker
ended after 597 s of its budget of 1200 s (2,203 s of CPU on four threads, 2.4 GB at
most), having compared no point, because it found no relation between the registers.
It suggests naming the reset. Its report lists 1,736 outputs and register inputs
that differed in random runs from a free start state, but it found no trace that
reaches a port, and the suspects that it names (the read data register
``u_regfile.rdata_q``, perhaps held as its complement) are marked neither sure nor
proved. Its summary lines are kept with the tools (``tools/equivalence_final_gmc3.txt``).

There is a concrete cause. Between placement, whose netlist this job proves, and the
final netlist, the clock tree stage gives the loads of the pipeline enable copies out by
place (for gmc3's verify unit 4,536 loads over 99 leaf copies, with 99 inverters) and adds
two copies of ``u_encode.recip_q``, which the checker lists without a partner. After
that a stage register takes its enable from another copy than in the RTL. The copies are
equal only because they all leave reset together and then follow one root. The job
names no reset and lets the reference start in any state, so nothing lets the checker
assume the copies equal. The sign-off's own netlist-to-netlist check compares the
final netlist with the reference netlist that the clock tree stage writes after the
copies, and passes. The equivalence setup was left as it is.

Not run: the same job against the tree stage's reference netlist, or with the reset
named, either of which would test the cause above.
