// Command crossing from the register clock to the pixel clock. The command word
// is held in its own register, and a four-phase request and acknowledge tells the
// pixel side when to take it. The pixel side takes the word on the edge that sees
// the synchronized request rise, and only while it is ready for a new pass. The
// request rises only while the register port is open. That port closes on the second
// edge of a register-side reset, so a START whose acknowledge the reset hides never
// reaches the pixel side.
module gmc_cmd_cross (
  // register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_open,
  input  logic        send,
  input  logic        cancel,
  input  logic [1:0]  send_pass,
  input  logic [13:0] send_width,
  input  logic [13:0] send_height,
  input  logic [19:0] send_map_min,
  input  logic [19:0] send_map_max,
  output logic        taken,

  // pixel side
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ready,
  output logic        take,
  output logic [1:0]  pass,
  output logic [13:0] width,
  output logic [13:0] height,
  output logic [19:0] map_min,
  output logic [19:0] map_max
);

  logic [1:0]  pass_q;
  logic [13:0] width_q;
  logic [13:0] height_q;
  logic [19:0] map_min_q;
  logic [19:0] map_max_q;
  logic        send_q;
  logic        req_q;
  logic        ack_sync;
  logic        req_sync;
  logic        ack_q;

  // held command word
  always_ff @(posedge reg_clk) begin
    if (send && reg_rst_n) begin
      pass_q <= send_pass;
      width_q <= send_width;
      height_q <= send_height;
      map_min_q <= send_map_min;
      map_max_q <= send_map_max;
    end
  end

  // Request rises one edge after the word is loaded. A pixel-side reset cancels
  // it, because a request left high would start a pass after that reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || cancel) begin
      send_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      send_q <= send;
      if (send_q && reg_open) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  gmc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  assign taken = req_q & ack_sync;

  // pixel side
  gmc_sync u_req_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  assign take = req_sync & ~ack_q & ready;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign pass = pass_q;
  assign width = width_q;
  assign height = height_q;
  assign map_min = map_min_q;
  assign map_max = map_max_q;

endmodule
