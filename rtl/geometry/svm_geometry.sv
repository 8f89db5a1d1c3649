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
  localparam int ROW_BITS = 59;
  localparam int LENGTH_BITS = 80;
  localparam int COLUMN_STEP_BITS = 45;
  localparam int ROW_DELTA_BITS = 56;
  localparam int SQUARE_STEP_BITS = 54;
  localparam int CROSS_STEP_BITS = 65;
  localparam int LENGTH_COLUMN_BITS = 68;
  localparam int OPERAND_BITS = 42;
  localparam int PRODUCT_BITS = 86;
  localparam int PIXEL_DEPTH = 64;
  localparam int OUTPUT_DEPTH = 256;
  localparam int LINE_BITS = $clog2(V_TOTAL);
  localparam int COLUMN_BITS = $clog2(H_TOTAL);

  localparam logic signed [20:0] TWO_PI_Q16 = 21'sd411775;
  localparam logic [17:0] PITCH_MAX = 18'h3ffff;

  if (VIEW < 0 || VIEW > 1 || VIEW_WIDTH > 2047 || VIEW_HEIGHT > 2047 || LATE_MARGIN >= H_TOTAL || VIEW_WIDTH > H_TOTAL ||
      V_ACTIVE_START + VIEW_HEIGHT > V_TOTAL || CAMERA_WIDTH % 8 != 0 || CAMERA_HEIGHT % 4 != 0) begin : parameter_check
    $error("svm_geometry: unsupported sizes");
  end

  typedef logic signed [OPERAND_BITS-1:0] operand_t;
  typedef logic signed [ROW_BITS-1:0] row_t;
  typedef logic signed [LENGTH_BITS-1:0] length_t;

  // register fields
  logic view_active;
  logic perspective;
  logic ground;
  logic panorama;

  assign view_active = view.enable && view.mode != 2'd3;
  assign perspective = view.mode == MODE_PERSPECTIVE || view.mode == 2'd3;
  assign ground = view.mode == MODE_GROUND;
  assign panorama = view.mode == MODE_PANORAMA;

  function automatic logic signed [17:0] camera_rotation(input int camera, input int element);
    return $signed(cameras[camera].rotation[element]);
  endfunction

  function automatic logic signed [17:0] view_rotation(input int element);
    return $signed(view.rotation[element]);
  endfunction

  // frame and line setup

  typedef enum logic [2:0] {
    IDLE,
    FRAME,
    ROOT_SEARCH,
    LINE_ROOT,
    LINE_DOT,
    RUN
  } state_t;

  state_t state;

  // dot products a . b of three lanes, b taken one bit a cycle from the top
  typedef enum logic [1:0] {
    PHASE_VIEW,
    PHASE_CAMERA,
    PHASE_SHARED,
    PHASE_LINE
  } phase_t;

  phase_t                dot_phase;
  logic [1:0]            dot_camera;
  logic [3:0]            dot_operation;
  logic [5:0]            dot_digit;
  logic                  dot_busy;
  logic                  dot_request;
  logic [2:0]            load_wait;
  logic                  dot_load;
  logic                  dot_finish;
  logic                  dot_done;
  operand_t              dot_a [3];
  operand_t              dot_b [3];
  operand_t              lane_a [3];
  operand_t              lane_b [3];
  logic signed [OPERAND_BITS+1:0] term_sum;
  logic                  term_negate;
  logic                  term_valid;
  logic signed [PRODUCT_BITS-1:0] dot_result;

  operand_t              origin_next [3];
  operand_t              origin [3];
  operand_t              column_vector [3];
  operand_t              row_vector [3];
  operand_t              view_origin [3];
  operand_t              last_column [3];
  operand_t              turn_vector [3];
  operand_t              delta_vector [3];
  operand_t              origin_column [3];

  // frame results; a row or a length steps by its column difference along the line, and from the
  // last pixel of a line straight to the first pixel of the next by its own line difference
  row_t                  row_line [CAMERA_COUNT][2];
  logic signed [COLUMN_STEP_BITS-1:0]   row_column_step [CAMERA_COUNT][3];
  logic signed [ROW_DELTA_BITS-1:0]     row_delta [CAMERA_COUNT][3];
  logic signed [SQUARE_STEP_BITS-1:0]   length_column_column;
  logic signed [CROSS_STEP_BITS-1:0]    length_column_wrap;
  logic signed [SQUARE_STEP_BITS-1:0]   length_row_row;
  logic signed [CROSS_STEP_BITS-1:0]    length_delta_step;
  logic [26:0]           azimuth_pitch;
  logic [23:0]           ground_step;
  logic [17:0]           line_pitch;
  logic [57:0]           line_rounded;
  logic [24:0]           line_cosine;
  logic [27:0]           slope_pitch;

  // view origin ray, column and row steps of the three view types
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      column_vector[axis] = '0;
      row_vector[axis] = '0;
    end
    if (perspective) begin
      for (int axis = 0; axis < 3; axis++) begin
        column_vector[axis] = OPERAND_BITS'(view_rotation(axis * 3)) <<< 8;
        row_vector[axis] = OPERAND_BITS'(view_rotation(axis * 3 + 1)) <<< 8;
      end
    end else if (ground) begin
      for (int axis = 0; axis < 2; axis++) begin
        column_vector[axis] = OPERAND_BITS'($signed(view.ground_column_step[axis]));
        row_vector[axis] = OPERAND_BITS'($signed(view.ground_row_step[axis]));
      end
    end else begin
      row_vector[2] = OPERAND_BITS'($signed(view.slope_step));
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++)
      origin_next[axis] = '0;
    if (perspective) begin
      for (int axis = 0; axis < 3; axis++)
        origin_next[axis] = view_origin[axis];
    end else if (ground) begin
      for (int axis = 0; axis < 2; axis++)
        origin_next[axis] = OPERAND_BITS'($signed(view.ground_origin[axis])) -
                            (OPERAND_BITS'($signed(cameras[dot_camera].position[axis])) <<< 8);
      origin_next[2] = -(OPERAND_BITS'($signed(cameras[dot_camera].position[2])) <<< 8);
    end else begin
      origin_next[2] = OPERAND_BITS'($signed(view.slope));
    end
  end

  // V = R - (W - 1) C leads from the last pixel of a line to the first of the next, and
  // 2 O + R + (W - 1) C gives the first line difference of the squared length with it
  // W - 1 in signed digits (1919 is 2^11 - 2^7 - 1), so the constant takes few adders
  function automatic operand_t times_last_column(input operand_t value);
    operand_t sum;
    int       rest;
    sum = '0;
    rest = VIEW_WIDTH - 1;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (rest % 4 == 1) begin
        sum = sum + (value <<< bit_index);
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        sum = sum - (value <<< bit_index);
        rest = rest + 1;
      end
      rest = rest / 2;
    end
    return sum;
  endfunction

  // the operand vectors are registers, settled two cycles after the camera changes, and every
  // product is loaded three cycles after it is requested
  always_ff @(posedge clk)
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] <= origin_next[axis];
      last_column[axis] <= times_last_column(column_vector[axis]);
      turn_vector[axis] <= row_vector[axis] - last_column[axis];
      delta_vector[axis] <= (origin[axis] <<< 1) + (row_vector[axis] + last_column[axis]);
      origin_column[axis] <= (origin[axis] <<< 1) + column_vector[axis];
    end

  // operand sources of the three lanes, chosen by one-hot selects registered a cycle after the
  // product changes, well before its load
  typedef enum int {
    A_CENTER, A_ORIGIN, A_COLUMN, A_TURN, A_ORIGIN_COLUMN, A_DELTA, A_COLUMN_TWICE, A_ROW_TWICE,
    A_AZIMUTH, A_SLOPE, A_COSINE, A_SOURCES
  } a_source_t;

  typedef enum int {
    B_VIEW_ROW, B_CAMERA_ROW = B_VIEW_ROW + 3, B_ORIGIN = B_CAMERA_ROW + 3, B_COLUMN, B_TURN, B_ROW,
    B_TWO_PI, B_COSINE, B_PITCH, B_SOURCES
  } b_source_t;

  logic [A_SOURCES-1:0] a_select;
  logic [B_SOURCES-1:0] b_select;

  always_ff @(posedge clk) begin
    a_select <= '0;
    b_select <= '0;
    case (dot_phase)
      PHASE_VIEW: begin
        a_select[A_CENTER] <= 1'b1;
        case (dot_operation[1:0])
          2'd0: b_select[B_VIEW_ROW] <= 1'b1;
          2'd1: b_select[B_VIEW_ROW + 1] <= 1'b1;
          default: b_select[B_VIEW_ROW + 2] <= 1'b1;
        endcase
      end
      PHASE_CAMERA:
        case (dot_operation)
          4'd0, 4'd1, 4'd2: begin a_select[A_ORIGIN] <= 1'b1; b_select[B_CAMERA_ROW + int'(dot_operation) % 3] <= 1'b1; end
          4'd3, 4'd4, 4'd5: begin a_select[A_COLUMN] <= 1'b1; b_select[B_CAMERA_ROW + int'(dot_operation) % 3] <= 1'b1; end
          4'd6, 4'd7, 4'd8: begin a_select[A_TURN] <= 1'b1; b_select[B_CAMERA_ROW + int'(dot_operation) % 3] <= 1'b1; end
          4'd9: begin a_select[A_ORIGIN] <= 1'b1; b_select[B_ORIGIN] <= 1'b1; end
          4'd10: begin a_select[A_ORIGIN_COLUMN] <= 1'b1; b_select[B_COLUMN] <= 1'b1; end
          default: begin a_select[A_DELTA] <= 1'b1; b_select[B_TURN] <= 1'b1; end
        endcase
      PHASE_SHARED:
        case (dot_operation)
          4'd0: begin a_select[A_COLUMN_TWICE] <= 1'b1; b_select[B_COLUMN] <= 1'b1; end
          4'd1: begin a_select[A_COLUMN_TWICE] <= 1'b1; b_select[B_TURN] <= 1'b1; end
          4'd2: begin a_select[A_ROW_TWICE] <= 1'b1; b_select[B_ROW] <= 1'b1; end
          4'd3: begin a_select[A_ROW_TWICE] <= 1'b1; b_select[B_TURN] <= 1'b1; end
          default: begin a_select[A_AZIMUTH] <= 1'b1; b_select[B_TWO_PI] <= 1'b1; end
        endcase
      default:
        if (dot_operation == 4'd0) begin
          a_select[A_SLOPE] <= 1'b1;
          b_select[B_COSINE] <= 1'b1;
        end else begin
          a_select[A_COSINE] <= 1'b1;
          b_select[B_PITCH] <= 1'b1;
        end
    endcase
  end

  always_comb
    for (int lane = 0; lane < 3; lane++) begin
      operand_t a_sources [A_SOURCES];
      operand_t b_sources [B_SOURCES];
      a_sources = '{default: '0};
      b_sources = '{default: '0};
      a_sources[A_CENTER] = lane == 0 ? -OPERAND_BITS'($signed({1'b0, view.center_x}))
                          : lane == 1 ? -OPERAND_BITS'($signed({1'b0, view.center_y}))
                                      : OPERAND_BITS'($signed({1'b0, view.focal}));
      a_sources[A_ORIGIN] = origin[lane];
      a_sources[A_COLUMN] = column_vector[lane];
      a_sources[A_TURN] = turn_vector[lane];
      a_sources[A_ORIGIN_COLUMN] = origin_column[lane];
      a_sources[A_DELTA] = delta_vector[lane];
      a_sources[A_COLUMN_TWICE] = column_vector[lane] <<< 1;
      a_sources[A_ROW_TWICE] = row_vector[lane] <<< 1;
      if (lane == 0) begin
        a_sources[A_AZIMUTH] = $signed(view.azimuth_step[23]) ? -OPERAND_BITS'($signed(view.azimuth_step))
                                                             : OPERAND_BITS'($signed(view.azimuth_step));
        a_sources[A_SLOPE] = $signed(view.slope_step[23]) ? -(OPERAND_BITS'($signed(view.slope_step)) <<< 4)
                                                         : (OPERAND_BITS'($signed(view.slope_step)) <<< 4);
        a_sources[A_COSINE] = OPERAND_BITS'($signed({1'b0, line_cosine}));
      end
      for (int row = 0; row < 3; row++) begin
        b_sources[B_VIEW_ROW + row] = OPERAND_BITS'(view_rotation(3 * row + lane));
        b_sources[B_CAMERA_ROW + row] = OPERAND_BITS'(camera_rotation(int'(dot_camera), 3 * row + lane));
      end
      b_sources[B_ORIGIN] = origin[lane];
      b_sources[B_COLUMN] = column_vector[lane];
      b_sources[B_TURN] = turn_vector[lane];
      b_sources[B_ROW] = row_vector[lane];
      if (lane == 0) begin
        b_sources[B_TWO_PI] = OPERAND_BITS'(TWO_PI_Q16);
        b_sources[B_COSINE] = OPERAND_BITS'($signed({1'b0, line_cosine}));
        b_sources[B_PITCH] = (slope_pitch > 28'(azimuth_pitch)) ? OPERAND_BITS'($signed({1'b0, slope_pitch}))
                                                               : OPERAND_BITS'($signed({1'b0, azimuth_pitch}));
      end
      dot_a[lane] = '0;
      dot_b[lane] = '0;
      for (int source = 0; source < A_SOURCES; source++)
        dot_a[lane] = dot_a[lane] | (a_sources[source] & {OPERAND_BITS{a_select[source]}});
      for (int source = 0; source < B_SOURCES; source++)
        dot_b[lane] = dot_b[lane] | (b_sources[source] & {OPERAND_BITS{b_select[source]}});
    end

  // serial engine, one bit of each lane's b a cycle from the top, which is the sign bit and is
  // subtracted. The selected a of the three lanes are summed a stage ahead of the accumulator,
  // whose subtraction enters its carry chain below the LSB.
  always_ff @(posedge clk) begin
    if (dot_load) begin
      for (int lane = 0; lane < 3; lane++) begin
        lane_a[lane] <= dot_a[lane];
        lane_b[lane] <= dot_b[lane];
      end
    end else if (dot_busy) begin
      for (int lane = 0; lane < 3; lane++)
        lane_b[lane] <= lane_b[lane] <<< 1;
    end

    begin
      logic signed [OPERAND_BITS+1:0] term [3];
      for (int lane = 0; lane < 3; lane++)
        term[lane] = lane_b[lane][OPERAND_BITS-1] ? (OPERAND_BITS+2)'(lane_a[lane]) : '0;
      term_sum <= (term[0] + term[1]) + term[2];
      term_negate <= dot_digit == '0;
      term_valid <= dot_busy;
    end

    if (dot_load) begin
      dot_result <= '0;
    end else if (term_valid) begin
      logic [PRODUCT_BITS:0] sum;
      sum = {dot_result[PRODUCT_BITS-2:0], 1'b0, 1'b1} + {PRODUCT_BITS'(term_sum) ^ {PRODUCT_BITS{term_negate}}, term_negate};
      dot_result <= sum[PRODUCT_BITS:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_go)
      load_wait <= '0;
    else
      load_wait <= {load_wait[1:0], dot_request};
  end

  assign dot_load = load_wait[2];

  // inverse root of the panorama line length, for the line pitch
  logic [17:0] line_inverse;
  logic [5:0]  line_half_shift;
  logic [3:0]  root_wait;
  logic        line_high;
  logic [5:0]  line_down;
  logic [5:0]  line_up;
  logic [31:0] line_round;

  // ground step length by bit-serial square root of the longer step; the comparison of the
  // two steps is a register, because both are stored long before the root starts
  logic        column_longer;

  always_ff @(posedge clk)
    column_longer <= length_column_column > length_row_row;

  logic [47:0] root_radicand;
  logic [47:0] root_remainder;
  logic [23:0] root_value;
  logic [4:0]  root_bit;
  logic [49:0] root_trial;

  assign root_trial = {root_remainder, root_radicand[47:46]} - {24'(0), root_value, 2'b01};

  // pixel loop

  position_t issue_x;
  position_t issue_y;
  logic      issue;
  logic      issue_allowed;
  logic [$clog2(PIXEL_DEPTH):0] pixel_credit;
  logic      pixel_pop;

  row_t      z_pixel [CAMERA_COUNT];
  length_t   length_pixel [CAMERA_COUNT];
  logic signed [LENGTH_COLUMN_BITS-1:0] length_column [CAMERA_COUNT];
  logic [23:0] azimuth;

  // issue only inside the line FIFO's window and with room in the pixel queue. The window test
  // is a register, made a cycle ahead for the pixel that will then be next, against limits
  // registered from the window end, so it sees the window end of two cycles before, which only
  // ever lags behind. The window end lies inside the view.
  logic line_end;
  logic frame_end;
  logic window_ahead;
  logic pixel_room;

  function automatic position_t line_before(input position_t line, input logic [11:0] lines);
    logic signed [12:0] difference;
    difference = 13'(line) - 13'(lines);
    return position_t'(difference < 0 ? difference + 13'(VIEW_HEIGHT) : difference);
  endfunction

  // the window holds the end line up to the end column and whole lines from half a view before
  // it; the limits are kept for the pixel itself and for the next column or the next line
  logic [1:0]             window_wraps;
  position_t              window_lines [2];
  position_t              window_starts [2];
  logic signed [11:0]     window_columns [2];

  always_ff @(posedge clk)
    for (int step = 0; step < 2; step++) begin
      window_lines[step] <= line_before(window_end_y, 12'(step));
      window_starts[step] <= line_before(window_end_y, 12'(VIEW_HEIGHT / 2 - 1 + step));
      window_wraps[step] <= line_before(window_end_y, 12'(VIEW_HEIGHT / 2 - 1 + step)) > line_before(window_end_y, 12'(step));
      window_columns[step] <= 12'(window_end_x) - 12'(step);
    end

  function automatic logic window_holds(input position_t y, input logic line_step, input logic signed [11:0] x,
                                        input logic column_step);
    logic earlier;
    earlier = VIEW_HEIGHT / 2 > 1 &&
             (window_wraps[line_step] ? (y >= window_starts[line_step] || y < window_lines[line_step])
                                      : (y >= window_starts[line_step] && y < window_lines[line_step]));
    return (y == window_lines[line_step] && x < window_columns[column_step]) || earlier;
  endfunction

  always_ff @(posedge clk)
    if (issue)
      window_ahead <= line_end ? window_holds(issue_y, 1'b1, 12'sd0, 1'b0) : window_holds(issue_y, 1'b0, 12'(issue_x), 1'b1);
    else
      window_ahead <= window_holds(issue_y, 1'b0, 12'(issue_x), 1'b0);

  assign issue_allowed = state == RUN && window_open && window_ahead && pixel_room;
  assign issue = issue_allowed;

  // the accumulators step a cycle after the issue, from registers, because their enable reaches
  // about a thousand flip-flops across the unit
  logic stepped;
  logic stepped_line_end;

  always_ff @(posedge clk) begin
    stepped <= issue && !reset;
    stepped_line_end <= line_end;
  end
  assign frame_end = line_end && issue_y == position_t'(VIEW_HEIGHT - 1);

  always_ff @(posedge clk) begin
    dot_request <= 1'b0;
    dot_finish <= 1'b0;
    dot_done <= dot_finish;
    if (reset) begin
      state <= IDLE;
      dot_busy <= 1'b0;
      issue_x <= '0;
      issue_y <= '0;
      line_end <= 1'b0;
    end else begin
      if (dot_busy) begin
        dot_digit <= dot_digit + 1'b1;
        if (dot_digit == 6'(OPERAND_BITS - 1)) begin
          dot_busy <= 1'b0;
          dot_finish <= 1'b1;
        end
      end
      if (dot_load) begin
        dot_busy <= 1'b1;
        dot_digit <= '0;
      end

      case (state)
        IDLE: ;

        FRAME: begin
          if (!dot_busy && !dot_request && load_wait == '0 && !dot_finish && !dot_done && dot_phase == PHASE_VIEW &&
              dot_operation == 4'd0 && dot_digit == 6'd63)
            dot_request <= 1'b1;
          if (dot_done) begin
            // start the next product; the result is stored in the next cycle
            dot_request <= 1'b1;
            case (dot_phase)
              PHASE_VIEW: begin
                dot_operation <= dot_operation + 1'b1;
                if (dot_operation == 4'd2) begin
                  dot_phase <= PHASE_CAMERA;
                  dot_operation <= '0;
                  dot_camera <= '0;
                end
              end
              PHASE_CAMERA: begin
                dot_operation <= dot_operation + 1'b1;
                if (dot_operation == 4'd11) begin
                  dot_operation <= '0;
                  dot_camera <= dot_camera + 1'b1;
                  if (dot_camera == 2'd3)
                    dot_phase <= PHASE_SHARED;
                end
              end
              default: begin
                dot_operation <= dot_operation + 1'b1;
                if (dot_operation == 4'd4) begin
                  dot_request <= 1'b0;
                  state <= ROOT_SEARCH;
                  root_radicand <= column_longer ? 48'(length_column_column >>> 1) : 48'(length_row_row >>> 1);
                  root_remainder <= '0;
                  root_value <= '0;
                  root_bit <= '0;
                end
              end
            endcase
          end
        end

        ROOT_SEARCH: begin
          root_bit <= root_bit + 1'b1;
          root_radicand <= root_radicand << 2;
          if (root_trial[49]) begin
            root_remainder <= {root_remainder[45:0], root_radicand[47:46]};
            root_value <= root_value << 1;
          end else begin
            root_remainder <= root_trial[47:0];
            root_value <= {root_value[22:0], 1'b1};
          end
          if (root_bit == 5'd23) begin
            state <= LINE_ROOT;
            root_wait <= '0;
            issue_x <= '0;
            issue_y <= '0;
            line_end <= VIEW_WIDTH == 1;
          end
        end

        LINE_ROOT: begin
          root_wait <= root_wait + 1'b1;
          if (!panorama)
            state <= RUN;
          else if (root_wait == 4'd11) begin
            line_high <= line_half_shift >= 6'd27;
            line_down <= line_half_shift - 6'd27;
            line_up <= 6'd27 - line_half_shift;
          end else if (root_wait == 4'd12) begin
            line_round <= 32'(line_inverse) + ((32'(1) << line_down) >> 1);
          end else if (root_wait == 4'd13) begin
            // cosine of the slope, 2^-24, the rounding and the shift in two cycles of their own
            line_cosine <= line_high ? 25'(line_round >> line_down) : 25'(45'(line_inverse) << line_up);
            state <= LINE_DOT;
            dot_phase <= PHASE_LINE;
            dot_operation <= '0;
            dot_request <= 1'b1;
          end
        end

        LINE_DOT: begin
          if (dot_done) begin
            if (dot_operation == 4'd0) begin
              slope_pitch <= 28'((dot_result + 86'sd8388608) >>> 24);
              dot_operation <= 4'd1;
              dot_request <= 1'b1;
            end else begin
              line_rounded <= 58'((dot_result + 86'sd134217728) >>> 28);
              state <= RUN;
            end
          end
        end

        default: begin
          if (issue) begin
            // line_end follows issue_x as a register of its own
            issue_x <= issue_x + 1'b1;
            line_end <= issue_x == position_t'(VIEW_WIDTH - 2);
            if (line_end) begin
              issue_x <= '0;
              line_end <= VIEW_WIDTH == 1;
              issue_y <= issue_y + 1'b1;
              root_wait <= '0;
              state <= frame_end ? IDLE : LINE_ROOT;
            end
          end
        end
      endcase

      // a new frame restarts the loop, and pixels still in flight drain on their own
      if (frame_go) begin
        state <= FRAME;
        dot_phase <= PHASE_VIEW;
        dot_operation <= '0;
        dot_camera <= '0;
        dot_digit <= 6'd63;
        dot_busy <= 1'b0;
        dot_request <= 1'b0;
        dot_finish <= 1'b0;
        dot_done <= 1'b0;
      end
    end
  end

  assign ground_step = root_value;

  // results are stored a cycle after their product is done, under enables registered with it,
  // so that the decode of the product does not reach the wide result registers
  logic [2:0]              store_view;
  logic [11:0]             store_camera;
  logic [4:0]              store_shared;
  logic [CAMERA_COUNT-1:0] store_target;

  always_ff @(posedge clk) begin
    for (int operation = 0; operation < 3; operation++)
      store_view[operation] <= !reset && state == FRAME && dot_done && dot_phase == PHASE_VIEW &&
                               dot_operation == 4'(operation);
    for (int operation = 0; operation < 12; operation++)
      store_camera[operation] <= !reset && state == FRAME && dot_done && dot_phase == PHASE_CAMERA &&
                                 dot_operation == 4'(operation);
    for (int operation = 0; operation < 5; operation++)
      store_shared[operation] <= !reset && state == FRAME && dot_done && dot_phase == PHASE_SHARED &&
                                 dot_operation == 4'(operation);
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      store_target[camera] <= dot_camera == 2'(camera);
  end

  always_ff @(posedge clk) begin
    for (int operation = 0; operation < 3; operation++)
      if (store_view[operation])
        view_origin[operation] <= OPERAND_BITS'(dot_result);
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (store_target[camera]) begin
        for (int row = 0; row < 2; row++)
          if (store_camera[row])
            row_line[camera][row] <= ROW_BITS'(dot_result);
        for (int row = 0; row < 3; row++) begin
          if (store_camera[3 + row])
            row_column_step[camera][row] <= COLUMN_STEP_BITS'(dot_result);
          if (store_camera[6 + row])
            row_delta[camera][row] <= ROW_DELTA_BITS'(dot_result);
        end
      end
    if (store_shared[0])
      length_column_column <= SQUARE_STEP_BITS'(dot_result);
    if (store_shared[1])
      length_column_wrap <= CROSS_STEP_BITS'(dot_result);
    if (store_shared[2])
      length_row_row <= SQUARE_STEP_BITS'(dot_result);
    if (store_shared[3])
      length_delta_step <= CROSS_STEP_BITS'(dot_result);
    if (store_shared[4])
      azimuth_pitch <= 27'((dot_result + 86'sd32768) >>> 16);
  end

`ifndef SYNTHESIS
  // the frame steps are kept in the widths derived for every register value; check that each
  // result of the setup fits its register
  function automatic logic fits(input logic signed [PRODUCT_BITS-1:0] value, input int bits);
    return (value >>> (bits - 1)) == (value >>> (PRODUCT_BITS - 1));
  endfunction

  always_ff @(posedge clk)
    if (!reset && state == FRAME && dot_done) begin
      int bits;
      bits = PRODUCT_BITS;
      if (dot_phase == PHASE_CAMERA && dot_operation >= 4'd3 && dot_operation <= 4'd5)
        bits = COLUMN_STEP_BITS;
      else if (dot_phase == PHASE_CAMERA && dot_operation >= 4'd6 && dot_operation <= 4'd8)
        bits = ROW_DELTA_BITS;
      else if (dot_phase == PHASE_CAMERA && dot_operation == 4'd10)
        bits = LENGTH_COLUMN_BITS;
      else if (dot_phase == PHASE_SHARED && (dot_operation == 4'd0 || dot_operation == 4'd2))
        bits = SQUARE_STEP_BITS;
      else if (dot_phase == PHASE_SHARED && (dot_operation == 4'd1 || dot_operation == 4'd3))
        bits = CROSS_STEP_BITS;
      assert (fits(dot_result, bits)) else $error("svm_geometry: frame step does not fit %0d bits", bits);
    end
`endif

  // the clamp of the line pitch takes the cycle after the rounding
  always_ff @(posedge clk)
    line_pitch <= (line_rounded > 58'(PITCH_MAX)) ? PITCH_MAX : 18'(line_rounded);

  // ray lengths by second differences, started by the frame setup
  length_t   length_delta [CAMERA_COUNT];
  length_t   length_pixel_next [CAMERA_COUNT];
  logic signed [LENGTH_COLUMN_BITS-1:0] length_column_next [CAMERA_COUNT];

  // the accumulators step by one of two differences chosen inside their carry cells
  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : length_steps
    svm_geometry_select_add #(.WIDTH(LENGTH_BITS)) pixel_step (
      .value(length_pixel[camera]),
      .first(length_delta[camera]),
      .second(LENGTH_BITS'(length_column[camera])),
      .select(stepped_line_end),
      .sum(length_pixel_next[camera])
    );

    svm_geometry_select_add #(.WIDTH(LENGTH_COLUMN_BITS)) column_step (
      .value(length_column[camera]),
      .first(LENGTH_COLUMN_BITS'(length_column_wrap)),
      .second(LENGTH_COLUMN_BITS'(length_column_column)),
      .select(stepped_line_end),
      .sum(length_column_next[camera])
    );
  end


  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (store_target[camera]) begin
        if (store_camera[9])
          length_pixel[camera] <= LENGTH_BITS'(dot_result) + (panorama ? LENGTH_BITS'(1) <<< 40 : '0);
        if (store_camera[10])
          length_column[camera] <= LENGTH_COLUMN_BITS'(dot_result);
        if (store_camera[11])
          length_delta[camera] <= LENGTH_BITS'(dot_result);
      end
    if (state == ROOT_SEARCH) begin
      azimuth <= view.azimuth;
    end else if (stepped) begin
      for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
        length_pixel[camera] <= length_pixel_next[camera];
        length_column[camera] <= length_column_next[camera];
        if (stepped_line_end)
          length_delta[camera] <= length_delta[camera] + LENGTH_BITS'(length_delta_step);
      end
      azimuth <= stepped_line_end ? view.azimuth : azimuth + view.azimuth_step;
    end
  end

  // ranking pipeline
  // stage n holds a pixel that stepped the accumulators n cycles earlier, a cycle after its issue

  localparam int STAGE_ROOT = 9;
  localparam int STAGE_PRODUCT = STAGE_ROOT + 2;
  localparam int STAGE_Z = STAGE_PRODUCT + 1;
  localparam int STAGE_ROUNDED = STAGE_Z + 3;
  localparam int STAGE_KEY = STAGE_ROUNDED + 3;
  localparam int STAGE_SORTED = STAGE_KEY + 2;
  localparam int STAGE_THETA = STAGE_SORTED + 6;
  localparam int STAGE_PITCH = STAGE_SORTED + 7;
  localparam int STAGE_CUT = STAGE_THETA + 2;
  localparam int STAGE_RECIPROCAL = STAGE_CUT + 10;
  localparam int FRONT_LATENCY = STAGE_RECIPROCAL + 1;

  logic                    valid_s [1:FRONT_LATENCY];
  logic                    line_end_s [1:STAGE_PRODUCT];
  logic [CAMERA_COUNT-1:0] enabled_s [1:STAGE_ROOT];
  position_t               x_front;
  position_t               y_front;

  always_ff @(posedge clk) begin
    valid_s[1] <= stepped && !reset;
    line_end_s[1] <= stepped_line_end;
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      enabled_s[1][camera] <= cameras[camera].enable;
    for (int stage = 2; stage <= FRONT_LATENCY; stage++)
      valid_s[stage] <= valid_s[stage-1] && !reset;
    for (int stage = 2; stage <= STAGE_PRODUCT; stage++)
      line_end_s[stage] <= line_end_s[stage-1];
    for (int stage = 2; stage <= STAGE_ROOT; stage++)
      enabled_s[stage] <= enabled_s[stage-1];
  end

  row_t z_pixel_next [CAMERA_COUNT];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : z_steps
    svm_geometry_select_add #(.WIDTH(ROW_BITS)) step (
      .value(z_pixel[camera]),
      .first(ROW_BITS'(row_delta[camera][2])),
      .second(ROW_BITS'(row_column_step[camera][2])),
      .select(line_end_s[STAGE_PRODUCT]),
      .sum(z_pixel_next[camera])
    );
  end

  // the z rows advance as each pixel passes the panorama products, where they join the
  // panorama terms, so they need no delay line
  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (store_camera[2] && store_target[camera])
        z_pixel[camera] <= ROW_BITS'(dot_result);
      else if (valid_s[STAGE_PRODUCT])
        z_pixel[camera] <= z_pixel_next[camera];
  end

  svm_geometry_delay #(.WIDTH(2 * $bits(position_t)), .DEPTH(FRONT_LATENCY + 1)) position_delay (
    .clk(clk),
    .in_data({issue_x, issue_y}),
    .out_data({x_front, y_front})
  );

  // inverse roots; camera 0 also serves the panorama line root
  logic [17:0] inverse [CAMERA_COUNT];
  logic [5:0]  half [CAMERA_COUNT];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : roots
    svm_geometry_root #(.LENGTH_BITS(LENGTH_BITS), .TABLES(TABLES)) root (
      .clk(clk),
      .length(length_pixel[camera]),
      .inverse(inverse[camera]),
      .half_shift(half[camera])
    );
  end

  assign line_inverse = inverse[0];
  assign line_half_shift = half[0];

  // panorama direction from the quarter-wave sine, six cycles of interpolation from stage 2
  logic [21:0] position_1;
  logic [1:0]  quadrant_s [1:STAGE_ROOT-1];
  logic [21:0] sine_position;
  logic [22:0] cosine_position;
  logic [17:0] sine;
  logic [17:0] cosine;

  always_ff @(posedge clk) begin
    position_1 <= azimuth[21:0];
    sine_position <= position_1;
    cosine_position <= 23'h400000 - 23'(position_1);
    quadrant_s[1] <= azimuth[23:22];
    for (int stage = 2; stage <= STAGE_ROOT - 1; stage++)
      quadrant_s[stage] <= quadrant_s[stage-1];
  end

  svm_geometry_interpolate #(.FILE({TABLES, "geometry_sine.mem"}), .ENTRIES(1025), .LAST(18'd262143),
                             .FRACTION_BITS(12), .STEP_BITS(9), .DESCENDING(1'b0)) sine_table (
    .clk(clk),
    .index(11'(sine_position >> 12)),
    .fraction(sine_position[11:0]),
    .hold(1'b0),
    .result(sine)
  );

  svm_geometry_interpolate #(.FILE({TABLES, "geometry_sine.mem"}), .ENTRIES(1025), .LAST(18'd262143),
                             .FRACTION_BITS(12), .STEP_BITS(9), .DESCENDING(1'b0)) cosine_table (
    .clk(clk),
    .index(11'(cosine_position >> 12)),
    .fraction(cosine_position[11:0]),
    .hold(cosine_position[22]),
    .result(cosine)
  );

  // (C, S) as magnitudes and signs by quadrant, at the stage of the roots
  logic [17:0] across [2];
  logic [1:0]  across_negative;
  logic [17:0] across_front [2];
  logic [1:0]  across_negative_front;

  logic [17:0] across_next [2];
  logic [1:0]  across_negative_next;

  always_comb
    case (quadrant_s[STAGE_ROOT-1])
      2'd0: begin across_next[0] = cosine; across_next[1] = sine; across_negative_next = 2'b00; end
      2'd1: begin across_next[0] = sine; across_next[1] = cosine; across_negative_next = 2'b01; end
      2'd2: begin across_next[0] = cosine; across_next[1] = sine; across_negative_next = 2'b11; end
      default: begin across_next[0] = sine; across_next[1] = cosine; across_negative_next = 2'b10; end
    endcase

  always_ff @(posedge clk) begin
    across <= across_next;
    across_negative <= across_negative_next;
  end

  svm_geometry_delay #(.WIDTH(38), .DEPTH(FRONT_LATENCY - STAGE_ROOT)) across_delay (
    .clk(clk),
    .in_data({across[0], across[1], across_negative}),
    .out_data({across_front[0], across_front[1], across_negative_front})
  );

  logic [1:0] across_negative_s [STAGE_ROOT+1:STAGE_PRODUCT];

  always_ff @(posedge clk) begin
    across_negative_s[STAGE_ROOT+1] <= across_negative;
    for (int stage = STAGE_ROOT + 2; stage <= STAGE_PRODUCT; stage++)
      across_negative_s[stage] <= across_negative_s[stage-1];
  end

  // shared multipliers: panorama z rows of every camera, or in ground views the step length
  // times the inverse root of the nearest two after the sort. The panorama operands enter a
  // stage early, at the stage of the roots, so that the products can be turned in a stage of
  // their own before they join the z rows.
  logic signed [17:0] shared_a [CAMERA_COUNT][2];
  logic [17:0]        shared_b [CAMERA_COUNT][2];
  logic [35:0]        shared_raw [CAMERA_COUNT][2];
  logic signed [36:0] shared_product [CAMERA_COUNT][2];
  logic [17:0]        rank_inverse [2];

  always_comb
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      shared_a[camera][0] = camera_rotation(camera, 6);
      shared_b[camera][0] = across_next[0];
      shared_a[camera][1] = camera_rotation(camera, 7);
      shared_b[camera][1] = across_next[1];
      if (ground && camera < 2) begin
        shared_a[camera][0] = $signed(rank_inverse[camera] - 18'h20000);
        shared_b[camera][0] = ground_step[17:0];
        shared_a[camera][1] = $signed(rank_inverse[camera] - 18'h20000);
        shared_b[camera][1] = 18'(ground_step[23:18]);
      end
    end

  // the operands and the product are held in the multiplier's own registers
  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : shared_multipliers
    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
        .clk(clk),
        .a(shared_a[camera][lane]),
        .b(shared_b[camera][lane]),
        .product(shared_raw[camera][lane])
      );

      assign shared_product[camera][lane] = 37'($signed(shared_raw[camera][lane]));
    end
  end

  // base + 4 (+-first +-second) as two carry chains in two stages, each taking its subtraction
  // below the LSB; the magnitudes (C, S) enter the multipliers unsigned, so the products need
  // no correction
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

  logic signed [37:0] z_turned [CAMERA_COUNT];
  row_t               z_full [CAMERA_COUNT];

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      z_turned[camera] <= turn(shared_product[camera][0], shared_product[camera][1], across_negative_s[STAGE_PRODUCT-1]);
      z_full[camera] <= panorama ? add_turned(z_pixel[camera], z_turned[camera], across_negative_s[STAGE_PRODUCT][0])
                                 : z_pixel[camera];
    end

  // roots reach the rounding, the keys and the sort
  logic [5:0]  half_rounding [CAMERA_COUNT];
  logic [17:0] inverse_key [CAMERA_COUNT];
  logic [17:0] inverse_sort [CAMERA_COUNT];
  logic [5:0]  half_sort [CAMERA_COUNT];

  logic [5:0]  half_product [CAMERA_COUNT];
  logic [6:0]  z_limit [CAMERA_COUNT];

  svm_geometry_delay #(.WIDTH(CAMERA_COUNT * 6), .DEPTH(STAGE_Z - 1 - STAGE_ROOT)) half_delay (
    .clk(clk),
    .in_data({half[0], half[1], half[2], half[3]}),
    .out_data({half_product[0], half_product[1], half_product[2], half_product[3]})
  );

  // z must fit 19 + e/2 bits, so its magnitude must stay below bit e/2 + 18
  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      half_rounding[camera] <= half_product[camera];
      z_limit[camera] <= 7'(half_product[camera]) + 7'd18;
    end

  svm_geometry_delay #(.WIDTH(CAMERA_COUNT * 18), .DEPTH(STAGE_ROUNDED - 1 - STAGE_ROOT)) inverse_delay (
    .clk(clk),
    .in_data({inverse[0], inverse[1], inverse[2], inverse[3]}),
    .out_data({inverse_key[0], inverse_key[1], inverse_key[2], inverse_key[3]})
  );

  svm_geometry_delay #(.WIDTH(CAMERA_COUNT * 24), .DEPTH(STAGE_SORTED - 1 - STAGE_ROOT)) root_delay (
    .clk(clk),
    .in_data({inverse[0], half[0], inverse[1], half[1], inverse[2], half[2], inverse[3], half[3]}),
    .out_data({inverse_sort[0], half_sort[0], inverse_sort[1], half_sort[1],
               inverse_sort[2], half_sort[2], inverse_sort[3], half_sort[3]})
  );

  // a magnitude fits below bit L when no bit from L up is set. The test takes two stages: the
  // ors of the 8-bit groups and the bits of group L / 8 are registered, then combined.
  function automatic logic [7:0] group_ors(input logic [63:0] magnitude);
    logic [7:0] result;
    for (int group = 0; group < 8; group++)
      result[group] = |magnitude[8 * group +: 8];
    return result;
  endfunction

  function automatic logic [7:0] limit_group(input logic [63:0] magnitude, input logic [3:0] group);
    return group[3] ? '0 : magnitude[8 * group[2:0] +: 8];
  endfunction

  function automatic logic reaches_limit(input logic [7:0] groups, input logic [7:0] border, input logic [6:0] limit);
    logic result;
    result = 1'b0;
    for (int group = 0; group < 8; group++)
      if (!limit[6] && 3'(group) > limit[5:3] && groups[group])
        result = 1'b1;
    for (int position = 0; position < 8; position++)
      if (3'(position) >= limit[2:0] && border[position])
        result = 1'b1;
    return result;
  endfunction

  // z rounded to the root's scale and saturated to 18 bits, as ((2 z) >>> e/2 + 1) >>> 1, so
  // only the low 20 bits of the shift are needed once z is known to fit 19 + e/2 bits. The
  // shift takes a stage for the steps of eight bits and one for the rest.
  logic signed [26:0] z_coarse [CAMERA_COUNT];
  logic [2:0]         z_fine [CAMERA_COUNT];
  logic [7:0]         z_groups [CAMERA_COUNT];
  logic [7:0]         z_border [CAMERA_COUNT];
  logic [6:0]         z_cut [CAMERA_COUNT];
  logic signed [19:0] z_low [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] z_over;
  logic [CAMERA_COUNT-1:0] z_negative [2];
  logic signed [17:0] z_rounded [CAMERA_COUNT];
  row_t               z_sort [CAMERA_COUNT];

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      logic [63:0] magnitude;
      z_coarse[camera] <= 27'(shift_down(128'(z_full[camera]) <<< 1, {1'b0, half_rounding[camera][5:3], 3'b000}));
      z_fine[camera] <= half_rounding[camera][2:0];
      magnitude = 64'(z_full[camera][ROW_BITS-2:0] ^ {(ROW_BITS-1){z_full[camera][ROW_BITS-1]}});
      z_groups[camera] <= group_ors(magnitude);
      z_border[camera] <= limit_group(magnitude, z_limit[camera][6:3]);
      z_cut[camera] <= z_limit[camera];
      z_negative[0][camera] <= z_full[camera][ROW_BITS-1];
    end

  always_ff @(posedge clk)
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      z_low[camera] <= 20'(z_coarse[camera] >>> z_fine[camera]);
      z_over[camera] <= reaches_limit(z_groups[camera], z_border[camera], z_cut[camera]);
      z_negative[1][camera] <= z_negative[0][camera];
    end

  // the rounded z goes straight into the key multiplier's input register
  always_comb
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      if (z_over[camera])
        z_rounded[camera] = z_negative[1][camera] ? -18'sd131072 : 18'sd131071;
      else if (z_low[camera] >= 20'sd262143)
        z_rounded[camera] = 18'sd131071;
      else if (z_low[camera] <= -20'sd262146)
        z_rounded[camera] = -18'sd131072;
      else
        z_rounded[camera] = 18'((z_low[camera] + 20'sd1) >>> 1);

  svm_geometry_delay #(.WIDTH(CAMERA_COUNT * ROW_BITS), .DEPTH(STAGE_SORTED - 1 - STAGE_Z)) z_full_delay (
    .clk(clk),
    .in_data({z_full[0], z_full[1], z_full[2], z_full[3]}),
    .out_data({z_sort[0], z_sort[1], z_sort[2], z_sort[3]})
  );

  // keys, s1.16, the inverse root entering its multiplier unsigned
  logic [35:0]        key_raw [CAMERA_COUNT];
  logic signed [17:0] key [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] usable_s [STAGE_ROOT+1:STAGE_KEY];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : key_multipliers
    svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
      .clk(clk),
      .a(z_rounded[camera]),
      .b(inverse_key[camera]),
      .product(key_raw[camera])
    );
  end

  // the rounding takes a stage of its own after the multiplier, the clamp the next
  logic signed [19:0] key_rounded [CAMERA_COUNT];

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      key_rounded[camera] <= 20'((37'($signed(key_raw[camera])) + 37'sd65536) >>> 17);
      key[camera] <= (key_rounded[camera] > 20'sd65536) ? 18'sd65536
                     : (key_rounded[camera] < -20'sd65536) ? -18'sd65536 : 18'(key_rounded[camera]);
    end
    // a zero length leaves the root's half shift at all ones
    for (int camera = 0; camera < CAMERA_COUNT; camera++)
      usable_s[STAGE_ROOT+1][camera] <= enabled_s[STAGE_ROOT][camera] && half[camera] != 6'h3f;
    for (int stage = STAGE_ROOT + 2; stage <= STAGE_KEY; stage++)
      usable_s[stage] <= usable_s[stage-1];
  end

  // sort by decreasing key, equal keys keep the lower camera first: the ranks take one stage and
  // the selection the next
  typedef struct packed {
    logic [1:0] nearest;
    logic [1:0] second;
    logic [2:0] usable_count;
    row_t       nearest_z;
    row_t       second_z;
  } rank_t;

  logic [1:0]              rank_next [CAMERA_COUNT];
  logic [1:0]              rank [CAMERA_COUNT];
  logic [CAMERA_COUNT-1:0] ranked_usable;
  logic signed [17:0]      ranked_key [CAMERA_COUNT];
  logic [1:0]              rank_camera [3];
  logic signed [17:0]      rank_key [3];
  logic [2:0]              usable_count;
  row_t                    rank_z [2];
  logic [5:0]              rank_half [2];
  rank_t                   rank_front;

  always_comb begin
    for (int camera = 0; camera < CAMERA_COUNT; camera++) begin
      logic [1:0] count;
      count = '0;
      for (int other = 0; other < CAMERA_COUNT; other++)
        if (other != camera && usable_s[STAGE_KEY][other] &&
            (key[other] > key[camera] || (key[other] == key[camera] && other < camera)))
          count = count + 1'b1;
      rank_next[camera] = count;
    end
  end

  always_ff @(posedge clk) begin
    rank <= rank_next;
    ranked_usable <= usable_s[STAGE_KEY];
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
      rank_z[position] <= '0;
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
              rank_z[position] <= z_sort[camera];
              rank_inverse[position] <= inverse_sort[camera];
              rank_half[position] <= half_sort[camera];
            end
          end
  end

  svm_geometry_delay #(.WIDTH($bits(rank_t)), .DEPTH(FRONT_LATENCY - STAGE_SORTED)) rank_delay (
    .clk(clk),
    .in_data({rank_camera[0], rank_camera[1], usable_count, rank_z[0], rank_z[1]}),
    .out_data(rank_front)
  );

  // ranking angles from the arc cosine
  logic [17:0] theta [3];
  logic [1:0]  rank_camera_theta [2];
  logic [2:0]  usable_count_theta;

  for (genvar position = 0; position < 3; position++) begin : arc_cosines
    logic [17:0] key_position;

    assign key_position = 18'(rank_key[position]) + 18'h10000;

    svm_geometry_interpolate #(.FILE({TABLES, "geometry_acos.mem"}), .ENTRIES(2049), .LAST(18'd0),
                               .FRACTION_BITS(6), .STEP_BITS(12), .DESCENDING(1'b1)) table_acos (
      .clk(clk),
      .index(key_position[17] ? 12'd2048 : {1'b0, key_position[16:6]}),
      .fraction(key_position[5:0]),
      .hold(key_position[17]),
      .result(theta[position])
    );
  end

  svm_geometry_delay #(.WIDTH(7), .DEPTH(STAGE_THETA - STAGE_SORTED)) rank_camera_delay (
    .clk(clk),
    .in_data({rank_camera[0], rank_camera[1], usable_count}),
    .out_data({rank_camera_theta[0], rank_camera_theta[1], usable_count_theta})
  );

  // minification pitch of the nearest two, (S rs) << (3 - e/2) in ground views and
  // rs << (27 - e/2) in perspective views, both as rnd(P << 3, e/2); the two multipliers of a
  // camera take (rs - 2^17) times the low 18 and the top six bits of S, and S 2^17 is added
  localparam int PITCH_OPERANDS = STAGE_SORTED + 1;

  logic [5:0]  pitch_half_s [PITCH_OPERANDS:STAGE_PITCH-3][2];
  logic [17:0] pitch_inverse_s [PITCH_OPERANDS:PITCH_OPERANDS+1][2];
  logic [6:0]  pitch_limit [2];
  logic [47:0] pitch_low [2];
  logic signed [23:0] pitch_high [2];
  logic [41:0] pitch_product [2];
  logic [26:0] pitch_coarse [2];
  logic [2:0]  pitch_fine [2];
  logic [7:0]  pitch_groups [2];
  logic [7:0]  pitch_border [2];
  logic [6:0]  pitch_cut [2];
  logic [19:0] pitch_shifted [2];
  logic [1:0]  pitch_over;
  logic [17:0] pitch [2];
  logic [17:0] pitch_front [2];

  always_ff @(posedge clk) begin
    pitch_half_s[PITCH_OPERANDS] <= rank_half;
    pitch_inverse_s[PITCH_OPERANDS] <= rank_inverse;
    for (int stage = PITCH_OPERANDS + 1; stage <= STAGE_PITCH - 3; stage++)
      pitch_half_s[stage] <= pitch_half_s[stage-1];
    pitch_inverse_s[PITCH_OPERANDS+1] <= pitch_inverse_s[PITCH_OPERANDS];
    for (int position = 0; position < 2; position++) begin
      // the two products are summed over two stages, the constant S 2^17 joining the first
      if (ground) begin
        pitch_low[position] <= 48'(shared_product[position][0]) + (48'(ground_step) << 17);
        pitch_high[position] <= 24'(shared_product[position][1]);
      end else begin
        pitch_low[position] <= 48'(pitch_inverse_s[PITCH_OPERANDS+1][position]) << 24;
        pitch_high[position] <= '0;
      end
      pitch_product[position] <= 42'(pitch_low[position] + (48'(pitch_high[position]) << 18));
      // the shift reaches 2^19 exactly when the product has a bit at e/2 + 15 or above
      pitch_limit[position] <= 7'(pitch_half_s[STAGE_PITCH-4][position]) + 7'd15;
      pitch_coarse[position] <= 27'(shift_down(128'({pitch_product[position], 4'b0000}),
                                               {1'b0, pitch_half_s[STAGE_PITCH-3][position][5:3], 3'b000}));
      pitch_fine[position] <= pitch_half_s[STAGE_PITCH-3][position][2:0];
      pitch_groups[position] <= group_ors(64'(pitch_product[position]));
      pitch_border[position] <= limit_group(64'(pitch_product[position]), pitch_limit[position][6:3]);
      pitch_cut[position] <= pitch_limit[position];
      pitch_shifted[position] <= 20'(pitch_coarse[position] >> pitch_fine[position]);
      pitch_over[position] <= reaches_limit(pitch_groups[position], pitch_border[position], pitch_cut[position]);
      if (panorama)
        pitch[position] <= line_pitch;
      else if (pitch_over[position] || pitch_shifted[position] == 20'h7ffff)
        pitch[position] <= PITCH_MAX;
      else
        pitch[position] <= 18'((pitch_shifted[position] + 1'b1) >> 1);
    end
  end

  svm_geometry_delay #(.WIDTH(36), .DEPTH(FRONT_LATENCY - STAGE_PITCH)) pitch_delay (
    .clk(clk),
    .in_data({pitch[0], pitch[1]}),
    .out_data({pitch_front[0], pitch_front[1]})
  );

`ifndef SYNTHESIS
  // the panorama line pitch is read without a delay, so it must not change while a pixel of
  // the line before is in the front part; it changes a cycle after the new line starts
  logic [17:0] line_pitch_last;

  always_ff @(posedge clk) begin
    line_pitch_last <= line_pitch;
    if (!reset && line_pitch != line_pitch_last)
      for (int stage = 2; stage <= FRONT_LATENCY; stage++)
        assert (!valid_s[stage]) else $error("svm_geometry: line pitch changed under a pixel");
  end
`endif

  // cut and clamped angle of the nearest two, over two stages
  logic [20:0] near_cut;
  logic [20:0] clamped [2];
  logic [20:0] field_limit [2];
  logic [20:0] reciprocal_input [4];
  logic [1:0]  below_cut;
  logic [17:0] theta_front [2];

  always_ff @(posedge clk) begin
    logic [20:0] third;
    logic [20:0] cut;
    third = (usable_count_theta >= 3'd3) ? 21'(theta[2]) : 21'h100000;
    cut = 21'(theta[0]) + 21'(view.blend_band);
    near_cut <= (third < cut) ? third : cut;
    for (int position = 0; position < 2; position++) begin
      logic [20:0] angle;
      angle = 21'(theta[position]);
      if (21'(view.angle_min) > angle)
        angle = 21'(view.angle_min);
      if (angle == '0)
        angle = 21'd1;
      clamped[position] <= angle;
      field_limit[position] <= 21'(cameras[rank_camera_theta[position]].field_limit);
    end
  end

  always_ff @(posedge clk)
    for (int position = 0; position < 2; position++) begin
      logic [20:0] cut;
      cut = (field_limit[position] < near_cut) ? field_limit[position] : near_cut;
      reciprocal_input[2 * position] <= clamped[position];
      reciprocal_input[2 * position + 1] <= cut;
      below_cut[position] <= clamped[position] < field_limit[position] && clamped[position] < near_cut;
    end

  svm_geometry_delay #(.WIDTH(36), .DEPTH(FRONT_LATENCY - STAGE_THETA)) theta_delay (
    .clk(clk),
    .in_data({theta[0], theta[1]}),
    .out_data({theta_front[0], theta_front[1]})
  );

  // reciprocals 2^32 / g: the bit length from 8-bit groups over two stages, the normalized
  // mantissa, six cycles of interpolation and the final shift
  logic [32:0] reciprocal [4];

  for (genvar term = 0; term < 4; term++) begin : reciprocals
    logic [20:0] input_s [1:2];
    logic [2:0]  group_set_1;
    logic [3:0]  group_length_1 [3];
    logic [4:0]  shift_s [2:9];
    logic [17:0] mantissa_3;
    logic [17:0] value_9;

    // m = g << s with s = 18 - bitlength(g) is the top 18 bits of g << (21 - bitlength(g)), and
    // the result v << (s - 2) is (v << (21 - bitlength(g))) >> 5
    always_ff @(posedge clk) begin
      logic [23:0] padded;
      logic [4:0]  length;
      input_s[1] <= reciprocal_input[term];
      padded = 24'(reciprocal_input[term]);
      for (int group = 0; group < 3; group++) begin
        group_set_1[group] <= |padded[8 * group +: 8];
        group_length_1[group] <= 4'(bit_length(64'(padded[8 * group +: 8])));
      end
      input_s[2] <= input_s[1];
      length = '0;
      for (int group = 0; group < 3; group++)
        if (group_set_1[group])
          length = 5'(8 * group) + 5'(group_length_1[group]);
      shift_s[2] <= 5'd21 - length;
      mantissa_3 <= 18'(shift_up(128'(input_s[2]), 7'(shift_s[2])) >> 3);
      for (int stage = 3; stage <= 9; stage++)
        shift_s[stage] <= shift_s[stage-1];
      reciprocal[term] <= 33'(shift_up(128'(value_9), 7'(shift_s[9])) >> 5);
    end

    svm_geometry_interpolate #(.FILE({TABLES, "geometry_reciprocal.mem"}), .ENTRIES(1025), .LAST(18'd65536),
                               .FRACTION_BITS(7), .STEP_BITS(8), .DESCENDING(1'b1)) table_reciprocal (
      .clk(clk),
      .index(11'((mantissa_3 - 18'h20000) >> 7)),
      .fraction(mantissa_3[6:0]),
      .hold(1'b0),
      .result(value_9)
    );
  end

  logic [1:0] below_cut_s [STAGE_CUT+1:STAGE_RECIPROCAL];

  always_ff @(posedge clk) begin
    below_cut_s[STAGE_CUT+1] <= below_cut;
    for (int stage = STAGE_CUT + 2; stage <= STAGE_RECIPROCAL; stage++)
      below_cut_s[stage] <= below_cut_s[stage-1];
  end

  // angular terms of the nearest two
  logic [32:0] raw [2];

  always_ff @(posedge clk)
    for (int position = 0; position < 2; position++)
      raw[position] <= below_cut_s[STAGE_RECIPROCAL][position] ? reciprocal[2 * position] - reciprocal[2 * position + 1] : '0;

  // pixel queue

  // an entry is kept in three parts: the fields of the issue decision, the head of the slot and
  // the body, which follows a cycle later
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
    row_t        nearest_z;
    row_t        second_z;
    logic [17:0] nearest_theta;
    logic [17:0] second_theta;
    logic [17:0] nearest_pitch;
    logic [17:0] second_pitch;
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
    fields_in.usable_count = rank_front.usable_count;
    fields_in.nearest = rank_front.nearest;
    fields_in.second = rank_front.second;
    fields_in.second_weighted = raw[1] != '0;
    head_in.x = x_front;
    head_in.y = y_front;
    head_in.nearest = rank_front.nearest;
    head_in.second = rank_front.second;
    head_in.across_cosine = across_front[0];
    head_in.across_sine = across_front[1];
    head_in.across_negative = across_negative_front;
    body_in.nearest_z = rank_front.nearest_z;
    body_in.second_z = rank_front.second_z;
    body_in.nearest_theta = theta_front[0];
    body_in.second_theta = theta_front[1];
    body_in.nearest_pitch = pitch_front[0];
    body_in.second_pitch = pitch_front[1];
    body_in.nearest_raw = raw[0];
    body_in.second_raw = raw[1];
  end

  svm_geometry_split_fifo #(.HEAD_WIDTH($bits(pixel_head_t)), .STATUS_WIDTH($bits(pixel_fields_t)),
                            .BODY_WIDTH($bits(pixel_body_t)), .DEPTH(PIXEL_DEPTH)) pixel_queue (
    .clk(clk),
    .reset(reset),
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
    if (reset) begin
      pixel_credit <= ($clog2(PIXEL_DEPTH)+1)'(PIXEL_DEPTH);
      pixel_room <= 1'b1;
    end else begin
      pixel_credit <= pixel_credit_next;
      pixel_room <= pixel_credit_next != '0;
    end
  end

  // projection issue

  logic [$clog2(OUTPUT_DEPTH):0] output_credit;
  logic        credit_open;
  logic        slot_issue;
  logic        second_slot;
  logic [11:0] line_seconds;

  // late rule thresholds, registered from the raster position alone: the raster line and the
  // line after it, the lines from two ahead to half a frame ahead, and the column limits of the
  // same and the next line. The position line is below V_TOTAL.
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

  // what the decision needs of the head and the two entries after it, registered: the late rule's
  // comparisons against the thresholds and the pixel kind without the late rule
  typedef struct packed {
    logic check;
    logic same_line;
    logic same_in_time;
    logic next_line;
    logic next_in_time;
    logic later_line;
    logic first_column;
    logic last_column;
    logic none_usable;
    logic nearest_shown;
    logic candidate;
  } queued_t;

  function automatic queued_t queued(input pixel_fields_t entry);
    queued_t result;
    result.check = late_check;
    result.same_line = entry.raster_line == line_now;
    result.same_in_time = $signed(entry.column) >= column_now;
    result.next_line = entry.raster_line == line_next;
    result.next_in_time = $signed(entry.column) >= column_next;
    result.later_line = V_TOTAL / 2 > 2 &&
                        (range_wraps ? (entry.raster_line >= range_first || entry.raster_line < range_end)
                                     : (entry.raster_line >= range_first && entry.raster_line < range_end));
    result.first_column = entry.first_column;
    result.last_column = entry.last_column;
    result.none_usable = entry.usable_count == '0;
    result.nearest_shown = camera_shown[entry.nearest];
    result.candidate = entry.usable_count >= 3'd2 && camera_shown[entry.second] && entry.second_weighted;
    return result;
  endfunction

  queued_t queued_s [3];

  always_ff @(posedge clk)
    for (int offset = 0; offset < 3; offset++)
      queued_s[offset] <= queued(fields[offset]);

  // the decision of a pixel is a register: it is formed for the head of the queue while the
  // head waits, and for the entry after it in the cycle the head leaves, so the pop and the
  // slot follow from registers alone
  typedef struct packed {
    sample_kind_t kind;
    logic         counted;
    logic         pair;
    logic         capped;
    logic         first_column;
    logic         last_column;
  } decision_t;

  // late rule: the pixel's raster time is less than LATE_MARGIN columns ahead of the raster.
  // below_cap says whether the line's count of second projections is below SECOND_CAP.
  function automatic decision_t decide(input queued_t entry, input logic below_cap);
    decision_t result;
    logic      late;
    late = entry.check && !((entry.same_line && entry.same_in_time) || (entry.next_line && entry.next_in_time) ||
                            entry.later_line);
    result.kind = KIND_FETCH;
    result.counted = 1'b0;
    if (late)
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

  // SECOND_CAP comparisons, registered for the count that line_seconds holds in the next cycle
  always_ff @(posedge clk) begin
    cap_open <= view.second_cap != '0;
    if (reset || frame_go)
      below_cap <= view.second_cap != '0;
    else if (slot_issue && !second_slot && decision.first_column)
      below_cap <= decision.pair ? view.second_cap > 12'd1 : view.second_cap != '0;
    else if (slot_issue && !second_slot && decision.pair)
      below_cap <= 13'(line_seconds) + 13'd1 < 13'(view.second_cap);
    else
      below_cap <= line_seconds < view.second_cap;
  end

  // the registered fields were read a cycle ago, so the head is one entry further on if that
  // cycle popped. The count is zero at the first column and in the cycle of a new frame, and
  // after a pop also when the pixel that leaves was alone in the first column.
  always_ff @(posedge clk) begin
    decision_t candidates [4];
    logic      left_first;
    left_first = !second_slot && decision.first_column;
    for (int offset = 0; offset < 3; offset++) begin
      logic zero_head;
      logic zero_next;
      zero_head = queued_s[offset].first_column || frame_go;
      zero_next = zero_head || left_first;
      if (offset < 2)
        candidates[offset] = decide(queued_s[offset], zero_head ? cap_open : below_cap);
      if (offset > 0)
        candidates[offset + 1] = decide(queued_s[offset], zero_next ? cap_open : below_cap);
    end
    popped_before <= pixel_pop && !reset;
    case ({popped_before, pixel_pop})
      2'b00: decision <= candidates[0];
      2'b01: decision <= candidates[2];
      2'b10: decision <= candidates[1];
      default: decision <= candidates[3];
    endcase
  end

  assign slot_issue = !pixel_empty && credit_open;
  assign pixel_pop = slot_issue && (second_slot || !decision.pair);

  // projection slot: camera, x and y rows from the issue-side accumulators, z row from the queue
  row_t issue_row [CAMERA_COUNT][2];
  row_t issue_row_next [CAMERA_COUNT][2];

  for (genvar camera = 0; camera < CAMERA_COUNT; camera++) begin : row_steps
    for (genvar axis = 0; axis < 2; axis++) begin : axes
      svm_geometry_select_add #(.WIDTH(ROW_BITS)) step (
        .value(issue_row[camera][axis]),
        .first(ROW_BITS'(row_delta[camera][axis])),
        .second(ROW_BITS'(row_column_step[camera][axis])),
        .select(decision.last_column),
        .sum(issue_row_next[camera][axis])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROOT_SEARCH) begin
      for (int camera = 0; camera < CAMERA_COUNT; camera++)
        for (int axis = 0; axis < 2; axis++)
          issue_row[camera][axis] <= row_line[camera][axis];
    end else if (pixel_pop) begin
      for (int camera = 0; camera < CAMERA_COUNT; camera++)
        for (int axis = 0; axis < 2; axis++)
          issue_row[camera][axis] <= issue_row_next[camera][axis];
    end
  end

  typedef struct packed {
    sample_kind_t kind;
    logic        counted;
    logic        capped;
    logic        project;
    logic        pair_first;
    logic        pair_second;
    logic [1:0]  camera;
    logic [1:0]  other_camera;
    position_t   x;
    position_t   y;
    logic [32:0] raw;
    logic [17:0] theta;
    logic [17:0] pitch;
  } slot_t;

  slot_t       slot_1;
  slot_t       slot_2;
  logic        slot_valid_1;
  row_t        ray_1 [2];
  logic        late_event;
  logic        capped_event;

  always_ff @(posedge clk) begin
    late_event <= slot_issue && !second_slot && decision.kind == KIND_LATE;
    capped_event <= slot_issue && !second_slot && decision.capped;
    slot_valid_1 <= slot_issue && !reset;
    slot_1.kind <= second_slot ? KIND_FETCH : decision.kind;
    slot_1.counted <= !second_slot && decision.counted;
    slot_1.capped <= !second_slot && decision.capped;
    slot_1.project <= second_slot || decision.kind == KIND_FETCH;
    slot_1.pair_first <= decision.pair && !second_slot;
    slot_1.pair_second <= second_slot;
    slot_1.camera <= second_slot ? head.second : head.nearest;
    slot_1.other_camera <= head.second;
    slot_1.x <= head.x;
    slot_1.y <= head.y;
    // the body fields join at stage 2
    slot_1.raw <= '0;
    slot_1.theta <= '0;
    slot_1.pitch <= '0;
    ray_1[0] <= issue_row[second_slot ? head.second : head.nearest][0];
    ray_1[1] <= issue_row[second_slot ? head.second : head.nearest][1];
  end

  // stage 2: the body of the slot's entry, which the queue delivers a cycle after its head
  always_ff @(posedge clk) begin
    slot_2 <= slot_1;
    slot_2.raw <= slot_1.pair_second ? body.second_raw : body.nearest_raw;
    slot_2.theta <= slot_1.pair_second ? body.second_theta : body.nearest_theta;
    slot_2.pitch <= slot_1.pair_second ? body.second_pitch : body.nearest_pitch;
  end

  always_ff @(posedge clk) begin
    if (reset || frame_go) begin
      second_slot <= 1'b0;
      line_seconds <= '0;
    end else if (slot_issue) begin
      second_slot <= decision.pair && !second_slot;
      if (!second_slot) begin
        line_seconds <= (decision.first_column ? '0 : line_seconds) + 12'(decision.pair);
      end
    end
  end

  // panorama x and y rows of the projected camera: the operands come with the head and enter
  // the multipliers' own registers at stage 1, the products are turned at stage 3
  logic [1:0]         slot_camera;
  logic [35:0]        row_raw [2][2];
  logic signed [36:0] row_product [2][2];
  logic signed [37:0] row_turned [2];
  logic [1:0]  camera_s [2:9];
  logic        project_s [2:9];
  logic        slot_valid_s [2:9];
  row_t        ray_s [2:3][3];
  logic [1:0]  slot_negative_s [1:3];

  assign slot_camera = second_slot ? head.second : head.nearest;

  for (genvar axis = 0; axis < 2; axis++) begin : row_multipliers
    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
        .clk(clk),
        .a(camera_rotation(int'(slot_camera), axis * 3 + lane)),
        .b(lane == 0 ? head.across_cosine : head.across_sine),
        .product(row_raw[axis][lane])
      );

      assign row_product[axis][lane] = 37'($signed(row_raw[axis][lane]));
    end
  end

  always_ff @(posedge clk) begin
    camera_s[2] <= slot_1.camera;
    project_s[2] <= slot_1.project;
    slot_valid_s[2] <= slot_valid_1 && !reset;
    ray_s[2][0] <= ray_1[0];
    ray_s[2][1] <= ray_1[1];
    ray_s[2][2] <= slot_1.pair_second ? body.second_z : body.nearest_z;
    slot_negative_s[1] <= head.across_negative;
    for (int stage = 3; stage <= 9; stage++) begin
      camera_s[stage] <= camera_s[stage-1];
      project_s[stage] <= project_s[stage-1];
      slot_valid_s[stage] <= slot_valid_s[stage-1] && !reset;
    end
    ray_s[3] <= ray_s[2];
    for (int stage = 2; stage <= 3; stage++)
      slot_negative_s[stage] <= slot_negative_s[stage-1];
    for (int axis = 0; axis < 2; axis++)
      row_turned[axis] <= turn(row_product[axis][0], row_product[axis][1], slot_negative_s[2]);
  end

  // stage 4: camera ray Q
  row_t ray_4 [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++)
      ray_4[axis] <= panorama ? add_turned(ray_s[3][axis], row_turned[axis], slot_negative_s[3][0]) : ray_s[3][axis];
    ray_4[2] <= ray_s[3][2];
  end

  // stages 5 to 9: block normalization to 24 bits; the bit length of the largest magnitude is
  // that of the three magnitudes ored together, found over two stages from 8-bit groups
  logic [ROW_BITS-1:0] combined_5;
  row_t                ray_s2 [5:6][3];
  logic [7:0]          group_set_6;
  logic [3:0]          group_length_6 [8];
  logic                zero_ray_s [6:9];

  always_ff @(posedge clk) begin
    logic [ROW_BITS-1:0] combined;
    logic [63:0]         padded;
    combined = '0;
    for (int axis = 0; axis < 3; axis++)
      combined = combined | (ray_4[axis] < 0 ? ROW_BITS'(-ray_4[axis]) : ROW_BITS'(ray_4[axis]));
    combined_5 <= combined;
    ray_s2[5] <= ray_4;
    padded = 64'(combined_5);
    for (int group = 0; group < 8; group++) begin
      group_set_6[group] <= |padded[8 * group +: 8];
      group_length_6[group] <= 4'(bit_length(64'(padded[8 * group +: 8])));
    end
    zero_ray_s[6] <= combined_5 == '0;
    ray_s2[6] <= ray_s2[5];
    for (int stage = 7; stage <= 9; stage++)
      zero_ray_s[stage] <= zero_ray_s[stage-1];
  end

  // rnd(Q, n) as ((2 Q) >>> n + 1) >>> 1, taken as ((Q << 24) >>> b + 1) >>> 1 with b the bit
  // length, which is also the exact left shift when n is not positive; it lies within 2^24. The
  // shift by b = 8 g + r takes the steps of eight bits at stage 7 and the rest at stage 8.
  logic signed [33:0] coarse_7 [3];
  logic [3:0]         fine_7;
  logic signed [25:0] low_8 [3];
  logic signed [23:0] normal_9 [3];

  always_ff @(posedge clk) begin
    logic [2:0] top;
    top = '0;
    for (int group = 0; group < 8; group++)
      if (group_set_6[group])
        top = 3'(group);
    fine_7 <= group_length_6[top];
    for (int axis = 0; axis < 3; axis++) begin
      coarse_7[axis] <= 34'(shift_down(128'(ray_s2[6][axis]) <<< 24, {1'b0, top, 3'b000}));
      low_8[axis] <= 26'(coarse_7[axis] >>> fine_7);
      normal_9[axis] <= (low_8[axis] >= 26'sd16777215) ? 24'sd8388607 : 24'((low_8[axis] + 26'sd1) >>> 1);
    end
  end

  // every slot goes through the projection so that the order holds; a slot without a ray
  // sends the camera axis and ignores the result. The slot itself waits in the side queue from
  // stage 2, and whether it had a ray rides on the projection's tag
  logic                    projection_valid;
  camera_t                 projection_camera;
  coord_t                  projection_u;
  coord_t                  projection_v;
  logic                    projection_covered;
  logic [17:0]             projection_h;
  logic [8:0]              projection_tag;
  logic                    result_valid;
  camera_t                 result_camera;
  coord_t                  result_u;
  coord_t                  result_v;
  logic                    result_covered;
  logic [17:0]             result_h;
  logic [8:0]              result_tag;
  logic [7:0]              sent_tag;
  logic [7:0]              received_tag;
  logic                    send_ray;

  assign send_ray = project_s[9] && !zero_ray_s[9];

  svm_projection #(
    .CAMERA_WIDTH(CAMERA_WIDTH),
    .CAMERA_HEIGHT(CAMERA_HEIGHT),
    .TAG_BITS(9),
    .TABLES(TABLES)
  ) projection (
    .clk(clk),
    .reset(reset),
    .in_valid(slot_valid_s[9]),
    .in_camera(camera_s[9]),
    .in_nx(send_ray ? normal_9[0] : '0),
    .in_ny(send_ray ? normal_9[1] : '0),
    .in_nz(send_ray ? normal_9[2] : 24'sd4194304),
    .in_tag({send_ray, sent_tag}),
    .cameras(cameras),
    .out_valid(result_valid),
    .out_camera(result_camera),
    .out_u(result_u),
    .out_v(result_v),
    .out_covered(result_covered),
    .out_h(result_h),
    .out_tag(result_tag)
  );

  // the results are registered once before they read the side queue, whose read address
  // follows the valid bit
  always_ff @(posedge clk) begin
    projection_valid <= result_valid && !reset;
    projection_camera <= result_camera;
    projection_u <= result_u;
    projection_v <= result_v;
    projection_covered <= result_covered;
    projection_h <= result_h;
    projection_tag <= result_tag;
  end

  slot_t side;
  logic  side_empty;
  logic  side_ray;

  assign side_ray = projection_tag[8];

  svm_geometry_fifo #(.WIDTH($bits(slot_t)), .DEPTH(OUTPUT_DEPTH)) side_queue (
    .clk(clk),
    .reset(reset),
    .write(slot_valid_s[2]),
    .write_data(slot_2),
    .read(projection_valid),
    .empty(side_empty),
    .read_data(side)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_tag <= '0;
      received_tag <= '0;
    end else begin
      if (slot_valid_s[9])
        sent_tag <= sent_tag + 1'b1;
      if (projection_valid)
        received_tag <= received_tag + 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && projection_valid)
      assert (!side_empty && projection_tag[7:0] == received_tag && projection_camera == side.camera)
        else $error("svm_geometry: projection result out of order");
`endif

  // weights

  // stage 1 after the projection
  localparam int BACK_PER = 4;
  localparam int BACK_RATIO = 7;
  localparam int BACK_LENS = BACK_RATIO + 3;
  localparam int BACK_BOUND = BACK_LENS + 3;
  localparam int BACK_FACTOR = BACK_BOUND + 1;
  localparam int BACK_WEIGHT = BACK_FACTOR + 2;

  typedef struct packed {
    slot_t  slot;
    coord_t u;
    coord_t v;
  } back_t;

  back_t       back_1;
  logic        side_ray_1;
  logic        covered_1;
  logic        fetch_1;
  back_t       back_weighted;
  logic [32:0] raw_factor;
  logic        fetch_factor;
  slot_t       back_slot_1;
  logic        back_valid_s [1:BACK_WEIGHT];
  logic [17:0] h_ratio;

  always_ff @(posedge clk) begin
    back_valid_s[1] <= projection_valid && !reset;
    back_1.slot <= side;
    side_ray_1 <= side_ray;
    covered_1 <= projection_covered;
    back_1.u <= projection_u;
    back_1.v <= projection_v;
    for (int stage = 2; stage <= BACK_WEIGHT; stage++)
      back_valid_s[stage] <= back_valid_s[stage-1] && !reset;
  end

  assign back_slot_1 = back_1.slot;
  assign fetch_1 = side_ray_1 && covered_1 && back_1.slot.raw != '0;

  svm_geometry_delay #(.WIDTH($bits(back_t)), .DEPTH(BACK_WEIGHT - 1)) back_delay (
    .clk(clk),
    .in_data(back_1),
    .out_data(back_weighted)
  );

  svm_geometry_delay #(.WIDTH(34), .DEPTH(BACK_FACTOR - 1)) raw_delay (
    .clk(clk),
    .in_data({back_1.slot.raw, fetch_1}),
    .out_data({raw_factor, fetch_factor})
  );

  svm_geometry_delay #(.WIDTH(18), .DEPTH(BACK_RATIO)) h_delay (
    .clk(clk),
    .in_data(projection_h),
    .out_data(h_ratio)
  );

  // angle over sine
  logic [17:0] ratio;

  svm_geometry_interpolate #(.FILE({TABLES, "geometry_angle_over_sine.mem"}), .ENTRIES(513), .LAST(18'd144146),
                             .FRACTION_BITS(8), .STEP_BITS(10), .DESCENDING(1'b0)) table_ratio (
    .clk(clk),
    .index(back_slot_1.theta[17] ? 10'd512 : 10'(back_slot_1.theta[16:8])),
    .fraction(back_slot_1.theta[7:0]),
    .hold(back_slot_1.theta[17]),
    .result(ratio)
  );

  // per radian scale; the 18-bit operands of these products are unsigned
  logic [17:0] scale_camera;
  logic [35:0] per_product;

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) per_multiplier (
    .clk(clk),
    .a(scale_camera),
    .b(back_slot_1.pitch),
    .product(per_product)
  );

  logic [19:0] per;
  logic [19:0] per_bound;

  assign scale_camera = (cameras[back_slot_1.camera].scale_x > cameras[back_slot_1.camera].scale_y)
                        ? cameras[back_slot_1.camera].scale_x : cameras[back_slot_1.camera].scale_y;

  always_ff @(posedge clk)
    per <= 20'((per_product + 36'd32768) >> 16);

  svm_geometry_delay #(.WIDTH(20), .DEPTH(BACK_LENS - BACK_PER)) per_delay (
    .clk(clk),
    .in_data(per),
    .out_data(per_bound)
  );

  // lens scale
  logic [35:0] lens_product;

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) lens_multiplier (
    .clk(clk),
    .a(h_ratio),
    .b(ratio),
    .product(lens_product)
  );

  logic [17:0] lens;

  always_ff @(posedge clk)
    lens <= 18'((lens_product + 36'd65536) >> 17);

  // minification bound and its factor; the top two bits of the 20-bit scale go through shifts
  // and adds beside the multiplier
  logic [17:0] bound_a;
  logic [1:0]  bound_top;
  logic [35:0] bound_product;

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) bound_multiplier (
    .clk(clk),
    .a(lens),
    .b(per_bound[17:0]),
    .product(bound_product)
  );
  logic [37:0] bound_high;
  logic [22:0] bound;
  logic [8:0]  factor;

  always_ff @(posedge clk) begin
    bound_a <= lens;
    bound_top <= per_bound[19:18];
    // the rounding half fills the empty low bits of the shifted term
    bound_high <= (38'(scale_unsigned(36'(bound_a), 12'(bound_top))) << 18) | 38'd32768;
    bound <= 23'((38'(bound_product) + bound_high) >> 16);
    if (bound >= 23'd8192)
      factor <= '0;
    else if (bound <= 23'd7168)
      factor <= 9'd256;
    else
      factor <= 9'((23'd8192 - bound) >> 2);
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
      logic [41:0] term [3];
      for (int position = 0; position < 3; position++)
        term[position] = factor[3 * group + position] ? 42'(raw_factor) << (3 * group + position) : '0;
      weight_group[group] <= (term[0] + term[1]) + term[2];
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
    logic        gray;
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

  // the nearest sample of a pair waits here for the second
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
    combined.gray <= slot_weighted.kind == KIND_GRAY;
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

  // the dividend of a pair takes a stage of its own after the sum of the two weights
  always_ff @(posedge clk) begin
    shared <= combined;
    shared_valid <= combined_valid && !reset;
    dividend <= combined_pair ? (46'(combined_first) << 11) + {13'd0, combined_total[33:1]} : '0;
    divisor <= combined_pair ? combined_total : 34'd1;
  end

  logic [11:0]  share;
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

  // samples out

  sample_t     emit [2];
  logic [1:0]  emit_count;

  always_comb begin
    emit[0] = '0;
    emit[1] = '0;
    emit_count = 2'd1;
    emit[0].kind = divided.kind;
    emit[0].last = 1'b1;
    emit[0].camera = divided.first_camera;
    emit[0].weight = 12'(WEIGHT_ONE);
    emit[0].x = divided.x;
    emit[0].y = divided.y;
    if (divided.kind == KIND_FETCH) begin
      if (!divided.first_weighted || (divided.second_weighted && share == '0)) begin
        emit[0].camera = divided.second_camera;
        emit[0].u = divided.second_u;
        emit[0].v = divided.second_v;
      end else begin
        emit[0].u = divided.first_u;
        emit[0].v = divided.first_v;
        if (divided.second_weighted && share != 12'(WEIGHT_ONE)) begin
          emit_count = 2'd2;
          emit[0].last = 1'b0;
          emit[0].weight = share;
          emit[1] = emit[0];
          emit[1].last = 1'b1;
          emit[1].camera = divided.second_camera;
          emit[1].u = divided.second_u;
          emit[1].v = divided.second_v;
          emit[1].weight = 12'(WEIGHT_ONE) - share;
        end
      end
    end
  end

  // the samples of a pixel are registered once after the divider, away from its far end
  logic       emitted_valid;
  sample_t    emitted [2];
  logic [1:0] emitted_count;
  logic       emitted_returns;

  always_ff @(posedge clk) begin
    emitted_valid <= divided_valid && !reset;
    emitted <= emit;
    emitted_count <= emit_count;
    emitted_returns <= divided.slots == 2'd2 && emit_count == 2'd1;
  end

  // a pair can put two samples out in one cycle, one right after its empty first slot, so
  // one held sample is enough to write one a cycle
  logic    pending_valid;
  sample_t pending;
  logic    output_write;
  sample_t output_data;
  logic    output_empty;
  logic    output_pop;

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
    .read_data(sample)
  );

  assign sample_valid = !output_empty;
  assign output_pop = sample_valid && sample_ready;

  // credit per slot: a slot returns its credit when its sample leaves, or at once if its
  // pixel sends fewer samples than it took slots
  logic returned;

  assign returned = emitted_valid && emitted_returns;

  logic [$clog2(OUTPUT_DEPTH):0] output_credit_next;

  assign output_credit_next = output_credit - slot_issue + output_pop + returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_credit <= ($clog2(OUTPUT_DEPTH)+1)'(OUTPUT_DEPTH);
      credit_open <= 1'b1;
    end else begin
      output_credit <= output_credit_next;
      credit_open <= output_credit_next != '0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events.underrun <= 1'b0;
      events.late_discarded <= 1'b0;
      events.late_skipped <= late_event;
      events.capped <= capped_event;
      events.substituted <= divided_valid && divided.kind == KIND_SUBSTITUTE && divided.counted;
      events.gray <= divided_valid && divided.kind == KIND_GRAY;
    end
  end

endmodule
