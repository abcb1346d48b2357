package ldc_pkg;

  localparam int PLANES = 3;
  localparam int PIXEL_BITS = 10;

  typedef struct packed {
    logic [10:0] frame_width;
    logic [10:0] frame_height;
    logic [8:0] stripe_width;
    logic [3:0] stripe_overlap;
    logic [10:0] center_x;
    logic [10:0] center_y;
    logic [7:0] grid_step_x;
    logic [7:0] grid_step_y;
    logic [15:0] grid_recip_x;
    logic [15:0] grid_recip_y;
    logic [2:0][15:0] k1;
    logic [2:0][15:0] k2;
  } cfg_t;

  typedef struct packed {
    logic [15:0] sx;
    logic [17:0] sy;
    logic [15:0] gain;
  } coord_t;

  localparam cfg_t CFG_RESET = '{
    frame_width: 11'd1920,
    frame_height: 11'd1200,
    stripe_width: 9'd384,
    stripe_overlap: 4'd8,
    center_x: 11'd960,
    center_y: 11'd600,
    grid_step_x: 8'd120,
    grid_step_y: 8'd100,
    grid_recip_x: 16'd546,
    grid_recip_y: 16'd655,
    k1: '0,
    k2: '0
  };

endpackage
