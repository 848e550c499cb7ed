Functional ECO of release 1.3
=============================

Release 1.3 changes the map-out FIFO so that a measure or encode command drops the beats
of an earlier pass, keeps a beat already presented, shows it in ``STATUS.MAP_HELD`` and
refuses an encode ``START`` behind it. The released RTL and flow stay at 1.2. The RTL
change is ``eco/rtl.patch`` (four files, 11 FIFO registers, the command acceptance, one
status bit and a two-flop synchronizer), and each ECO level patches its base's routed
database. This record covers the development runs of the ECO scripts on copies of the
1.2 release layouts (``/var/cache`` scratch folders, commit 203eb2a's scripts) and the
re-spin of ``gmc``. The figures of the release run are in the record "Release 1.3".

How the patch is made
---------------------

The patched RTL is synthesized with the released script at the level's period.
``scripts/eco_patch.py`` then compares every register's next state, every clock gate
input, macro input and output port between the base's reference netlist (``copies.v``,
after the enable-copy reassignment and the scan stitch) and the new netlist. It uses
random-vector signatures over the cone boundary with the cells' Liberty functions, a
structural hash, and a proof by z3 where signatures agree. The enable copies of one unit
count as one signal. Each changed point's cone is copied from the new netlist (cells
named ``eco_*``), a base net is reused only where it carries the same function in both
the reference and the final netlist, and gates left without loads are swept. The two new
flops become scan flops on the nearest ``reg_clk`` leaf and join a chain before a
``reg_clk`` flop. The chain that grows gives its last flop to the shortest, so the chains
stay at 1,016 and 1,017 flops (1,234 and 1,235 on ``gmc3``).

The same patch is applied to ``copies.v``, which becomes the ECO level's reference for
``equiv``, and to the base's final database. ``flow/eco_layout.tcl`` removes the fill,
places the new cells with every base cell locked, destroys the wires of the touched nets
and routes incrementally. It then extracts each corner in a session of its own, repairs
slew, setup and hold in both modes at both corners with the base cells locked in the
legalisation, routes again and writes ``balance.odb``. The released finish step fills it
and writes the views, whose Liberty libraries are renamed by level and corner
(``gmc_eco_ss``, ``gmc_eco_ff``) and whose SDC title lines name the level.

First round
-----------

The first version of the scripts ran on ``gmc`` to a scratch sign-off and failed four
ways.

- ``equiv`` failed on 7 FIFO registers and ``rtl`` on 6. The patch reused internal base
  nets found by their driver pin in ``copies.v``, but the released layout's repair had
  rebuilt that logic (``_050303_/CON`` is unconnected in the final database). Fix: a
  reused net must carry the same function in the final netlist too. This rejected 10,
  22 and 34 candidates on ``gmc``, ``gmc3`` and ``gmc_fast``.
- Setup missed by 205.7 ps at SS on ``map_out_tready`` to ``u_encode.u_fifo.room_q``,
  through 14 copied gates behind the port's 470 ps budget. The first RTL patch had
  put the drop into the fill level that the room and stall flags read. Fix: the drop now
  loads the fill-level register alone (35f7733). The flags take the old level for that
  one edge, when nothing reads them, and their cones are no longer changed.
- ``u_encode.u_enable.en_leaf_q[74]`` reached 25 flops. Fix: a base net is reused only
  if every enable copy behind it stays within 24 flops.
- ``frozen`` listed the removed cells and the two new flops, which the configurations
  now name with their reason.

Results
-------

.. list-table:: Development runs, scratch sign-off of every group but lock and record
   :header-rows: 1

   * - 
     - ``gmc_eco``
     - ``gmc_fast_eco``
     - ``gmc3_eco``
   * - changed registers
     - 91 (71 ``u_cmd_cross``, 14 ``u_encode.u_fifo``, 6 ``u_regfile``), 2 new
     - the same
     - the same
   * - cells added, removed, resized, moved
     - 280, 132, 9, 0
     - 219, 138, 3, 0
     - 200, 128, 1, 0
   * - of the added cells, from the repair
     - 80 hold buffers
     - 13
     - 6
   * - nets routed again (sign-off ``frozen``)
     - 835
     - 705
     - 664
   * - setup func SS, 1.2 and ECO
     - +41.3, +35.5 ps
     - +31.0, +14.4 ps
     - +58.8, +19.1 ps
   * - hold, 1.2 and ECO
     - +12.3, +12.3 ps
     - +12.2, +12.2 ps
     - +11.4, +11.4 ps
   * - workload power, IR drop
     - 44.6 mW, 1.08%
     - 48.3 mW, 1.08%
     - 59.4 mW, 0.90%
   * - own checks
     - all pass
     - all pass
     - all pass

The 71 registers of ``u_cmd_cross`` are the command word's capture registers. Their
next state depends on the ``START`` acceptance, which the refusal changes, so each cone
is copied whole, an AO32 mux a bit. A patch that rebuilt the acceptance net alone and
moved its loads would take a few gates there. That was not tried.

The setup margin falls on ``gmc3_eco`` and ``gmc_fast_eco`` because the drop from the
command word's pass code reaches the FIFO's pointers through copied gates placed between
the two: on ``gmc3_eco`` the worst path runs from ``u_cmd_cross.pass_q[0]`` to
``u_encode.u_fifo.write_q[1]``. The write pointer's next state changed because the RTL
skips its update on a drop edge, on which no push can come. The 80 hold buffers on
``gmc_eco`` come from the released hold margin of 5 ps applied on the router's own
extraction, at scan inputs away from the patch.

Spare cells for a metal-only patch
----------------------------------

