// Palomar-FEXT package
package fext_pkg;
  // sizing
  localparam int NUM_BANKS = 4;
  localparam int BINS_PER_BANK = 16 / NUM_BANKS;
  localparam int NUM_TERMS = 12;
  // number formats
  localparam int XW = 16;
  localparam int EW = 16;
  localparam int CW = 23;
  localparam int YW = 19;
  localparam int TW = 24;
  localparam int ESTW = 10;
  // engine and line timing
  localparam int FWD_LAT = 13;
  localparam int INV_LAT = 15;
  localparam int FRAME_OFFSET_QTR = 23;
  localparam int EST_DELAY_QTR = 66;
  // job types
  localparam logic [1:0] JOB_DEC = 2'd0;
  localparam logic [1:0] JOB_ERR = 2'd1;
  localparam logic [1:0] JOB_WIN = 2'd2;
  localparam logic [1:0] JOB_EST = 2'd3;
  // twiddles, 16384 * exp(-j*2*pi*e/16)
  localparam logic signed [15:0] T16_RE [16] = '{16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270, 16'sd0, -16'sd6270, -16'sd11585, -16'sd15137, -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270, 16'sd0, 16'sd6270, 16'sd11585, 16'sd15137};
  localparam logic signed [15:0] T16_IM [16] = '{16'sd0, -16'sd6270, -16'sd11585, -16'sd15137, -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270, 16'sd0, 16'sd6270, 16'sd11585, 16'sd15137, 16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270};
  // split twiddles, 16384 * (-j) * exp(-j*2*pi*k/32)
  localparam logic signed [15:0] T32_RE [17] = '{16'sd0, -16'sd3196, -16'sd6270, -16'sd9102, -16'sd11585, -16'sd13623, -16'sd15137, -16'sd16069, -16'sd16384, -16'sd16069, -16'sd15137, -16'sd13623, -16'sd11585, -16'sd9102, -16'sd6270, -16'sd3196, 16'sd0};
  localparam logic signed [15:0] T32_IM [17] = '{-16'sd16384, -16'sd16069, -16'sd15137, -16'sd13623, -16'sd11585, -16'sd9102, -16'sd6270, -16'sd3196, 16'sd0, 16'sd3196, 16'sd6270, 16'sd9102, 16'sd11585, 16'sd13623, 16'sd15137, 16'sd16069, 16'sd16384};
endpackage
