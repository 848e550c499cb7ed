Interface of gmc
================

The block has two clocks and five interfaces. The pixel streams, the map streams and
the pass sequencer run on ``pix_clk``; the register port runs on ``reg_clk``. The two
clocks are asynchronous to each other. Everything here is seen at the ports, so a
testbench can check it without looking inside the block.

This description holds for the three builds of release 1.6, ``gmc``, ``gmc_fast`` and
``gmc3``.

Ports
-----

``LANES`` is the number of pixels in a stream beat. ``gmc`` has two lanes and ``gmc3``
three; they differ in nothing else that is seen at the ports or registers. The RTL also
elaborates with one lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - 1
     - 
     - pixel clock, 1.06 GHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel-side reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 266 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-side reset, active low
   * - ``hdr_tvalid``, ``hdr_tready``
     - in, out
     - 1, 1
     - pix
     - HDR stream handshake
   * - ``hdr_tdata``
     - in
     - 48*LANES
     - pix
     - lane k in bits [48k+47:48k]: R [15:0], G [31:16], B [47:32], each U5.11
   * - ``hdr_tuser``
     - in
     - 1
     - pix
     - start of frame, on the first beat of the frame
   * - ``hdr_tlast``
     - in
     - 1
     - pix
     - end of line, on the last beat of each line
   * - ``sdr_tvalid``, ``sdr_tready``
     - in, out
     - 1, 1
     - pix
     - SDR stream handshake
   * - ``sdr_tdata``
     - in
     - 36*LANES
     - pix
     - lane k in bits [36k+35:36k]: R [11:0], G [23:12], B [35:24], each U1.11
   * - ``sdr_tuser``, ``sdr_tlast``
     - in
     - 1, 1
     - pix
     - as for HDR
   * - ``map_out_tvalid``, ``map_out_tready``
     - out, in
     - 1, 1
     - pix
     - gain map out (encode pass)
   * - ``map_out_tdata``
     - out
     - 64
     - pix
     - eight codes, region column 8j+i in bits [8i+7:8i]
   * - ``map_out_tlast``
     - out
     - 1
     - pix
     - last beat of a map row
   * - ``map_in_tvalid``, ``map_in_tready``
     - in, out
     - 1, 1
     - pix
     - gain map in (verify pass)
   * - ``map_in_tdata``, ``map_in_tlast``
     - in
     - 64, 1
     - pix
     - as for ``map_out``
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - reg
     - register request and write enable
   * - ``cfg_addr``
     - in
     - 12
     - reg
     - byte address; bits [1:0] are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - reg
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``cfg_ack`` is high, zero otherwise
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable, test mode; held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chain ends. In functional operation each ``scan_out`` is driven from the
       last flop of its chain. That flop is often a data register without reset, so
       ``scan_out`` may be unknown after reset.

Streams
-------

The three AXI4-Stream inputs and the one output follow the usual rule: a beat moves on a
rising edge of ``pix_clk`` at which ``tvalid`` and ``tready`` are both high. The block
never waits for ``tvalid`` before raising ``tready``. A source may raise ``tvalid`` at any
time, and once raised it must hold ``tvalid`` and its data until the beat moves.

A frame is ``HEIGHT`` lines of ``ceil(WIDTH/LANES)`` beats on each of the HDR and SDR
streams. Lane k of beat b in a line is the pixel at ``x = LANES*b + k``. In the last beat
of a line the lanes with ``x >= WIDTH`` carry no pixel and are ignored. The two streams
are independent: the block pairs the n-th HDR beat with the n-th SDR beat whatever their
relative timing.

The block counts beats from ``WIDTH`` and ``HEIGHT`` and does not rely on ``tuser`` and
``tlast``. It checks them, and records a mismatch in the status register (see below).
``tuser`` must be high on the first beat of the frame only, and ``tlast`` high on the
last beat of each line only.

A map row is ``ceil(WIDTH/32)`` beats, with ``map_out_tlast`` (or ``map_in_tlast``) on its
last beat. A frame's map is ``HEIGHT/4`` rows. Unused codes of the last beat of a map row
are zero on ``map_out`` and ignored on ``map_in``.

