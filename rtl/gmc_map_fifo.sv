// Map-out FIFO. The head beat sits in the output register and the rest in a
// small ring, so the stream outputs come straight from flops. A measure or encode
// command drops the ring, while a beat already presented stays until the sink
// takes it, because a raised tvalid may not be withdrawn.
module gmc_map_fifo #(
  localparam int RING = 7,
  localparam int ENTRY_BITS = 65,
  localparam int ENTRY_LEAVES = gmc_pkg::enable_copies(ENTRY_BITS),
  localparam int LEAVES = (RING + 1) * ENTRY_LEAVES + 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LEAVES-1:0] en,
  input  logic              pass_start,
  input  logic              drop,
  input  logic              encode,
  input  logic [13:0]       width,
  input  logic [13:0]       height,
  input  logic              push_raw,
  input  logic [63:0]       push_data,
  input  logic              push_last,
  output logic              tvalid,
  input  logic              tready,
  output logic [63:0]       tdata,
  output logic              tlast,
  output logic              stall,
  output logic              guard_ok,
  output logic              all_pushed
);

  localparam int CAPACITY = RING + 1;

  // The stall reaches the stage registers three edges after it is raised, and each of
  // those edges can push one beat, so we stop at four and keep one entry spare.
  localparam int STALL_LEVEL = CAPACITY - 4;

  // leaf copies of the enable
  localparam int LEAF_RING = 0;
  localparam int LEAF_OUT = LEAF_RING + RING * ENTRY_LEAVES;
  localparam int LEAF_POINTERS = LEAF_OUT + ENTRY_LEAVES;
  localparam int LEAF_REMAINING = LEAF_POINTERS + 1;

  logic [ENTRY_BITS-1:0] ring_q [RING];
  logic [2:0]            write_q;
  logic [2:0]            read_q;
  logic [2:0]            stored_q;
  logic                  out_valid_q;
  logic [63:0]           out_data_q;
  logic                  out_last_q;
  logic [3:0]            count_q;
  logic                  stall_q;
  logic                  hold_q;
  logic [1:0]            hold_history_q;
  logic [19:0]           remaining_q;
  logic                  room_q;

  logic                  pop;
  logic                  out_free;
  logic                  from_ring;
  logic                  bypass_raw;
  logic                  to_ring_raw;
  logic                  push;
  logic                  bypass;
  logic                  to_ring;
  logic [3:0]            count_next;
  logic [19:0]           remaining_next;
  logic [8:0]            row_beats;
  logic [19:0]           frame_beats;
  logic [ENTRY_BITS-1:0] push_entry;

  // The push arrives without the enable, and each group of at most 24 flops below ANDs
  // in a leaf of its own, because a push enabled once would put one leaf on the ring.
  assign pop = out_valid_q & tready;
  assign out_free = ~out_valid_q | pop;
  assign from_ring = out_free & (stored_q != 3'd0);
  assign bypass_raw = out_free & (stored_q == 3'd0) & push_raw;
  assign to_ring_raw = push_raw & ~(out_free & (stored_q == 3'd0));
  assign push_entry = {push_last, push_data};

  // map beats of the frame, ceil(width / 32) a row and height / 4 rows
  assign row_beats = 9'((15'(width) + 15'd31) >> 5);
  assign frame_beats = 20'(height >> 2) * 20'(row_beats);

  // ring, each slice of an entry written under its own leaf
  logic [RING-1:0][ENTRY_LEAVES-1:0] ring_write;

  always_comb begin
    for (int entry = 0; entry < RING; entry++) begin
      for (int slice = 0; slice < ENTRY_LEAVES; slice++) begin
        ring_write[entry][slice] = en[LEAF_RING + entry * ENTRY_LEAVES + slice] & to_ring_raw & (write_q == 3'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      for (int i = 0; i < ENTRY_BITS; i++) begin
        if (ring_write[entry][i / gmc_pkg::ENABLE_FANOUT]) begin
          ring_q[entry][i] <= push_entry[i];
        end
      end
    end
  end

  // pointers and fill level
  assign push = en[LEAF_POINTERS] & push_raw;
  assign bypass = en[LEAF_POINTERS] & bypass_raw;
  assign to_ring = en[LEAF_POINTERS] & to_ring_raw;
  assign count_next = count_q + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      stored_q <= '0;
    end else if (drop) begin
      read_q <= write_q;
      stored_q <= '0;
    end else begin
      if (to_ring) begin
        write_q <= (write_q == 3'(RING - 1)) ? 3'd0 : write_q + 3'd1;
      end
      if (from_ring) begin
        read_q <= (read_q == 3'(RING - 1)) ? 3'd0 : read_q + 3'd1;
      end
      stored_q <= stored_q + 3'(to_ring) - 3'(from_ring);
    end
  end

  // output register
  // On a drop the data may still load from the ring, but the valid bit keeps only a
  // beat that the sink has not taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (drop) begin
      out_valid_q <= out_valid_q & ~tready;
    end else if (out_free) begin
      out_valid_q <= from_ring | bypass;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (from_ring) begin
        out_data_q[i] <= ring_q[read_q][i];
      end else if (en[LEAF_OUT + i / gmc_pkg::ENABLE_FANOUT] && bypass_raw) begin
        out_data_q[i] <= push_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_ring) begin
      out_last_q <= ring_q[read_q][64];
    end else if (en[LEAF_OUT + 64 / gmc_pkg::ENABLE_FANOUT] && bypass_raw) begin
      out_last_q <= push_last;
    end
  end

  // fill level and stall
  // On a drop the stall and room flags still take the old fill level, for one edge.
  // That is harmless: the frame-end hold of the pass before masks the stall, and the
  // next pass start clears the room flag. It keeps the drop off their paths from tready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      stall_q <= 1'b0;
    end else begin
      count_q <= drop ? {3'd0, out_valid_q & ~tready} : count_next;
      stall_q <= count_next >= 4'(STALL_LEVEL);
    end
  end

  assign remaining_next = remaining_q - 20'(en[LEAF_REMAINING] & push_raw);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      room_q <= 1'b1;
    end else if (pass_start) begin
      remaining_q <= encode ? frame_beats : 20'd0;
      room_q <= 1'b0;
    end else begin
      remaining_q <= remaining_next;
      room_q <= remaining_next <= 20'(CAPACITY - count_next);
    end
  end

  // frame-end hold
  // Once the rest of the map fits, the stall is dropped for the rest of the pass. The
  // frame's last beat is let in two edges later, when the last stall raised before the
  // hold has left the enable tree, so nothing stalls from that beat on.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      hold_q <= 1'b0;
      hold_history_q <= '0;
    end else begin
      hold_q <= hold_q | room_q;
      hold_history_q <= {hold_history_q[0], hold_q};
    end
  end

  assign guard_ok = hold_history_q[1];

  assign tvalid = out_valid_q;
  assign tdata = out_data_q;
  assign tlast = out_last_q & out_valid_q;
  assign stall = stall_q & ~hold_q;
  assign all_pushed = remaining_q == 20'd0;

endmodule