The 1.2 layouts have no spare cells, so this ECO adds cells in free sites and changes
the base layers there. A metal-only version of the same patch would have needed these
spares, counted from the cells that the patch adds and placed by the changed register
nearest to each (core coordinates in um):

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Main kinds
     - Places
   * - ``gmc``
     - 198 and 2 scan flops (SDFHx1), 80 buffers for the repair
     - 74 AO32, 25 INV, 24 OR2, 19 AND2, 9 OA332, 6 FA, 5 OR3
     - FIFO x 122 to 164, y 20 to 58; register file x 52 to 121, y 30 to 112; command
       crossing x 119 to 130, y 62 to 91
   * - ``gmc_fast``
     - 204 and 2 scan flops, 13 buffers
     - 71 AO32, 35 INV, 34 AND2, 8 OR2, 6 AND3
     - FIFO x 131 to 168, y 15 to 59; register file x 42 to 125, y 55 to 115; command
       crossing x 114 to 126, y 82 to 103
   * - ``gmc3``
     - 192 and 2 scan flops, 6 buffers
     - 81 AO32, 33 INV, 21 AND2, 10 AND3, 9 OR2, 7 OA332
     - FIFO x 151 to 180, y 20 to 49; register file x 89 to 145, y 64 to 125; command
       crossing x 76 to 153, y 43 to 67

A patch cut at the acceptance net would need about 70 fewer AO32 spares on each level.

Re-spin of gmc
--------------

The patched RTL was also taken through ``gmc``'s whole flow with no ECO
(``make GRADE=gmc_respin``, commit 35f7733's RTL patch). Its sign-off of every group but
lock and record (``signoff run signoff/gmc_respin.toml --only
function,logic,timing,layout,decks,goals,faults``) passed all 28 checks that ran, and
every own check passed.

.. list-table::
   :header-rows: 1

   * - 
     - ``gmc`` 1.2
     - ``gmc_eco``
     - ``gmc_respin``
   * - setup func SS
     - +41.3 ps
     - +35.5 ps
     - +48.0 ps
   * - hold
     - +12.3 ps
     - +12.3 ps
     - +12.1 ps
   * - cells of the reference netlist
     - 46,667
     - 46,735
     - 46,603
   * - workload power, IR drop
     - 44.6 mW, 1.08%
     - 44.6 mW, 1.08%
     - 44.7 mW, 1.07%
   * - ``pix_clk`` insertion and skew at SS
     - 290.6 / 28.4 ps
     - 291.5 / 29.1 ps
     - 294.0 / 26.8 ps
   * - stage spread
     - 50.8 ps
     - 50.8 ps
     - 37.3 ps

The change closes from its RTL with margin, which points to the ECO's placement of copied
cones into a finished layout, not the logic, as the cause of its smaller setup margin.

Equivalence with the reset named
--------------------------------

``make equivalence-final`` had ended undecided on every build. Its record named a likely
cause: the clock tree stage's register copies are equal only because they leave reset
together, and the job names no reset. ``tools/eqcheck_reset.yaml`` names both resets and
holds them 16 cycles of each clock (``EQ_JOB=tools/eqcheck_reset.yaml``). On ``gmc``'s 1.2
final netlist it still ended INCONCLUSIVE after 948 s with no point compared, with the
same diagnosis as before (``tools/equivalence_final_reset.txt``). A first form without
``settle_on`` counted no clock tick, so its reset never acted. On ``gmc_eco``'s final
netlist from 203eb2a's scripts it ended the same way after 1,022 s. Naming the reset was
not the missing piece, and the run still points at ``u_regfile.rdata_q[0]`` as a register
that may have to be the reference's complement.

Directed runs on the released RTL
---------------------------------

The five directed runs were run with the patched bench on the released RTL, in the
simulator, at two and three lanes. Each fails, first on the missing ``MAP_HELD``:

.. code-block:: text

   BENCH FAIL [293608 ps] map_drop_edge: STATUS.MAP_HELD read 0, but map_out_tvalid was 1 on the second and third reg_clk edges before the read

and the same line in ``map_held``, ``map_drop_reset`` (293608 ps), ``map_verify_tail``
(7804090 ps) and ``map_held_reg_reset`` (380065 ps). With that check switched off in a
scratch copy of the bench, four runs show the stale beats themselves:

.. code-block:: text

   map_drop_edge: map_out beat outside an encode pass with no earlier beat left to leave (2 of the earlier map taken): 6de5ad5448839774
   map_held: ... (1 of the earlier map taken): 78a6375e324cff55
   map_verify_tail: ... (124 of the earlier map taken): 2e2c282c2b2b2d28
   map_drop_reset: back-to-back commands, sink let go: map_out_tvalid still high with 3 beats of the earlier map seen

``map_held_reg_reset`` also fails on the patched RTL with the synchronizer reset to 0
(fault ``eco_held_reset_zero``):

.. code-block:: text

   BENCH FAIL [3120376 ps] map_held_reg_reset: encode START 0 cycles after reg_rst_n, a beat of the earlier pass held: STATUS 00000045 after the three START writes, expected 00000044 (CMD_ERR and MAP_HELD): the encode pass starts behind the held beat

No existing run changed: none checks a behaviour that the ECO changes. The sign-off's
first run of ``gmc_respin`` failed ``reset_traffic`` (seed 2) on ``STATUS 00000040`` after a
register-side reset, on a bench from before ``MAP_HELD`` was modelled there; the bench
patch of 074ca34 covers it, and the re-spin's sign-off above ran on that bench.

Not done
--------

- The rectification at the acceptance net (above).
- The mutants of the sign-off's own draw hit none of the patched lines, so 16 planted
  faults stand in for them (all caught, ``make check-eco-runs``). They run at two lanes
  for every ECO level.
