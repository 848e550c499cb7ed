// Map rows from map_in into three line buffers, row k in buffer k % 3. A row is
// accepted only once the upsampler has released the row three before it, so the
// buffer it overwrites holds nothing that is still to be read. Each beat is
// written one cycle after it is taken. The upsampler sees a complete row at once
// (rows_written), and the input unit sees it one cycle later (rows_loaded), so the
// first words of a line are always read before its first beat needs them.
module gmc_map_in (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            start,
  input  logic            active,
  input  logic [11:0]     row_count,
  input  logic [7:0]      word_last,
  input  logic [11:0]     row_release,

  input  logic            map_in_tvalid,
  output logic            map_in_ready,
  input  logic [63:0]     map_in_tdata,
  input  logic            map_in_tlast,

  output logic [11:0]     rows_written,
  output logic [11:0]     rows_written_next,
  output logic [11:0]     rows_loaded,
  output logic            map_in_eol_err,

  input  logic [2:0]      read_enable,
  input  logic [7:0]      read_address,
  output logic [2:0][63:0] read_data
);

  logic [11:0] row_q;
  logic [7:0]  word_q;
  logic [1:0]  buffer_q;
  logic        ready_q;
  logic        write_valid_q;
  logic        write_last_q;
  logic [1:0]  write_buffer_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [11:0] rows_written_q;
  logic [11:0] rows_loaded_q;
  logic        eol_err_q;

  logic        accept;
  logic        row_end;
  logic [11:0] row_next;
  logic [12:0] row_limit;

  assign accept = map_in_tvalid & ready_q;
  assign row_end = word_q == word_last;
  assign row_next = (accept && row_end) ? row_q + 12'd1 : row_q;
  assign row_limit = {1'b0, row_release} + 13'd3;

  // receive position
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      row_q <= '0;
      word_q <= '0;
      buffer_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        if (row_end) begin
          word_q <= '0;
          row_q <= row_q + 12'd1;
          buffer_q <= (buffer_q == 2'd2) ? 2'd0 : buffer_q + 2'd1;
        end else begin
          word_q <= word_q + 8'd1;
        end
      end
      ready_q <= active && (row_next < row_count) && ({1'b0, row_next} < row_limit);
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_valid_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
      write_last_q <= accept && row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_buffer_q <= buffer_q;
      write_address_q <= word_q;
      write_data_q <= map_in_tdata;
    end
  end

  // loaded rows and framing
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rows_written_q <= '0;
      rows_loaded_q <= '0;
      eol_err_q <= 1'b0;
    end else begin
      if (write_valid_q && write_last_q) begin
        rows_written_q <= rows_written_q + 12'd1;
      end
      rows_loaded_q <= rows_written_q;
      if (accept && (map_in_tlast != row_end)) begin
        eol_err_q <= 1'b1;
      end
    end
  end

  assign map_in_ready = ready_q;
  assign rows_written = rows_written_q;
  assign rows_written_next = rows_written_q + 12'(write_valid_q && write_last_q);
  // Hide the previous pass's count in the start cycle itself.
  assign rows_loaded = start ? 12'd0 : rows_loaded_q;
  assign map_in_eol_err = eol_err_q;

  // assertions only, set by the first reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // line buffers
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic write_hit;
    logic buffer_clk;

    assign write_hit = write_valid_q && (write_buffer_q == 2'(b));

    gmc_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (write_hit | read_enable[b]),
      .we          (write_hit),
      .addr        (write_hit ? write_address_q : read_address),
      .wdata       (write_data_q),
      .rdata       (read_data[b]),
      .macro_clk   (buffer_clk)
    );

    // The buffer is clocked only for a write that is due or a fetch that advances.
    always_ff @(posedge buffer_clk) begin
      if (reset_seen_q && !test_enable) begin
        line_buffer_access: assert (write_valid_q && write_buffer_q == 2'(b) || read_enable[b]);
      end
    end

    // The free rule keeps reads and writes of one buffer apart.
    always_ff @(posedge clk) begin
      if (reset_seen_q && rst_n) begin
        assert (!(write_hit && read_enable[b]));
      end
    end
  end

endmodule
