// Map-out FIFO. The head beat sits in the output register and the rest in a
// small ring, so the stream outputs come straight from flops.
module gmc_map_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        encode,
  input  logic [13:0] width,
  input  logic [13:0] height,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast,
  output logic        stall,
  output logic        guard_ok,
  output logic        all_pushed
);

  localparam int RING = 7;
  localparam int CAPACITY = RING + 1;

  // The stall reaches the stage registers three edges after it is raised, and each of
  // those edges can push one beat, so we stop at four and keep one entry spare.
  localparam int STALL_LEVEL = CAPACITY - 4;

  logic [64:0] ring_q [RING];
  logic [2:0]  write_q;
  logic [2:0]  read_q;
  logic [2:0]  stored_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [3:0]  count_q;
  logic        stall_q;
  logic [1:0]  stall_history_q;
  logic [19:0] remaining_q;
  logic        room_q;

  logic        pop;
  logic        out_free;
  logic        from_ring;
  logic        bypass;
  logic        to_ring;
  logic [3:0]  count_next;
  logic [19:0] remaining_next;
  logic [8:0]  row_beats;
  logic [19:0] frame_beats;

  assign pop = out_valid_q & tready;
  assign out_free = ~out_valid_q | pop;
  assign from_ring = out_free & (stored_q != 3'd0);
  assign bypass = out_free & (stored_q == 3'd0) & push;
  assign to_ring = push & ~bypass;
  assign count_next = count_q + 4'(push) - 4'(pop);
  assign remaining_next = remaining_q - 20'(push);

  // map beats of the frame, ceil(width / 32) a row and height / 4 rows
  assign row_beats = 9'((15'(width) + 15'd31) >> 5);
  assign frame_beats = 20'(height >> 2) * 20'(row_beats);

  // ring
  always_ff @(posedge clk) begin
    if (to_ring) begin
      ring_q[write_q] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= from_ring | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_ring) begin
      {out_last_q, out_data_q} <= ring_q[read_q];
    end else if (bypass) begin
      {out_last_q, out_data_q} <= {push_last, push_data};
    end
  end

  // fill level, stall and frame-end guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      stall_q <= 1'b0;
      stall_history_q <= '0;
    end else begin
      count_q <= count_next;
      stall_q <= count_next >= 4'(STALL_LEVEL);
      stall_history_q <= {stall_history_q[0], stall_q};
    end
  end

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

  // The frame's last beat is taken only when the rest of the map fits and no stall is
  // still on its way down the enable tree, so nothing stalls after that beat.
  assign guard_ok = room_q & ~stall_q & ~(|stall_history_q);

  assign tvalid = out_valid_q;
  assign tdata = out_data_q;
  assign tlast = out_last_q & out_valid_q;
  assign stall = stall_q;
  assign all_pushed = remaining_q == 20'd0;

endmodule
