// Sizes and constants shared by every unit of the detector.
package mrd_pkg;

  // TRELLIS
  parameter int STATES = 8;
  parameter int MEMORY = $clog2(STATES);
  parameter int PATTERNS = 2 * STATES;
  parameter int DEPTH = 48;
  parameter int PM_BITS = 11;

  // DATAPATH WIDTHS
  parameter int LANES = 4;
  parameter int X_BITS = 8;
  parameter int COEF_BITS = 10;
  parameter int W_BITS = 9;
  parameter int BM_BITS = 8;
  parameter int PRODUCTS = LANES * (LANES + 1) / 2;

  // WINDOW BUFFER AND FLOW CONTROL
  parameter int HALF_POSITIONS = 1024;
  parameter int HALF_WORDS = HALF_POSITIONS / 2;
  parameter int CREDITS = 128;

  // NOISE ESTIMATOR
  parameter int EST_MAX = 4096;
  parameter int XPROD_BITS = 30;
  parameter int SUM_BITS = 21;
  parameter int COUNT_BITS = 13;

  // REGISTER RING
  parameter logic [6:0] RING_NODE_ID = 7'h12;

  // Lower-triangle product index, row i and column j <= i
  function automatic int coef_index(input int i, input int j);
    return i * (i + 1) / 2 + j;
  endfunction

endpackage
