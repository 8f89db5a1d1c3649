package svm_pkg;

  // device sizes
  localparam int CAMERAS = 4;
  localparam int BUFFERS = 3;
  localparam int VIEWS = 2;
  localparam int CAMERA_WIDTH = 1280;
  localparam int CAMERA_HEIGHT = 800;

  // storage block of 4 YUYV words by 4 rows
  localparam int BLOCK_WORDS = 16;
  localparam int BLOCK_COLUMNS = 4;
  localparam int BLOCK_ROWS = 4;
  localparam int REGION_BLOCKS = 8;
  localparam int SLOT_ROWS = 128;

  // source coordinates are signed with 8 fraction bits, pixel centres on integers
  localparam int COORD_FRACTION = 8;
  localparam int COORD_BITS = 21;
  localparam int WEIGHT_BITS = 12;
  localparam int WEIGHT_ONE = 2048;

  typedef logic signed [COORD_BITS-1:0] coord_t;
  typedef logic [1:0] camera_t;
  typedef logic [1:0] slot_t;
  typedef logic [7:0] block_index_t;
  typedef logic [10:0] position_t;

  typedef enum logic [1:0] {
    KIND_FETCH = 2'd0,
    KIND_GRAY = 2'd1,
    KIND_SUBSTITUTE = 2'd2,
    KIND_LATE = 2'd3
  } sample_kind_t;

  // geometry to tile cache, one sample per cycle
  typedef struct packed {
    sample_kind_t kind;
    logic last;
    camera_t camera;
    coord_t u;
    coord_t v;
    logic [WEIGHT_BITS-1:0] weight;
    position_t x;
    position_t y;
  } sample_t;

  // tile cache to resampler, window origin word (floor(u/2) - 1, floor(v) - 1)
  typedef struct packed {
    sample_t sample;
    logic [BLOCK_WORDS-1:0][31:0] words;
  } window_t;

  // resampler and blender to line FIFO
  typedef struct packed {
    logic kind_late;
    position_t x;
    position_t y;
    logic [7:0] luma;
    logic [7:0] chroma;
  } pixel_t;

  // active register set in clk_mem, swapped in whole at the frame boundary
  typedef struct packed {
    logic enable;
    logic [8:0][17:0] rotation;
    logic [19:0] center_x;
    logic [19:0] center_y;
    logic [17:0] scale_x;
    logic [17:0] scale_y;
    logic [4:0][17:0] poly;
    logic [2:0][15:0] position;
    logic [17:0] field_limit;
  } camera_registers_t;

  typedef struct packed {
    logic enable;
    logic [1:0] mode;
    logic [8:0][17:0] rotation;
    logic [19:0] focal;
    logic [19:0] center_x;
    logic [19:0] center_y;
    logic [1:0][23:0] ground_origin;
    logic [1:0][23:0] ground_column_step;
    logic [1:0][23:0] ground_row_step;
    logic [23:0] azimuth;
    logic [23:0] azimuth_step;
    logic [23:0] slope;
    logic [23:0] slope_step;
    logic [23:0] substitute_color;
    logic [23:0] gray_color;
    logic [11:0] second_cap;
    logic [17:0] blend_band;
    logic [17:0] angle_min;
  } view_registers_t;

  localparam logic [1:0] MODE_PERSPECTIVE = 2'd0;
  localparam logic [1:0] MODE_GROUND = 2'd1;
  localparam logic [1:0] MODE_PANORAMA = 2'd2;

  // per-view event counts towards the register file, one pulse per event
  typedef struct packed {
    logic underrun;
    logic substituted;
    logic late_skipped;
    logic capped;
    logic late_discarded;
    logic gray;
  } view_events_t;

  // block address of one stored camera frame
  typedef struct packed {
    camera_t camera;
    slot_t slot;
    block_index_t block_x;
    block_index_t block_y;
  } block_address_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [11:0] row;
    logic [8:0] column;
  } sdram_address_t;

  function automatic logic block_channel(input block_address_t address);
    return address.block_x[0] ^ address.block_y[0];
  endfunction

  // region of 8 by 8 blocks holds 32 blocks per channel in one 2 KB row
  function automatic sdram_address_t block_sdram_address(input block_address_t address);
    sdram_address_t result;
    logic [4:0] region_x;
    logic [4:0] region_y;
    logic [2:0] local_x;
    logic [2:0] local_y;
    logic [3:0] frame_slot;
    region_x = address.block_x[7:3];
    region_y = address.block_y[7:3];
    local_x = address.block_x[2:0];
    local_y = address.block_y[2:0];
    frame_slot = 4'(address.camera) * 4'd3 + 4'(address.slot);
    result.bank = region_x[1:0] + {region_y[0], 1'b0};
    result.row = 12'(frame_slot) * 12'(SLOT_ROWS) + 12'(region_y) * 12'd5 + 12'(region_x[4:2]);
    result.column = {local_y, local_x[2:1], 4'b0000};
    return result;
  endfunction

  // largest distance of a camera period from the nominal one that the link monitor accepts.
  // A frame of whole lines is off by up to half a line, and a line is at most a frame over
  // the camera height.
  function automatic longint camera_period_tolerance(input int nominal, input int height, input int drift_ppm,
                                                     input int guard);
    return (longint'(nominal) * longint'(drift_ppm) + 999999) / 1000000
           + (longint'(nominal) + 2 * longint'(height) - 1) / (2 * longint'(height)) + longint'(guard);
  endfunction

endpackage
