module svm_frame_rotation #(
  parameter int LINE_PERIOD_NOMINAL = 5000,
  parameter int FRAME_PERIOD_NOMINAL = 4166667,
  parameter int CAMERA_HEIGHT = 800,
  parameter int DRIFT_PPM = 100,
  parameter int GUARD_CYCLES = 16
) (
  input  logic                       clk_mem,
  input  logic                       reset,

  input  logic [3:0]                 frame_open,
  input  logic [3:0]                 frame_abort,
  input  logic [3:0]                 frame_complete,
  input  logic [3:0]                 frame_written,
  input  svm_pkg::slot_t [3:0]       written_slot,
  output svm_pkg::slot_t [3:0]       free_slot,
  output logic [3:0]                 free_available,
  input  logic [3:0]                 link_up,
  input  logic [3:0][31:0]           fresh_limit,

  input  logic                       frame_boundary,
  input  logic [1:0]                 cache_idle,
  output logic [1:0]                 cache_flush,
  input  logic [1:0]                 cache_flush_done,
  output logic                       frame_go,
  output svm_pkg::slot_t [3:0]       locked_slot,
  output logic [3:0]                 camera_shown,

  output logic [3:0]                 camera_dropped_event
);

  // a frame is fresh while it is no older than its camera's period plus the guard, which covers
  // the crossing delay of the frame end. The link monitor keeps that limit inside its window.
  localparam longint PERIOD_MAX = longint'(FRAME_PERIOD_NOMINAL)
                                  + svm_pkg::camera_period_tolerance(FRAME_PERIOD_NOMINAL, CAMERA_HEIGHT,
                                                                     DRIFT_PPM, GUARD_CYCLES);
  localparam int AGE_BITS = $clog2(PERIOD_MAX + longint'(GUARD_CYCLES) + 2);

  // a locked frame completed before the boundary, so its last stripe is written within one
  // writer deadline (a stripe period) of the boundary
  localparam int WRITE_TIMEOUT = 4 * LINE_PERIOD_NOMINAL + GUARD_CYCLES;
  localparam int TIMEOUT_BITS = $clog2(WRITE_TIMEOUT + 1);

  typedef enum logic [1:0] {SLOT_FREE, SLOT_WRITING, SLOT_COMPLETE, SLOT_WRITTEN} slot_state_t;
  typedef enum logic [1:0] {SEQUENCE_IDLE, SEQUENCE_WAIT, SEQUENCE_FLUSH} sequence_t;

  slot_state_t [3:0][2:0]    slot_state;
  svm_pkg::slot_t [3:0]      writing_slot;
  svm_pkg::slot_t [3:0]      newest_slot;
  logic [3:0]                newest_valid;
  logic [3:0][2:0]           slot_written;
  logic [3:0][AGE_BITS-1:0]  newest_age;
  logic [3:0][2:0]           held_current;
  logic [3:0][2:0]           held_next;
  svm_pkg::slot_t [3:0]      next_slot;
  logic [3:0]                next_valid;
  logic [3:0]                next_shown;
  sequence_t                 sequence_state;
  logic [1:0]                flush_done_seen;
  logic [TIMEOUT_BITS-1:0]   write_wait;
  logic                      write_expired;

  function automatic logic slot_free(input int c, input int s);
    return slot_state[c][s] == SLOT_FREE && !held_current[c][s] && !held_next[c][s]
           && !(newest_valid[c] && newest_slot[c] == svm_pkg::slot_t'(s));
  endfunction

  // the free slot is offered one cycle late. a slot only joins the free set from one cycle
  // to the next (the same camera opens again a frame later), so the offer is still free
  // when taken, and frame_open takes the offer the capture unit saw
  svm_pkg::slot_t [3:0] offered_slot;

  always_ff @(posedge clk_mem)
    if (reset) begin
      free_available <= '0;
      free_slot <= '0;
      offered_slot <= '0;
    end else begin
      offered_slot <= free_slot;
      for (int c = 0; c < 4; c++) begin
        free_available[c] <= 1'b0;
        free_slot[c] <= '0;
        for (int s = 2; s >= 0; s--)
          if (slot_free(c, s)) begin
            free_available[c] <= 1'b1;
            free_slot[c] <= svm_pkg::slot_t'(s);
          end
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_mem)
    if (!reset)
      for (int c = 0; c < 4; c++)
        if (frame_open[c])
          assert (slot_state[c][offered_slot[c]] == SLOT_FREE && !held_current[c][offered_slot[c]]
                  && !held_next[c][offered_slot[c]] && !(newest_valid[c] && newest_slot[c] == offered_slot[c]))
            else $error("camera %0d opened a slot that is not free", c);
`endif

  // slot states
  always_ff @(posedge clk_mem)
    if (reset) begin
      for (int c = 0; c < 4; c++)
        for (int s = 0; s < 3; s++)
          slot_state[c][s] <= SLOT_FREE;
      writing_slot <= '0;
      newest_slot <= '0;
      newest_valid <= '0;
      newest_age <= '0;
      slot_written <= '0;
    end else
      for (int c = 0; c < 4; c++) begin
        if (newest_age[c] != '1)
          newest_age[c] <= newest_age[c] + 1'b1;

        // the written flag outlives a slot that has already been replaced as newest
        if (frame_written[c]) begin
          slot_written[c][written_slot[c]] <= 1'b1;
          if (slot_state[c][written_slot[c]] == SLOT_COMPLETE)
            slot_state[c][written_slot[c]] <= SLOT_WRITTEN;
        end

        // an abandon together with an open cancels the open
        if (frame_abort[c] && !frame_open[c])
          slot_state[c][writing_slot[c]] <= SLOT_FREE;

        if (frame_complete[c]) begin
          slot_state[c][writing_slot[c]] <= SLOT_COMPLETE;
          if (newest_valid[c] && newest_slot[c] != writing_slot[c])
            slot_state[c][newest_slot[c]] <= SLOT_FREE;
          newest_slot[c] <= writing_slot[c];
          newest_valid[c] <= 1'b1;
          newest_age[c] <= '0;
        end

        // a frame from before a link loss is never shown again, because the window top that
        // stands in for the first period of the new link could pass it although it ended
        // more than the camera's period before the boundary
        if (!link_up[c])
          newest_age[c] <= '1;

        if (frame_open[c] && !frame_abort[c]) begin
          slot_state[c][offered_slot[c]] <= SLOT_WRITING;
          slot_written[c][offered_slot[c]] <= 1'b0;
          writing_slot[c] <= offered_slot[c];
        end
      end

  // the age compare is registered a cycle ahead against the age of the next cycle, to keep
  // its carry chain off the boundary logic. The limit changes only at a VSYNC.
  logic [3:0] young;
  logic [3:0] fresh;

  always_ff @(posedge clk_mem)
    for (int c = 0; c < 4; c++)
      young[c] <= link_up[c] && (frame_complete[c] || newest_age[c] < AGE_BITS'(fresh_limit[c]));

  always_comb
    for (int c = 0; c < 4; c++)
      fresh[c] = link_up[c] && newest_valid[c] && young[c];

`ifndef SYNTHESIS
  logic [3:0][31:0] limit_previous;
  logic [3:0]       link_previous;
  logic             reset_previous;

  always_ff @(posedge clk_mem) begin
    limit_previous <= fresh_limit;
    link_previous <= link_up;
    reset_previous <= reset;
    if (!reset && !reset_previous)
      for (int c = 0; c < 4; c++)
        if (link_previous[c] && fresh_limit[c] == limit_previous[c])
          assert (young[c] == (newest_age[c] <= AGE_BITS'(fresh_limit[c])))
            else $error("camera %0d: registered age compare differs", c);
  end
`endif

  // locks at the frame boundary
  logic [3:0] locks_written;

  always_comb
    for (int c = 0; c < 4; c++)
      locks_written[c] = !next_valid[c] || !next_shown[c]
                         || slot_written[c][next_slot[c]];

  always_ff @(posedge clk_mem) begin
    cache_flush <= '0;
    frame_go <= 1'b0;
    camera_dropped_event <= '0;

    if (reset) begin
      sequence_state <= SEQUENCE_IDLE;
      held_current <= '0;
      held_next <= '0;
      next_slot <= '0;
      next_valid <= '0;
      next_shown <= '0;
      locked_slot <= '0;
      camera_shown <= '0;
      flush_done_seen <= '0;
      write_wait <= '0;
      write_expired <= 1'b0;
    end else
      case (sequence_state)
        SEQUENCE_IDLE: begin
          write_wait <= '0;
          write_expired <= 1'b0;
          if (frame_boundary) begin
            for (int c = 0; c < 4; c++) begin
              next_slot[c] <= newest_slot[c];
              next_valid[c] <= newest_valid[c];
              held_next[c] <= newest_valid[c] ? 3'(1 << newest_slot[c]) : 3'b000;
              next_shown[c] <= fresh[c];
              if (!fresh[c])
                camera_dropped_event[c] <= 1'b1;
            end
            sequence_state <= SEQUENCE_WAIT;
          end
        end

        // a lock still unwritten at the time-out is shown as dropped in this output frame
        // and stays held until the next frame_go, so the views never wait on a lost stripe
        SEQUENCE_WAIT: begin
          if (!write_expired)
            write_wait <= write_wait + 1'b1;
          write_expired <= write_wait >= TIMEOUT_BITS'(WRITE_TIMEOUT - 1);
          if (cache_idle == 2'b11 && (locks_written == 4'b1111 || write_expired)) begin
            for (int c = 0; c < 4; c++)
              if (!locks_written[c]) begin
                next_shown[c] <= 1'b0;
                camera_dropped_event[c] <= 1'b1;
              end
            cache_flush <= 2'b11;
            flush_done_seen <= '0;
            sequence_state <= SEQUENCE_FLUSH;
          end
        end

        default: begin
          flush_done_seen <= flush_done_seen | cache_flush_done;
          if ((flush_done_seen | cache_flush_done) == 2'b11) begin
            held_current <= held_next;
            held_next <= '0;
            locked_slot <= next_slot;
            camera_shown <= next_shown;
            frame_go <= 1'b1;
            sequence_state <= SEQUENCE_IDLE;
          end
        end
      endcase
  end

endmodule
