// Shared constants of the gain-map composer
package gmc_pkg;

  // BT.709 luma weights, 16-bit fractions summing to 65536
  localparam int unsigned WEIGHT_R = 13933;
  localparam int unsigned WEIGHT_G = 46871;
  localparam int unsigned WEIGHT_B = 4732;
  localparam int unsigned LUMA_OFFSET = 32;

  // pass codes of CTRL.PASS
  localparam logic [1:0] PASS_MEASURE = 2'd1;
  localparam logic [1:0] PASS_ENCODE = 2'd2;
  localparam logic [1:0] PASS_VERIFY = 2'd3;

  // pipeline stage of the luma registers, counted from the pixel input register
  localparam int STAGE_LUMA = 2;

  // no enable copy drives more than this many flops
  localparam int ENABLE_FANOUT = 24;

  function automatic int enable_copies(input int width);
    return (width + ENABLE_FANOUT - 1) / ENABLE_FANOUT;
  endfunction

endpackage
