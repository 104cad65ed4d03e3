// =============================================================================
// nsu_pkg.sv
// Shared constants of the statistics unit
// =============================================================================

package nsu_pkg;

  // Geometry
  localparam int ROWS          = 128;
  localparam int COLUMNS       = 4096;
  localparam int SEGMENT       = 16;

  // Pass-2 latency, acceptance edge to sampled opd_valid
  localparam int APPLY_LATENCY = 14;

  // Arithmetic pipeline depths in cycles
  localparam int FP32_ADD_LATENCY = 2;
  localparam int FP32_MUL_LATENCY = 2;
  localparam int FP32_EXP_LATENCY = 3;

  // Segment reduction, last data beat to seg_valid, and segments in flight
  localparam int REDUCE_LATENCY            = 31;
  localparam int REDUCE_SEGMENTS_IN_FLIGHT = 8;

  // Configuration defaults
  localparam logic [12:0] DEFAULT_LENGTH  = 13'd4096;
  localparam logic [31:0] DEFAULT_EPSILON = 32'h3727C5AC;

  // Result stream kinds
  localparam logic [2:0] KIND_DATA    = 3'd0;
  localparam logic [2:0] KIND_MODE    = 3'd1;
  localparam logic [2:0] KIND_LENGTH  = 3'd2;
  localparam logic [2:0] KIND_EPSILON = 3'd3;
  localparam logic [2:0] KIND_GAMMA   = 3'd4;
  localparam logic [2:0] KIND_BETA    = 3'd5;

endpackage
