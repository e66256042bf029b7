// Joint detector sizes and number formats
package jd_pkg;

  // TD-SCDMA sizes
  localparam int Q = 16;
  localparam int K = 16;
  localparam int N = 22;
  localparam int P = 31;
  localparam int M = 367;

  // rotation cells in the array (2 to 4)
  localparam int ROT_CELLS = 2;

  // row layout: 32 band entries, then up to 22 vector entries
  localparam int BAND = 32;
  localparam int ROW_LEN = 54;

  // datapath and store widths
  localparam int DW = 18;
  localparam int SW = 16;

  // a pivot or an orthogonal magnitude at or below this gets the identity rotation
  localparam int PIVOT_MIN = 16;

  // block revision for the ID register
  localparam logic [31:0] BLOCK_ID = 32'h4A44_0100;

endpackage
