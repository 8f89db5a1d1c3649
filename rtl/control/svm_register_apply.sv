module svm_register_apply (
  // shadow write port, clk_ctrl
  input  logic                                 clk_ctrl,
  input  logic                                 shadow_write,
  input  svm_shadow_pkg::shadow_index_t        shadow_write_index,
  input  logic [23:0]                          shadow_write_data,
  input  logic                                 commit_request,

  // apply side, clk_mem
  input  logic                                 clk_mem,
  input  logic                                 reset,
  input  logic                                 board_reset,
  input  logic                                 frame_boundary,
  output logic                                 commit_acknowledge,
  output logic                                 applied,
  output svm_pkg::camera_registers_t [svm_pkg::CAMERAS-1:0] camera_registers,
  output svm_pkg::view_registers_t [svm_pkg::VIEWS-1:0]     view_registers
);

  import svm_regs_pkg::*;
  import svm_shadow_pkg::*;

  // copy of the shadow readable from clk_mem. It is written only while no commit is
  // pending, and read only while one is, so the two ports never meet on a word.
  logic [23:0] shadow [0:SHADOW_WORDS-1];

  always_ff @(posedge clk_ctrl)
    if (shadow_write)
      shadow[shadow_write_index] <= shadow_write_data;

  logic request;

  svm_bit_synchronizer request_sync (
    .clk(clk_mem),
    .in(commit_request),
    .out(request)
  );

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    CHECK,
    READY,
    DONE
  } state_t;

  state_t        state;
  shadow_index_t read_index;
  logic [2:0]    check_count;

  // copy pipeline, with a register behind the RAM because its output fans out to every
  // staging flop
  logic          read_write;
  shadow_index_t read_word_index;
  logic [23:0]   read_word;
  logic [23:0]   word;

  // the word index is decoded into one-hot selects before the staging write, because the
  // enables fan out over the whole staging set
  logic [svm_pkg::CAMERAS-1:0] camera_select;
  logic [svm_pkg::VIEWS-1:0]   view_select;
  logic [31:0]                 camera_word;
  logic [63:0]                 view_word;

  always_ff @(posedge clk_mem) begin
    read_word <= shadow[read_index];
    read_word_index <= read_index;
    read_write <= state == COPY;
    word <= read_word;
    for (int camera = 0; camera < svm_pkg::CAMERAS; camera++)
      camera_select[camera] <= read_write && !read_word_index[7] && int'(read_word_index[6:5]) == camera;
    for (int view = 0; view < svm_pkg::VIEWS; view++)
      view_select[view] <= read_write && read_word_index[7] && int'(read_word_index[6]) == view;
    camera_word <= 32'd1 << read_word_index[4:0];
    view_word <= 64'd1 << read_word_index[5:0];
  end

  always_ff @(posedge clk_mem) begin
    applied <= 1'b0;
    if (reset) begin
      state <= IDLE;
      read_index <= '0;
      check_count <= '0;
      commit_acknowledge <= 1'b0;
    end else begin
      unique case (state)
        IDLE:
          if (request && !commit_acknowledge) begin
            state <= COPY;
            read_index <= '0;
          end else if (!request) begin
            commit_acknowledge <= 1'b0;
          end

        COPY: begin
          read_index <= read_index + 8'd1;
          if (!request)
            state <= IDLE;
          else if (read_index == 8'hff) begin
            state <= CHECK;
            check_count <= '0;
          end
        end

        // the request must still be seen high after the last read has settled, or a
        // clk_ctrl reset may have started its sweep during the copy
        CHECK: begin
          check_count <= check_count + 3'd1;
          if (!request)
            state <= IDLE;
          else if (check_count == 3'd5)
            state <= READY;
        end

        READY:
          if (!request) begin
            state <= IDLE;
          end else if (frame_boundary) begin
            state <= DONE;
            commit_acknowledge <= 1'b1;
            applied <= 1'b1;
          end

        DONE:
          if (!request) begin
            state <= IDLE;
            commit_acknowledge <= 1'b0;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // staging set, written word by word during the copy
  svm_pkg::camera_registers_t [svm_pkg::CAMERAS-1:0] camera_staging;
  svm_pkg::view_registers_t [svm_pkg::VIEWS-1:0]     view_staging;

  localparam svm_pkg::camera_registers_t CAMERA_RESET = '0;

  function automatic svm_pkg::view_registers_t view_reset_value();
    svm_pkg::view_registers_t value;
    value = '0;
    value.substitute_color = SUBSTITUTE_COLOR_RESET;
    value.gray_color = GRAY_COLOR_RESET;
    return value;
  endfunction

  always_ff @(posedge clk_mem) begin
    for (int camera = 0; camera < svm_pkg::CAMERAS; camera++) begin
      if (camera_select[camera]) begin
        for (int i = 0; i < CAM_ROTATION_WORDS; i++)
          if (camera_word[CAM_ROTATION_OFFSET + i]) camera_staging[camera].rotation[i] <= word[17:0];
        if (camera_word[CAM_CENTER_X_OFFSET]) camera_staging[camera].center_x <= word[19:0];
        if (camera_word[CAM_CENTER_Y_OFFSET]) camera_staging[camera].center_y <= word[19:0];
        if (camera_word[CAM_SCALE_X_OFFSET]) camera_staging[camera].scale_x <= word[17:0];
        if (camera_word[CAM_SCALE_Y_OFFSET]) camera_staging[camera].scale_y <= word[17:0];
        for (int i = 0; i < CAM_POLY_WORDS; i++)
          if (camera_word[CAM_POLY_OFFSET + i]) camera_staging[camera].poly[i] <= word[17:0];
        for (int i = 0; i < CAM_POSITION_WORDS; i++)
          if (camera_word[CAM_POSITION_OFFSET + i]) camera_staging[camera].position[i] <= word[15:0];
        if (camera_word[CAM_FIELD_LIMIT_OFFSET]) camera_staging[camera].field_limit <= word[17:0];
        if (camera_word[CAM_ENABLE_OFFSET]) camera_staging[camera].enable <= word[0];
      end
    end
    for (int view = 0; view < svm_pkg::VIEWS; view++) begin
      if (view_select[view]) begin
        if (view_word[VIEW_MODE_OFFSET]) begin
          view_staging[view].mode <= word[1:0];
          view_staging[view].enable <= word[4];
        end
        for (int i = 0; i < VIEW_ROTATION_WORDS; i++)
          if (view_word[VIEW_ROTATION_OFFSET + i]) view_staging[view].rotation[i] <= word[17:0];
        if (view_word[VIEW_FOCAL_OFFSET]) view_staging[view].focal <= word[19:0];
        if (view_word[VIEW_CENTER_X_OFFSET]) view_staging[view].center_x <= word[19:0];
        if (view_word[VIEW_CENTER_Y_OFFSET]) view_staging[view].center_y <= word[19:0];
        for (int i = 0; i < 2; i++) begin
          if (view_word[GROUND_ORIGIN_OFFSET + i]) view_staging[view].ground_origin[i] <= word;
          if (view_word[GROUND_COLUMN_STEP_OFFSET + i]) view_staging[view].ground_column_step[i] <= word;
          if (view_word[GROUND_ROW_STEP_OFFSET + i]) view_staging[view].ground_row_step[i] <= word;
        end
        if (view_word[PANO_AZIMUTH_OFFSET]) view_staging[view].azimuth <= word;
        if (view_word[PANO_AZIMUTH_STEP_OFFSET]) view_staging[view].azimuth_step <= word;
        if (view_word[PANO_SLOPE_OFFSET]) view_staging[view].slope <= word;
        if (view_word[PANO_SLOPE_STEP_OFFSET]) view_staging[view].slope_step <= word;
        if (view_word[SUBSTITUTE_COLOR_OFFSET]) view_staging[view].substitute_color <= word;
        if (view_word[GRAY_COLOR_OFFSET]) view_staging[view].gray_color <= word;
        if (view_word[SECOND_CAP_OFFSET]) view_staging[view].second_cap <= word[11:0];
        if (view_word[BLEND_BAND_OFFSET]) view_staging[view].blend_band <= word[17:0];
        if (view_word[ANGLE_MIN_OFFSET]) view_staging[view].angle_min <= word[17:0];
      end
    end
  end

  // active set, swapped in whole. It keeps its values through a reset of clk_mem alone, so that
  // the views come back with the last calibration and not with the substitute color.
  always_ff @(posedge clk_mem) begin
    if (board_reset) begin
      camera_registers <= {svm_pkg::CAMERAS{CAMERA_RESET}};
      view_registers <= {svm_pkg::VIEWS{view_reset_value()}};
    end else if (!reset && state == READY && request && frame_boundary) begin
      camera_registers <= camera_staging;
      view_registers <= view_staging;
    end
  end

endmodule
