ECO patches of release 1.5
==========================

These patches belong to release 1.5 and build only at its commit, 7a12b09. From release
1.6 ``rtl/`` and ``tb/`` hold the change, the patches no longer apply to them, and the
Makefile has no metal level and no ``make eco-source``. The metal levels' configurations
(``signoff/*_metal.toml``, ``signoff/gmc_metal_block.toml``,
``signoff/gmc_metal_faults.toml``), their design descriptions (``designs/*_metal.json``),
the patch and route scripts (``scripts/metal_patch.py``, ``flow/metal_eco.tcl``) and the
planted faults in ``tests/faults/metal/`` stay in the tree with them. To build a metal
level, check out 7a12b09 and run ``make signoff GRADE=gmc_metal`` (or ``gmc_fast_metal``,
``gmc3_metal``) once the base build's make has ended. The text below describes them as
they run there.

The metal-only ECO of release 1.5 makes ``STATUS.BUSY`` read 1 while the pixel side still
holds a pass, and refuses a ``START`` with ``CMD_ERR`` then. Without it, a register-side
reset in mid-pass leaves ``BUSY`` at 0 while the pass runs on, and an encode ``START``
written then can meet a beat of the old pass in the map-out FIFO. ``rtl/`` and ``tb/`` stay
as released, and the change lives in the two patches of this folder.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - What it changes
   * - ``rtl.patch``
     - The sequencer gets a pass flag of its own, high from the edge that takes a command
       to the edge that hands its results to the crossing. It reaches the register side
       through a two-flop synchronizer that reads 1 in the register-side reset, and it is
       masked while the register side sees a pixel reset. The register file ORs it into
       ``BUSY`` and refuses a ``START`` while it reads 1. Configuration writes are not
       gated by it.
   * - ``bench.patch``
     - ``tb/gmc_tb.sv``: the register model follows the pass flag, four directed runs are
       added, and the last part of ``map_held_reg_reset`` is left out (see below).

``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies every
``eco/*.patch`` there with ``patch -p1``, in name order. The two patches touch different
files, so either order gives the same copy. A file of the copy is replaced only when its
content changes. The metal levels read their RTL and bench from that copy, and the planted
faults of the patched lines in ``tests/faults/metal/`` patch the copy itself.

The bench model
---------------

With the register side idle, the bench takes ``BUSY`` as the pass flag seen through its
synchronizer. An access whose ``cfg_ack`` rises on ``reg_clk`` edge A sees the flag as
sampled on edge A - 2, or A - 3 with a metastable stage, as for ``MAP_HELD``. Samples from
the fall of ``reg_rst_n`` to the third edge after its rise read 1, and from the onset edge
of a pixel reset until the register side sees the pixel side out of reset the flag is
masked to 0. The flag rises on the take edge, which the bench finds from the rise of
``hdr_tready`` (3 edges later for measure, 37 for encode and verify). It falls on the edge
that hands the results to the crossing, ``DONE_CYCLES_*`` - 1 edges after the frame's last
beat, because the crossing raises its request one edge later. A ``START`` of any pass is
refused while the flag reads 1. Where the flag or ``MAP_HELD`` may read either value,
``CMD_ERR`` in the next ``STATUS`` read tells which happened.

The simulators have no metastable stage, so the new runs also check every ``START`` against
the sample of edge A - 2 alone. That is what catches a flag that clears one edge late.

New runs
--------

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
   * - ``+test=pass_held_reg_reset``
     - ``reg_rst_n`` in mid-encode of ``small_64x16`` with the sink always ready, so the
       FIFO is empty. Every encode ``START`` from the first access on must be refused with
       ``CMD_ERR`` while ``BUSY`` reads 1, and at least one refusal must come from the flag
       alone. The last beat is placed so that a ``reg_clk`` edge lies half a ``pix_clk``
       cycle before or after the edge that hands the results over, and a ``START`` aimed
       at the second edge after it must be refused or accepted accordingly. The accepted
       pass's map must be exact, and the old pass's results must land with ``BUSY`` held.
   * - ``+test=pass_held_sweep``
     - An encode ``START`` on the first ``reg_clk`` edge after a measure pass's results,
       so that its take waits for the results crossing. ``reg_rst_n`` at its minimum length
       falls from one ``reg_clk`` cycle before the request to past the rise of
       ``hdr_tready``, one ``pix_clk`` cycle later each step. After the reset an encode
       ``START`` is the first access, raised in the first cycle or four cycles later, and is
       written again until accepted. All must be refused while the old pass runs.
   * - ``+test=pass_held_config``
     - With no pass running, a ``WIDTH`` write as the first access after ``reg_rst_n``,
       landing on edges 4, 5 and 6 after the pin rises, must take effect, and a measure
       pass of ``w68`` must run on it. A measure and a verify ``START`` as the first access
       must be refused with ``CMD_ERR``, because the flag reads 1 there.
   * - ``+test=pass_held_pix_reset``
     - A measure pass outlives ``reg_rst_n`` and ``BUSY`` must read 1. A pixel reset then
       falls so that the register side's first sample after the pixel logic enters reset
       comes before or after the flag clears, and a ``START`` on the onset edge must leave
       ``BUSY`` low and set ``ABORT`` without ``CMD_ERR``. Four trials aim one edge before
       the onset (refused, and no ``ABORT`` for the dropped pass) and one after (kept, and
       run once the reset ends).

The metal levels' extra bench lists them after the five runs of release 1.3:

.. code-block:: text

   plusargs = ["+test=map_drop_edge", "+test=map_held", "+test=map_verify_tail", "+test=map_drop_reset",
               "+test=map_held_reg_reset", "+test=pass_held_reg_reset", "+test=pass_held_sweep",
               "+test=pass_held_config", "+test=pass_held_pix_reset"]

Changes to the existing runs
----------------------------

The register model's new ``BUSY`` makes ``reset_traffic``, ``reset_start`` and
``map_held_reg_reset`` check the flag after a register-side reset. Their sequences are
unchanged. The last part of ``map_held_reg_reset`` relied on an encode ``START`` being
accepted after ``reg_rst_n`` in an encode pass. The fix refuses that ``START`` until the old
pass has ended, so that part is left out, and ``pass_held_reg_reset`` checks what happens
instead.

Three faults of release 1.3 were caught only by that part: ``encode_keeps_ring``,
``count_held_lost`` and ``count_taken_kept``. With the fix, an encode command is taken only
with the FIFO empty (``MAP_HELD`` and the flag refuse it otherwise), and its own drop sets
the fill level again, so no run can see these faults on the patched RTL.

Planted faults
--------------

Each patch in ``tests/faults/metal/`` changes one line of ``build/eco/src/rtl``. The table
gives the new runs and the 1.3 runs that fail on each, at both lane counts and both
periods unless noted.

.. list-table::
   :header-rows: 1

   * - Patch
     - Mistake
     - Failing runs
   * - ``pass_flag_gates_config``
     - configuration writes gated by the flag
     - all four new runs
   * - ``pass_sync_reset_zero``
     - synchronizer reset to 0
     - ``pass_held_config``, ``pass_held_pix_reset``, ``map_held_reg_reset``
   * - ``pass_flag_cleared_when_drained``
     - flag cleared when the last unit drains, a few edges early
     - every run, by the assertion on the flag; without it ``pass_held_reg_reset``,
       ``pass_held_sweep`` and ``pass_held_pix_reset``
   * - ``pass_flag_cleared_when_idle``
     - flag cleared one edge late
     - every run, by the assertion; without it ``pass_held_reg_reset``
   * - ``pass_mask_removed``
     - no mask at the pixel reset
     - ``pass_held_pix_reset``
   * - ``busy_without_pass_flag``
     - ``BUSY`` read without the flag
     - ``pass_held_reg_reset``, ``pass_held_sweep``, ``pass_held_pix_reset``,
       ``map_held_reg_reset``
   * - ``pass_refusal_silent``
     - refusal without ``CMD_ERR``
     - all four new runs and ``map_held_reg_reset``
   * - ``pass_flag_from_pass_active``
     - ``pass_active`` synchronized in place of the flag
     - ``pass_held_sweep`` at 943 ps only
   * - ``pass_refusal_encode_only``
     - only an encode ``START`` refused
     - ``pass_held_config``, ``pass_held_pix_reset``
   * - ``status_bit7``
     - ``MAP_HELD`` read at bit 7 (the 1.3 fault on the patched ``STATUS`` line)
     - ``map_held`` and the other 1.3 runs, ``pass_held_sweep``, ``pass_held_pix_reset``

``pass_flag_from_pass_active`` shows only where the register side's first sample after a
minimum register reset comes before ``pass_active`` rises. That needs the take to wait for
the results crossing, and even then the margin is about 2 ns at 943 ps. At 870 ps the
divide step ends about 2.5 ns sooner and the sample comes after it, so no run sees this
fault on ``gmc_fast``.

Runs made
---------

Every new run was run in the project's simulator on ``rtl/`` and on ``rtl/`` with
``rtl.patch``, at two and three lanes and at 943 and 870 ps. Each fails on ``rtl/`` and
passes on the patched copy. On ``rtl/`` the first failing line of ``pass_held_config`` is
the ``STATUS`` read after the measure ``START`` (``CMD_ERR`` missing), and that of the other
three is a ``STATUS`` read with ``BUSY`` at 0 while the old pass runs. Every existing run
(the thirteen of the three builds' benches, ``frame_end_sweep`` and the five of release
1.3) passes on the patched copy at the same four settings. The patched bench was also built
and run in Verilator at two lanes and 943 ps for the four new runs and
``map_held_reg_reset``. No run was made on a netlist.