``hdr_tready`` and ``sdr_tready`` are high only during a measure, encode or verify pass,
and only until the frame's last beat has been taken. ``map_in_tready`` is high only during
a verify pass while a line buffer is free. ``map_out_tvalid`` is high while a map beat of
an encode pass waits in the map-out FIFO: during that pass, after it, during a verify pass,
and for one beat at most into a later measure or encode pass (see "The map-out FIFO at a
new pass").
The block accepts no beat beyond the frame.

In a verify pass the pixel streams wait for the map. A beat of line ``y`` enters the
pipeline only when map rows 0 to ``min((2y + 5) >> 3, HEIGHT/4 - 1)`` have been received
whole on ``map_in``, so no pixel is compared with a map row that has not arrived. Each
pixel port can take up to two beats beyond the last beat that entered the pipeline into
its input buffer, so beat ``n`` of a frame (counted from 0 on each stream) is taken at the
port only once the map rows of the line of beat ``n - 2`` are in. The frame's last beat is
taken only when the whole map is in. ``hdr_tready`` and ``sdr_tready`` stay low for as
long as ``map_in`` is late or paused.

Pass sequence
-------------

Software runs three passes over the same photo:

1. **Measure.** HDR and SDR stream in. The block finds the smallest and largest region
   sum of the gain and loads them into ``MAP_MIN`` and ``MAP_MAX``.
2. **Encode.** HDR and SDR stream in again, and the map streams out on ``map_out``.
3. **Verify.** The map streams back on ``map_in`` while HDR and SDR stream in a third
   time. The block records the largest luma error and a 16-bin error histogram.

A pass starts with a write to ``CTRL`` that sets ``START``. ``STATUS.BUSY`` is high from
that write until the pass's results are in the registers, at which point ``STATUS.DONE``
rises. Encode and verify use the ``MAP_MIN`` and ``MAP_MAX`` values held when the pass was
started, so software can also load a stored map's metadata into them before a verify.

The ISP may take frame-done from the last accepted pixel of a pass. After it, no stream
stalls and no handshake is needed: the map-out beats of an encode pass leave as fast as
``map_out_tready`` allows, and the final figures reach the registers within the times in
the table below. ``map_out`` keeps its last beats in an internal FIFO, so a sink that
holds ``map_out_tready`` low delays only the map beats, never an input beat. To keep that
promise, the last beat of an encode frame is taken only once the FIFO has room for every
map beat still to come. ``hdr_tready`` or ``sdr_tready`` can therefore stay low before
that beat while the sink holds ``map_out_tready`` low.

The pixel-side count is exact, whatever the traffic before the last beat. The register
side sees the results through a synchronizer on ``reg_clk``, so ``STATUS.DONE`` appears
within a window rather than on a fixed cycle. The window below covers every phase of
``reg_clk`` against ``pix_clk``. No earlier transfer can delay it, because a pass starts
only once the results of the one before have been taken on the register side.

.. list-table:: From the last accepted HDR or SDR beat of a pass to the register side
   :header-rows: 1

   * - Pass
     - Pixel-side status complete (``pix_clk`` cycles)
     - ``STATUS.DONE`` readable, at most
   * - measure
     - ``DONE_CYCLES_MEASURE``
     - that count plus 4 ``reg_clk`` cycles
   * - encode
     - ``DONE_CYCLES_ENCODE``
     - that count plus 4 ``reg_clk`` cycles; the map beats may still be leaving
   * - verify
     - ``DONE_CYCLES_VERIFY``
     - that count plus 4 ``reg_clk`` cycles

The counts are constants of the RTL, given in the specification's section on pass timing.
``STATUS.DONE`` is never seen earlier than the count. A read whose request is first seen
later than the bound returns ``DONE`` and the new results, for every phase of the clocks
and with a metastable synchronizer stage. Software that needs the results at a fixed
time after the last beat must wait the whole window.

The map-out FIFO at a new pass
------------------------------

The map-out FIFO holds up to 8 beats: one in the output register that drives
``map_out_tdata``, ``map_out_tlast`` and ``map_out_tvalid``, and up to 7 behind it. An
encode pass's last beats can still be waiting there when the pass ends, and they leave
as fast as the sink takes them, during the verify pass of the same photo too.

A measure or an encode command empties the FIFO behind its output register. This happens
on the ``pix_clk`` edge at which the pixel side takes the command from the crossing. That
edge is not seen at the ports. It comes between the ``START`` write and the pass's first
beat, at no fixed distance from either, since the command crosses from ``reg_clk``: a few
``reg_clk`` edges after the write, and 2 ``pix_clk`` edges before the pass starts for
measure (36 for encode and verify, which run the divider first). It is found from the
ports as the third ``pix_clk`` edge before the one on which ``hdr_tready`` and ``sdr_tready``
rise for the pass, or the 37th for encode and verify. A verify command empties nothing,
because the tail of the same photo's map may still be leaving.

On the edge that takes a measure or encode command:

- A beat in the output register that is taken on that edge (``map_out_tready`` high)
  leaves normally, and ``map_out_tvalid`` falls after it. No beat behind it moves up.
- A beat in the output register that is not taken on that edge stays, because an
  AXI4-Stream source may not withdraw a beat once ``tvalid`` is high. It leaves when the
  sink takes it, in whatever pass is running then, and ``map_out_tvalid`` then falls.
  Only ``pix_rst_n`` removes it otherwise.
- Every beat behind the output register is dropped and never appears on ``map_out``.

So after a measure or encode command the sink sees, of the beats that were waiting, those
taken before the command's edge and at most one more, in their order.

``STATUS.MAP_HELD`` (bit 6) is high while the FIFO's output register holds a beat, as
seen through a two-flop synchronizer on ``reg_clk``. Its new value is seen by a read or a
``START`` on the third ``reg_clk`` edge after ``map_out_tvalid`` changes, or the fourth when
a synchronizer stage goes metastable; on the edges before it the old value holds. It is
read-only, and writes to it are ignored. During an encode pass it shows that pass's own
beats; once ``BUSY`` is low it shows beats of an earlier pass that still wait for the sink.

A ``START`` of an encode pass is refused, and ``CMD_ERR`` set, when ``MAP_HELD`` reads 1
on the ``reg_clk`` edge of the write, so that no beat of an earlier pass can lead a new
map. The output register is refilled from the FIFO while beats wait, so before a measure
command has dropped them an encode ``START`` is refused until the sink has taken every
waiting beat, up to 8, and after a measure command until it has taken the one held beat. A measure or verify ``START`` is never refused for ``MAP_HELD``, and neither pass
waits on ``map_out``: a measure pass runs and ends whether the sink takes the beat held
in the output register or not, and a verify pass leaves the FIFO as it is. The last map
beat of an encode pass enters the FIFO before that pass's results start to cross, so
``MAP_HELD`` is valid for the pass's beats by the time ``DONE`` rises.

A photo that is given up after its encode pass, with beats still waiting, is therefore
started again in the usual order. The measure ``START`` is accepted and drops the beats
behind the output register. If the sink does not take the held beat, the encode ``START``
that follows the measure pass is refused with ``CMD_ERR`` until it does, and software
reads ``MAP_HELD`` to see when to write it again.

Cases at the edges:

- A command taken on the edge of a pop: the popped beat leaves and the output register
  stays empty. One edge later, the beat that moved up on the pop is the held beat. One
  edge earlier, the held beat is the one that the pop then takes, and the FIFO is empty
  after it.
- No beat is pushed on an edge that takes a command, because a command is taken only while
  no pass runs, and an encode pass pushes its last beat before its results cross.
- Back-to-back commands: a verify command after a measure command leaves a held beat as
  it is. A second measure command finds nothing behind the output register and changes
  nothing.
- ``pix_rst_n`` at any point, a command's edge included, empties the FIFO and the output
  register, as in every release. ``map_out_tvalid`` falls on edge 2 of that reset and the
  output register is cleared on edge 4 (see Resets), so ``MAP_HELD`` reads 0 from two to
  four ``reg_clk`` edges after ``map_out_tvalid`` falls, one more with a metastable stage.
- ``reg_rst_n`` sets ``MAP_HELD`` to 1, so that an encode ``START`` in the first edges after
  that reset is refused. It reads the FIFO again from the third ``reg_clk`` edge after the
  register side leaves reset (the fourth with a metastable stage). What ``STATUS`` reads
  until then is given under After a register-side reset.
- The beats of an encode pass that outlives a register-side reset are handled as those
  of any encode pass, because no ``START`` is accepted before that pass has pushed its
  last beat (see A pass that outlives a register-side reset).

Register port
-------------

A request is one cycle of ``reg_clk`` or more with ``cfg_req`` high and ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` held. The block raises ``cfg_ack`` on the first ``reg_clk``
edge that samples ``cfg_req`` high while ``cfg_ack`` is low (around a reset, see Resets),
for exactly one cycle. ``cfg_rdata`` is valid in that cycle. A write takes effect at the
edge that raises ``cfg_ack``. A request raised anew is therefore answered in the next
cycle. The requester must drop ``cfg_req`` in the cycle after ``cfg_ack``, or the block
starts a new access and answers it two edges after the acknowledge. Every address
acknowledges: unused ones read zero and ignore writes.

.. list-table:: Registers (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x474D_4300 + LANES
     - block identifier and lane count
   * - 0x004
     - ``CTRL``
     - R/W
     - 0
     - [1:0] ``PASS`` (1 measure, 2 encode, 3 verify); [8] ``START``, reads 0
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0x41
     - [0] ``BUSY`` (also while the pixel side holds a pass);
       [1] ``DONE`` (W1C); [2] ``CMD_ERR`` (W1C); [3] ``ABORT`` (W1C);
       [5:4] pass of the last results; [6] ``MAP_HELD`` (1 in reset
       and until the FIFO is read); [8] ``HDR_SOF_ERR``; [9] ``HDR_EOL_ERR``;
       [10] ``SDR_SOF_ERR``; [11] ``SDR_EOL_ERR``; [12] ``MAP_IN_EOL_ERR``
   * - 0x010
     - ``WIDTH``
     - R/W
     - 64
     - [13:0] frame width in pixels
   * - 0x014
     - ``HEIGHT``
     - R/W
     - 64
     - [13:0] frame height in lines
   * - 0x018
     - ``MAP_MIN``
     - R/W
     - 0
     - [19:0] smallest region sum, two's complement, in units of 2^-15 of log2 gain
   * - 0x01C
     - ``MAP_MAX``
     - R/W
     - 0
     - [19:0] largest region sum, same units
   * - 0x020
     - ``MAX_ERROR``
     - R
     - 0
     - [23:0] largest luma error of the last verify pass, in U5.11 steps
   * - 0x024
     - ``PIXELS``
     - R
     - 0
     - [26:0] pixels taken in the last pass
   * - 0x040 + 4i
     - ``HIST[i]``
     - R
     - 0
     - [26:0] pixels of the last verify pass in error bin i, i = 0 to 15

Writes and reads during a pass
------------------------------

- Unused bits read zero. ``MAP_MIN`` and ``MAP_MAX`` read back sign-extended to 32 bits.
- A write to ``CTRL`` with ``START`` set starts pass ``PASS`` when ``BUSY`` is low,
  ``PASS`` is not 0, and ``WIDTH`` and ``HEIGHT`` are multiples of 4 from 4 to 8,192. An
  encode ``START`` also needs ``MAP_HELD`` low. Otherwise nothing starts
  and ``CMD_ERR`` is set. An accepted ``START`` also clears ``DONE`` and ``ABORT``, and a
  refused one leaves them as they are.
- The register side's own pass is under way from an accepted ``START`` until its results
  arrive, a pixel reset drops it or a register-side reset clears it from the register
  side. Writes to ``CTRL``, ``WIDTH``, ``HEIGHT``, ``MAP_MIN`` and ``MAP_MAX`` are ignored
  then (a ``CTRL`` write with ``START`` also sets ``CMD_ERR``), so the configuration of a
  pass is fixed at its start. While ``BUSY`` reads 1 only through the pass flag (see A
  pass that outlives a register-side reset), these writes take effect.
- The results of a pass arrive together on one ``reg_clk`` edge: ``BUSY`` falls, ``DONE``
  rises, ``STATUS[5:4]`` and the error bits, ``PIXELS``, and for a measure pass
  ``MAP_MIN`` and ``MAP_MAX``, for a verify pass ``MAX_ERROR`` and ``HIST``. A register
  write on that same edge was issued while ``BUSY`` was high and is ignored, so it
  never meets the hardware load. Registers that a pass does not make keep their values.
- Reads never change state. A read on the edge of the results' arrival returns the old
  values, and the next read returns the new ones.
- A write to ``STATUS`` clears the ``DONE``, ``CMD_ERR`` and ``ABORT`` bits written as 1.
- A hardware set of ``DONE`` or ``ABORT`` wins over a write that clears the same bit on
  the same edge, whether that write is a write-one-to-clear or an accepted ``START``.
  ``CMD_ERR`` is set only by a ``CTRL`` write, so it never meets a ``STATUS`` write.
- A ``CTRL`` write outside the register side's own pass updates ``PASS`` even when its
  ``START`` is refused and sets ``CMD_ERR``.

The rules below concern a reset of one side while the other side runs. The register
side acts on a pixel-side reset at one ``reg_clk`` edge, the onset edge. The pixel logic
enters reset on the third ``pix_clk`` edge after ``pix_rst_n`` falls (see Resets), and
the onset edge is the third ``reg_clk`` edge after that one. Each count is one edge
longer when the first stage of its synchronizer goes metastable. Because three
``pix_clk`` cycles are shorter than one ``reg_clk`` cycle, the onset edge is the third or
the fourth ``reg_clk`` edge after ``pix_rst_n`` falls, and up to two edges later when
synchronizer stages go metastable.

- Results that arrive on the onset edge stand: ``DONE`` rises, ``BUSY`` falls and
  ``ABORT`` is not set.
- A ``START`` written on an edge after ``pix_rst_n`` falls and before the onset edge
  raises ``BUSY``. On the onset edge ``BUSY`` falls and ``ABORT`` is set.
- A ``START`` written on the onset edge leaves ``BUSY`` low, clears ``DONE`` and sets
  ``ABORT`` on that edge.
- A ``START`` written after the onset edge, while the pixel side is still in reset,
  raises ``BUSY`` and leaves ``ABORT`` clear. The command waits in the crossing, and
  the pass starts when the pixel side leaves reset.
- After a register-side reset, a ``START`` can be accepted on or before the edge that
  loads the results of an earlier pass: in the last edges of a pass that outlived the
  reset (see A pass that outlives a register-side reset), or as results that the reset
  cleared load again (see Resets). It raises ``BUSY`` and waits in the crossing until the
  pixel side is idle. The old pass's results load when they arrive and set ``DONE``, but
  ``BUSY`` stays high until the results of the new pass arrive. The new pass uses the
  ``MAP_MIN`` and ``MAP_MAX`` held when its ``START`` was written.
- A measure pass's ``MAP_MIN`` and ``MAP_MAX`` win over a software write to them on the
  same edge. That can only happen after a register-side reset, when the register side
  has no pass of its own under way to block the write.

Resets
------

``pix_rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Inside the block each is
taken on its own clock at both edges, so the logic and every handshake output change
only on a clock edge. Both clocks must run during a reset.

Counting the first edge of the reset's clock after the pin falls as edge 1:

- A beat or a register access can still complete on edges 1 and 2. It is taken
  normally and belongs to the pass or the register state that the reset then clears.
- ``hdr_tready``, ``sdr_tready``, ``map_in_tready`` and ``map_out_tvalid`` (for
  ``pix_rst_n``) or ``cfg_ack`` (for ``reg_rst_n``) fall on edge 2, so no transfer
  completes from edge 3 on.
- The logic enters reset on edge 3, and its registers take their reset values from
  edge 4.

At the register port, a request that the block answers on edge 1 (see Register port) is
the last to complete, with ``cfg_ack`` high between edges 1 and 2. It is served normally,
and a ``START`` accepted there sends its command to the pixel side, which takes it if it
is ready (see the table below). A request that the block would answer on edge 2 or 3
gets no ``cfg_ack``, and nothing that it does outlives the reset. A ``START`` there is
never sent to the pixel side, and every register that such a request wrote is cleared on
edge 4. The requester still holds the request, and the block answers it as the first
access after the reset (for a ``START`` then, see After a register-side reset).

The results of a pass can load on the register side on edges 1 to 3 as on any other
edge, but the reset clears them on edge 4 and no acknowledge goes back to the pixel side
for them. The pixel side keeps them, and they load again after the reset. Results that
loaded before edge 1 are part of the register state that the reset clears. The edges
named for the register port and for the results come one later when the first stage of
the synchronizer goes metastable, like every count in this section.

After the pin rises, the logic leaves reset on the third edge. No transfer completes on
the first four edges, and the first beat or register access can complete on the fifth.
Each of these counts is one edge longer when the first stage of the synchronizer goes
metastable. At power-up the handshake outputs are unknown until the second edge inside
the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``pix_rst_n``
     - 16 ``pix_clk`` cycles and 4 ``reg_clk`` cycles
     - synchronizer, pipeline enable tree, one edge through each clock gate with flops behind it, and
       sampling by the register side
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - synchronizer and the register file

The time between two pulses is free. The register side may take two ``pix_rst_n``
pulses that are less than two ``reg_clk`` cycles apart as one. The pixel side therefore
takes a command from the crossing only from the 16th ``pix_clk`` edge after its logic
leaves reset, so that it takes none in a gap that the register side may not see. A
``START`` that waits in the crossing across two such pulses runs after the second where
the register side took them as one, and is dropped with ``ABORT`` where it saw the gap,
as at any pixel reset. It is never lost without ``ABORT``.

.. list-table:: One side reset alone
   :header-rows: 1

   * - Event
     - Outcome
   * - ``pix_rst_n`` during a pass
     - The pass is dropped. Its beats in the block and in the map-out FIFO are lost.
       The register side sets ``ABORT`` and clears ``BUSY``; result registers keep their
       old values.
   * - ``pix_rst_n`` while a ``START`` is crossing
     - The command is dropped: ``BUSY`` falls and ``ABORT`` is set.
   * - ``pix_rst_n`` while results are crossing
     - If the register side has already taken them (``DONE`` is high) they stand whole.
       Otherwise they are dropped and ``ABORT`` is set. Registers are never loaded in part.
   * - ``reg_rst_n`` during a pass
     - The pass runs to its end, and ``BUSY`` reads 1 until then (see A pass that
       outlives a register-side reset). The register side returns to its reset values,
       then takes the results when they arrive: ``DONE`` rises with ``BUSY`` low.
   * - ``reg_rst_n`` while a ``START`` is crossing
     - If the pixel side has taken the command, the pass runs and its results arrive as
       above. Otherwise the command is dropped. A command is never taken in part. A
       ``START`` answered on edge 1 crosses like any other, and one that the block would
       answer on edge 2 or 3 is never sent.
   * - ``reg_rst_n`` while results are crossing
     - Results that load on edge 1, 2 or 3 are cleared by the reset without an
       acknowledge, and they load again after it, whole: ``DONE`` rises with ``BUSY``
       low. Results that loaded before edge 1 are cleared with the register state.

After each reset ends, the first access (a register request, or a beat offered on any
stream) is served normally.

A pass that outlives a register-side reset
------------------------------------------

A reset of the register side alone does not stop the pixel side, so a pass can still run
when the register side leaves reset, and the register side has then lost its record of
that pass. The pixel side therefore keeps a pass flag. It holds a pass from the
``pix_clk`` edge that takes its command from the crossing to the edge before the one that
raises its results' request. The first is the take edge found from the ports in The
map-out FIFO at a new pass, and the last comes ``DONE_CYCLES_*`` minus one edges after
the frame's last accepted beat. The register side sees the flag through a two-flop
synchronizer on ``reg_clk``. A read or a ``START`` sees its new value on the third
``reg_clk`` edge after it changes, or the fourth when a synchronizer stage goes
metastable.

- ``BUSY`` reads 1 while the register side's own pass is under way (see Writes and reads
  during a pass), and also while the pass flag reads 1.
- A ``START`` written while ``BUSY`` reads 1, for either reason, is refused and sets
  ``CMD_ERR``.
- The pass flag blocks no configuration write (see Writes and reads during a pass).

In the register side's own pass the flag rises after the ``START`` and falls before the
results arrive, so it does not change what ``BUSY`` reads. The flag matters only around
a reset of one side.

After a register-side reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass flag reads 1 in a register-side reset and until the third ``reg_clk`` edge after
the register side leaves reset (the fourth with a metastable stage), like ``MAP_HELD``,
and ``STATUS`` reads 0x41 until then. The register side leaves reset on the third edge
after ``reg_rst_n`` rises, and the first access can complete on the fifth (see Resets),
before the flag has sampled the pixel side. A ``START`` whose acknowledge comes on the
fifth edge after ``reg_rst_n`` rises, or earlier, or on the sixth when a synchronizer
stage goes metastable, is therefore refused with ``CMD_ERR`` even when the pixel side is
idle, and software writes it again. A later ``START`` is judged on the sampled flag. A
configuration write as the first access takes effect.

While the register side sees the pixel side in reset, the pass flag is masked (see At a
pixel reset). A register-side reset during a pixel reset therefore leaves ``STATUS`` at
0x40, and a ``START`` as the first access is accepted and waits in the crossing until
the pixel reset ends.

If the pixel side still runs a pass, the pass flag reads 1 until that pass ends, and
every ``START`` before then is refused. Such a pass is no longer the register side's own,
so only the flag holds ``BUSY``, and ``BUSY`` can read 0 on the edge that loads the
results or up to two edges before it, while ``DONE`` is still 0. ``DONE`` reads 1 from
the next edge. The rule that ``BUSY`` falls as ``DONE`` rises holds for the register
side's own pass. The pixel side's flag falls one ``pix_clk`` edge before the results'
request rises, so the first ``START`` that can be accepted comes on the edge that loads
the results or one edge before it (two edges before it when the request's synchronizer
goes metastable). When no ``START`` is accepted by then, the results set ``DONE`` with
``BUSY`` low. A ``START`` accepted on that edge or before it waits in the crossing behind
the old results (see Writes and reads during a pass).

At a pixel reset
~~~~~~~~~~~~~~~~

A pass that outlived a register-side reset is dropped by a pixel reset like any other,
but sets no ``ABORT``, because the register side has no record of it. Only a ``START``
of the register side's own that waits behind it is aborted. Such a ``START`` can also be
accepted on the edge that loads the old pass's results, or one edge before it, and then
waits in the crossing behind them. A pixel reset then drops it with ``ABORT``, and the old
results stand with ``DONE`` (``STATUS`` reads 0x1A after a measure pass).

The register side masks the pass flag from the onset edge for as long as it sees the
pixel side in reset (its synchronized copy of the pixel reset reads 0). A ``START``
written on the onset edge therefore leaves ``BUSY`` low, clears ``DONE`` and sets
``ABORT``, as in the rules of Writes and reads during a pass, and a ``START`` written
later in the pixel reset raises ``BUSY`` and waits in the crossing. The pixel side clears
its flag in reset, one ``pix_clk`` edge after the reset register that the register side
samples, so the flag can reach the register side an edge after the reset does. The mask
covers that edge, and the flag has fallen before the register side sees the pixel side
leave reset. A ``START`` written after ``pix_rst_n`` falls and before the onset edge is
refused while the flag still reads 1. That is every such edge unless the first stage of
the reset's own synchronizer goes metastable, and a ``START`` accepted on the edge before
the onset edge then raises ``BUSY``, which falls on the onset edge with ``ABORT`` set.
