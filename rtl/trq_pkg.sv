package trq_pkg;

  localparam int COEF_W = 16;
  localparam int LEVEL_W = 16;

  // record types
  localparam logic [3:0] REC_CONFIG = 4'd1;
  localparam logic [3:0] REC_PICTURE = 4'd2;
  localparam logic [3:0] REC_TU = 4'd3;

  // planes
  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  typedef struct packed {
    logic low_rounding;
    logic [1:0] plane;
    logic [2:0] log2_size;
    logic [11:0] x;
    logic [11:0] y;
    logic [5:0] mode;
    logic [5:0] qp_in;
    logic [5:0] qp_out;
    logic pass;
    logic strong_smooth;
    logic [15:0] avail_left;
    logic [15:0] avail_above;
    logic avail_corner;
    logic [11:0] pic_width;
    logic [11:0] pic_height;
    logic new_picture;
    logic [3:0] tag;
  } tu_desc_t;

endpackage
