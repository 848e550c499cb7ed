// Results crossing from the pixel clock to the register clock. The pixel side
// holds the results of a pass in its own register and raises a four-phase
// request. The register file loads them on the edge that sees the synchronized
// request rise, so they arrive together and never in part. The acknowledge rises
// two edges after the load, and only while the register port is open. A load on
// the first three edges of a register-side reset is cleared by that reset, so no
// acknowledge goes back for it, the request stays up and the results load again
// after the reset.
module gmc_status_cross #(
  parameter int HIST_BITS = 16 * 27
) (
  // pixel side
  input  logic                 pix_clk,
  input  logic                 pix_rst_n,
  input  logic                 send,
  input  logic [1:0]           send_pass,
  input  logic [4:0]           send_errors,
  input  logic [26:0]          send_pixels,
  input  logic [19:0]          send_min,
  input  logic [19:0]          send_max,
  input  logic [23:0]          send_max_error,
  input  logic [HIST_BITS-1:0] send_hist,
  output logic                 busy,

  // register side
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_open,
  output logic                 load,
  output logic [1:0]           pass,
  output logic [4:0]           errors,
  output logic [26:0]          pixels,
  output logic [19:0]          min,
  output logic [19:0]          max,
  output logic [23:0]          max_error,
  output logic [HIST_BITS-1:0] hist
);

  logic [1:0]           pass_q;
  logic [4:0]           errors_q;
  logic [26:0]          pixels_q;
  logic [19:0]          min_q;
  logic [19:0]          max_q;
  logic [23:0]          max_error_q;
  logic [HIST_BITS-1:0] hist_q;
  logic                 send_q;
  logic                 req_q;
  logic                 ack_sync;
  logic                 req_sync;
  logic                 loaded_q;
  logic                 kept_q;
  logic                 ack_q;

  // held results
  always_ff @(posedge pix_clk) begin
    if (send && pix_rst_n) begin
      pass_q <= send_pass;
      errors_q <= send_errors;
      pixels_q <= send_pixels;
      min_q <= send_min;
      max_q <= send_max;
      max_error_q <= send_max_error;
      hist_q <= send_hist;
    end
  end

  // request one edge after the load
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      send_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      send_q <= send;
      if (send_q) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  gmc_sync u_ack_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  assign busy = send_q | req_q | ack_sync;

  // register side
  gmc_sync u_req_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  assign load = req_sync & ~loaded_q;

  // reg_open one edge after the load shows the reset pin as it stood at the load
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      loaded_q <= 1'b0;
      kept_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      loaded_q <= req_sync;
      kept_q <= loaded_q;
      ack_q <= req_sync & kept_q & reg_open;
    end
  end

  assign pass = pass_q;
  assign errors = errors_q;
  assign pixels = pixels_q;
  assign min = min_q;
  assign max = max_q;
  assign max_error = max_error_q;
  assign hist = hist_q;

endmodule
