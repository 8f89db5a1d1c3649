module svm_core
  import svm_pkg::camera_registers_t, svm_pkg::view_registers_t, svm_pkg::view_events_t;
  import svm_pkg::sample_t, svm_pkg::window_t, svm_pkg::pixel_t, svm_pkg::position_t;
  import svm_pkg::block_address_t, svm_pkg::slot_t, svm_pkg::CAMERAS;
  import svm_config_pkg::*;
#(
  parameter bit SHORT = 1'b0,
  parameter int SDRAM_READ_LATENCY = FULL_SDRAM_READ_LATENCY,
  parameter int CACHE_WAYS = 16,
  parameter int CACHE_QUEUE_DEPTH = 128,
  parameter string GEOMETRY_TABLES = "model/tables/",
  parameter string COEFFICIENT_FILE = "model/resample/bicubic_table.mem"
) (
  input  logic              clk_mem,
  input  logic              clk_ctrl,
  input  logic              clk_pix0,
  input  logic              clk_pix1,
  input  logic [3:0]        cam_pclk,
  input  logic              pll_mem_locked,
  input  logic              pll_pixel_locked,
  input  logic              reset_n,

  input  logic [3:0][7:0]   cam_data_rise,
  input  logic [3:0][7:0]   cam_data_fall,
  input  logic [3:0]        cam_hsync_rise,
  input  logic [3:0]        cam_hsync_fall,
  input  logic [3:0]        cam_vsync_rise,
  input  logic [3:0]        cam_vsync_fall,
  input  logic [3:0]        cam_lock,
  output logic [3:0]        cam_pdb,

  output logic [5:0]        twi_scl_oe,
  output logic [5:0]        twi_sda_oe,
  input  logic [5:0]        twi_scl_in,
  input  logic [5:0]        twi_sda_in,
  input  logic [1:0]        ser_lock,
  output logic [1:0]        ser_pdb,

  output logic [1:0]        sdram_cke,
  output logic [1:0]        sdram_cs_n,
  output logic [1:0]        sdram_ras_n,
  output logic [1:0]        sdram_cas_n,
  output logic [1:0]        sdram_we_n,
  output logic [1:0][1:0]   sdram_ba,
  output logic [1:0][11:0]  sdram_a,
  output logic [1:0][3:0]   sdram_dqm,
  output logic [1:0][31:0]  sdram_dq_out,
  output logic [1:0]        sdram_dq_oe,
  input  logic [1:0][31:0]  sdram_dq_in,

  output logic [15:0]       vid0_d,
  output logic              vid0_hsync,
  output logic              vid0_vsync,
  output logic              vid0_de,
  output logic [15:0]       vid1_d,
  output logic              vid1_hsync,
  output logic              vid1_vsync,
  output logic              vid1_de,

  input  logic              spi_sck,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,
  output logic              spi_miso_oe,
  output logic              irq_n
);

  // configuration
  localparam int CAMERA_WIDTH = SHORT ? SHORT_CAMERA_WIDTH : FULL_CAMERA_WIDTH;
  localparam int CAMERA_HEIGHT = SHORT ? SHORT_CAMERA_HEIGHT : FULL_CAMERA_HEIGHT;
  localparam int LINE_PERIOD = SHORT ? SHORT_LINE_PERIOD : FULL_LINE_PERIOD;
  localparam int FRAME_PERIOD = SHORT ? SHORT_FRAME_PERIOD : FULL_FRAME_PERIOD;
  localparam int GUARD_CYCLES = SHORT ? SHORT_GUARD_CYCLES : FULL_GUARD_CYCLES;
  localparam int SDRAM_INIT_CYCLES = SHORT ? SHORT_SDRAM_INIT_CYCLES : FULL_SDRAM_INIT_CYCLES;

  localparam int H_TOTAL[2] = '{SHORT ? SHORT_VIEW0_H_TOTAL : FULL_VIEW0_H_TOTAL,
                                SHORT ? SHORT_VIEW1_H_TOTAL : FULL_VIEW1_H_TOTAL};
  localparam int H_ACTIVE[2] = '{SHORT ? SHORT_VIEW0_H_ACTIVE : FULL_VIEW0_H_ACTIVE,
                                 SHORT ? SHORT_VIEW1_H_ACTIVE : FULL_VIEW1_H_ACTIVE};
  localparam int H_FRONT[2] = '{SHORT ? SHORT_VIEW0_H_FRONT : FULL_VIEW0_H_FRONT,
                                SHORT ? SHORT_VIEW1_H_FRONT : FULL_VIEW1_H_FRONT};
  localparam int H_SYNC[2] = '{SHORT ? SHORT_VIEW0_H_SYNC : FULL_VIEW0_H_SYNC,
                               SHORT ? SHORT_VIEW1_H_SYNC : FULL_VIEW1_H_SYNC};
  localparam int V_TOTAL[2] = '{SHORT ? SHORT_VIEW0_V_TOTAL : FULL_VIEW0_V_TOTAL,
                                SHORT ? SHORT_VIEW1_V_TOTAL : FULL_VIEW1_V_TOTAL};
  localparam int V_ACTIVE_START[2] = '{SHORT ? SHORT_VIEW0_V_ACTIVE_START : FULL_VIEW0_V_ACTIVE_START,
                                       SHORT ? SHORT_VIEW1_V_ACTIVE_START : FULL_VIEW1_V_ACTIVE_START};
  localparam int V_FRONT[2] = '{SHORT ? SHORT_VIEW0_V_FRONT : FULL_VIEW0_V_FRONT,
                                SHORT ? SHORT_VIEW1_V_FRONT : FULL_VIEW1_V_FRONT};
  localparam int V_SYNC[2] = '{SHORT ? SHORT_VIEW0_V_SYNC : FULL_VIEW0_V_SYNC,
                               SHORT ? SHORT_VIEW1_V_SYNC : FULL_VIEW1_V_SYNC};

  // resets
  logic reset_ctrl, reset_mem, reset_pix0, reset_pix1;
  logic [3:0] reset_cam;
  logic domain_reset_ctrl, domain_reset_mem, domain_reset_pix0, domain_reset_pix1;
  logic [3:0] domain_reset_cam;

  svm_reset_sync ctrl_reset (
    .clk(clk_ctrl), .board_reset_n(reset_n), .pll_lock(pll_mem_locked),
    .domain_reset(domain_reset_ctrl), .reset(reset_ctrl)
  );

  // the link and capture settings follow the board reset only
  logic reset_ctrl_board;

  svm_reset_sync ctrl_board_reset (
    .clk(clk_ctrl), .board_reset_n(reset_n), .pll_lock(pll_mem_locked),
    .domain_reset(1'b0), .reset(reset_ctrl_board)
  );

  svm_reset_sync mem_reset (
    .clk(clk_mem), .board_reset_n(reset_n), .pll_lock(pll_mem_locked),
    .domain_reset(domain_reset_mem), .reset(reset_mem)
  );

  // the active register set follows the board reset only
  logic reset_mem_board;

  svm_reset_sync mem_board_reset (
    .clk(clk_mem), .board_reset_n(reset_n), .pll_lock(pll_mem_locked),
    .domain_reset(1'b0), .reset(reset_mem_board)
  );

  svm_reset_sync pix0_reset (
    .clk(clk_pix0), .board_reset_n(reset_n), .pll_lock(pll_pixel_locked),
    .domain_reset(domain_reset_pix0), .reset(reset_pix0)
  );

  svm_reset_sync pix1_reset (
    .clk(clk_pix1), .board_reset_n(reset_n), .pll_lock(pll_pixel_locked),
    .domain_reset(domain_reset_pix1), .reset(reset_pix1)
  );

  for (genvar camera = 0; camera < 4; camera++) begin : camera_reset
    svm_reset_sync sync (
      .clk(cam_pclk[camera]), .board_reset_n(reset_n), .pll_lock(1'b1),
      .domain_reset(domain_reset_cam[camera]), .reset(reset_cam[camera])
    );
  end

  // register file
  camera_registers_t [3:0] camera_registers;
  view_registers_t [1:0] view_registers;
  view_events_t [1:0] view_events;
  logic [3:0][3:0] cam_config;
  logic [1:0] view_running;
  logic frame_boundary;
  logic [3:0] link_up, camera_shown;
  logic [3:0][31:0] cam_period;
  logic [3:0] frame_valid_event, frame_invalid_event, camera_dropped_event;
  logic [5:0] link_pdb;

  svm_registers registers (
    .clk_ctrl, .reset_ctrl, .reset_ctrl_board, .clk_mem, .reset_mem, .reset_mem_board,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe, .irq_n,
    .twi_scl_oe, .twi_sda_oe, .twi_scl_in, .twi_sda_in,
    .link_lock({ser_lock, cam_lock}), .link_pdb,
    .cam_config, .domain_reset_mem, .domain_reset_pix0, .domain_reset_pix1,
    .domain_reset_cam, .domain_reset_ctrl,
    .frame_boundary, .view_events, .view_running,
    .cam_frame_valid(frame_valid_event), .cam_frame_invalid(frame_invalid_event),
    .cam_dropped(camera_dropped_event), .cam_period, .link_up, .camera_shown,
    .camera_registers, .view_registers, .registers_applied()
  );

  assign cam_pdb = link_pdb[3:0];
  assign ser_pdb = link_pdb[5:4];

  // memory side
  logic [1:0][1:0] refill_request_valid, refill_request_ready, refill_response_valid, refill_response_last;
  logic [1:0][1:0] memory_request_valid, memory_request_ready;
  block_address_t [1:0][1:0] refill_request_address;
  logic [1:0][1:0][31:0] refill_response_data;
  logic [1:0] cache_idle, cache_flush, cache_flush_done;
  logic frame_go;
  slot_t [3:0] locked_slot;

  // The testbench can hold every refill request to put memory behind the raster. Synthesis ties
  // the hold low.
  logic refill_hold;
`ifdef SYNTHESIS
  assign refill_hold = 1'b0;
`else
  logic refill_hold_request /* verilator public_flat_rw */;
  initial refill_hold_request = 1'b0;
  assign refill_hold = refill_hold_request;
`endif

  assign memory_request_valid = refill_hold ? '0 : refill_request_valid;
  assign refill_request_ready = refill_hold ? '0 : memory_request_ready;


  svm_memory #(
    .CAMERA_WIDTH(CAMERA_WIDTH), .CAMERA_HEIGHT(CAMERA_HEIGHT),
    .LINE_PERIOD_NOMINAL(LINE_PERIOD), .FRAME_PERIOD_NOMINAL(FRAME_PERIOD),
    .GUARD_CYCLES(GUARD_CYCLES), .INIT_CYCLES(SDRAM_INIT_CYCLES),
    .READ_LATENCY(SDRAM_READ_LATENCY)
  ) memory (
    .clk_mem, .reset(reset_mem),
    .cam_pclk, .cam_reset(reset_cam), .cam_data_rise, .cam_data_fall,
    .cam_hsync_rise, .cam_hsync_fall, .cam_vsync_rise, .cam_vsync_fall, .cam_lock, .cam_config,
    .refill_request_valid(memory_request_valid), .refill_request_ready(memory_request_ready),
    .refill_request_address, .refill_response_valid, .refill_response_data, .refill_response_last,
    .frame_boundary, .cache_idle, .cache_flush, .cache_flush_done, .frame_go,
    .locked_slot, .camera_shown,
    .link_up, .cam_period, .frame_valid_event, .frame_invalid_event, .camera_dropped_event,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // output timing and line fifos
  logic [1:0] pixel_valid, underrun, late_discarded, position_valid, window_open;
  pixel_t [1:0] pixel;
  logic [1:0][10:0] position_line, position_column;
  position_t [1:0] window_end_x, window_end_y;
  logic [1:0][23:0] substitute_color;

  svm_output #(
    .H_TOTAL_0(H_TOTAL[0]), .H_ACTIVE_0(H_ACTIVE[0]), .H_FRONT_0(H_FRONT[0]), .H_SYNC_0(H_SYNC[0]),
    .V_TOTAL_0(V_TOTAL[0]), .V_ACTIVE_START_0(V_ACTIVE_START[0]), .V_FRONT_0(V_FRONT[0]),
    .V_SYNC_0(V_SYNC[0]), .SPLIT_0(SHORT ? 1 : 2), .SEGMENTS_0(SHORT ? 12 : 3),
    .H_TOTAL_1(H_TOTAL[1]), .H_ACTIVE_1(H_ACTIVE[1]), .H_FRONT_1(H_FRONT[1]), .H_SYNC_1(H_SYNC[1]),
    .V_TOTAL_1(V_TOTAL[1]), .V_ACTIVE_START_1(V_ACTIVE_START[1]), .V_FRONT_1(V_FRONT[1]),
    .V_SYNC_1(V_SYNC[1]), .SPLIT_1(1), .SEGMENTS_1(SHORT ? 18 : 2)
  ) output_timing (
    .clk_mem, .reset_mem, .clk_pix0, .reset_pix0, .clk_pix1, .reset_pix1,
    .pixel_valid, .pixel, .substitute_color, .frame_boundary, .view_running,
    .underrun, .late_discarded, .position_valid, .position_line, .position_column,
    .window_open, .window_end_x, .window_end_y,
    .vid0_d, .vid0_hsync, .vid0_vsync, .vid0_de, .vid1_d, .vid1_hsync, .vid1_vsync, .vid1_de
  );

  // view pipelines
  camera_registers_t cameras [CAMERAS];

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : camera_view
    assign cameras[camera] = camera_registers[camera];
  end

  for (genvar view = 0; view < 2; view++) begin : pipeline
    logic sample_valid, sample_ready, window_valid, window_ready;
    sample_t sample;
    window_t window;
    view_events_t geometry_events;

    assign substitute_color[view] = view_registers[view].substitute_color;

    svm_geometry #(
      .VIEW(view), .CAMERA_WIDTH(CAMERA_WIDTH), .CAMERA_HEIGHT(CAMERA_HEIGHT),
      .VIEW_WIDTH(H_ACTIVE[view]), .VIEW_HEIGHT(V_TOTAL[view] - V_ACTIVE_START[view]),
      .H_TOTAL(H_TOTAL[view]), .V_TOTAL(V_TOTAL[view]), .V_ACTIVE_START(V_ACTIVE_START[view]),
      .LATE_MARGIN(SHORT ? 32 : 256), .TABLES(GEOMETRY_TABLES)
    ) geometry (
      .clk(clk_mem), .reset(reset_mem), .view(view_registers[view]), .cameras, .camera_shown,
      .frame_go, .position_valid(position_valid[view]),
      .position_line(position_line[view][$clog2(V_TOTAL[view])-1:0]),
      .position_column(position_column[view][$clog2(H_TOTAL[view])-1:0]),
      .window_open(window_open[view]), .window_end_x(window_end_x[view]),
      .window_end_y(window_end_y[view]),
      .sample_valid, .sample_ready, .sample, .events(geometry_events)
    );

    svm_tile_cache #(
      .BLOCKS(2048), .WAYS(CACHE_WAYS), .QUEUE_DEPTH(CACHE_QUEUE_DEPTH),
      .CAMERA_WIDTH(CAMERA_WIDTH), .CAMERA_HEIGHT(CAMERA_HEIGHT)
    ) cache (
      .clk(clk_mem), .reset(reset_mem),
      .sample_valid, .sample_ready, .sample,
      .window_valid, .window_ready, .window,
      .refill_request_valid(refill_request_valid[view]),
      .refill_request_ready(refill_request_ready[view]),
      .refill_request_address(refill_request_address[view]),
      .refill_response_valid(refill_response_valid[view]),
      .refill_response_data(refill_response_data[view]),
      .refill_response_last(refill_response_last[view]),
      .locked_slot, .cache_idle(cache_idle[view]), .cache_flush(cache_flush[view]),
      .cache_flush_done(cache_flush_done[view])
    );

    svm_resampler #(
      .COEFFICIENT_FILE(COEFFICIENT_FILE)
    ) resampler (
      .clk(clk_mem), .reset(reset_mem), .window_valid, .window_ready, .window,
      .view(view_registers[view]), .pixel_valid(pixel_valid[view]), .pixel(pixel[view])
    );

    always_comb begin
      view_events[view] = geometry_events;
      view_events[view].underrun = underrun[view];
      view_events[view].late_discarded = late_discarded[view];
    end
  end

`ifndef SYNTHESIS
  // port probes, read by the top-level runner
  logic [7:0] probe_resets /* verilator public_flat_rd */;
  logic [3:0] probe_refill_valid /* verilator public_flat_rd */;
  logic [3:0] probe_refill_ready /* verilator public_flat_rd */;
  logic [1:0] probe_pixel_valid /* verilator public_flat_rd */;
  logic [3:0] probe_capture_write /* verilator public_flat_rd */;

  assign probe_resets = {reset_cam, reset_pix1, reset_pix0, reset_mem, reset_ctrl};
  assign probe_refill_valid = memory_request_valid;
  assign probe_refill_ready = memory_request_ready;
  assign probe_pixel_valid = pixel_valid;

  for (genvar camera = 0; camera < 4; camera++) begin : capture_probe
    assign probe_capture_write[camera] = memory.camera[camera].capture.ram_write;
  end
`endif

endmodule
