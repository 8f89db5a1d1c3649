module svm_capture #(
  parameter int CAMERA_INDEX = 0,
  parameter int CAMERA_WIDTH = 1280,
  parameter int CAMERA_HEIGHT = 800,
  parameter int LINE_PERIOD_NOMINAL = 5000,
  parameter int FRAME_PERIOD_NOMINAL = 4166667,
  parameter int GUARD_CYCLES = 16
) (
  input  logic                 cam_pclk,
  input  logic                 cam_reset,
  input  logic [7:0]           cam_data_rise,
  input  logic [7:0]           cam_data_fall,
  input  logic                 cam_hsync_rise,
  input  logic                 cam_hsync_fall,
  input  logic                 cam_vsync_rise,
  input  logic                 cam_vsync_fall,
  input  logic [3:0]           cam_config,
  output logic                 cam_activity,

  input  logic                 clk_mem,
  input  logic                 reset,
  output logic                 vsync_event,
  output logic                 vsync_untimed,
  input  logic                 link_up,
  input  logic                 link_event,

  input  svm_pkg::slot_t                free_slot,
  input  logic                 free_available,
  output logic                 frame_open,
  output logic                 frame_abort,
  output logic                 frame_complete,
  output logic                 frame_written,
  output svm_pkg::slot_t                written_slot,

  output logic [1:0]           write_request_valid,
  input  logic [1:0]           write_request_ready,
  output svm_pkg::block_address_t [1:0] write_request_address,
  output logic                 write_urgent,
  input  logic [1:0]           write_data_pop,
  output logic [1:0][31:0]     write_data,

  output logic                 frame_invalid_event
);

  localparam int LINE_WORDS = CAMERA_WIDTH / 2;
  localparam int LINE_BYTES = CAMERA_WIDTH * 2;
  localparam int RAM_DEPTH = CAMERA_WIDTH * 4;
  localparam int ADDRESS_BITS = $clog2(RAM_DEPTH);
  localparam int BLOCKS_ACROSS = CAMERA_WIDTH / 8;
  localparam int BYTE_COUNT_BITS = $clog2(LINE_BYTES + 2);
  localparam int LINE_BITS = $clog2(CAMERA_HEIGHT + 1);

  // the line timer holds more than twice the longest line that fits a frame
  localparam int INTERVAL_BITS = $clog2(FRAME_PERIOD_NOMINAL / (CAMERA_HEIGHT - 1)) + 1;
  localparam int LOW_CYCLES = 16;
  localparam int RETRY_CYCLES = 256;
  localparam int STRIPE_PERIOD = 4 * LINE_PERIOD_NOMINAL;
  localparam int URGENT_CYCLES = STRIPE_PERIOD / 2;
  localparam int AGE_BITS = $clog2(STRIPE_PERIOD + 2);

  // constants instead of a product, to keep the multiplier out
  function automatic logic [ADDRESS_BITS-1:0] line_base(input logic [2:0] line_slot);
    logic [ADDRESS_BITS-1:0] base;
    base = '0;
    for (int k = 0; k < 8; k++)
      if (line_slot == 3'(k))
        base = ADDRESS_BITS'(k * LINE_WORDS);
    return base;
  endfunction

  typedef struct packed {
    logic [1:0] tag;
    svm_pkg::block_index_t row;
    logic last;
    logic clean;
  } descriptor_t;

  // --------------------------------------------------------------------
  // camera domain

  logic [3:0] config_sync;
  logic [3:0] config_last;
  logic [2:0] config_active;
  logic       ack_sync;
  logic [1:0] release_sync;

  svm_memory_synchronizer #(.WIDTH(4)) config_synchronizer (
    .clk(cam_pclk), .in(cam_config), .out(config_sync));

  logic       ack;
  logic [1:0] release_toggle;

  svm_memory_synchronizer #(.WIDTH(3)) cam_synchronizer (
    .clk(cam_pclk), .in({ack, release_toggle}), .out({ack_sync, release_sync}));

  // input select
  logic [7:0] byte_q;
  logic       hsync_q;
  logic       hsync_prev;
  logic       vsync_q;
  logic       vsync_prev;

  always_ff @(posedge cam_pclk) begin
    byte_q <= config_active[0] ? cam_data_fall : cam_data_rise;
    hsync_q <= (config_active[0] ? cam_hsync_fall : cam_hsync_rise) ^ config_active[1];
    vsync_q <= (config_active[0] ? cam_vsync_fall : cam_vsync_rise) ^ config_active[2];
    hsync_prev <= hsync_q;
    vsync_prev <= vsync_q;
  end

  // clock activity
  logic [2:0] activity_count;

  always_ff @(posedge cam_pclk)
    if (cam_reset)
      activity_count <= '0;
    else
      activity_count <= activity_count + 3'd1;

  assign cam_activity = activity_count[2];

  // handshake with clk_mem after a reset of either side
  typedef enum logic [1:0] {CAM_WAIT_LOW, CAM_WAIT_HIGH, CAM_RUN} cam_state_t;

  cam_state_t                       cam_state;
  logic [$clog2(RETRY_CYCLES)-1:0]  wait_count;
  logic                             alive;
  logic [1:0]                       done_toggle = '0;

  // a clk_mem reset can end an ack pulse before this side has seen it, and clk_mem then
  // waits for alive to fall. The low phase is repeated while ack stays low to end that wait
  always_ff @(posedge cam_pclk)
    if (cam_reset) begin
      cam_state <= CAM_WAIT_LOW;
      alive <= 1'b0;
      wait_count <= '0;
    end else
      case (cam_state)
        CAM_WAIT_LOW:
          if (ack_sync)
            wait_count <= '0;
          else if (wait_count != ($clog2(RETRY_CYCLES))'(LOW_CYCLES - 1))
            wait_count <= wait_count + 1'b1;
          else begin
            cam_state <= CAM_WAIT_HIGH;
            alive <= 1'b1;
            wait_count <= '0;
          end
        CAM_WAIT_HIGH:
          if (ack_sync && release_sync == done_toggle)
            cam_state <= CAM_RUN;
          else if (!ack_sync && wait_count == ($clog2(RETRY_CYCLES))'(RETRY_CYCLES - 1)) begin
            cam_state <= CAM_WAIT_LOW;
            alive <= 1'b0;
            wait_count <= '0;
          end else if (!ack_sync)
            wait_count <= wait_count + 1'b1;
        default:
          if (!ack_sync) begin
            cam_state <= CAM_WAIT_LOW;
            alive <= 1'b0;
            wait_count <= '0;
          end
      endcase

  wire running = cam_state == CAM_RUN;
  wire vsync_start = vsync_q && !vsync_prev;
  wire line_begin = hsync_q && !hsync_prev;
  wire config_steady = config_sync == config_last;
  wire polarity_change = vsync_start && config_steady && config_sync[2] != config_active[2];

  // a VSYNC before the handshake has completed starts its frame once it has, unless a
  // line begins first
  logic vsync_held;

  always_ff @(posedge cam_pclk)
    if (cam_reset || running)
      vsync_held <= 1'b0;
    else if (vsync_start)
      vsync_held <= 1'b1;
    else if (line_begin)
      vsync_held <= 1'b0;

  wire frame_begin = vsync_start || vsync_held;

  // frame and line state, the toggles and what clk_mem reads with them from their
  // power-up values
  logic                       vsync_toggle = 1'b0;
  logic                       line_toggle = 1'b0;
  logic                       overflow_toggle = 1'b0;
  descriptor_t [1:0]          descriptor;
  logic [1:0]                 frame_tag = '0;
  logic                       frame_enabled = 1'b0;
  logic                       frame_untimed = 1'b0;
  logic                       capturing;
  logic                       in_line;
  logic                       frame_clean;
  logic                       half;
  logic [LINE_BITS-1:0]       line_index;
  logic [BYTE_COUNT_BITS-1:0] byte_count;
  logic [23:0]                word_bytes;
  logic [ADDRESS_BITS-1:0]    write_address;
  logic                       ram_write;
  logic [31:0]                ram_write_data;

  wire line_fits = byte_count == BYTE_COUNT_BITS'(LINE_BYTES);
  wire [1:0] line_in_stripe = line_index[1:0];
  wire half_free = done_toggle[half] == release_sync[half];
  wire line_accept = running && !frame_begin && capturing && line_begin
                     && line_index < LINE_BITS'(CAMERA_HEIGHT)
                     && !(line_in_stripe == 2'd0 && !half_free);
  wire taking = (in_line || line_accept) && hsync_q;
  wire [BYTE_COUNT_BITS-1:0] byte_index = line_accept ? '0 : byte_count;

  // the setting is taken in reset as well, so that the first VSYNC after a reset is
  // sampled on the selected edge and with the selected polarity
  always_ff @(posedge cam_pclk)
    if ((cam_reset || vsync_start) && config_steady)
      config_active <= config_sync[2:0];

  always_ff @(posedge cam_pclk)
    config_last <= config_sync;

  always_ff @(posedge cam_pclk) begin
    ram_write <= 1'b0;

    // the event toggles are never cleared, because a clear that reached clk_mem while it
    // still follows them would read as an event. clk_mem takes their values as its own
    // when the handshake completes
    if (cam_reset || !running) begin
      capturing <= 1'b0;
      in_line <= 1'b0;
      frame_clean <= 1'b0;
      half <= 1'b0;
      line_index <= '0;
      byte_count <= '0;
    end else if (frame_begin) begin
      vsync_toggle <= !vsync_toggle;
      frame_tag <= frame_tag + 2'd1;
      frame_enabled <= config_sync[3];
      frame_untimed <= vsync_held || polarity_change;
      capturing <= config_sync[3];
      in_line <= 1'b0;
      frame_clean <= 1'b1;
      line_index <= '0;
    end else begin
      if (ram_write)
        write_address <= write_address + 1'b1;

      if (capturing && line_begin && line_index < LINE_BITS'(CAMERA_HEIGHT)) begin
        if (line_in_stripe == 2'd0 && !half_free) begin
          capturing <= 1'b0;
          overflow_toggle <= !overflow_toggle;
        end else begin
          line_toggle <= !line_toggle;
          write_address <= line_base({half, line_in_stripe});
        end
      end

      // bytes beyond the line length are counted but not stored
      if (taking) begin
        if (byte_index <= BYTE_COUNT_BITS'(LINE_BYTES))
          byte_count <= byte_index + 1'b1;
        word_bytes <= {byte_q, word_bytes[23:8]};
        if (byte_index < BYTE_COUNT_BITS'(LINE_BYTES) && byte_index[1:0] == 2'd3) begin
          ram_write <= 1'b1;
          ram_write_data <= {byte_q, word_bytes};
        end
      end

      if (line_accept)
        in_line <= 1'b1;

      // line end and stripe completion
      if (in_line && !hsync_q) begin
        in_line <= 1'b0;
        line_index <= line_index + 1'b1;
        if (!line_fits)
          frame_clean <= 1'b0;
        if (line_in_stripe == 2'd3) begin
          descriptor[half] <= '{
            tag: frame_tag,
            row: svm_pkg::block_index_t'(line_index[LINE_BITS-1:2]),
            last: line_index == LINE_BITS'(CAMERA_HEIGHT - 1),
            clean: frame_clean && line_fits
          };
          done_toggle[half] <= !done_toggle[half];
          half <= !half;
        end
      end
    end
  end

  wire [ADDRESS_BITS-1:0] ram_write_address = write_address;

  logic [ADDRESS_BITS-1:0] ram_read_address;
  logic [31:0]             ram_read_data;

  svm_stripe_ram #(.DEPTH(RAM_DEPTH), .ADDRESS_BITS(ADDRESS_BITS)) stripe_ram (
    .write_clk(cam_pclk),
    .write_enable(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_clk(clk_mem),
    .read_address(ram_read_address),
    .read_data(ram_read_data)
  );

  // --------------------------------------------------------------------
  // clk_mem domain

  logic       alive_sync;
  logic       vsync_sync;
  logic       line_sync;
  logic       overflow_sync;
  logic [1:0] done_sync;

  logic       alive_resolved;
  logic [4:0] events_resolved;

  svm_memory_synchronizer #(.WIDTH(6)) mem_synchronizer (
    .clk(clk_mem),
    .in({alive, vsync_toggle, line_toggle, overflow_toggle, done_toggle}),
    .out({alive_resolved, events_resolved})
  );

`ifdef SYNTHESIS
  assign alive_sync = alive_resolved;
  assign {vsync_sync, line_sync, overflow_sync, done_sync} = events_resolved;
`elsif VERILATOR
  // crossing skew for the testbench: +capture_alive_delay=N and +capture_event_delay=N
  // hold the run-state bit or every event bit N more clk_mem cycles (0 to 3). Other
  // simulators and the elaborations of the release flow read no plusargs here
  int alive_delay;
  int event_delay;

  initial begin
    if (!$value$plusargs("capture_alive_delay=%d", alive_delay))
      alive_delay = 0;
    if (!$value$plusargs("capture_event_delay=%d", event_delay))
      event_delay = 0;
    if (alive_delay < 0 || alive_delay > 3 || event_delay < 0 || event_delay > 3)
      $fatal(1, "capture crossing delay out of range (0 to 3)");
  end

  logic [2:0]      alive_history;
  logic [2:0][4:0] events_history;

  always_ff @(posedge clk_mem) begin
    alive_history <= {alive_history[1:0], alive_resolved};
    events_history <= {events_history[1:0], events_resolved};
  end

  assign alive_sync = alive_delay == 0 ? alive_resolved : alive_history[alive_delay - 1];
  assign {vsync_sync, line_sync, overflow_sync, done_sync} =
    event_delay == 0 ? events_resolved : events_history[event_delay - 1];
`else
  assign alive_sync = alive_resolved;
  assign {vsync_sync, line_sync, overflow_sync, done_sync} = events_resolved;
`endif

  typedef enum logic [1:0] {MEM_WAIT_LOW, MEM_WAIT_HIGH, MEM_RUN} mem_state_t;

  // the state starts from a power-up value, because its reset branch depends on the state,
  // so synthesis finds no reset state and a recoded state register would start invalid
  mem_state_t mem_state = MEM_WAIT_LOW;
  logic       vsync_seen;
  logic       line_seen;
  logic       overflow_seen;
  logic [1:0] done_seen;
  logic [1:0] half_ready;
  logic       writer_busy;

  logic mem_running;
  wire [1:0] arrival_now = mem_running ? done_sync ^ done_seen : 2'b00;
  logic [1:0] arrival;
  logic line_event;
  wire restart = mem_state == MEM_WAIT_HIGH && alive_sync && half_ready == 2'b00 && !writer_busy;
  assign ack = mem_running;

  // the camera can drop and raise alive while clk_mem is still in reset, so the low phase
  // is followed during reset too. otherwise both sides wait for each other for good
  always_ff @(posedge clk_mem)
    if (reset) begin
      mem_running <= 1'b0;
      if (!alive_sync)
        mem_state <= MEM_WAIT_HIGH;
      else if (mem_state != MEM_WAIT_HIGH)
        mem_state <= MEM_WAIT_LOW;
    end else
      case (mem_state)
        MEM_WAIT_LOW:
          if (!alive_sync)
            mem_state <= MEM_WAIT_HIGH;
        // the release toggles are set equal to the stripe toggles as ack rises, and the
        // camera runs only once it sees both
        MEM_WAIT_HIGH:
          if (restart) begin
            mem_state <= MEM_RUN;
            mem_running <= 1'b1;
          end
        default:
          if (!alive_sync) begin
            mem_state <= MEM_WAIT_HIGH;
            mem_running <= 1'b0;
          end
      endcase

  // the toggles change only while both sides run, so the values seen when ack rises are
  // the reference for the events that follow
  always_ff @(posedge clk_mem) begin
    vsync_seen <= vsync_sync;
    line_seen <= line_sync;
    overflow_seen <= overflow_sync;
    done_seen <= done_sync;
  end

  assign vsync_event = mem_running && (vsync_sync != vsync_seen);

  // line starts are counted one cycle after the edge, which shifts every line alike
  always_ff @(posedge clk_mem)
    if (reset)
      line_event <= 1'b0;
    else
      line_event <= mem_running && (line_sync != line_seen);

  // frame checks
  logic                   vsync_event_q;
  logic                   frame_active;
  logic                   frame_stopped;
  logic [1:0]             active_tag;
  svm_pkg::slot_t                  active_slot;
  svm_pkg::block_index_t           next_row;
  logic [LINE_BITS-1:0]   line_count;
  logic [INTERVAL_BITS-1:0] line_timer;
  logic [INTERVAL_BITS:0]   interval_low;
  logic [INTERVAL_BITS:0]   interval_high;
  logic                     interval_bad;
  logic [1:0]             write_flag;
  svm_pkg::slot_t [1:0]            write_slot;
  logic [1:0]             write_last;
  logic                   frame_started;
  logic                   frame_granted;
  logic [1:0]             write_waiting;
  logic                   drop_waiting;

  // the halves complete a line period apart, so one arrives at a time
  logic        arrived_half;
  logic        arrived_last;
  logic        arrived_fits_new;
  logic        arrived_fits_held;
  logic        lines_first;
  logic        lines_second;
  logic        lines_last;
  logic        lines_done;
  logic        invalidate;
  logic        start_now;
  logic        open_now;
  logic        late_grant;

  wire any_arrival = |arrival;
  wire arrived_belongs = frame_active && (frame_started ? arrived_fits_new : arrived_fits_held);
  wire arrived_completes = arrived_belongs && arrived_last && lines_done && frame_granted;
  wire line_counted = line_event && frame_active;

  // tag and row are checked as the descriptor is taken, for both outcomes of a start in
  // that cycle, and frame_started picks one
  always_ff @(posedge clk_mem)
    if (reset)
      arrival <= '0;
    else begin
      descriptor_t incoming;
      incoming = descriptor[arrival_now[1]];
      arrival <= arrival_now;
      arrived_half <= arrival_now[1];
      arrived_last <= incoming.last;
      arrived_fits_new <= incoming.clean && incoming.tag == frame_tag && incoming.row == '0;
      arrived_fits_held <= incoming.clean && incoming.tag == active_tag
                           && incoming.row == (any_arrival && arrived_belongs ? next_row + 1'b1 : next_row);
    end

`ifndef SYNTHESIS
  // the registered checks must equal the plain compares in every cycle they are used
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t arrived;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_mem)
    arrived <= descriptor[arrival_now[1]];

  always_ff @(posedge clk_mem)
    if (!reset && frame_active) begin
      if (any_arrival)
        assert (arrived_belongs == (arrived.clean && arrived.tag == active_tag && arrived.row == next_row))
          else $error("registered descriptor check differs");
      // a frame is never active when the delayed VSYNC event of an open arrives
      assert (!vsync_event_q) else $error("frame active at an open");
      assert (lines_first == (line_count == '0) && lines_second == (line_count == LINE_BITS'(1))
              && lines_last == (line_count == LINE_BITS'(CAMERA_HEIGHT - 1))
              && lines_done == (line_count == LINE_BITS'(CAMERA_HEIGHT)))
        else $error("registered line count check differs");
    end
`endif

  // line count compares, registered from their next values
  always_ff @(posedge clk_mem)
    if (start_now) begin
      lines_first <= 1'b1;
      lines_second <= 1'b0;
      lines_last <= CAMERA_HEIGHT == 1;
      lines_done <= 1'b0;
    end else if (line_counted) begin
      lines_first <= line_count == '1;
      lines_second <= lines_first;
      lines_last <= line_count == LINE_BITS'(CAMERA_HEIGHT - 2);
      lines_done <= lines_last;
    end

  // line timing: every interval between two line starts of a frame must match its first
  // interval within GUARD_CYCLES. A first interval that fills the timer is never valid
  always_ff @(posedge clk_mem) begin
    interval_bad <= 1'b0;
    if (line_timer != '1)
      line_timer <= line_timer + 1'b1;

    if (line_counted) begin
      line_timer <= '0;
      if (lines_second) begin
        interval_low <= {1'b0, line_timer} - (INTERVAL_BITS + 1)'(GUARD_CYCLES);
        interval_high <= {1'b0, line_timer} + (INTERVAL_BITS + 1)'(GUARD_CYCLES);
        interval_bad <= line_timer == '1;
      end else if (!lines_first)
        interval_bad <= {1'b0, line_timer} < interval_low || {1'b0, line_timer} > interval_high;
    end
  end

  // a start that finds no free slot waits for one (the drain after a frame boundary) and
  // its stripes stay in the stripe RAM until the grant. A frame still active when clk_mem
  // stops following the camera is made invalid one cycle later, to keep mem_running and
  // its fanout out of this logic. The toggle compares need no gate for the same reason,
  // because a frame is active only while clk_mem runs and in that one cycle
  always_comb begin
    invalidate = 1'b0;

    if (frame_active) begin
      if (frame_stopped || link_event || vsync_sync != vsync_seen || overflow_sync != overflow_seen)
        invalidate = 1'b1;
      if (any_arrival && !arrived_completes && !(arrived_belongs && !arrived_last))
        invalidate = 1'b1;
      if (interval_bad)
        invalidate = 1'b1;
    end

    start_now = vsync_event_q && mem_running && frame_enabled && link_up;
    vsync_untimed = vsync_event_q && frame_untimed;
    open_now = start_now && free_available;
    late_grant = frame_active && !frame_granted && free_available;
  end

  always_ff @(posedge clk_mem) begin
    frame_open <= 1'b0;
    frame_abort <= 1'b0;
    frame_complete <= 1'b0;
    frame_invalid_event <= 1'b0;
    frame_started <= 1'b0;
    drop_waiting <= 1'b0;
    vsync_event_q <= vsync_event;
    frame_stopped <= !reset && frame_active && !mem_running;

    if (reset) begin
      frame_active <= 1'b0;
      frame_granted <= 1'b0;
      write_flag <= '0;
      write_waiting <= '0;
      vsync_event_q <= 1'b0;
    end else begin
      if (line_counted)
        line_count <= line_count + 1'b1;

      // halves held for a grant take the granted slot, or are released unwritten when
      // their frame ends without one
      for (int h = 0; h < 2; h++)
        if (write_waiting[h] && (late_grant || drop_waiting)) begin
          write_waiting[h] <= 1'b0;
          write_slot[h] <= free_slot;
          if (drop_waiting)
            write_flag[h] <= 1'b0;
        end

      if (any_arrival) begin
        write_flag[arrived_half] <= arrived_belongs;
        write_slot[arrived_half] <= frame_granted ? active_slot : free_slot;
        write_waiting[arrived_half] <= arrived_belongs && !frame_granted && !late_grant;
        write_last[arrived_half] <= arrived_last;
        if (arrived_belongs)
          next_row <= next_row + 1'b1;
      end

      // a frame without a grant has no slot to hand back. a grant in the same cycle is
      // kept out of the invalidate path and sent with the abandon, which cancels it
      if (invalidate) begin
        frame_abort <= frame_granted || late_grant;
        drop_waiting <= !frame_granted;
        frame_invalid_event <= 1'b1;
        frame_active <= 1'b0;
      end else if (any_arrival && arrived_completes) begin
        frame_complete <= 1'b1;
        frame_active <= 1'b0;
      end

      if (late_grant) begin
        frame_open <= 1'b1;
        frame_granted <= 1'b1;
        active_slot <= free_slot;
      end

      if (start_now) begin
        frame_started <= 1'b1;
        frame_open <= open_now;
        frame_granted <= open_now;
        frame_active <= 1'b1;
        active_tag <= frame_tag;
        active_slot <= free_slot;
        next_row <= '0;
        line_count <= '0;
      end
    end
  end

  // tile writer
  typedef enum logic [1:0] {WRITER_IDLE, WRITER_WAIT, WRITER_COPY, WRITER_RELEASE} writer_state_t;

  writer_state_t           writer_state;
  logic                    read_half;
  logic [1:0]              release_toggle_q;
  svm_pkg::block_index_t            block_column;
  logic [3:0]              copy_word;
  logic                    copy_valid;
  logic [3:0]              copy_word_q;
  logic                    copy_channel_q;
  logic                    copy_done_q;
  logic [1:0]              buffer_full;
  logic [1:0]              buffer_draining;
  logic [1:0]              buffer_half;
  logic [1:0]              filling;
  logic [1:0][3:0]         pop_pointer;
  logic                    read_valid;
  logic [3:0]              read_word;
  logic                    read_channel;
  logic                    read_done;
  logic                    fill_valid;
  logic [3:0]              fill_word;
  logic                    fill_channel;
  logic                    fill_done;
  svm_pkg::block_address_t [1:0]    buffer_address;
  logic                    written_pending;
  svm_pkg::slot_t                   written_pending_slot;

  // channel of the current block, toggled with block_column
  logic block_channel_now;
  wire [1:0] buffer_empty = ~buffer_full & ~buffer_draining;

  assign release_toggle = release_toggle_q;
  assign writer_busy = writer_state != WRITER_IDLE;

  always_ff @(posedge clk_mem)
    if (reset)
      half_ready <= '0;
    else
      for (int h = 0; h < 2; h++)
        if (arrival[h])
          half_ready[h] <= 1'b1;
        else if (writer_state == WRITER_RELEASE && read_half == h[0])
          half_ready[h] <= 1'b0;

  always_ff @(posedge clk_mem) begin
    copy_valid <= 1'b0;
    copy_done_q <= 1'b0;
    frame_written <= 1'b0;

    if (reset) begin
      writer_state <= WRITER_IDLE;
      read_half <= 1'b0;
      release_toggle_q <= '0;
      written_pending <= 1'b0;
    end else begin
      case (writer_state)
        WRITER_IDLE:
          if (half_ready[read_half] && !write_waiting[read_half]) begin
            block_column <= '0;
            block_channel_now <= descriptor[read_half].row[0];
            writer_state <= write_flag[read_half] ? WRITER_WAIT : WRITER_RELEASE;
          end
          else if (mem_state == MEM_WAIT_HIGH && alive_sync && half_ready == 2'b00)
            release_toggle_q <= done_seen;

        WRITER_WAIT:
          if (buffer_empty[block_channel_now] && !filling[block_channel_now]) begin
            copy_word <= '0;
            writer_state <= WRITER_COPY;
          end

        WRITER_COPY: begin
          ram_read_address <= line_base({read_half, copy_word[3:2]})
                              + ADDRESS_BITS'({block_column, copy_word[1:0]});
          copy_valid <= 1'b1;
          copy_word_q <= copy_word;
          copy_channel_q <= block_channel_now;
          copy_word <= copy_word + 4'd1;
          if (copy_word == 4'd15) begin
            copy_done_q <= 1'b1;
            buffer_address[block_channel_now] <= '{
              camera: svm_pkg::camera_t'(CAMERA_INDEX),
              slot: write_slot[read_half],
              block_x: block_column,
              block_y: descriptor[read_half].row
            };
            buffer_half[block_channel_now] <= read_half;
            block_column <= block_column + 1'b1;
            block_channel_now <= !block_channel_now;
            writer_state <= block_column == svm_pkg::block_index_t'(BLOCKS_ACROSS - 1) ? WRITER_RELEASE : WRITER_WAIT;
          end
        end

        default: begin
          release_toggle_q[read_half] <= !release_toggle_q[read_half];
          if (write_flag[read_half] && write_last[read_half]) begin
            written_pending <= 1'b1;
            written_pending_slot <= write_slot[read_half];
          end
          read_half <= !read_half;
          writer_state <= WRITER_IDLE;
        end
      endcase

      if (written_pending && buffer_full == 2'b00 && !copy_valid && !read_valid && !fill_valid) begin
        written_pending <= 1'b0;
        frame_written <= 1'b1;
        written_slot <= written_pending_slot;
      end

      // resynchronize after a handshake loss once the last stripe is out
      if (!mem_running && writer_state == WRITER_IDLE && half_ready == 2'b00)
        read_half <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_mem)
    if (!reset && (writer_state == WRITER_WAIT || writer_state == WRITER_COPY))
      assert (block_channel_now == (block_column[0] ^ descriptor[read_half].row[0]))
        else $error("registered block channel differs");
`endif

  // stripe RAM data arrive three cycles after the copy step
  always_ff @(posedge clk_mem)
    if (reset) begin
      read_valid <= 1'b0;
      read_done <= 1'b0;
      fill_valid <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      read_valid <= copy_valid;
      read_word <= copy_word_q;
      read_channel <= copy_channel_q;
      read_done <= copy_done_q;
      fill_valid <= read_valid;
      fill_word <= read_word;
      fill_channel <= read_channel;
      fill_done <= read_done;
    end

  for (genvar c = 0; c < 2; c++) begin : channel_buffer
    svm_block_buffer block_buffer (
      .clk(clk_mem),
      .write_enable(fill_valid && fill_channel == c[0]),
      .write_address(fill_word),
      .write_data(ram_read_data),
      .read_address(pop_pointer[c]),
      .read_data(write_data[c])
    );
  end

  // channel buffers, each filling from the start of its copy until its last word is in
  always_ff @(posedge clk_mem)
    if (reset) begin
      buffer_full <= '0;
      buffer_draining <= '0;
      filling <= '0;
      pop_pointer <= '0;
    end else
      for (int c = 0; c < 2; c++) begin
        if (writer_state == WRITER_WAIT && buffer_empty[c] && !filling[c] && block_channel_now == c[0])
          filling[c] <= 1'b1;
        if (fill_done && fill_channel == c[0])
          filling[c] <= 1'b0;
        if (fill_done && fill_channel == c[0])
          buffer_full[c] <= 1'b1;
        if (buffer_full[c] && write_request_ready[c]) begin
          buffer_full[c] <= 1'b0;
          buffer_draining[c] <= 1'b1;
        end
        if (write_data_pop[c]) begin
          pop_pointer[c] <= pop_pointer[c] + 4'd1;
          if (pop_pointer[c] == 4'd15)
            buffer_draining[c] <= 1'b0;
        end
      end

  always_comb
    for (int c = 0; c < 2; c++) begin
      write_request_valid[c] = buffer_full[c];
      write_request_address[c] = buffer_address[c];
    end

  // urgency: a half counts from its arrival until its last block is accepted
  logic [1:0][AGE_BITS-1:0] half_age;
  logic [1:0]               half_busy;

  always_comb
    for (int h = 0; h < 2; h++)
      half_busy[h] = half_ready[h]
                     || (buffer_full[0] && buffer_half[0] == h[0])
                     || (buffer_full[1] && buffer_half[1] == h[0]);

  always_ff @(posedge clk_mem)
    if (reset) begin
      half_age <= '0;
      write_urgent <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++)
        if (!half_busy[h])
          half_age[h] <= '0;
        else if (half_age[h] != '1)
          half_age[h] <= half_age[h] + 1'b1;
      write_urgent <= (half_busy[0] && half_age[0] >= AGE_BITS'(URGENT_CYCLES))
                      || (half_busy[1] && half_age[1] >= AGE_BITS'(URGENT_CYCLES));
    end

endmodule
