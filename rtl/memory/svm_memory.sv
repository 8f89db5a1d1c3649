module svm_memory #(
  parameter int CAMERA_WIDTH = 1280,
  parameter int CAMERA_HEIGHT = 800,
  parameter int LINE_PERIOD_NOMINAL = 5000,
  parameter int FRAME_PERIOD_NOMINAL = 4166667,
  parameter int DRIFT_PPM = 100,
  parameter int GUARD_CYCLES = 16,
  parameter int REFILL_OUTSTANDING = 8,
  parameter int INIT_CYCLES = 25000,
  parameter int REFRESH_INTERVAL = 1900,
  parameter int READ_LATENCY = 4,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 8,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 9,
  parameter int T_RRD = 2
) (
  input  logic                               clk_mem,
  input  logic                               reset,

  input  logic [3:0]                         cam_pclk,
  input  logic [3:0]                         cam_reset,
  input  logic [3:0][7:0]                    cam_data_rise,
  input  logic [3:0][7:0]                    cam_data_fall,
  input  logic [3:0]                         cam_hsync_rise,
  input  logic [3:0]                         cam_hsync_fall,
  input  logic [3:0]                         cam_vsync_rise,
  input  logic [3:0]                         cam_vsync_fall,
  input  logic [3:0]                         cam_lock,
  input  logic [3:0][3:0]                    cam_config,

  input  logic [1:0][1:0]                    refill_request_valid,
  output logic [1:0][1:0]                    refill_request_ready,
  input  svm_pkg::block_address_t [1:0][1:0] refill_request_address,
  output logic [1:0][1:0]                    refill_response_valid,
  output logic [1:0][1:0][31:0]              refill_response_data,
  output logic [1:0][1:0]                    refill_response_last,

  input  logic                               frame_boundary,
  input  logic [1:0]                         cache_idle,
  output logic [1:0]                         cache_flush,
  input  logic [1:0]                         cache_flush_done,
  output logic                               frame_go,
  output svm_pkg::slot_t [3:0]               locked_slot,
  output logic [3:0]                         camera_shown,

  output logic [3:0]                         link_up,
  output logic [3:0][31:0]                   cam_period,
  output logic [3:0]                         frame_valid_event,
  output logic [3:0]                         frame_invalid_event,
  output logic [3:0]                         camera_dropped_event,

  output logic [1:0]                         sdram_cke,
  output logic [1:0]                         sdram_cs_n,
  output logic [1:0]                         sdram_ras_n,
  output logic [1:0]                         sdram_cas_n,
  output logic [1:0]                         sdram_we_n,
  output logic [1:0][1:0]                    sdram_ba,
  output logic [1:0][11:0]                   sdram_a,
  output logic [1:0][3:0]                    sdram_dqm,
  output logic [1:0][31:0]                   sdram_dq_out,
  output logic [1:0]                         sdram_dq_oe,
  input  logic [1:0][31:0]                   sdram_dq_in
);

  logic [3:0]                         cam_activity;
  logic [3:0]                         vsync_event;
  logic [3:0]                         vsync_untimed;
  logic [3:0]                         link_event;
  logic [3:0][31:0]                   fresh_limit;
  svm_pkg::slot_t [3:0]               free_slot;
  logic [3:0]                         free_available;
  logic [3:0]                         frame_open;
  logic [3:0]                         frame_abort;
  logic [3:0]                         frame_complete;
  logic [3:0]                         frame_written;
  svm_pkg::slot_t [3:0]               written_slot;
  logic [3:0][1:0]                    write_request_valid;
  logic [3:0][1:0]                    write_request_ready;
  svm_pkg::block_address_t [3:0][1:0] write_request_address;
  logic [3:0]                         write_urgent;
  logic [3:0][1:0]                    write_data_pop;
  logic [3:0][1:0][31:0]              write_data;

  // cameras
  for (genvar c = 0; c < 4; c++) begin : camera
    svm_capture #(
      .CAMERA_INDEX(c),
      .CAMERA_WIDTH(CAMERA_WIDTH),
      .CAMERA_HEIGHT(CAMERA_HEIGHT),
      .LINE_PERIOD_NOMINAL(LINE_PERIOD_NOMINAL),
      .FRAME_PERIOD_NOMINAL(FRAME_PERIOD_NOMINAL),
      .GUARD_CYCLES(GUARD_CYCLES)
    ) capture (
      .cam_pclk(cam_pclk[c]),
      .cam_reset(cam_reset[c]),
      .cam_data_rise(cam_data_rise[c]),
      .cam_data_fall(cam_data_fall[c]),
      .cam_hsync_rise(cam_hsync_rise[c]),
      .cam_hsync_fall(cam_hsync_fall[c]),
      .cam_vsync_rise(cam_vsync_rise[c]),
      .cam_vsync_fall(cam_vsync_fall[c]),
      .cam_config(cam_config[c]),
      .cam_activity(cam_activity[c]),
      .clk_mem(clk_mem),
      .reset(reset),
      .vsync_event(vsync_event[c]),
      .vsync_untimed(vsync_untimed[c]),
      .link_up(link_up[c]),
      .link_event(link_event[c]),
      .free_slot(free_slot[c]),
      .free_available(free_available[c]),
      .frame_open(frame_open[c]),
      .frame_abort(frame_abort[c]),
      .frame_complete(frame_complete[c]),
      .frame_written(frame_written[c]),
      .written_slot(written_slot[c]),
      .write_request_valid(write_request_valid[c]),
      .write_request_ready(write_request_ready[c]),
      .write_request_address(write_request_address[c]),
      .write_urgent(write_urgent[c]),
      .write_data_pop(write_data_pop[c]),
      .write_data(write_data[c]),
      .frame_invalid_event(frame_invalid_event[c])
    );

    svm_link_monitor #(
      .FRAME_PERIOD_NOMINAL(FRAME_PERIOD_NOMINAL),
      .CAMERA_HEIGHT(CAMERA_HEIGHT),
      .DRIFT_PPM(DRIFT_PPM),
      .GUARD_CYCLES(GUARD_CYCLES)
    ) link_monitor (
      .clk_mem(clk_mem),
      .reset(reset),
      .cam_activity(cam_activity[c]),
      .cam_lock(cam_lock[c]),
      .vsync_event(vsync_event[c]),
      .vsync_untimed(vsync_untimed[c]),
      .link_up(link_up[c]),
      .link_event(link_event[c]),
      .period(cam_period[c]),
      .fresh_limit(fresh_limit[c])
    );
  end

  svm_frame_rotation #(
    .LINE_PERIOD_NOMINAL(LINE_PERIOD_NOMINAL),
    .FRAME_PERIOD_NOMINAL(FRAME_PERIOD_NOMINAL),
    .CAMERA_HEIGHT(CAMERA_HEIGHT),
    .DRIFT_PPM(DRIFT_PPM),
    .GUARD_CYCLES(GUARD_CYCLES)
  ) frame_rotation (
    .clk_mem(clk_mem),
    .reset(reset),
    .frame_open(frame_open),
    .frame_abort(frame_abort),
    .frame_complete(frame_complete),
    .frame_written(frame_written),
    .written_slot(written_slot),
    .free_slot(free_slot),
    .free_available(free_available),
    .link_up(link_up),
    .fresh_limit(fresh_limit),
    .frame_boundary(frame_boundary),
    .cache_idle(cache_idle),
    .cache_flush(cache_flush),
    .cache_flush_done(cache_flush_done),
    .frame_go(frame_go),
    .locked_slot(locked_slot),
    .camera_shown(camera_shown),
    .camera_dropped_event(camera_dropped_event)
  );

  assign frame_valid_event = frame_complete;

  // channels
  for (genvar h = 0; h < 2; h++) begin : channel
    logic                    controller_ready;
    logic                    command_valid;
    logic                    command_ready;
    logic                    command_write;
    svm_pkg::sdram_address_t command_address;
    logic [2:0]              command_source;
    logic                    write_pop;
    logic [2:0]              write_pop_source;
    logic [31:0]             write_pop_data;
    logic [1:0]              read_data_valid;
    logic [31:0]             read_data;
    logic [1:0]              read_data_last;
    logic [3:0]              writer_valid;
    logic [3:0]              writer_ready;
    logic [3:0]              writer_pop;
    svm_pkg::block_address_t [3:0] writer_address;
    logic [3:0][31:0]        writer_data;
    logic [1:0]              port_valid;
    logic [1:0]              port_ready;
    svm_pkg::block_address_t [1:0] port_address;
    logic [1:0]              response_valid;
    logic [1:0][31:0]        response_data;
    logic [1:0]              response_last;

    for (genvar c = 0; c < 4; c++) begin : writer
      assign writer_valid[c] = write_request_valid[c][h];
      assign write_request_ready[c][h] = writer_ready[c];
      assign writer_address[c] = write_request_address[c][h];
      assign write_data_pop[c][h] = writer_pop[c];
      assign writer_data[c] = write_data[c][h];
    end

    for (genvar v = 0; v < 2; v++) begin : port
      assign port_valid[v] = refill_request_valid[v][h];
      assign refill_request_ready[v][h] = port_ready[v];
      assign port_address[v] = refill_request_address[v][h];
      assign refill_response_valid[v][h] = response_valid[v];
      assign refill_response_data[v][h] = response_data[v];
      assign refill_response_last[v][h] = response_last[v];
    end

    svm_arbiter #(
      .REFILL_OUTSTANDING(REFILL_OUTSTANDING)
    ) arbiter (
      .clk_mem(clk_mem),
      .reset(reset),
      .controller_ready(controller_ready),
      .refill_request_valid(port_valid),
      .refill_request_ready(port_ready),
      .refill_request_address(port_address),
      .refill_response_valid(response_valid),
      .refill_response_data(response_data),
      .refill_response_last(response_last),
      .write_request_valid(writer_valid),
      .write_request_ready(writer_ready),
      .write_request_address(writer_address),
      .write_urgent(write_urgent),
      .write_data_pop(writer_pop),
      .write_data(writer_data),
      .command_valid(command_valid),
      .command_ready(command_ready),
      .command_write(command_write),
      .command_address(command_address),
      .command_source(command_source),
      .write_pop(write_pop),
      .write_pop_source(write_pop_source),
      .write_pop_data(write_pop_data),
      .read_data_valid(read_data_valid),
      .read_data(read_data),
      .read_data_last(read_data_last)
    );

    svm_sdram_controller #(
      .INIT_CYCLES(INIT_CYCLES),
      .REFRESH_INTERVAL(REFRESH_INTERVAL),
      .READ_LATENCY(READ_LATENCY),
      .T_RCD(T_RCD),
      .T_RP(T_RP),
      .T_RAS(T_RAS),
      .T_RC(T_RC),
      .T_WR(T_WR),
      .T_MRD(T_MRD),
      .T_RFC(T_RFC),
      .T_RRD(T_RRD)
    ) controller (
      .clk_mem(clk_mem),
      .reset(reset),
      .ready(controller_ready),
      .command_valid(command_valid),
      .command_ready(command_ready),
      .command_write(command_write),
      .command_address(command_address),
      .command_source(command_source),
      .write_pop(write_pop),
      .write_pop_source(write_pop_source),
      .write_pop_data(write_pop_data),
      .read_data_valid(read_data_valid),
      .read_data(read_data),
      .read_data_last(read_data_last),
      .sdram_cke(sdram_cke[h]),
      .sdram_cs_n(sdram_cs_n[h]),
      .sdram_ras_n(sdram_ras_n[h]),
      .sdram_cas_n(sdram_cas_n[h]),
      .sdram_we_n(sdram_we_n[h]),
      .sdram_ba(sdram_ba[h]),
      .sdram_a(sdram_a[h]),
      .sdram_dqm(sdram_dqm[h]),
      .sdram_dq_out(sdram_dq_out[h]),
      .sdram_dq_oe(sdram_dq_oe[h]),
      .sdram_dq_in(sdram_dq_in[h])
    );
  end

endmodule
