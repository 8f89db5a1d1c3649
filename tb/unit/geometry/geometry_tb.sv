// register writes decoded as the register apply does, and the unit under test
module geometry_tb #(
  parameter int VIEW = 0,
  parameter int CAMERA_WIDTH = 128,
  parameter int CAMERA_HEIGHT = 80,
  parameter int VIEW_WIDTH = 192,
  parameter int VIEW_HEIGHT = 108,
  parameter int H_TOTAL = 240,
  parameter int V_TOTAL = 120,
  parameter int V_ACTIVE_START = 12,
  parameter int LATE_MARGIN = 64,
  parameter string TABLES = "model/tables/"
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     write,
  input  logic [15:0]              write_address,
  input  logic [31:0]              write_data,
  input  logic [3:0]               camera_shown,
  input  logic                     frame_go,
  input  logic                     position_valid,
  input  logic [$clog2(V_TOTAL)-1:0] position_line,
  input  logic [$clog2(H_TOTAL)-1:0] position_column,
  input  logic                     window_open,
  input  logic [10:0]              window_end_x,
  input  logic [10:0]              window_end_y,
  input  logic                     sample_ready,
  output logic                     sample_valid,
  output logic [1:0]               sample_kind,
  output logic                     sample_last,
  output logic [1:0]               sample_camera,
  output logic [20:0]              sample_u,
  output logic [20:0]              sample_v,
  output logic [11:0]              sample_weight,
  output logic [10:0]              sample_x,
  output logic [10:0]              sample_y,
  output logic [5:0]               events
);

  svm_pkg::view_registers_t   view;
  svm_pkg::camera_registers_t cameras [svm_pkg::CAMERAS];

  always_ff @(posedge clk) begin
    if (write) begin
      for (int camera = 0; camera < 4; camera++) begin
        int base;
        base = 'h100 + camera * 'h20;
        for (int element = 0; element < 9; element++)
          if (int'(write_address) == base + element) cameras[camera].rotation[element] <= write_data[17:0];
        if (int'(write_address) == base + 'h9) cameras[camera].center_x <= write_data[19:0];
        if (int'(write_address) == base + 'ha) cameras[camera].center_y <= write_data[19:0];
        if (int'(write_address) == base + 'hb) cameras[camera].scale_x <= write_data[17:0];
        if (int'(write_address) == base + 'hc) cameras[camera].scale_y <= write_data[17:0];
        for (int term = 0; term < 5; term++)
          if (int'(write_address) == base + 'hd + term) cameras[camera].poly[term] <= write_data[17:0];
        for (int axis = 0; axis < 3; axis++)
          if (int'(write_address) == base + 'h12 + axis) cameras[camera].position[axis] <= write_data[15:0];
        if (int'(write_address) == base + 'h15) cameras[camera].field_limit <= write_data[17:0];
        if (int'(write_address) == base + 'h16) cameras[camera].enable <= write_data[0];
      end
      begin
        int base;
        base = 'h200 + VIEW * 'h40;
        if (int'(write_address) == base) begin
          view.mode <= write_data[1:0];
          view.enable <= write_data[4];
        end
        for (int element = 0; element < 9; element++)
          if (int'(write_address) == base + 1 + element) view.rotation[element] <= write_data[17:0];
        if (int'(write_address) == base + 'ha) view.focal <= write_data[19:0];
        if (int'(write_address) == base + 'hb) view.center_x <= write_data[19:0];
        if (int'(write_address) == base + 'hc) view.center_y <= write_data[19:0];
        for (int axis = 0; axis < 2; axis++) begin
          if (int'(write_address) == base + 'hd + axis) view.ground_origin[axis] <= write_data[23:0];
          if (int'(write_address) == base + 'hf + axis) view.ground_column_step[axis] <= write_data[23:0];
          if (int'(write_address) == base + 'h11 + axis) view.ground_row_step[axis] <= write_data[23:0];
        end
        if (int'(write_address) == base + 'h13) view.azimuth <= write_data[23:0];
        if (int'(write_address) == base + 'h14) view.azimuth_step <= write_data[23:0];
        if (int'(write_address) == base + 'h15) view.slope <= write_data[23:0];
        if (int'(write_address) == base + 'h16) view.slope_step <= write_data[23:0];
        if (int'(write_address) == base + 'h17) view.substitute_color <= write_data[23:0];
        if (int'(write_address) == base + 'h18) view.gray_color <= write_data[23:0];
        if (int'(write_address) == base + 'h19) view.second_cap <= write_data[11:0];
        if (int'(write_address) == base + 'h1a) view.blend_band <= write_data[17:0];
        if (int'(write_address) == base + 'h1b) view.angle_min <= write_data[17:0];
      end
    end
  end

  svm_pkg::sample_t      sample;
  svm_pkg::view_events_t view_events;

  svm_geometry #(
    .VIEW(VIEW),
    .CAMERA_WIDTH(CAMERA_WIDTH),
    .CAMERA_HEIGHT(CAMERA_HEIGHT),
    .VIEW_WIDTH(VIEW_WIDTH),
    .VIEW_HEIGHT(VIEW_HEIGHT),
    .H_TOTAL(H_TOTAL),
    .V_TOTAL(V_TOTAL),
    .V_ACTIVE_START(V_ACTIVE_START),
    .LATE_MARGIN(LATE_MARGIN),
    .TABLES(TABLES)
  ) geometry (
    .clk(clk),
    .reset(reset),
    .view(view),
    .cameras(cameras),
    .camera_shown(camera_shown),
    .frame_go(frame_go),
    .position_valid(position_valid),
    .position_line(position_line),
    .position_column(position_column),
    .window_open(window_open),
    .window_end_x(window_end_x),
    .window_end_y(window_end_y),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample(sample),
    .events(view_events)
  );

  assign sample_kind = sample.kind;
  assign sample_last = sample.last;
  assign sample_camera = sample.camera;
  assign sample_u = sample.u;
  assign sample_v = sample.v;
  assign sample_weight = sample.weight;
  assign sample_x = sample.x;
  assign sample_y = sample.y;
  assign events = {view_events.underrun, view_events.substituted, view_events.late_skipped,
                   view_events.capped, view_events.late_discarded, view_events.gray};

  // cycles from frame_go to the first pixel issued, for the frame setup budget
  int unsigned setup_cycles;
  logic        setup_running;

  always_ff @(posedge clk)
    if (reset) begin
      setup_running <= 1'b0;
    end else if (frame_go) begin
      setup_running <= 1'b1;
      setup_cycles <= 1;
    end else if (setup_running) begin
      setup_cycles <= setup_cycles + 1;
      if (geometry.issue) begin
        setup_running <= 1'b0;
        $display("setup: %0d cycles from frame_go to the first pixel issued", setup_cycles);
      end
    end

endmodule
