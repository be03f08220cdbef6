// Shared sizes, configuration layout and record codes of the mpe block.
package mpe_pkg;

  // SIZES
  localparam int LANES = 4;             // 4 or 6
  localparam int PASSES = 12 / LANES;   // slot length in cycles
  localparam int CHANNELS = 32;

  // CONFIGURATION
  // Field order matches ring bits [85:0], bin_i at the bottom.
  typedef struct packed {
    logic [23:0] thr_var;
    logic [15:0] thr_mean;
    logic [5:0]  out_shift;
    logic [15:0] gain_k2;
    logic [15:0] gain_k1;
    logic [3:0]  bin_j;
    logic [3:0]  bin_i;
  } mpe_cfg_t;

  // Written as a concatenation in field order because Icarus does not take
  // named struct patterns.
  localparam mpe_cfg_t CFG_DEFAULT = {
    24'h010000,   // thr_var
    16'h0100,     // thr_mean
    6'd24,        // out_shift
    16'h0040,     // gain_k2
    16'h0400,     // gain_k1
    4'd3,         // bin_j
    4'd1          // bin_i
  };

  // RECORD TYPES
  localparam logic [1:0] REC_LOOP = 2'b01;
  localparam logic [1:0] REC_CMC  = 2'b10;
  localparam logic [1:0] REC_ENV  = 2'b11;

endpackage
