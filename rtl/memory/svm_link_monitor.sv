module svm_link_monitor #(
  parameter int FRAME_PERIOD_NOMINAL = 4166667,
  parameter int CAMERA_HEIGHT = 800,
  parameter int DRIFT_PPM = 100,
  parameter int GUARD_CYCLES = 16,
  parameter int ACTIVITY_TIMEOUT = 64
) (
  input  logic        clk_mem,
  input  logic        reset,
  input  logic        cam_activity,
  input  logic        cam_lock,
  input  logic        vsync_event,
  input  logic        vsync_untimed,
  output logic        link_up,
  output logic        link_event,
  output logic [31:0] period,
  output logic [31:0] fresh_limit
);

  localparam longint FRAME_TOLERANCE = svm_pkg::camera_period_tolerance(FRAME_PERIOD_NOMINAL, CAMERA_HEIGHT,
                                                                        DRIFT_PPM, GUARD_CYCLES);
  localparam longint PERIOD_MIN = longint'(FRAME_PERIOD_NOMINAL) - FRAME_TOLERANCE;
  localparam longint PERIOD_MAX = longint'(FRAME_PERIOD_NOMINAL) + FRAME_TOLERANCE;
  localparam longint UNTIMED_MAX = 2 * PERIOD_MAX;
  localparam int ACTIVITY_BITS = $clog2(ACTIVITY_TIMEOUT + 1);

  logic activity_sync;
  logic activity_prev;
  logic lock_sync;

  svm_memory_synchronizer #(.WIDTH(2)) synchronizer (
    .clk(clk_mem), .in({cam_activity, cam_lock}), .out({activity_sync, lock_sync}));

  // pixel clock activity
  logic [ACTIVITY_BITS-1:0] quiet_cycles;
  logic                     clock_active;

  always_ff @(posedge clk_mem)
    if (reset) begin
      activity_prev <= 1'b0;
      quiet_cycles <= '0;
      clock_active <= 1'b0;
    end else begin
      activity_prev <= activity_sync;
      if (activity_sync != activity_prev) begin
        quiet_cycles <= '0;
        clock_active <= 1'b1;
      end else if (quiet_cycles == ACTIVITY_BITS'(ACTIVITY_TIMEOUT))
        clock_active <= 1'b0;
      else
        quiet_cycles <= quiet_cycles + 1'b1;
    end

  // frame period. The interval after a VSYNC that applied a new polarity, or that waited
  // for the capture handshake, is not a camera period and is not judged
  logic [31:0] period_timer;
  logic        period_valid;
  logic        period_skip;
  logic        period_in_window;
  logic        period_late;

  wire period_judged = period_valid && !period_skip;
  wire healthy = lock_sync && clock_active;

  // window compares, registered from the next timer value
  always_ff @(posedge clk_mem) begin
    period_in_window <= period_timer >= 32'(PERIOD_MIN - 1) && period_timer <= 32'(PERIOD_MAX - 1);
    period_late <= !vsync_event && period_timer >= (period_skip ? 32'(UNTIMED_MAX) : 32'(PERIOD_MAX));
  end

  always_ff @(posedge clk_mem)
    if (reset) begin
      period_timer <= '0;
      period_valid <= 1'b0;
      period_skip <= 1'b0;
      period <= '0;
    end else begin
      if (period_timer != '1)
        period_timer <= period_timer + 1'b1;
      if (!clock_active)
        period_valid <= 1'b0;
      if (vsync_event) begin
        period_timer <= '0;
        period_valid <= clock_active;
        period_skip <= 1'b0;
        if (period_judged && clock_active)
          period <= period_timer;
      end
      if (vsync_untimed)
        period_skip <= 1'b1;
    end

  // link state. Frame rotation judges freshness by the last period judged in the window
  // since the link came up, or the top of the window before that, plus the guard.
  wire link_drop = !healthy || (vsync_event && period_judged && !period_in_window) || period_late;

  always_ff @(posedge clk_mem)
    if (reset) begin
      link_up <= 1'b0;
      link_event <= 1'b0;
      fresh_limit <= 32'(PERIOD_MAX + GUARD_CYCLES);
    end else begin
      link_event <= 1'b0;
      if (link_up) begin
        if (link_drop) begin
          link_up <= 1'b0;
          link_event <= 1'b1;
          fresh_limit <= 32'(PERIOD_MAX + GUARD_CYCLES);
        end else if (vsync_event && period_judged) begin
          fresh_limit <= period_timer + 32'(GUARD_CYCLES);
        end
      end else if (vsync_event && healthy)
        link_up <= 1'b1;
    end

`ifndef SYNTHESIS
  // the link comes up only at a VSYNC seen with the clock active, so a period is measured
  // whenever it is up
  always_ff @(posedge clk_mem)
    if (!reset && link_up)
      assert (period_valid) else $error("link up without a measured period");

  // the registered compares must equal the plain ones wherever they are used
  always_ff @(posedge clk_mem)
    if (!reset) begin
      if (vsync_event && period_judged)
        assert (period_in_window == (period_timer >= 32'(PERIOD_MIN) && period_timer <= 32'(PERIOD_MAX)))
          else $error("registered period window differs");
      if (link_up)
        assert (period_late == (period_timer > (period_skip ? 32'(UNTIMED_MAX) : 32'(PERIOD_MAX))))
          else $error("registered period time-out differs");
      assert (fresh_limit >= 32'(PERIOD_MIN + GUARD_CYCLES) && fresh_limit <= 32'(PERIOD_MAX + GUARD_CYCLES))
        else $error("freshness limit %0d outside the window", fresh_limit);
    end
`endif

endmodule
