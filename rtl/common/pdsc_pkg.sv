// ============================================================================
// pdsc_pkg.sv : design-wide constants and records
// ============================================================================

package pdsc_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int BP_CANDIDATES = 68;
  localparam int BP_INDEX_BITS = $clog2(BP_CANDIDATES);
  localparam int BP_REACH      = BP_CANDIDATES / 4;
  localparam int ICH_LAG       = 3;
  localparam int CREDIT_WORDS  = 32;
  localparam int RB_WORDS      = 256;

  // ---------------------------------------------------------------- pixels
  typedef logic [9:0]  comp_t;
  typedef logic [29:0] pixel_t;

  // ------------------------------------------------------- configuration
  // One bank of the configuration, as a frame uses it
  typedef struct packed {
    logic [10:0]      slice_width;
    logic [11:0]      picture_height;
    logic [7:0]       block_bits;
    logic [5:0]       initial_delay;
    logic [11:0][15:0] qp_threshold;
    logic [7:0]       fmax_words;
  } cfg_bank_t;

  // ------------------------------------------------- block record, front
  // Handed from the search side of the slice to the rate loop, once a block
  typedef struct packed {
    logic                              frame_first;
    logic                              frame_last;
    logic                              line_first;
    logic                              bank;
    logic [7:0][29:0]                  pix;
    logic [2:0][7:0][13:0]             coef;
    logic [BP_INDEX_BITS-1:0]          bp_index;
    logic [7:0][29:0]                  pred;
    logic                              ich_hit;
    logic [7:0][7:0]                   ich_code;
  } block_t;

endpackage
