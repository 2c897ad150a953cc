// Kiowa-SSB shared definitions
package ssb_pkg;

  // FFT word width, real and imaginary part each
  localparam int FFT_WIDTH = 14;

  // Tile configuration, as decoded from a configuration packet
  typedef struct packed {
    logic [4:0]  region_x;
    logic [4:0]  region_y;
    logic [5:0]  center_x;
    logic [5:0]  center_y;
    logic [9:0]  q_step;
    logic [31:0] radius_sq;
    logic [23:0] defocus;
    logic [23:0] astig_re;
    logic [23:0] astig_im;
    logic        skip_ingest;
    logic [39:0] piece_base;
    logic [39:0] stack_base;
    logic [39:0] spectrum_base;
  } tile_cfg_t;

endpackage
