module svm_geometry #(
  parameter int VIEW = 0,
  parameter int CAMERA_WIDTH = 1280,
  parameter int CAMERA_HEIGHT = 800,
  parameter int VIEW_WIDTH = 1920,
  parameter int VIEW_HEIGHT = 1080,
  parameter int H_TOTAL = 2000,
  parameter int V_TOTAL = 1125,
  parameter int V_ACTIVE_START = 45,
  parameter int LATE_MARGIN = 256,
  parameter string TABLES = "model/tables/"
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  svm_pkg::view_registers_t                   view,
  input  svm_pkg::camera_registers_t                 cameras [svm_pkg::CAMERAS],
  input  logic [svm_pkg::CAMERAS-1:0]                camera_shown,
  input  logic                                       frame_go,

  // raster position crossed into clk_mem, and the end of the line FIFO's write window
  input  logic                                       position_valid,
  input  logic [$clog2(V_TOTAL)-1:0]                 position_line,
  input  logic [$clog2(H_TOTAL)-1:0]                 position_column,
  input  logic                                       window_open,
  input  svm_pkg::position_t                         window_end_x,
  input  svm_pkg::position_t                         window_end_y,

  output logic                                       sample_valid,
  input  logic                                       sample_ready,
  output svm_pkg::sample_t                           sample,
  output svm_pkg::view_events_t                      events
);

  import svm_pkg::*;
  import svm_geometry_math::*;

  localparam int CAMERA_COUNT = svm_pkg::CAMERAS;
  localparam int ROW_BITS = 40;
  localparam int LENGTH_BITS = 50;
  localparam int DIFFERENCE_BITS = 51;
  localparam int LANE_BITS = 51;
  localparam int SERIAL_BITS = 26;
  localparam int PIXEL_DEPTH = 64;
  localparam int OUTPUT_DEPTH = 128;
  localparam int LINE_BITS = $clog2(V_TOTAL);
  localparam int COLUMN_BITS = $clog2(H_TOTAL);
  localparam int LOOKUP_LATENCY = 6;

  localparam logic [19:0] TWO_PI_Q16 = 20'd411775;
  localparam logic [17:0] PITCH_MAX = 18'h3ffff;

  if (VIEW < 0 || VIEW > 1 || VIEW_WIDTH > 2047 || VIEW_HEIGHT > 2047 || LATE_MARGIN >= H_TOTAL || VIEW_WIDTH > H_TOTAL ||
      V_ACTIVE_START + VIEW_HEIGHT > V_TOTAL || CAMERA_WIDTH % 8 != 0 || CAMERA_HEIGHT % 4 != 0) begin : parameter_check
    $error("svm_geometry: unsupported sizes");
  end

  typedef logic signed [ROW_BITS-1:0] row_t;
  typedef logic [LENGTH_BITS-1:0] length_t;
  typedef logic signed [DIFFERENCE_BITS-1:0] difference_t;
  typedef logic signed [LANE_BITS-1:0] lane_t;

  logic view_active;
  logic ground;
  logic panorama;

  assign view_active = view.enable && view.mode != 2'd3;
  assign ground = view.mode == MODE_GROUND;
  assign panorama = view.mode == MODE_PANORAMA;

  function automatic logic signed [17:0] rotation(input int camera, input int row, input int column);
    return $signed(cameras[camera].rotation[3 * row + column]);
  endfunction

  // setup engine

  // Three lanes, one per row x, y and z, each a serial multiply-accumulate that takes one bit of
  // its second operand a cycle from the bottom; the top bit is the sign and its term is
  // subtracted. A step sums up to four terms onto a base and stores the rounded sum.
  typedef enum logic [4:0] {
    STEP_PERSPECTIVE_COLUMN,
    STEP_PERSPECTIVE_LINE,
    STEP_PERSPECTIVE_DEPTH,
    STEP_PERSPECTIVE_START,
    STEP_PERSPECTIVE_LENGTH,
    STEP_GROUND_COLUMN,
    STEP_GROUND_LINE,
    STEP_GROUND_START,
    STEP_GROUND_LENGTH,
    STEP_GROUND_SHARED,
    STEP_GROUND_ROOT,
    STEP_AZIMUTH_PITCH,
    STEP_FIELD_LIMITS,
    STEP_ROW,
    STEP_SLOPE,
    STEP_SLOPE_ROW,
    STEP_LENGTH,
    STEP_LINE_ROOT,
    STEP_SLOPE_PITCH,
    STEP_LINE_PITCH,
    STEP_IDLE
  } step_t;

  typedef enum logic [1:0] {
    PHASE_LOAD,
    PHASE_RUN,
    PHASE_STORE,
    PHASE_NEXT
  } phase_t;

  step_t      step;
  phase_t     phase;
  logic [1:0] step_camera;
  logic [1:0] term;
  logic [4:0] bit_count;
  logic       setup_done;
  logic       job_issue;
  logic [11:0] job_line;

  lane_t                       lane_a [3];
  logic signed [SERIAL_BITS-1:0] lane_b [3];
  lane_t                       lane_sum [3];
  lane_t                       lane_result [3];
  lane_t                       operand_a [3];
  logic [2:0]                  lane_term_negate;
  logic [2:0]                  lane_subtract;
  logic [2:0]                  load_armed;
  lane_t                       a_held [3];
  logic signed [SERIAL_BITS-1:0] b_held [3];
  lane_t                       base_held [3];
  logic [4:0]                  bits_held;
  logic [2:0]                  negate_held;
  logic signed [SERIAL_BITS-1:0] operand_b [3];
  lane_t                       operand_base [3];
  logic [4:0]                  operand_bits;
  logic [1:0]                  last_term;

  // frame terms, per row and camera
  row_t    row_column [3][CAMERA_COUNT];
  row_t    column_term [3];
  row_t    depth_term [3];
  row_t    start_read [3];
  row_t    line_read [3];
  lane_t   length_read;
  logic [47:0] length_square;
  difference_t step_step;
  difference_t step_first;
  logic signed [24:0] slope_value;
  logic [22:0] azimuth_pitch;
  logic [23:0] ground_step;
  logic [32:0] limit_reciprocal [CAMERA_COUNT];

  // line results, waiting for the accumulators to load them
  row_t    front_next [CAMERA_COUNT];
  length_t length_next [CAMERA_COUNT];
  difference_t step_next [CAMERA_COUNT];
  row_t    issue_next [3][CAMERA_COUNT];
  logic [17:0] line_pitch_next;
  logic        front_ready;
  logic        issue_ready;
  logic [11:0] front_line;
  logic [11:0] issue_line;
  logic        front_taken;
  logic        issue_taken;

  function automatic lane_t extend(input logic signed [LANE_BITS-1:0] value);
    return value;
  endfunction

  // ground offsets D = G0 - 256 P of the camera in setup
  logic signed [24:0] offset [3];

  // the camera in setup is copied a cycle after it changes, and a load waits for the copy
  logic [8:0][17:0] setup_rotation;
  logic [2:0][15:0] setup_position;

  always_ff @(posedge clk) begin
    setup_rotation <= cameras[step_camera].rotation;
    setup_position <= cameras[step_camera].position;
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++)
      offset[axis] <= 25'($signed(view.ground_origin[axis])) - (25'($signed(setup_position[axis])) <<< 8);
    offset[2] <= -(25'($signed(setup_position[2])) <<< 8);
  end

  // ground point of the front line seen from the camera in setup, sat(D + y GR, 25)
  logic signed [35:0] ground_line [2];
  logic signed [24:0] ground_point [2];

  always_ff @(posedge clk)
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [36:0] sum;
      sum = 37'(offset[axis]) + 37'(ground_line[axis]);
      if (sum > 37'sd16777215)
        ground_point[axis] <= 25'sd16777215;
      else if (sum < -37'sd16777216)
        ground_point[axis] <= -25'sd16777216;
      else
        ground_point[axis] <= 25'(sum);
    end

  // line root and pitch of a panorama line, from the root unit of camera 3
  logic [17:0] probe_inverse;
  logic [5:0]  probe_half;
  logic [18:0] line_cosine;
  logic [23:0] slope_pitch;

  // operands of the current term, registered a cycle before they load. A value that every lane
  // takes is chosen once (shared_a, shared_b), a lane chooses only among that, its own rotation
  // element and the few wide terms of its row, and a subtracted term sets negate rather than
  // passing through a negation.
  typedef enum logic [2:0] {
    A_SHARED,
    A_TWICE_COLUMN,
    A_DEPTH,
    A_COLUMN_TERM,
    A_LINE_TERM,
    A_POINT
  } a_choice_t;

  typedef enum logic [2:0] {
    B_SHARED,
    B_ROTATION,
    B_ROTATION_DEPTH,
    B_COLUMN_STEP,
    B_ROW_STEP,
    B_POINT
  } b_choice_t;

  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_START,
    BASE_LENGTH,
    BASE_SHARED
  } base_choice_t;

  logic signed [25:0] shared_a;
  logic signed [25:0] shared_b;
  lane_t              shared_base;
  a_choice_t          a_choice [3];
  b_choice_t          b_choice [3];
  base_choice_t       base_choice [3];
  logic [2:0]         term_negate;
  logic [2:0]         lane_negate;

  always_comb begin
    logic [11:0]        line;
    logic [1:0]         column;
    logic signed [21:0] centred;
    line = job_line;
    centred = $signed({1'b0, line, 8'd0}) - $signed({2'b00, view.center_y});
    column = step == STEP_PERSPECTIVE_COLUMN ? 2'd0 : step == STEP_PERSPECTIVE_LINE ? 2'd1 : 2'd2;
    operand_bits = 5'd18;
    last_term = 2'd0;
    shared_a = '0;
    shared_b = '0;
    shared_base = '0;
    a_choice = '{default: A_SHARED};
    b_choice = '{default: B_SHARED};
    base_choice = '{default: BASE_ZERO};
    term_negate = '0;
    unique case (step)
      STEP_PERSPECTIVE_COLUMN, STEP_PERSPECTIVE_LINE, STEP_PERSPECTIVE_DEPTH: begin
        last_term = 2'd2;
        shared_a = 26'($signed(view.rotation[{term, 1'b0} + {2'b00, term} + {2'b00, column}]));
        b_choice = '{default: B_ROTATION};
      end
      STEP_PERSPECTIVE_START: begin
        operand_bits = 5'd21;
        last_term = 2'd2;
        shared_b = term == 2'd0 ? 26'({1'b0, view.focal}) : term == 2'd1 ? 26'({1'b0, view.center_x})
                                                                        : 26'({1'b0, view.center_y});
        a_choice = term == 2'd0 ? '{default: A_DEPTH} : term == 2'd1 ? '{default: A_COLUMN_TERM}
                                                                     : '{default: A_LINE_TERM};
        term_negate = term != 2'd0 ? '1 : '0;
      end
      STEP_PERSPECTIVE_LENGTH: begin
        operand_bits = 5'd21;
        last_term = 2'd1;
        shared_a = term == 2'd0 ? 26'({1'b0, view.center_x}) : 26'({1'b0, view.focal});
        shared_b = shared_a;
      end
      STEP_GROUND_COLUMN, STEP_GROUND_LINE: begin
        last_term = 2'd1;
        shared_a = step == STEP_GROUND_COLUMN ? 26'($signed(view.ground_column_step[term[0]]))
                                              : 26'($signed(view.ground_row_step[term[0]]));
        b_choice = '{default: B_ROTATION};
      end
      STEP_GROUND_START: begin
        last_term = 2'd2;
        shared_a = 26'(offset[term]);
        b_choice = '{default: B_ROTATION};
      end
      STEP_GROUND_LENGTH: begin
        // D_z^2 of the camera
        operand_bits = 5'd25;
        shared_a = 26'(offset[2]);
        shared_b = 26'(offset[2]);
      end
      STEP_GROUND_SHARED: begin
        // |R|^2 and 2 |C|^2
        operand_bits = 5'd24;
        last_term = 2'd1;
        shared_a = 26'($signed(view.ground_row_step[term[0]]));
        a_choice[2] = A_TWICE_COLUMN;
        b_choice = '{B_ROW_STEP, B_SHARED, B_COLUMN_STEP};
      end
      STEP_AZIMUTH_PITCH: begin
        operand_bits = 5'd21;
        shared_a = 26'({1'b0, view.azimuth_step[23] ? -view.azimuth_step : view.azimuth_step});
        shared_b = 26'(TWO_PI_Q16);
      end
      STEP_ROW: begin
        // A + y C
        operand_bits = 5'd12;
        shared_b = 26'(line);
        a_choice = '{default: A_LINE_TERM};
        base_choice = '{default: BASE_START};
      end
      STEP_SLOPE: begin
        operand_bits = 5'd12;
        shared_a = 26'($signed(view.slope_step));
        shared_b = 26'(line);
        shared_base = LANE_BITS'($signed(view.slope));
        base_choice[0] = BASE_SHARED;
      end
      STEP_SLOPE_ROW: begin
        shared_a = 26'(slope_value);
        b_choice = '{default: B_ROTATION_DEPTH};
      end
      STEP_LENGTH: begin
        if (panorama) begin
          operand_bits = 5'd25;
          shared_a = 26'(slope_value);
          shared_b = 26'(slope_value);
          shared_base = LANE_BITS'(1) <<< 40;
          base_choice[0] = BASE_SHARED;
        end else if (ground) begin
          // |G|^2 onto D_z^2 and 2 G . C onto |C|^2, G the line's ground point
          operand_bits = 5'd25;
          last_term = 2'd1;
          shared_base = LANE_BITS'(step_step >>> 1);
          a_choice[0] = A_POINT;
          a_choice[1] = A_TWICE_COLUMN;
          b_choice[0] = B_POINT;
          b_choice[1] = B_POINT;
          base_choice[0] = BASE_LENGTH;
          base_choice[1] = BASE_SHARED;
        end else begin
          operand_bits = 5'd22;
          shared_a = 26'(centred);
          shared_b = shared_a;
          base_choice[0] = BASE_LENGTH;
        end
      end
      STEP_SLOPE_PITCH: begin
        operand_bits = 5'd20;
        shared_a = 26'({1'b0, view.slope_step[23] ? -view.slope_step : view.slope_step});
        shared_b = 26'({1'b0, line_cosine});
      end
      STEP_LINE_PITCH: begin
        operand_bits = 5'd20;
        shared_a = 26'({1'b0, (slope_pitch > 24'(azimuth_pitch)) ? slope_pitch : 24'(azimuth_pitch)});
        shared_b = 26'({1'b0, line_cosine});
      end
      default: ;
    endcase
  end

  // the shared choice is registered before the lanes choose
  logic signed [25:0] shared_a_r;
  logic signed [25:0] shared_b_r;
  lane_t              shared_base_r;
  a_choice_t          a_choice_r [3];
  b_choice_t          b_choice_r [3];
  base_choice_t       base_choice_r [3];
  logic [2:0]         term_negate_r;
  logic [4:0]         operand_bits_r;

  always_ff @(posedge clk) begin
    shared_a_r <= shared_a;
    shared_b_r <= shared_b;
    shared_base_r <= shared_base;
    a_choice_r <= a_choice;
    b_choice_r <= b_choice;
    base_choice_r <= base_choice;
    term_negate_r <= term_negate;
    operand_bits_r <= operand_bits;
  end

  // lane choices among their few sources
  always_comb
    for (int lane = 0; lane < 3; lane++) begin
      unique case (a_choice_r[lane])
        A_TWICE_COLUMN: operand_a[lane] = LANE_BITS'($signed(view.ground_column_step[term[0]])) <<< 1;
        A_DEPTH: operand_a[lane] = LANE_BITS'(depth_term[lane]);
        A_COLUMN_TERM: operand_a[lane] = LANE_BITS'(column_term[lane]);
        A_LINE_TERM: operand_a[lane] = LANE_BITS'(line_read[lane]);
        A_POINT: operand_a[lane] = LANE_BITS'(ground_point[term[0]]);
        default: operand_a[lane] = LANE_BITS'(shared_a_r);
      endcase
      unique case (b_choice_r[lane])
        B_ROTATION: operand_b[lane] = SERIAL_BITS'($signed(setup_rotation[3 * lane + int'(term)]));
        B_ROTATION_DEPTH: operand_b[lane] = SERIAL_BITS'($signed(setup_rotation[3 * lane + 2]));
        B_COLUMN_STEP: operand_b[lane] = SERIAL_BITS'($signed(view.ground_column_step[term[0]]));
        B_ROW_STEP: operand_b[lane] = SERIAL_BITS'($signed(view.ground_row_step[term[0]]));
        B_POINT: operand_b[lane] = SERIAL_BITS'(ground_point[term[0]]);
        default: operand_b[lane] = SERIAL_BITS'(shared_b_r);
      endcase
      unique case (base_choice_r[lane])
        BASE_START: operand_base[lane] = LANE_BITS'(start_read[lane]);
        BASE_LENGTH: operand_base[lane] = length_read;
        BASE_SHARED: operand_base[lane] = shared_base_r;
        default: operand_base[lane] = '0;
      endcase
      lane_negate[lane] = term_negate_r[lane];
    end

  always_ff @(posedge clk) begin
    a_held <= operand_a;
    b_held <= operand_b;
    base_held <= operand_base;
    bits_held <= operand_bits_r;
    negate_held <= lane_negate;
  end

  // one serial bit a cycle; the top bit of the operand is its sign, and lane_subtract is registered
  // for the bit in hand because it fans out over the whole adder
  always_comb
    for (int lane = 0; lane < 3; lane++) begin
      lane_t addend;
      addend = lane_b[lane][0] ? lane_a[lane] : '0;
      lane_sum[lane] = lane_result[lane] + (addend ^ {LANE_BITS{lane_subtract[lane]}}) + LANE_BITS'(lane_subtract[lane]);
    end

  function automatic lane_t round_lane(input lane_t value, input int shift);
    return (value + (LANE_BITS'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic row_t saturate_slope(input lane_t value);
    if (value > LANE_BITS'(8388607))
      return 40'sd8388607;
    if (value < -LANE_BITS'(8388608))
      return -40'sd8388608;
    return ROW_BITS'(value);
  endfunction

  // ground step length, a bit-serial root of the longer squared step
  logic [47:0] root_radicand;
  logic [47:0] root_remainder;
  logic [23:0] root_value;
  logic [49:0] root_trial;

  assign root_trial = {root_remainder, root_radicand[47:46]} - {24'(0), root_value, 2'b01};

  // field limit reciprocals through reciprocal unit 0 before the first pixel
  logic        limit_probing;
  logic [3:0]  probe_count;

  logic [3:0] wait_count;

  // restart at the line after the raster's line when the head pixel is late
  logic        restart;
  logic [11:0] restart_line;
  logic        restart_end;
  logic [3:0]  multiply_count;
  logic [11:0] multiply_line;

  // pixel loop state
  position_t issue_x;
  position_t issue_y;
  logic      issue;
  logic      line_end;
  logic      frame_end;
  logic      window_ahead;
  logic      pixel_room;
  logic [$clog2(PIXEL_DEPTH):0] pixel_credit;
  logic      pixel_pop;

  typedef enum logic [1:0] {
    LOOP_IDLE,
    LOOP_SETUP,
    LOOP_PRIME,
    LOOP_RUN
  } loop_t;

  loop_t loop_state;
  logic  prime;

  function automatic step_t first_step();
    if (panorama)
      return STEP_AZIMUTH_PITCH;
    if (ground)
      return STEP_GROUND_COLUMN;
    return STEP_PERSPECTIVE_COLUMN;
  endfunction

  // the job after a line result is stored: the front line first, then the issue line
  function automatic step_t line_step();
    if (panorama)
      return STEP_SLOPE;
    return STEP_ROW;
  endfunction

  always_ff @(posedge clk) begin
    prime <= 1'b0;
    if (reset) begin
      step <= STEP_IDLE;
      phase <= PHASE_LOAD;
      load_armed <= '0;
      loop_state <= LOOP_IDLE;
      front_ready <= 1'b0;
      issue_ready <= 1'b0;
      setup_done <= 1'b0;
      limit_probing <= 1'b0;
    end else if (restart && !frame_go) begin
      step <= STEP_IDLE;
      phase <= PHASE_LOAD;
      load_armed <= '0;
      step_camera <= '0;
      term <= '0;
      loop_state <= restart_end ? LOOP_IDLE : LOOP_SETUP;
      front_ready <= 1'b0;
      issue_ready <= 1'b0;
      front_line <= restart_line;
      issue_line <= restart_line;
      job_issue <= 1'b0;
    end else if (frame_go) begin
      step <= first_step();
      phase <= PHASE_LOAD;
      load_armed <= '0;
      step_camera <= '0;
      term <= '0;
      loop_state <= LOOP_SETUP;
      front_ready <= 1'b0;
      issue_ready <= 1'b0;
      front_line <= '0;
      issue_line <= '0;
      job_issue <= 1'b0;
      job_line <= '0;
      setup_done <= 1'b0;
      limit_probing <= 1'b0;
    end else begin
      if (front_taken) begin
        front_ready <= 1'b0;
        front_line <= front_line + 1'b1;
      end
      if (issue_taken) begin
        issue_ready <= 1'b0;
        issue_line <= issue_line + 1'b1;
      end

      case (phase)
        // the camera copy, its offsets, the shared choice and the operands are registered in turn
        // before they load
        PHASE_LOAD: begin
          if (step != STEP_IDLE && step != STEP_GROUND_ROOT && step != STEP_FIELD_LIMITS && step != STEP_LINE_ROOT) begin
            load_armed <= load_armed == 3'd4 ? '0 : load_armed + 1'b1;
            if (load_armed == 3'd4) begin
              lane_term_negate <= negate_held;
              lane_subtract <= {3{bits_held == 5'd1}} ^ negate_held;
              for (int lane = 0; lane < 3; lane++) begin
                lane_a[lane] <= a_held[lane];
                lane_b[lane] <= b_held[lane];
                if (term == '0)
                  lane_result[lane] <= base_held[lane];
              end
              bit_count <= bits_held;
              phase <= PHASE_RUN;
            end
          end
        end

        PHASE_RUN: begin
          for (int lane = 0; lane < 3; lane++) begin
            lane_result[lane] <= lane_sum[lane];
            lane_a[lane] <= lane_a[lane] <<< 1;
            lane_b[lane] <= lane_b[lane] >>> 1;
          end
          bit_count <= bit_count - 1'b1;
          lane_subtract <= {3{bit_count == 5'd2}} ^ lane_term_negate;
          if (bit_count == 5'd1) begin
            if (term == last_term) begin
              phase <= PHASE_STORE;
            end else begin
              term <= term + 1'b1;
              phase <= PHASE_LOAD;
            end
          end
        end

        PHASE_STORE: begin
          term <= '0;
          phase <= PHASE_NEXT;
        end

        default: begin
          // choose the next step
          phase <= PHASE_LOAD;
          case (step)
            STEP_PERSPECTIVE_COLUMN: step <= STEP_PERSPECTIVE_LINE;
            STEP_PERSPECTIVE_LINE: step <= STEP_PERSPECTIVE_DEPTH;
            STEP_PERSPECTIVE_DEPTH: step <= STEP_PERSPECTIVE_START;
            STEP_PERSPECTIVE_START: begin
              step_camera <= step_camera + 1'b1;
              step <= step_camera == 2'd3 ? STEP_PERSPECTIVE_LENGTH : STEP_PERSPECTIVE_COLUMN;
            end
            STEP_PERSPECTIVE_LENGTH: step <= STEP_FIELD_LIMITS;
            STEP_GROUND_COLUMN: step <= STEP_GROUND_LINE;
            STEP_GROUND_LINE: step <= STEP_GROUND_START;
            STEP_GROUND_START: step <= STEP_GROUND_LENGTH;
            STEP_GROUND_LENGTH: begin
              step_camera <= step_camera + 1'b1;
              step <= step_camera == 2'd3 ? STEP_GROUND_SHARED : STEP_GROUND_COLUMN;
            end
            STEP_GROUND_SHARED: begin
              step <= STEP_GROUND_ROOT;
              root_radicand <= length_square > 48'(step_step >> 1) ? length_square : 48'(step_step >> 1);
              root_remainder <= '0;
              root_value <= '0;
              bit_count <= 5'd24;
            end
            STEP_AZIMUTH_PITCH: step <= STEP_FIELD_LIMITS;
            STEP_SLOPE: begin
              step_camera <= '0;
              step <= STEP_SLOPE_ROW;
            end
            STEP_ROW, STEP_SLOPE_ROW: begin
              step_camera <= step_camera + 1'b1;
              if (step_camera == 2'd3) begin
                step_camera <= '0;
                step <= job_issue ? STEP_IDLE : STEP_LENGTH;
                if (job_issue)
                  issue_ready <= 1'b1;
              end
            end
            STEP_LENGTH: begin
              if (ground && step_camera != 2'd3) begin
                step_camera <= step_camera + 1'b1;
              end else if (panorama) begin
                step <= STEP_LINE_ROOT;
                wait_count <= '0;
              end else begin
                step_camera <= '0;
                step <= STEP_IDLE;
                front_ready <= 1'b1;
              end
            end
            STEP_SLOPE_PITCH: step <= STEP_LINE_PITCH;
            STEP_LINE_PITCH: begin
              step <= STEP_IDLE;
              front_ready <= 1'b1;
            end
            default: ;
          endcase
        end
      endcase

      // ground step root, one result bit a cycle
      if (step == STEP_GROUND_ROOT) begin
        root_radicand <= root_radicand << 2;
        if (root_trial[49]) begin
          root_remainder <= {root_remainder[45:0], root_radicand[47:46]};
          root_value <= root_value << 1;
        end else begin
          root_remainder <= root_trial[47:0];
          root_value <= {root_value[22:0], 1'b1};
        end
        bit_count <= bit_count - 1'b1;
        if (bit_count == 5'd1)
          step <= STEP_FIELD_LIMITS;
      end

      // field limit reciprocals, one camera a cycle, stored as they come out
      if (step == STEP_FIELD_LIMITS) begin
        if (!limit_probing) begin
          limit_probing <= 1'b1;
          probe_count <= '0;
        end else begin
          probe_count <= probe_count + 1'b1;
          if (probe_count == 4'd15) begin
            limit_probing <= 1'b0;
            step <= STEP_IDLE;
            setup_done <= 1'b1;
          end
        end
      end

      // panorama line root from root unit 3, whose length was loaded with the line's
      if (step == STEP_LINE_ROOT) begin
        wait_count <= wait_count + 1'b1;
        if (wait_count == 4'd14) begin
          step <= STEP_SLOPE_PITCH;
          phase <= PHASE_LOAD;
        end
      end

      // next line job, front first
      if (step == STEP_IDLE && phase == PHASE_LOAD && setup_done && !frame_go) begin
        if (!front_ready && !front_taken) begin
          step <= line_step();
          job_issue <= 1'b0;
          job_line <= front_line;
          step_camera <= '0;
        end else if (!issue_ready && !issue_taken) begin
          step <= line_step();
          job_issue <= 1'b1;
          job_line <= issue_line;
          step_camera <= '0;
        end
      end

      // the accumulators load the first line a cycle before the first pixel can issue
      if (loop_state == LOOP_SETUP && setup_done && front_ready && issue_ready) begin
        loop_state <= LOOP_PRIME;
        prime <= 1'b1;
      end
      if (loop_state == LOOP_PRIME)
        loop_state <= LOOP_RUN;
      if (issue && line_end && frame_end)
        loop_state <= LOOP_IDLE;
    end
  end

  // results, stored while the lanes hold them
  always_ff @(posedge clk)
    if (phase == PHASE_STORE)
      case (step)
        STEP_PERSPECTIVE_COLUMN:
          for (int lane = 0; lane < 3; lane++) begin
            row_column[lane][step_camera] <= ROW_BITS'(round_lane(lane_result[lane], 8));
            column_term[lane] <= ROW_BITS'(round_lane(lane_result[lane], 8));
          end
        STEP_PERSPECTIVE_DEPTH:
          for (int lane = 0; lane < 3; lane++)
            depth_term[lane] <= ROW_BITS'(round_lane(lane_result[lane], 8));
        STEP_PERSPECTIVE_LENGTH: begin
          step_first <= DIFFERENCE_BITS'(65536) - (DIFFERENCE_BITS'(view.center_x) <<< 9);
          step_step <= DIFFERENCE_BITS'(131072);
        end
        STEP_GROUND_COLUMN:
          for (int lane = 0; lane < 3; lane++)
            row_column[lane][step_camera] <= ROW_BITS'(round_lane(lane_result[lane], 2));
        STEP_GROUND_SHARED: begin
          length_square <= 48'(lane_result[0]);
          step_step <= DIFFERENCE_BITS'(lane_result[2]);
        end
        STEP_AZIMUTH_PITCH: begin
          azimuth_pitch <= 23'(round_lane(lane_result[0], 20));
          step_step <= '0;
          for (int lane = 0; lane < 3; lane++)
            for (int camera = 0; camera < CAMERA_COUNT; camera++)
              row_column[lane][camera] <= '0;
        end
        STEP_SLOPE:
          slope_value <= 25'(saturate_slope(lane_result[0]));
        STEP_ROW, STEP_SLOPE_ROW:
          if (job_issue) begin
            for (int lane = 0; lane < 3; lane++)
              issue_next[lane][step_camera] <= ROW_BITS'(lane_result[lane]);
          end else begin
            front_next[step_camera] <= ROW_BITS'(lane_result[2]);
          end
        STEP_LENGTH: begin
          length_next[step_camera] <= LENGTH_BITS'(lane_result[0]);
          if (ground)
            step_next[step_camera] <= DIFFERENCE_BITS'(lane_result[1]);
          else if (panorama)
            step_next[0] <= '0;
          else
            step_next[0] <= step_first;
        end
        STEP_SLOPE_PITCH:
          slope_pitch <= 24'(round_lane(lane_result[0], 17));
        STEP_LINE_PITCH:
          line_pitch_next <= round_lane(lane_result[0], 17) > LANE_BITS'(PITCH_MAX) ? PITCH_MAX
                             : 18'(round_lane(lane_result[0], 17));
        default: ;
      endcase

  assign ground_step = root_value;

  // frame terms read by camera in the line jobs, in distributed RAM: start and line terms of each
  // row, and the length base (D_z^2 of a ground camera)
  for (genvar lane = 0; lane < 3; lane++) begin : lane_terms
    row_t  starts [CAMERA_COUNT];
    row_t  lines [CAMERA_COUNT];
    row_t  rounded;

    assign rounded = ROW_BITS'(ground ? round_lane(lane_result[lane], 2) : round_lane(lane_result[lane], 8));

    always_ff @(posedge clk)
      if (phase == PHASE_STORE) begin
        if (step == STEP_PERSPECTIVE_START || step == STEP_GROUND_START)
          starts[step_camera] <= rounded;
        if (step == STEP_PERSPECTIVE_LINE || step == STEP_GROUND_LINE)
          lines[step_camera] <= rounded;
      end

    assign start_read[lane] = starts[step_camera];
    assign line_read[lane] = lines[step_camera];
  end

  lane_t length_bases [CAMERA_COUNT];

  always_ff @(posedge clk)
    if (phase == PHASE_STORE && (step == STEP_GROUND_LENGTH || step == STEP_PERSPECTIVE_LENGTH))
      length_bases[step_camera] <= lane_result[0];

  assign length_read = length_bases[step_camera];

  // y GR of the front line for the ground points, stepped with the line number; after a restart
  // the line times the row step, one bit of the line a cycle from the top
  always_ff @(posedge clk)
    if (frame_go) begin
      ground_line <= '{default: '0};
      multiply_count <= '0;
    end else if (restart) begin
      ground_line <= '{default: '0};
      multiply_line <= restart_line;
      multiply_count <= 4'd12;
    end else if (multiply_count != '0) begin
      multiply_count <= multiply_count - 1'b1;
      multiply_line <= multiply_line << 1;
      for (int axis = 0; axis < 2; axis++)
        ground_line[axis] <= (ground_line[axis] <<< 1) +
                             (multiply_line[11] ? 36'($signed(view.ground_row_step[axis])) : 36'sd0);
    end else if (front_taken) begin
      for (int axis = 0; axis < 2; axis++)
        ground_line[axis] <= ground_line[axis] + 36'($signed(view.ground_row_step[axis]));
    end

  // cosine of the panorama slope from the probe root, rnd(root, e/2 - 20)
  always_ff @(posedge clk)
    if (step == STEP_LINE_ROOT && wait_count == 4'd13)
      line_cosine <= probe_half >= 6'd20 ? 19'((34'(probe_inverse) + ((34'(1) << (probe_half - 6'd20)) >> 1)) >> (probe_half - 6'd20))
                                         : 19'(34'(probe_inverse) << (6'd20 - probe_half));

  // pixel loop

  function automatic position_t line_before(input position_t line, input logic [11:0] lines);
    logic signed [12:0] difference;
    difference = 13'(line) - 13'(lines);
    return position_t'(difference < 0 ? difference + 13'(VIEW_HEIGHT) : difference);
  endfunction

  // the window test is a register made a cycle ahead for the pixel that will then be next, so
  // it sees the window end of two cycles before, which only lags
  logic [1:0]             window_wraps;
  position_t              window_lines [2];
  position_t              window_starts [2];
  logic signed [11:0]     window_columns [2];

  always_ff @(posedge clk)
    for (int offset_step = 0; offset_step < 2; offset_step++) begin
      window_lines[offset_step] <= line_before(window_end_y, 12'(offset_step));
      window_starts[offset_step] <= line_before(window_end_y, 12'(VIEW_HEIGHT / 2 - 1 + offset_step));
      window_wraps[offset_step] <= line_before(window_end_y, 12'(VIEW_HEIGHT / 2 - 1 + offset_step)) >
                                   line_before(window_end_y, 12'(offset_step));
      window_columns[offset_step] <= 12'(window_end_x) - 12'(offset_step);
    end

  function automatic logic window_holds(input position_t y, input logic line_step_ahead, input logic signed [11:0] x,
                                        input logic column_step);
    logic earlier;
    earlier = VIEW_HEIGHT / 2 > 1 &&
             (window_wraps[line_step_ahead] ? (y >= window_starts[line_step_ahead] || y < window_lines[line_step_ahead])
                                            : (y >= window_starts[line_step_ahead] && y < window_lines[line_step_ahead]));
    return (y == window_lines[line_step_ahead] && x < window_columns[column_step]) || earlier;
  endfunction

  always_ff @(posedge clk)
    if (issue)
      window_ahead <= line_end ? window_holds(issue_y, 1'b1, 12'sd0, 1'b0) : window_holds(issue_y, 1'b0, 12'(issue_x), 1'b1);
    else
      window_ahead <= window_holds(issue_y, 1'b0, 12'(issue_x), 1'b0);

  // the last pixel of a line waits for the next line's start values
  assign issue = loop_state == LOOP_RUN && window_open && window_ahead && pixel_room && (!line_end || front_ready);
  assign frame_end = line_end && issue_y == position_t'(VIEW_HEIGHT - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_x <= '0;
      issue_y <= '0;
      line_end <= 1'b0;
    end else if (frame_go) begin
      issue_x <= '0;
      issue_y <= '0;
      line_end <= VIEW_WIDTH == 1;
    end else if (restart) begin
      issue_x <= '0;
      issue_y <= position_t'(restart_line);
      line_end <= VIEW_WIDTH == 1;
    end else if (issue) begin
      issue_x <= issue_x + 1'b1;
      line_end <= issue_x == position_t'(VIEW_WIDTH - 2);
      if (line_end) begin
        issue_x <= '0;
        line_end <= VIEW_WIDTH == 1;
        issue_y <= issue_y + 1'b1;
      end
    end
  end

  // front part
  // stage n holds a pixel issued n + 1 cycles earlier; the accumulators of the azimuth, the
  // lengths and the z rows step at the stage that uses them, under the delayed valid bit

  localparam int STAGE_AZIMUTH = 4;
  localparam int STAGE_LENGTH = 6;
  localparam int STAGE_ROOT = STAGE_LENGTH + 4 + LOOKUP_LATENCY;
  localparam int STAGE_ACROSS = STAGE_AZIMUTH + 1 + LOOKUP_LATENCY + 1;
  localparam int STAGE_Z = STAGE_ACROSS + 3;
  localparam int STAGE_KEY_IN = STAGE_Z + 4;
  localparam int STAGE_KEY = STAGE_KEY_IN + 4;
  localparam int STAGE_SORTED = STAGE_KEY + 2;
  localparam int STAGE_THETA = STAGE_SORTED + 1 + LOOKUP_LATENCY;
  localparam int STAGE_PITCH = STAGE_SORTED + 1;
  localparam int STAGE_CUT = STAGE_THETA + 2;
  localparam int STAGE_RECIPROCAL = STAGE_CUT + 2 + LOOKUP_LATENCY + 1;
  localparam int FRONT_LATENCY = STAGE_RECIPROCAL + 2;

  if (STAGE_Z + 1 != STAGE_ROOT) begin : stage_check
    $error("svm_geometry: z rows and roots must meet");
  end

  logic      valid_s [0:FRONT_LATENCY];
  logic      line_end_s [0:STAGE_Z];
  logic      prime_s [0:STAGE_Z];
  position_t x_front;
  position_t y_front;

  always_ff @(posedge clk) begin
    valid_s[0] <= issue && !reset && !restart;
    line_end_s[0] <= line_end;
    prime_s[0] <= prime && !reset;
    for (int stage = 1; stage <= FRONT_LATENCY; stage++)
      valid_s[stage] <= valid_s[stage-1] && !reset && !restart;
    for (int stage = 1; stage <= STAGE_Z; stage++) begin
      line_end_s[stage] <= line_end_s[stage-1];
      prime_s[stage] <= prime_s[stage-1] && !reset && !restart;
    end
  end

  assign front_taken = prime_s[STAGE_Z] || (valid_s[STAGE_Z] && line_end_s[STAGE_Z]);

  svm_geometry_delay #(.WIDTH(2 * $bits(position_t)), .DEPTH(FRONT_LATENCY + 1)) position_delay (
    .clk(clk),
    .in_data({issue_x, issue_y}),
    .out_data({x_front, y_front})
  );

  // panorama line pitch travels with the pixel
  logic [17:0] line_pitch;
  logic [17:0] line_pitch_sorted;

  always_ff @(posedge clk)
    if (prime_s[0] || (valid_s[0] && line_end_s[0]))
      line_pitch <= line_pitch_next;

  svm_geometry_delay #(.WIDTH(18), .DEPTH(STAGE_SORTED)) line_pitch_delay (
    .clk(clk),
    .in_data(line_pitch),
    .out_data(line_pitch_sorted)
  );

  // azimuth
  logic [23:0] azimuth;

  always_ff @(posedge clk)
    if (prime_s[STAGE_AZIMUTH] || (valid_s[STAGE_AZIMUTH] && line_end_s[STAGE_AZIMUTH]))
      azimuth <= view.azimuth;
    else if (valid_s[STAGE_AZIMUTH])
      azimuth <= azimuth + view.azimuth_step;

  // quarter-wave sine, sine on one port and cosine on the other
  logic [8:0]  sine_index [2];
  logic [12:0] sine_fraction [2];
  logic [22:0] sine_value [2];
  logic [1:0]  quadrant_s [STAGE_AZIMUTH+1:STAGE_ACROSS-1];
  logic [1:0]  cosine_end_s [STAGE_AZIMUTH+1:STAGE_ACROSS-1];

  always_ff @(posedge clk) begin
    logic [22:0] cosine_position;
    cosine_position = 23'h400000 - 23'(azimuth[21:0]);
    sine_index[0] <= azimuth[21:13];
    sine_fraction[0] <= azimuth[12:0];
    sine_index[1] <= cosine_position[22] ? 9'd511 : cosine_position[21:13];
    sine_fraction[1] <= cosine_position[12:0];
    quadrant_s[STAGE_AZIMUTH+1] <= azimuth[23:22];
    cosine_end_s[STAGE_AZIMUTH+1] <= {cosine_position[22], 1'b0};
    for (int stage = STAGE_AZIMUTH + 2; stage <= STAGE_ACROSS - 1; stage++) begin
      quadrant_s[stage] <= quadrant_s[stage-1];
      cosine_end_s[stage] <= cosine_end_s[stage-1];
    end
  end

  svm_geometry_lookup #(.FILE({TABLES, "geometry_sine.mem"}), .ENTRIES(512), .BASE_BITS(22), .STEP_BITS(14),
                        .FRACTION_BITS(13), .FALLING(1'b0), .PORTS(2), .DSP(1'b1)) sine_table (
    .clk(clk),
    .index(sine_index),
    .fraction(sine_fraction),
    .result(sine_value)
  );

  // min(rnd(value, 4), 2^18 - 1)
  function automatic logic [17:0] quarter_sine(input logic [22:0] value);
    logic [18:0] rounded;
    rounded = 19'((24'(value) + 24'd8) >> 4);
    return rounded[18] ? 18'h3ffff : rounded[17:0];
  endfunction

  // (C, S) as magnitudes and signs by quadrant
  logic [17:0] across [2];
  logic [1:0]  across_negative;
  logic [1:0]  across_negative_s [STAGE_ACROSS+1:STAGE_Z];

  always_ff @(posedge clk) begin
    logic [17:0] sine;
    logic [17:0] cosine;
    sine = quarter_sine(sine_value[0]);
    cosine = cosine_end_s[STAGE_ACROSS-1][1] ? 18'h3ffff : quarter_sine(sine_value[1]);
    case (quadrant_s[STAGE_ACROSS-1])
      2'd0: begin across[0] <= cosine; across[1] <= sine; across_negative <= 2'b00; end
      2'd1: begin across[0] <= sine; across[1] <= cosine; across_negative <= 2'b01; end
      2'd2: begin across[0] <= cosine; across[1] <= sine; across_negative <= 2'b11; end
      default: begin across[0] <= sine; across[1] <= cosine; across_negative <= 2'b10; end
    endcase
    across_negative_s[STAGE_ACROSS+1] <= across_negative;
    for (int stage = STAGE_ACROSS + 2; stage <= STAGE_Z; stage++)
      across_negative_s[stage] <= across_negative_s[stage-1];
  end

  // base + 4 (+-first +-second) with the signs of (C, S) applied after the unsigned products
  function automatic logic signed [37:0] turn(input logic signed [36:0] first, input logic signed [36:0] second,
                                             input logic [1:0] negative);
    logic        flip;
    logic [38:0] turned;
    flip = negative[0] ^ negative[1];
    turned = {38'(first), 1'b1} + {38'(second) ^ {38{flip}}, flip};
    return turned[38:1];
  endfunction

  function automatic row_t add_turned(input row_t base, input logic signed [37:0] turned, input logic negative);
    logic [ROW_BITS:0] sum;
    sum = {base, 1'b1} + {(ROW_BITS'(turned) <<< 2) ^ {ROW_BITS{negative}}, negative};
    return sum[ROW_BITS:1];
  endfunction

  // panorama z rows, two products a camera
  logic [35:0]        z_raw [CAMERA_COUNT][2];
  logic signed [37:0] z_turned [CAMERA_COUNT];
  row_t               z_row [CAMERA_COUNT];
  row_t               z_full [CAMERA_COUNT];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : z_multipliers
    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
        .clk(clk),
        .a(rotation(camera, 2, lane)),
        .b(across[lane]),
        .product(z_raw[camera][lane])
      );
    end
  end

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      z_turned[camera] <= turn(37'($signed(z_raw[camera][0])), 37'($signed(z_raw[camera][1])),
                               across_negative_s[STAGE_Z-1]);

  // z accumulators: A + x B along the line, or E of the line in panorama views
  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (prime_s[STAGE_Z] || (valid_s[STAGE_Z] && line_end_s[STAGE_Z]))
        z_row[camera] <= front_next[camera];
      else if (valid_s[STAGE_Z])
        z_row[camera] <= z_row[camera] + row_column[2][camera];

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      z_full[camera] <= panorama ? add_turned(z_row[camera], z_turned[camera], across_negative_s[STAGE_Z][0])
                                 : z_row[camera];

  // Squared lengths by forward differences; camera 3's also takes the panorama line length. A
  // length that has reached 2^48 with a difference of zero or more only grows to the end of the
  // line, so both hold there and the roots read 2^48 - 1.
  length_t                 length [CAMERA_COUNT];
  difference_t             length_step [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] length_over;

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (camera == 3 && panorama) begin
        if (step == STEP_LENGTH && phase == PHASE_STORE) begin
          length[camera] <= LENGTH_BITS'(lane_result[0]);
          length_over[camera] <= |lane_result[0][LENGTH_BITS-1:48];
        end
      end else if (prime_s[STAGE_LENGTH] || (valid_s[STAGE_LENGTH] && line_end_s[STAGE_LENGTH])) begin
        length[camera] <= length_next[camera];
        length_step[camera] <= step_next[camera];
        length_over[camera] <= |length_next[camera][LENGTH_BITS-1:48];
      end else if (valid_s[STAGE_LENGTH] && !(length_over[camera] && !length_step[camera][DIFFERENCE_BITS-1])) begin
        length_t sum;
        sum = length[camera] + LENGTH_BITS'(length_step[camera]);
        length[camera] <= sum;
        length_over[camera] <= |sum[LENGTH_BITS-1:48];
        length_step[camera] <= length_step[camera] + step_step;
      end

  // key roots ~ 2^17 / sqrt(m) with L = m 2^e, e even, m in [1, 4) as a 26-bit mantissa
  logic [18:0] inverse [CAMERA_COUNT];
  logic [5:0]  half [CAMERA_COUNT];
  logic [7:0]  root_index [CAMERA_COUNT];
  logic [9:0]  root_fraction [CAMERA_COUNT];
  logic [5:0]  half_s [STAGE_LENGTH+4:STAGE_ROOT][CAMERA_COUNT];

  // the bit length from the set bits and lengths of 8-bit groups over two stages
  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : roots
    logic [47:0] length_1;
    logic [47:0] length_2;
    logic [5:0]  group_set_1;
    logic [3:0]  group_length_1 [6];
    logic [5:0]  pairs_2;
    logic [25:7] mantissa_3;
    logic [5:0]  pairs_3;

    always_ff @(posedge clk) begin
      logic [6:0] bits;
      length_1 <= length_over[camera] ? '1 : length[camera][47:0];
      for (int group = 0; group < 6; group++) begin
        group_set_1[group] <= length_over[camera] || |length[camera][8 * group +: 8];
        group_length_1[group] <= length_over[camera] ? 4'd8 : 4'(bit_length(64'(length[camera][8 * group +: 8])));
      end
      bits = '0;
      for (int group = 0; group < 6; group++)
        if (group_set_1[group])
          bits = 7'(8 * group) + 7'(group_length_1[group]);
      length_2 <= length_1;
      pairs_2 <= 6'((bits + 7'd1) >> 1);
      mantissa_3 <= 19'(({length_2, 24'd0} >> {pairs_2 - 6'd1, 1'b0}) >> 7);
      pairs_3 <= pairs_2;
      root_index[camera] <= mantissa_3[25] ? {1'b1, mantissa_3[24:18]} : {1'b0, mantissa_3[23:17]};
      root_fraction[camera] <= mantissa_3[25] ? mantissa_3[17:8] : mantissa_3[16:7];
      half_s[STAGE_LENGTH+4][camera] <= pairs_3 == '0 ? 6'h3f : pairs_3 - 6'd1;
    end
  end

  always_ff @(posedge clk)
    for (int stage = STAGE_LENGTH + 5; stage <= STAGE_ROOT; stage++)
      half_s[stage] <= half_s[stage-1];

  svm_geometry_lookup #(.FILE({TABLES, "geometry_key_rsqrt.mem"}), .ENTRIES(256), .BASE_BITS(18), .STEP_BITS(10),
                        .FRACTION_BITS(10), .FALLING(1'b1), .PORTS(2), .DSP(1'b0)) rsqrt_low (
    .clk(clk),
    .index('{root_index[0], root_index[1]}),
    .fraction('{root_fraction[0], root_fraction[1]}),
    .result('{inverse[0], inverse[1]})
  );

  svm_geometry_lookup #(.FILE({TABLES, "geometry_key_rsqrt.mem"}), .ENTRIES(256), .BASE_BITS(18), .STEP_BITS(10),
                        .FRACTION_BITS(10), .FALLING(1'b1), .PORTS(2), .DSP(1'b0)) rsqrt_high (
    .clk(clk),
    .index('{root_index[2], root_index[3]}),
    .fraction('{root_fraction[2], root_fraction[3]}),
    .result('{inverse[2], inverse[3]})
  );

  always_comb
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      half[camera] = half_s[STAGE_ROOT][camera];

  assign probe_inverse = 18'(inverse[3]);
  assign probe_half = half[3];

  // z scaled to the root: sat(rnd(z, e/2), 18), the shift in two stages and the rounding in a third
  logic [17:0]        inverse_key [CAMERA_COUNT];
  logic [17:0]        inverse_wait [CAMERA_COUNT];
  logic [5:0]         half_wait [CAMERA_COUNT];
  logic signed [ROW_BITS+2:0] z_coarse [CAMERA_COUNT];
  logic signed [ROW_BITS+2:0] z_shifted [CAMERA_COUNT];
  logic [17:0]        inverse_shifted [CAMERA_COUNT];
  logic [2:0]         z_fine [CAMERA_COUNT];
  logic signed [17:0] z_rounded [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] enabled_s [STAGE_ROOT+1:STAGE_KEY];

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      logic [5:0] shift;
      shift = ground ? half[camera] : half[0] + 6'd2;
      inverse_wait[camera] <= 18'(ground ? inverse[camera] : inverse[0]);
      half_wait[camera] <= ground ? half[camera] : half[0];
      z_coarse[camera] <= $signed({z_full[camera], 3'b000}) >>> {shift[5:3], 3'b000};
      z_fine[camera] <= shift[2:0];
      inverse_shifted[camera] <= inverse_wait[camera];
      inverse_key[camera] <= inverse_shifted[camera];
      z_shifted[camera] <= z_coarse[camera] >>> z_fine[camera];
      begin
        logic [18:0] low;
        low = 19'(z_shifted[camera]) + 19'd1;
        if (z_shifted[camera] > 43'sd262142)
          z_rounded[camera] <= 18'sd131071;
        else if (z_shifted[camera] < -43'sd262145)
          z_rounded[camera] <= -18'sd131072;
        else
          z_rounded[camera] <= low[18:1];
      end
    end

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      enabled_s[STAGE_ROOT+1][camera] <= cameras[camera].enable && (ground ? half[camera] : half[0]) != 6'h3f;
    for (int stage = STAGE_ROOT + 2; stage <= STAGE_KEY; stage++)
      enabled_s[stage] <= enabled_s[stage-1];
  end

  // keys, s1.16
  logic [35:0]        key_raw [CAMERA_COUNT];
  logic signed [19:0] key_rounded [CAMERA_COUNT];
  logic signed [17:0] key [CAMERA_COUNT];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : key_multipliers
    svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
      .clk(clk),
      .a(z_rounded[camera]),
      .b(inverse_key[camera]),
      .product(key_raw[camera])
    );
  end

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      key_rounded[camera] <= 20'((37'($signed(key_raw[camera])) + 37'sd65536) >>> 17);
      key[camera] <= key_rounded[camera] > 20'sd65536 ? 18'sd65536
                     : key_rounded[camera] < -20'sd65536 ? -18'sd65536 : 18'(key_rounded[camera]);
    end

  // roots of the nearest two travel to the pitch
  logic [17:0] inverse_sort [CAMERA_COUNT];
  logic [5:0]  half_sort [CAMERA_COUNT];

  svm_geometry_delay #(.WIDTH(CAMERA_COUNT * 24), .DEPTH(STAGE_KEY - STAGE_ROOT)) root_delay (
    .clk(clk),
    .in_data({inverse_wait[0], half_wait[0], inverse_wait[1], half_wait[1],
              inverse_wait[2], half_wait[2], inverse_wait[3], half_wait[3]}),
    .out_data({inverse_sort[0], half_sort[0], inverse_sort[1], half_sort[1],
               inverse_sort[2], half_sort[2], inverse_sort[3], half_sort[3]})
  );

  // sort by decreasing key, equal keys keep the lower camera first
  logic [1:0]              rank [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] ranked_usable;
  logic signed [17:0]      ranked_key [CAMERA_COUNT];
  logic [1:0]              rank_camera [3];
  logic signed [17:0]      rank_key [3];
  logic [2:0]              usable_count;
  logic [17:0]             rank_inverse [2];
  logic [5:0]              rank_half [2];

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      logic [1:0] count;
      count = '0;
      for (int other = 0; other < CAMERA_COUNT; other++)
        if (other != camera && enabled_s[STAGE_KEY][other] &&
            (key[other] > key[camera] || (key[other] == key[camera] && other < camera)))
          count = count + 1'b1;
      rank[camera] <= count;
    end
    ranked_usable <= enabled_s[STAGE_KEY];
    ranked_key <= key;
  end

  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = '0;
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (ranked_usable[camera])
        count = count + 1'b1;
    usable_count <= count;
    for (int position = 0; position < 3; position++) begin
      rank_camera[position] <= '0;
      rank_key[position] <= '0;
    end
    for (int position = 0; position < 2; position++) begin
      rank_inverse[position] <= '0;
      rank_half[position] <= '0;
    end
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (ranked_usable[camera])
        for (int position = 0; position < 3; position++)
          if (rank[camera] == 2'(position)) begin
            rank_camera[position] <= 2'(camera);
            rank_key[position] <= ranked_key[camera];
            if (position < 2) begin
              rank_inverse[position] <= inverse_sort[camera];
              rank_half[position] <= half_sort[camera];
            end
          end
  end

  // arc cosines of the nearest three: key in [-1/8, 7/8) by steps of 2^-7, [7/8, 1] by 2^-11
  logic [8:0]  acos_index [3];
  logic [8:0]  acos_fraction [3];
  logic [18:0] acos_value [3];
  logic [17:0] theta [3];

  // the fine fraction of five bits enters as f << 4, which rounds the same at nine
  always_ff @(posedge clk)
    for (int position = 0; position < 3; position++) begin
      logic signed [18:0] coarse;
      logic [17:0]        fine;
      coarse = 19'(rank_key[position]) + 19'sd8192;
      fine = 18'(rank_key[position]) - 18'd57344;
      if (coarse < 0) begin
        acos_index[position] <= '0;
        acos_fraction[position] <= '0;
      end else if (rank_key[position] < 18'sd57344) begin
        acos_index[position] <= 9'(coarse >>> 9);
        acos_fraction[position] <= coarse[8:0];
      end else begin
        acos_index[position] <= 9'd128 + 9'(fine >> 5);
        acos_fraction[position] <= {fine[4:0], 4'b0000};
      end
    end


  svm_geometry_lookup #(.FILE({TABLES, "geometry_acos.mem"}), .ENTRIES(385), .BASE_BITS(18), .STEP_BITS(12),
                        .FRACTION_BITS(9), .FALLING(1'b1), .PORTS(2), .DSP(1'b0)) acos_near (
    .clk(clk),
    .index('{acos_index[0], acos_index[1]}),
    .fraction('{acos_fraction[0], acos_fraction[1]}),
    .result('{acos_value[0], acos_value[1]})
  );

  svm_geometry_lookup #(.FILE({TABLES, "geometry_acos.mem"}), .ENTRIES(385), .BASE_BITS(18), .STEP_BITS(12),
                        .FRACTION_BITS(9), .FALLING(1'b1), .PORTS(1), .DSP(1'b0)) acos_third (
    .clk(clk),
    .index('{acos_index[2]}),
    .fraction('{acos_fraction[2]}),
    .result('{acos_value[2]})
  );

  always_comb
    for (int position = 0; position < 3; position++)
      theta[position] = 18'(acos_value[position]);

  logic [1:0] camera_theta [2];
  logic [2:0] usable_theta;

  svm_geometry_delay #(.WIDTH(7), .DEPTH(STAGE_THETA - STAGE_SORTED)) rank_camera_delay (
    .clk(clk),
    .in_data({rank_camera[0], rank_camera[1], usable_count}),
    .out_data({camera_theta[0], camera_theta[1], usable_theta})
  );

  // what the pitch of the nearest two is made of: the root and its half exponent, or the
  // panorama line's pitch, which the back part turns into the slot's pitch
  logic [23:0] pitch_source [2];
  logic [23:0] pitch_front [2];

  always_ff @(posedge clk)
    for (int position = 0; position < 2; position++)
      pitch_source[position] <= panorama ? {line_pitch_sorted, 6'd0} : {rank_inverse[position], rank_half[position]};

  svm_geometry_delay #(.WIDTH(48), .DEPTH(FRONT_LATENCY - STAGE_PITCH)) pitch_delay (
    .clk(clk),
    .in_data({pitch_source[0], pitch_source[1]}),
    .out_data({pitch_front[0], pitch_front[1]})
  );

  // cut and clamped angle of the nearest two
  logic [20:0] near_cut;
  logic [20:0] clamped [2];
  logic [20:0] field_limit [2];
  logic [1:0]  limit_camera [2];
  logic [20:0] reciprocal_input [3];
  logic [1:0]  below_cut;
  logic        inside_limit;

  always_ff @(posedge clk) begin
    logic [20:0] third;
    logic [20:0] cut;
    third = (usable_theta >= 3'd3) ? 21'(theta[2]) : 21'h100000;
    cut = 21'(theta[0]) + 21'(view.blend_band);
    near_cut <= (third < cut) ? third : cut;
    inside_limit <= 18'(theta[0]) < cameras[camera_theta[0]].field_limit;
    for (int position = 0; position < 2; position++) begin
      logic [20:0] angle;
      angle = 21'(theta[position]);
      if (21'(view.angle_min) > angle)
        angle = 21'(view.angle_min);
      if (angle == '0)
        angle = 21'd1;
      clamped[position] <= angle;
      field_limit[position] <= 21'(cameras[camera_theta[position]].field_limit);
      limit_camera[position] <= camera_theta[position];
    end
  end

  always_ff @(posedge clk) begin
    reciprocal_input[0] <= limit_probing ? (cameras[probe_count[1:0]].field_limit == '0 ? 21'd1
                                                                        : 21'(cameras[probe_count[1:0]].field_limit))
                                         : clamped[0];
    reciprocal_input[1] <= clamped[1];
    reciprocal_input[2] <= near_cut == '0 ? 21'd1 : near_cut;
    for (int position = 0; position < 2; position++)
      below_cut[position] <= clamped[position] < field_limit[position] && clamped[position] < near_cut;
  end

  // reciprocals 2^32 / g: m = g << s with s = 18 - bitlength(g), rec = v << (s - 2)
  logic [32:0] reciprocal [3];
  logic [6:0]  reciprocal_index [3];
  logic [9:0]  reciprocal_fraction [3];
  logic [18:0] reciprocal_value [3];
  logic [5:0]  reciprocal_shift [3];

  for (genvar term_index = 0; term_index < 3; term_index++) begin : reciprocals
    logic [20:0] input_1;
    logic [5:0]  length_1;
    logic [5:0]  shift_s [2:2+LOOKUP_LATENCY];

    always_ff @(posedge clk) begin
      logic [16:0] mantissa;
      input_1 <= reciprocal_input[term_index];
      length_1 <= 6'(bit_length(64'(reciprocal_input[term_index])));
      // the mantissa below its leading one, from an input of at most 21 bits
      mantissa = 17'({input_1, 18'd0} >> length_1);
      reciprocal_index[term_index] <= mantissa[16:10];
      reciprocal_fraction[term_index] <= mantissa[9:0];
      shift_s[2] <= 6'd18 - length_1;
      for (int stage = 3; stage <= 2 + LOOKUP_LATENCY; stage++)
        shift_s[stage] <= shift_s[stage-1];
    end

    assign reciprocal_shift[term_index] = shift_s[2+LOOKUP_LATENCY];

    always_ff @(posedge clk) begin
      logic signed [6:0] shift;
      shift = 7'($signed(reciprocal_shift[term_index]));
      reciprocal[term_index] <= shift >= 7'sd2 ? 33'({14'd0, reciprocal_value[term_index]} << (shift[3:0] - 4'd2))
                                               : 33'(reciprocal_value[term_index] >> (3'd2 - shift[2:0]));
    end
  end

  svm_geometry_lookup #(.FILE({TABLES, "geometry_reciprocal.mem"}), .ENTRIES(128), .BASE_BITS(18), .STEP_BITS(10),
                        .FRACTION_BITS(10), .FALLING(1'b1), .PORTS(2), .DSP(1'b0)) reciprocal_angles (
    .clk(clk),
    .index('{reciprocal_index[0], reciprocal_index[1]}),
    .fraction('{reciprocal_fraction[0], reciprocal_fraction[1]}),
    .result('{reciprocal_value[0], reciprocal_value[1]})
  );

  svm_geometry_lookup #(.FILE({TABLES, "geometry_reciprocal.mem"}), .ENTRIES(128), .BASE_BITS(18), .STEP_BITS(10),
                        .FRACTION_BITS(10), .FALLING(1'b1), .PORTS(1), .DSP(1'b0)) reciprocal_cut (
    .clk(clk),
    .index('{reciprocal_index[2]}),
    .fraction('{reciprocal_fraction[2]}),
    .result('{reciprocal_value[2]})
  );

  // field limit reciprocals come out of unit 0 in probe order
  localparam int PROBE_LATENCY = 1 + 2 + LOOKUP_LATENCY + 1;

  always_ff @(posedge clk)
    if (limit_probing && probe_count >= 4'(PROBE_LATENCY) && probe_count < 4'(PROBE_LATENCY + CAMERA_COUNT))
      limit_reciprocal[2'(probe_count - 4'(PROBE_LATENCY))] <= reciprocal[0];

  // angular terms of the nearest two
  logic [1:0]  below_cut_s [STAGE_CUT+1:STAGE_RECIPROCAL];
  logic [1:0]  limit_camera_s [STAGE_CUT:STAGE_RECIPROCAL][2];
  logic [32:0] cut_reciprocal [2];
  logic [32:0] angle_reciprocal [2];
  logic [1:0]  below_final;
  logic        inside_final;
  logic [32:0] raw [2];
  logic        inside_s [STAGE_CUT:STAGE_RECIPROCAL];

  always_ff @(posedge clk) begin
    below_cut_s[STAGE_CUT+1] <= below_cut;
    for (int stage = STAGE_CUT + 2; stage <= STAGE_RECIPROCAL; stage++)
      below_cut_s[stage] <= below_cut_s[stage-1];
    limit_camera_s[STAGE_CUT] <= limit_camera;
    inside_s[STAGE_CUT] <= inside_limit;
    for (int stage = STAGE_CUT + 1; stage <= STAGE_RECIPROCAL; stage++)
      inside_s[stage] <= inside_s[stage-1];
    inside_final <= inside_s[STAGE_RECIPROCAL];
    for (int stage = STAGE_CUT + 1; stage <= STAGE_RECIPROCAL; stage++)
      limit_camera_s[stage] <= limit_camera_s[stage-1];
    for (int position = 0; position < 2; position++) begin
      logic [32:0] limit;
      limit = limit_reciprocal[limit_camera_s[STAGE_RECIPROCAL][position]];
      cut_reciprocal[position] <= limit > reciprocal[2] ? limit : reciprocal[2];
      angle_reciprocal[position] <= reciprocal[position];
      below_final[position] <= below_cut_s[STAGE_RECIPROCAL][position];
      raw[position] <= below_final[position] && angle_reciprocal[position] > cut_reciprocal[position]
                       ? angle_reciprocal[position] - cut_reciprocal[position] : '0;
    end
    // the nearest camera keeps one LSB inside its field limit, so a zero band or a triple point
    // does not substitute the pixel
    if (inside_final && !(below_final[0] && angle_reciprocal[0] > cut_reciprocal[0]))
      raw[0] <= 33'd1;
  end

  // rank fields and (C, S) reach the queue with the pixel
  logic [1:0]  nearest_front;
  logic [1:0]  second_front;
  logic [2:0]  usable_front;
  logic [17:0] across_front [2];
  logic [1:0]  across_negative_front;

  svm_geometry_delay #(.WIDTH(7), .DEPTH(FRONT_LATENCY - STAGE_SORTED)) rank_delay (
    .clk(clk),
    .in_data({rank_camera[0], rank_camera[1], usable_count}),
    .out_data({nearest_front, second_front, usable_front})
  );

  svm_geometry_delay #(.WIDTH(38), .DEPTH(FRONT_LATENCY - STAGE_ACROSS)) across_delay (
    .clk(clk),
    .in_data({across[0], across[1], across_negative}),
    .out_data({across_front[0], across_front[1], across_negative_front})
  );

  // pixel queue

  typedef struct packed {
    logic [LINE_BITS-1:0]   raster_line;
    logic [COLUMN_BITS+1:0] column;
    logic                   first_column;
    logic                   last_column;
    logic [2:0]             usable_count;
    logic [1:0]             nearest;
    logic [1:0]             second;
    logic                   second_weighted;
  } pixel_fields_t;

  typedef struct packed {
    position_t   x;
    position_t   y;
    logic [1:0]  nearest;
    logic [1:0]  second;
    logic [17:0] across_cosine;
    logic [17:0] across_sine;
    logic [1:0]  across_negative;
  } pixel_head_t;

  typedef struct packed {
    logic [23:0] nearest_pitch;
    logic [23:0] second_pitch;
    logic [32:0] nearest_raw;
    logic [32:0] second_raw;
  } pixel_body_t;

  pixel_fields_t fields_in;
  pixel_head_t   head_in;
  pixel_body_t   body_in;
  pixel_fields_t fields [3];
  pixel_head_t   head;
  pixel_body_t   body;
  logic          pixel_empty;

  always_comb begin
    fields_in.raster_line = LINE_BITS'(y_front) + LINE_BITS'(V_ACTIVE_START);
    fields_in.column = (COLUMN_BITS+2)'(x_front);
    fields_in.first_column = x_front == '0;
    fields_in.last_column = x_front == position_t'(VIEW_WIDTH - 1);
    fields_in.usable_count = usable_front;
    fields_in.nearest = nearest_front;
    fields_in.second = second_front;
    fields_in.second_weighted = raw[1] != '0;
    head_in.x = x_front;
    head_in.y = y_front;
    head_in.nearest = nearest_front;
    head_in.second = second_front;
    head_in.across_cosine = across_front[0];
    head_in.across_sine = across_front[1];
    head_in.across_negative = across_negative_front;
    body_in.nearest_pitch = pitch_front[0];
    body_in.second_pitch = pitch_front[1];
    body_in.nearest_raw = raw[0];
    body_in.second_raw = raw[1];
  end

  svm_geometry_split_fifo #(.HEAD_WIDTH($bits(pixel_head_t)), .STATUS_WIDTH($bits(pixel_fields_t)),
                            .BODY_WIDTH($bits(pixel_body_t)), .DEPTH(PIXEL_DEPTH)) pixel_queue (
    .clk(clk),
    .reset(reset || restart),
    .write(valid_s[FRONT_LATENCY]),
    .write_head(head_in),
    .write_status(fields_in),
    .write_body(body_in),
    .read(pixel_pop),
    .empty(pixel_empty),
    .head(head),
    .status(fields),
    .body(body)
  );

  logic [$clog2(PIXEL_DEPTH):0] pixel_credit_next;

  assign pixel_credit_next = pixel_credit - issue + pixel_pop;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      pixel_credit <= ($clog2(PIXEL_DEPTH)+1)'(PIXEL_DEPTH);
      pixel_room <= 1'b1;
    end else begin
      pixel_credit <= pixel_credit_next;
      pixel_room <= pixel_credit_next != '0;
    end
  end

  // issue

  logic [$clog2(OUTPUT_DEPTH):0] output_credit;
  logic        credit_open;
  logic        slot_issue;
  logic        second_slot;
  logic [11:0] line_seconds;

  // late rule thresholds from the raster position alone
  function automatic logic [LINE_BITS-1:0] line_ahead(input logic [LINE_BITS-1:0] line, input int lines);
    logic [LINE_BITS:0]   sum;
    logic [LINE_BITS-1:0] wrapped;
    sum = (LINE_BITS+1)'(line) + (LINE_BITS+1)'(lines);
    wrapped = line + LINE_BITS'(lines - V_TOTAL);
    return (sum >= (LINE_BITS+1)'(V_TOTAL)) ? wrapped : LINE_BITS'(sum);
  endfunction

  logic                          late_check;
  logic [LINE_BITS-1:0]          line_now;
  logic [LINE_BITS-1:0]          line_next;
  logic [LINE_BITS-1:0]          range_first;
  logic [LINE_BITS-1:0]          range_end;
  logic                          range_wraps;
  logic signed [COLUMN_BITS+1:0] column_now;
  logic signed [COLUMN_BITS+1:0] column_next;

  always_ff @(posedge clk) begin
    late_check <= position_valid;
    line_now <= position_line;
    line_next <= line_ahead(position_line, 1);
    range_first <= line_ahead(position_line, 2);
    range_end <= line_ahead(position_line, V_TOTAL / 2);
    range_wraps <= (LINE_BITS+1)'(position_line) + (LINE_BITS+1)'(V_TOTAL / 2) >= (LINE_BITS+1)'(V_TOTAL) &&
                   (LINE_BITS+1)'(position_line) + (LINE_BITS+1)'(2) < (LINE_BITS+1)'(V_TOTAL);
    column_now <= (COLUMN_BITS+2)'(position_column) + (COLUMN_BITS+2)'(LATE_MARGIN);
    column_next <= (COLUMN_BITS+2)'(position_column) + (COLUMN_BITS+2)'(LATE_MARGIN - H_TOTAL);
  end

  function automatic logic in_time(input logic [LINE_BITS-1:0] line, input logic [COLUMN_BITS+1:0] column);
    logic later;
    later = V_TOTAL / 2 > 2 && (range_wraps ? (line >= range_first || line < range_end)
                                            : (line >= range_first && line < range_end));
    return !late_check || (line == line_now && $signed(column) >= column_now) ||
           (line == line_next && $signed(column) >= column_next) || later;
  endfunction

  typedef struct packed {
    logic in_time;
    logic first_column;
    logic last_column;
    logic none_usable;
    logic nearest_shown;
    logic candidate;
  } queued_t;

  function automatic queued_t queued(input pixel_fields_t entry);
    queued_t result;
    result.in_time = in_time(entry.raster_line, entry.column);
    result.first_column = entry.first_column;
    result.last_column = entry.last_column;
    result.none_usable = entry.usable_count == '0;
    result.nearest_shown = camera_shown[entry.nearest];
    result.candidate = entry.usable_count >= 3'd2 && camera_shown[entry.second] && entry.second_weighted;
    return result;
  endfunction

  queued_t queued_s [3];

  always_ff @(posedge clk)
    for (int offset_index = 0; offset_index < 3; offset_index++)
      queued_s[offset_index] <= queued(fields[offset_index]);

  // the decision of a pixel is a register, formed for the entry that will be the head
  typedef struct packed {
    sample_kind_t kind;
    logic         counted;
    logic         pair;
    logic         capped;
    logic         first_column;
    logic         last_column;
  } decision_t;

  function automatic decision_t decide(input queued_t entry, input logic below_cap);
    decision_t result;
    result.kind = KIND_FETCH;
    result.counted = 1'b0;
    if (!entry.in_time)
      result.kind = KIND_LATE;
    else if (!view_active)
      result.kind = KIND_SUBSTITUTE;
    else if (entry.none_usable) begin
      result.kind = KIND_SUBSTITUTE;
      result.counted = 1'b1;
    end else if (!entry.nearest_shown) begin
      result.kind = KIND_GRAY;
      result.counted = 1'b1;
    end
    result.pair = result.kind == KIND_FETCH && entry.candidate && below_cap;
    result.capped = result.kind == KIND_FETCH && entry.candidate && !below_cap;
    result.first_column = entry.first_column;
    result.last_column = entry.last_column;
    return result;
  endfunction

  decision_t decision;
  logic      cap_open;
  logic      below_cap;
  logic      popped_before;

  // the channel budget allows at most 800 second samples a 1080p line and 500 a 720p line
  localparam logic [11:0] SECOND_CAP_LIMIT = VIEW == 0 ? 12'd800 : 12'd500;
  logic [11:0] second_cap;

  always_ff @(posedge clk)
    second_cap <= view.second_cap > SECOND_CAP_LIMIT ? SECOND_CAP_LIMIT : view.second_cap;

  always_ff @(posedge clk) begin
    cap_open <= second_cap != '0;
    if (reset || frame_go || restart)
      below_cap <= second_cap != '0;
    else if (slot_issue && !second_slot && decision.first_column)
      below_cap <= decision.pair ? second_cap > 12'd1 : second_cap != '0;
    else if (slot_issue && !second_slot && decision.pair)
      below_cap <= 13'(line_seconds) + 13'd1 < 13'(second_cap);
    else
      below_cap <= line_seconds < second_cap;
  end

  always_ff @(posedge clk) begin
    decision_t candidates [4];
    logic      left_first;
    left_first = !second_slot && decision.first_column;
    for (int offset_index = 0; offset_index < 3; offset_index++) begin
      logic zero_head;
      logic zero_next;
      zero_head = queued_s[offset_index].first_column || frame_go;
      zero_next = zero_head || left_first;
      if (offset_index < 2)
        candidates[offset_index] = decide(queued_s[offset_index], zero_head ? cap_open : below_cap);
      if (offset_index > 0)
        candidates[offset_index + 1] = decide(queued_s[offset_index], zero_next ? cap_open : below_cap);
    end
    popped_before <= pixel_pop && !reset;
    case ({popped_before, pixel_pop})
      2'b00: decision <= candidates[0];
      2'b01: decision <= candidates[2];
      2'b10: decision <= candidates[1];
      default: decision <= candidates[3];
    endcase
  end

  // the pixel that ends a line leaves only once the next line's rows are ready
  assign slot_issue = !pixel_empty && credit_open && !restart &&
                      (!decision.last_column || issue_ready || (decision.pair && !second_slot));
  assign pixel_pop = slot_issue && (second_slot || !decision.pair);

  // A late head pixel restarts the loop at the line after the raster's line, when that line lies
  // ahead of the pixel, instead of sending every missed pixel as late one a cycle, which gains
  // on the raster only by the difference of the two clocks. The pixels left out are not sent,
  // the line FIFO substitutes them, and late_skipped counts them.
  localparam int INDEX_BITS = $clog2(VIEW_WIDTH * VIEW_HEIGHT + 1);

  function automatic logic [INDEX_BITS-1:0] line_index(input logic [11:0] line);
    logic [INDEX_BITS-1:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      if (((VIEW_WIDTH >> bit_index) & 1) != 0)
        sum = sum + (INDEX_BITS'(line) << bit_index);
    return sum;
  endfunction

  logic signed [12:0]    raster_view_line;
  logic [INDEX_BITS-1:0] popped_index;
  logic [INDEX_BITS-1:0] restart_index;
  logic [INDEX_BITS-1:0] skipped;

  always_ff @(posedge clk)
    raster_view_line <= 13'(line_next) - 13'(V_ACTIVE_START);

  always_ff @(posedge clk) begin
    restart <= 1'b0;
    if (reset || frame_go) begin
      popped_index <= '0;
    end else if (restart) begin
      popped_index <= restart_index;
    end else begin
      if (pixel_pop)
        popped_index <= popped_index + 1'b1;
      // the head is tested whether or not the output queue has room, so a stall ends in a restart
      if (!pixel_empty && !second_slot && decision.kind == KIND_LATE && late_check &&
          raster_view_line > 13'(head.y) && (loop_state == LOOP_RUN || loop_state == LOOP_IDLE)) begin
        restart <= 1'b1;
        restart_end <= raster_view_line >= 13'(VIEW_HEIGHT);
        restart_line <= raster_view_line >= 13'(VIEW_HEIGHT) ? 12'(VIEW_HEIGHT) : 12'(raster_view_line);
        restart_index <= raster_view_line >= 13'(VIEW_HEIGHT) ? line_index(12'(VIEW_HEIGHT))
                                                              : line_index(12'(raster_view_line));
      end
    end
  end

  assign skipped = restart_index - popped_index;

  // issue rows of every camera, a cycle behind the pop
  row_t issue_row [3][CAMERA_COUNT];
  logic popped;
  logic popped_last;
  logic issue_prime;

  always_ff @(posedge clk) begin
    popped <= pixel_pop && !reset;
    popped_last <= decision.last_column;
    issue_prime <= prime && !reset;
  end

  assign issue_taken = issue_prime || (popped && popped_last);

  always_ff @(posedge clk)
    for (int lane = 0; lane < 3; lane++)
      for (int camera = 0; camera < CAMERA_COUNT; camera++)
        if (issue_taken)
          issue_row[lane][camera] <= issue_next[lane][camera];
        else if (popped)
          issue_row[lane][camera] <= issue_row[lane][camera] + row_column[lane][camera];

  typedef struct packed {
    sample_kind_t kind;
    logic        counted;
    logic        project;
    logic        pair_first;
    logic        pair_second;
    logic [1:0]  camera;
    logic [1:0]  other_camera;
    position_t   x;
    position_t   y;
    logic [32:0] raw;
    logic [23:0] pitch;
  } slot_t;

  slot_t slot_1;
  slot_t slot_2;
  logic  slot_valid_1;
  logic  slot_valid_2;
  logic  late_event;
  logic  capped_event;

  always_ff @(posedge clk) begin
    late_event <= slot_issue && !second_slot && decision.kind == KIND_LATE && !reset;
    capped_event <= slot_issue && !second_slot && decision.capped && !reset;
    slot_valid_1 <= slot_issue && !reset;
    slot_1.kind <= second_slot ? KIND_FETCH : decision.kind;
    slot_1.counted <= !second_slot && decision.counted;
    slot_1.project <= second_slot || decision.kind == KIND_FETCH;
    slot_1.pair_first <= decision.pair && !second_slot;
    slot_1.pair_second <= second_slot;
    slot_1.camera <= second_slot ? head.second : head.nearest;
    slot_1.other_camera <= head.second;
    slot_1.x <= head.x;
    slot_1.y <= head.y;
    slot_1.raw <= '0;
    slot_1.pitch <= '0;
  end

  // the body joins a cycle after the head
  always_ff @(posedge clk) begin
    slot_valid_2 <= slot_valid_1 && !reset;
    slot_2 <= slot_1;
    slot_2.raw <= slot_1.pair_second ? body.second_raw : body.nearest_raw;
    slot_2.pitch <= slot_1.pair_second ? body.second_pitch : body.nearest_pitch;
  end

  always_ff @(posedge clk) begin
    if (reset || frame_go || restart) begin
      second_slot <= 1'b0;
      line_seconds <= '0;
    end else if (slot_issue) begin
      second_slot <= decision.pair && !second_slot;
      if (!second_slot)
        line_seconds <= (decision.first_column ? '0 : line_seconds) + 12'(decision.pair);
    end
  end

  // camera ray of the slot: the issue rows, with the panorama terms of (C, S) added
  logic [1:0]         slot_camera;
  logic [35:0]        row_raw [3][2];
  logic signed [37:0] row_turned [3];
  row_t               ray_2 [3];
  row_t               ray_3 [3];
  logic signed [ROW_BITS-1:0] ray_4 [3];
  logic [1:0]         slot_negative_s [1:3];
  logic               slot_valid_s [3:4];
  logic               project_s [3:4];

  logic [1:0]         camera_s [3:4];

  assign slot_camera = second_slot ? head.second : head.nearest;

  for (genvar lane = 0; lane < 3; lane++) begin : row_multipliers
    for (genvar part = 0; part < 2; part++) begin : parts
      svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
        .clk(clk),
        .a(rotation(int'(slot_camera), lane, part)),
        .b(part == 0 ? head.across_cosine : head.across_sine),
        .product(row_raw[lane][part])
      );
    end
  end

  always_ff @(posedge clk) begin
    slot_negative_s[1] <= head.across_negative;
    slot_negative_s[2] <= slot_negative_s[1];
    slot_negative_s[3] <= slot_negative_s[2];
    for (int lane = 0; lane < 3; lane++) begin
      ray_2[lane] <= issue_row[lane][slot_1.camera];
      ray_3[lane] <= ray_2[lane];
      row_turned[lane] <= turn(37'($signed(row_raw[lane][0])), 37'($signed(row_raw[lane][1])), slot_negative_s[2]);
      ray_4[lane] <= panorama ? add_turned(ray_3[lane], row_turned[lane], slot_negative_s[3][0]) : ray_3[lane];
    end
    slot_valid_s[3] <= slot_valid_2 && !reset;
    slot_valid_s[4] <= slot_valid_s[3] && !reset;
    project_s[3] <= slot_2.project;

    project_s[4] <= project_s[3];
    camera_s[3] <= slot_2.camera;
    camera_s[4] <= camera_s[3];
  end

  // projection
  logic        result_valid;
  coord_t      result_u;
  coord_t      result_v;
  logic        result_covered;
  logic [17:0] result_lens;

  svm_projection #(
    .CAMERA_WIDTH(CAMERA_WIDTH),
    .CAMERA_HEIGHT(CAMERA_HEIGHT),
    .TABLES(TABLES)
  ) projection (
    .clk(clk),
    .reset(reset),
    .cameras(cameras),
    .in_valid(slot_valid_s[4] && project_s[4]),
    .in_camera(camera_s[4]),
    .in_q(ray_4),
    .out_valid(result_valid),
    .out_u(result_u),
    .out_v(result_v),
    .out_covered(result_covered),
    .out_lens(result_lens)
  );

  // the slot waits for its result in a ring of the projection's latency
  localparam int SIDE_DEPTH = svm_projection_pkg::LATENCY + 2;

  slot_t side;
  logic  side_valid;

  svm_geometry_delay #(.WIDTH($bits(slot_t) + 1), .DEPTH(SIDE_DEPTH)) side_delay (
    .clk(clk),
    .in_data({slot_valid_2 && !reset, slot_2}),
    .out_data({side_valid, side})
  );

  // The ring has no reset, so a reset shorter than the ring leaves slots from before it in
  // flight. Its output is held off until every entry written before the reset has left.
  logic [$clog2(SIDE_DEPTH+1)-1:0] side_blank;

  always_ff @(posedge clk)
    if (reset)
      side_blank <= ($clog2(SIDE_DEPTH+1))'(SIDE_DEPTH);
    else if (side_blank != '0)
      side_blank <= side_blank - 1'b1;

  // weights

  localparam int BACK_PITCH = 5;
  localparam int BACK_PER = BACK_PITCH + 3;
  localparam int BACK_BOUND = BACK_PER + 4;
  localparam int BACK_WEIGHT = BACK_BOUND + 2;

  typedef struct packed {
    slot_t  slot;
    coord_t u;
    coord_t v;
  } back_t;

  back_t       back_1;
  logic        fetch_1;
  back_t       back_weighted;
  logic [32:0] raw_factor;
  logic        fetch_factor;
  logic        back_valid_s [1:BACK_WEIGHT];
  logic [17:0] lens_s;

  always_ff @(posedge clk) begin
    back_valid_s[1] <= side_valid && side_blank == '0 && !reset;
    back_1.slot <= side;
    back_1.u <= result_u;
    back_1.v <= result_v;
    fetch_1 <= side.project && result_valid && result_covered && side.raw != '0;
    for (int stage = 2; stage <= BACK_WEIGHT; stage++)
      back_valid_s[stage] <= back_valid_s[stage-1] && !reset;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && result_valid)
      assert (side_valid && side_blank == '0 && side.project) else $error("svm_geometry: projection result without its slot");
`endif

  svm_geometry_delay #(.WIDTH(18), .DEPTH(BACK_PER)) lens_delay (
    .clk(clk),
    .in_data(result_lens),
    .out_data(lens_s)
  );

  svm_geometry_delay #(.WIDTH($bits(back_t)), .DEPTH(BACK_WEIGHT - 1)) back_delay (
    .clk(clk),
    .in_data(back_1),
    .out_data(back_weighted)
  );

  svm_geometry_delay #(.WIDTH(34), .DEPTH(BACK_BOUND - 1)) raw_delay (
    .clk(clk),
    .in_data({back_1.slot.raw, fetch_1}),
    .out_data({raw_factor, fetch_factor})
  );

  // pitch of the slot's camera: min(rnd(root, e/2 - 11), 2^18 - 1) in perspective views,
  // min(rnd(S root, e/2 - 3), 2^18 - 1) in ground views, the line's in panorama views
  logic [35:0] ground_product;
  logic [23:0] source_s [2:4];
  logic        left_4;
  logic        over_4;
  logic [36:0] shifted_4;
  logic [17:0] pitch;

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) ground_multiplier (
    .clk(clk),
    .a(back_1.slot.pitch[23:6]),
    .b(ground_step > 24'h3ffff ? 18'h3ffff : ground_step[17:0]),
    .product(ground_product)
  );

  // the shift in two stages: left with an overflow test, or right keeping the rounding bit
  always_ff @(posedge clk) begin
    source_s[2] <= back_1.slot.pitch;
    source_s[3] <= source_s[2];
    source_s[4] <= source_s[3];
    begin
      logic [35:0]       value;
      logic signed [6:0] amount;
      value = ground ? ground_product : 36'(source_s[3][23:6]);
      amount = (ground ? 7'sd3 : 7'sd11) - 7'(source_s[3][5:0]);
      left_4 <= amount >= 0;
      over_4 <= amount >= 0 && (value >> (5'd18 - 5'(amount))) != '0;
      shifted_4 <= amount >= 0 ? 37'(value) << amount[3:0] : 37'({value, 1'b0} >> 6'(-amount));
    end
    if (panorama)
      pitch <= source_s[4][23:6];
    else if (left_4)
      pitch <= over_4 ? PITCH_MAX : 18'(shifted_4);
    else
      pitch <= 37'((shifted_4 + 37'd1) >> 1) > 37'(PITCH_MAX) ? PITCH_MAX : 18'((shifted_4 + 37'd1) >> 1);
  end

  // M = rnd(lens min(rnd(F pitch, 16), 2^18 - 1), 17) with F = max(FX, FY)
  logic [17:0] scale_camera;
  logic [1:0]  back_camera_s [2:BACK_PITCH];
  logic [35:0] per_product;
  logic [17:0] per;
  logic [35:0] bound_product;
  logic [18:0] bound;
  logic [8:0]  factor;

  always_ff @(posedge clk) begin
    back_camera_s[2] <= back_1.slot.camera;
    for (int stage = 3; stage <= BACK_PITCH; stage++)
      back_camera_s[stage] <= back_camera_s[stage-1];
  end

  assign scale_camera = (cameras[back_camera_s[BACK_PITCH]].scale_x > cameras[back_camera_s[BACK_PITCH]].scale_y)
                        ? cameras[back_camera_s[BACK_PITCH]].scale_x : cameras[back_camera_s[BACK_PITCH]].scale_y;

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) per_multiplier (
    .clk(clk),
    .a(scale_camera),
    .b(pitch),
    .product(per_product)
  );

  always_ff @(posedge clk) begin
    logic [20:0] rounded;
    rounded = 21'((37'(per_product) + 37'd32768) >> 16);
    per <= rounded > 21'(PITCH_MAX) ? PITCH_MAX : 18'(rounded);
  end

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) bound_multiplier (
    .clk(clk),
    .a(lens_s),
    .b(per),
    .product(bound_product)
  );

  always_ff @(posedge clk) begin
    bound <= 19'((37'(bound_product) + 37'd65536) >> 17);
    if (bound >= 19'd8192)
      factor <= '0;
    else if (bound <= 19'd7168)
      factor <= 9'd256;
    else
      factor <= 9'((19'd8192 - bound) >> 2);
  end

  // camera weight, the nine terms of the factor in three groups and then their sum
  logic [41:0] weight_group [3];
  logic        weight_fetch;
  logic [32:0] weight;
  slot_t       slot_weighted;
  logic        valid_weighted;
  coord_t      u_weighted;
  coord_t      v_weighted;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      logic [41:0] term_value [3];
      for (int position = 0; position < 3; position++)
        term_value[position] = factor[3 * group + position] ? 42'(raw_factor) << (3 * group + position) : '0;
      weight_group[group] <= (term_value[0] + term_value[1]) + term_value[2];
    end
    weight_fetch <= fetch_factor;
    weight <= weight_fetch ? 33'((weight_group[0] + weight_group[1] + weight_group[2]) >> 8) : '0;
  end

  assign slot_weighted = back_weighted.slot;
  assign valid_weighted = back_valid_s[BACK_WEIGHT];
  assign u_weighted = back_weighted.u;
  assign v_weighted = back_weighted.v;

  // combination

  typedef struct packed {
    sample_kind_t kind;
    logic        counted;
    logic [1:0]  slots;
    logic        first_weighted;
    logic        second_weighted;
    logic [1:0]  first_camera;
    logic [1:0]  second_camera;
    coord_t      first_u;
    coord_t      first_v;
    coord_t      second_u;
    coord_t      second_v;
    position_t   x;
    position_t   y;
  } pixel_result_t;

  logic [32:0]   held_weight;
  logic [1:0]    held_camera;
  coord_t        held_u;
  coord_t        held_v;

  pixel_result_t combined;
  logic          combined_valid;
  logic [33:0]   combined_total;
  logic [32:0]   combined_first;
  logic          combined_pair;
  pixel_result_t shared;
  logic          shared_valid;
  logic [45:0]   dividend;
  logic [33:0]   divisor;
  logic [33:0]   pair_total;

  assign pair_total = 34'(held_weight) + 34'(weight);

  always_ff @(posedge clk) begin
    combined_valid <= valid_weighted && !slot_weighted.pair_first && !reset;
    if (valid_weighted && slot_weighted.pair_first) begin
      held_weight <= weight;
      held_camera <= slot_weighted.camera;
      held_u <= u_weighted;
      held_v <= v_weighted;
    end

    combined.x <= slot_weighted.x;
    combined.y <= slot_weighted.y;
    combined.slots <= slot_weighted.pair_second ? 2'd2 : 2'd1;
    if (slot_weighted.pair_second) begin
      combined.first_camera <= held_camera;
      combined.first_u <= held_u;
      combined.first_v <= held_v;
      combined.first_weighted <= held_weight != '0;
      combined.second_camera <= slot_weighted.camera;
      combined.second_u <= u_weighted;
      combined.second_v <= v_weighted;
      combined.second_weighted <= weight != '0;
    end else begin
      combined.first_camera <= slot_weighted.camera;
      combined.first_u <= u_weighted;
      combined.first_v <= v_weighted;
      combined.first_weighted <= weight != '0;
      combined.second_camera <= slot_weighted.other_camera;
      combined.second_u <= '0;
      combined.second_v <= '0;
      combined.second_weighted <= 1'b0;
    end
    combined_total <= pair_total;
    combined_first <= held_weight;
    combined_pair <= slot_weighted.pair_second;

    // a fetch pixel without weight becomes a counted substitute for its nearest camera
    combined.kind <= slot_weighted.kind;
    combined.counted <= slot_weighted.counted;
    if (slot_weighted.kind == KIND_FETCH && weight == '0 && (!slot_weighted.pair_second || held_weight == '0)) begin
      combined.kind <= KIND_SUBSTITUTE;
      combined.counted <= 1'b1;
    end
    if (slot_weighted.kind == KIND_LATE || (slot_weighted.kind == KIND_SUBSTITUTE && !slot_weighted.counted))
      combined.first_camera <= '0;
  end

  always_ff @(posedge clk) begin
    shared <= combined;
    shared_valid <= combined_valid && !reset;
    dividend <= combined_pair ? (46'(combined_first) << 11) + {13'd0, combined_total[33:1]} : '0;
    divisor <= combined_pair ? combined_total : 34'd1;
  end

  logic [11:0]   share;
  pixel_result_t divided;
  logic          divided_valid;

  svm_geometry_divider #(.DIVISOR_BITS(34), .QUOTIENT_BITS(12), .TAG_BITS($bits(pixel_result_t))) divider (
    .clk(clk),
    .reset(reset),
    .in_valid(shared_valid),
    .dividend(dividend),
    .divisor(divisor),
    .in_tag(shared),
    .out_valid(divided_valid),
    .quotient(share),
    .out_tag(divided)
  );

  // samples out, from the divider's result registered once

  pixel_result_t shared_out;
  logic          shared_out_valid;
  logic [11:0]   share_out;

  always_ff @(posedge clk) begin
    shared_out_valid <= divided_valid && !reset;
    shared_out <= divided;
    share_out <= share;
  end

  sample_t     emit [2];
  logic [1:0]  emit_count;

  always_comb begin
    emit[0] = '0;
    emit[1] = '0;
    emit_count = 2'd1;
    emit[0].kind = shared_out.kind;
    emit[0].last = 1'b1;
    emit[0].camera = shared_out.first_camera;
    emit[0].weight = 12'(WEIGHT_ONE);
    emit[0].x = shared_out.x;
    emit[0].y = shared_out.y;
    if (shared_out.kind == KIND_FETCH) begin
      if (!shared_out.first_weighted || (shared_out.second_weighted && share_out == '0)) begin
        emit[0].camera = shared_out.second_camera;
        emit[0].u = shared_out.second_u;
        emit[0].v = shared_out.second_v;
      end else begin
        emit[0].u = shared_out.first_u;
        emit[0].v = shared_out.first_v;
        if (shared_out.second_weighted && share_out != 12'(WEIGHT_ONE)) begin
          emit_count = 2'd2;
          emit[0].last = 1'b0;
          emit[0].weight = share_out;
          emit[1] = emit[0];
          emit[1].last = 1'b1;
          emit[1].camera = shared_out.second_camera;
          emit[1].u = shared_out.second_u;
          emit[1].v = shared_out.second_v;
          emit[1].weight = 12'(WEIGHT_ONE) - share_out;
        end
      end
    end
  end

  logic       emitted_valid;
  sample_t    emitted [2];
  logic [1:0] emitted_count;
  logic       emitted_returns;

  always_ff @(posedge clk) begin
    emitted_valid <= shared_out_valid && !reset;
    emitted <= emit;
    emitted_count <= emit_count;
    emitted_returns <= shared_out.slots == 2'd2 && emit_count == 2'd1;
  end

  // a pair can put two samples out in one cycle, right after its own empty first slot, so one
  // held sample is enough to write one a cycle
  logic    pending_valid;
  sample_t pending;
  logic    output_write;
  sample_t output_data;
  logic    output_empty;
  logic    output_pop;
  sample_t output_head;

  always_comb begin
    output_write = pending_valid || emitted_valid;
    output_data = pending_valid ? pending : emitted[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= 1'b0;
      if (emitted_valid && pending_valid) begin
        pending_valid <= 1'b1;
        pending <= emitted[0];
      end else if (emitted_valid && emitted_count == 2'd2) begin
        pending_valid <= 1'b1;
        pending <= emitted[1];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && emitted_valid && pending_valid)
      assert (emitted_count == 2'd1) else $error("svm_geometry: more than one sample held");
`endif

  svm_geometry_fifo #(.WIDTH($bits(sample_t)), .DEPTH(OUTPUT_DEPTH)) output_queue (
    .clk(clk),
    .reset(reset),
    .write(output_write),
    .write_data(output_data),
    .read(output_pop),
    .empty(output_empty),
    .read_data(output_head)
  );

  // late rule again at the queue's exit: a fetch pixel whose first sample finds its deadline
  // passed leaves as late, and the second sample of a pair that went late is dropped
  logic       out_valid;
  sample_t    out_sample;
  logic       out_late;
  logic       out_drop;
  logic       pixel_open;
  logic       drop_next;
  logic       open_next;
  logic       out_take;
  logic       out_load;
  logic       exit_late_event;

  function automatic logic exit_late(input sample_t entry, input logic starts_pixel);
    return starts_pixel && entry.kind == KIND_FETCH &&
           !in_time(LINE_BITS'(entry.y) + LINE_BITS'(V_ACTIVE_START), (COLUMN_BITS+2)'(entry.x));
  endfunction

  // the queue's head is registered once in the fabric before the test, since the block RAM's
  // output alone takes most of the cycle
  logic    near_valid;
  sample_t near_sample;
  logic    near_move;

  assign out_take = out_valid && (out_drop || sample_ready);
  assign out_load = near_valid && (!out_valid || out_take);
  assign near_move = !output_empty && (!near_valid || out_load);
  assign output_pop = near_move;

  always_ff @(posedge clk)
    if (reset) begin
      near_valid <= 1'b0;
    end else if (near_move) begin
      near_valid <= 1'b1;
      near_sample <= output_head;
    end else if (out_load) begin
      near_valid <= 1'b0;
    end

  assign open_next = out_take ? out_sample.last == 1'b0 && !out_late && !out_drop : pixel_open;
  assign drop_next = out_take ? out_sample.last == 1'b0 && out_late && !out_drop : out_drop && out_valid;

  always_ff @(posedge clk) begin
    exit_late_event <= out_take && out_late && !out_drop && !reset;
    if (reset) begin
      out_valid <= 1'b0;
      pixel_open <= 1'b0;
      out_drop <= 1'b0;
      out_late <= 1'b0;
    end else begin
      pixel_open <= open_next;
      if (out_load) begin
        out_valid <= 1'b1;
        out_sample <= near_sample;
        out_drop <= drop_next;
        out_late <= !drop_next && exit_late(near_sample, !open_next);
      end else begin
        if (out_take) begin
          out_valid <= 1'b0;
          out_drop <= drop_next;
        end
        if (out_valid && !out_take)
          out_late <= !out_drop && exit_late(out_sample, !pixel_open);
      end
    end
  end

  always_comb begin
    sample = out_sample;
    if (out_late) begin
      sample.kind = KIND_LATE;
      sample.last = 1'b1;
      sample.camera = '0;
      sample.u = '0;
      sample.v = '0;
      sample.weight = 12'(WEIGHT_ONE);
    end
  end

  assign sample_valid = out_valid && !out_drop;

  // a slot returns its credit when its sample leaves, or at once if its pixel sends fewer
  // samples than it took slots
  logic returned;

  assign returned = emitted_valid && emitted_returns;

  logic [$clog2(OUTPUT_DEPTH):0] output_credit_next;

  assign output_credit_next = output_credit - slot_issue + out_take + returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_credit <= ($clog2(OUTPUT_DEPTH)+1)'(OUTPUT_DEPTH - 1);
      credit_open <= 1'b1;
    end else begin
      output_credit <= output_credit_next;
      credit_open <= output_credit_next != '0;
    end
  end

  // events; late pixels from the issue, the exit and a restart are owed and pulsed one a cycle
  logic [INDEX_BITS:0] late_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
      late_owed <= '0;
    end else begin
      late_owed <= late_owed + (INDEX_BITS+1)'(late_event) + (INDEX_BITS+1)'(exit_late_event) +
                   (restart ? (INDEX_BITS+1)'(skipped) : '0) - (INDEX_BITS+1)'(late_owed != '0);
      events.underrun <= 1'b0;
      events.late_discarded <= 1'b0;
      events.late_skipped <= late_owed != '0;
      events.capped <= capped_event;
      events.substituted <= shared_out_valid && shared_out.kind == KIND_SUBSTITUTE && shared_out.counted;
      events.gray <= shared_out_valid && shared_out.kind == KIND_GRAY;
    end
  end

endmodule
