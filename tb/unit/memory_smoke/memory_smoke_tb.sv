`timescale 1ns / 1ps

// behavioural SDR SDRAM, commands sampled on the falling edge of clk_mem as with the inverted
// forwarded clock, read data driven ACCESS_TIME after the edge before the CAS latency edge
module memory_smoke_sdram #(
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 8,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 9,
  parameter int T_RRD = 2,
  parameter real ACCESS_TIME = 5.0
) (
  input  logic        clk_mem,
  input  logic        controller_reset,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,
  output int          errors,
  output int          refreshes,
  output int          activates,
  output int          bursts
);

  logic [31:0] memory [logic [22:0]];
  logic [3:0]  open;
  logic [3:0][11:0] row;
  longint      cycle;
  longint      activated [4];
  longint      precharged [4];
  longint      written [4];
  longint      activated_any;
  longint      refreshed;
  longint      mode_loaded;
  logic        mode_set;

  // burst engine
  int          write_left;
  logic [1:0]  write_bank;
  logic [8:0]  write_column;
  logic [31:0] read_queue [$];
  int          read_start [$];

  initial begin
    errors = 0;
    refreshes = 0;
    activates = 0;
    bursts = 0;
    activated_any = -1000000;
    refreshed = -1000000;
    mode_loaded = -1000000;
    open = '0;
    cycle = 0;
    mode_set = 1'b0;
    write_left = 0;
    for (int b = 0; b < 4; b++) begin
      activated[b] = -1000000;
      precharged[b] = -1000000;
      written[b] = -1000000;
    end
  end

  function automatic logic [31:0] read_word(input logic [1:0] bank, input logic [11:0] r, input logic [8:0] column);
    logic [22:0] key;
    key = {bank, r, column};
    return memory.exists(key) ? memory[key] : 32'hDEADBEEF;
  endfunction

  // pins before the first clock edge, as the device leaves configuration
  initial begin
    #1;
    if (cke !== 1'b0 || dqm !== 4'hF || {ras_n, cas_n, we_n} !== 3'b111) begin
      $display("ERROR sdram: power-up pins cke %b dqm %h ras cas we %b", cke, dqm, {ras_n, cas_n, we_n});
      errors++;
    end
  end

  always @(negedge clk_mem) begin
    cycle++;

    if (!cke && dqm !== 4'hF) begin
      $display("ERROR sdram: DQM %h while CKE is low at cycle %0d", dqm, cycle);
      errors++;
    end

    // a controller reset ends its bursts, the device keeps its rows and contents
    if (controller_reset) begin
      write_left = 0;
      read_queue.delete();
      read_start.delete();
    end

    if (write_left > 0) begin
      if (!dq_oe) begin
        $display("ERROR sdram: write data missing at cycle %0d", cycle);
        errors++;
      end
      memory[{write_bank, row[write_bank], write_column}] = dq_out;
      written[write_bank] = cycle;
      write_column++;
      write_left--;
    end

    // spacing to the last refresh and mode load, for every command but NOP
    if (cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
      if (cycle - refreshed < T_RFC) begin
        $display("ERROR sdram: tRFC violated at cycle %0d", cycle);
        errors++;
      end
      if (cycle - mode_loaded < T_MRD) begin
        $display("ERROR sdram: tMRD violated at cycle %0d", cycle);
        errors++;
      end
    end

    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          if (open[ba]) begin
            $display("ERROR sdram: activate on open bank %0d", ba);
            errors++;
          end
          if (cycle - precharged[ba] < T_RP) begin
            $display("ERROR sdram: tRP violated on bank %0d", ba);
            errors++;
          end
          if (cycle - activated[ba] < T_RC) begin
            $display("ERROR sdram: tRC violated on bank %0d at cycle %0d", ba, cycle);
            errors++;
          end
          if (cycle - activated_any < T_RRD) begin
            $display("ERROR sdram: tRRD violated on bank %0d at cycle %0d", ba, cycle);
            errors++;
          end
          open[ba] = 1'b1;
          row[ba] = a;
          activated[ba] = cycle;
          activated_any = cycle;
          activates++;
        end
        3'b101, 3'b100: begin
          if (!open[ba] || cycle - activated[ba] < T_RCD || !mode_set) begin
            $display("ERROR sdram: access to bank %0d not ready at cycle %0d", ba, cycle);
            errors++;
          end
          bursts++;
          if (we_n) begin
            for (int k = 0; k < 8; k++) begin
              read_queue.push_back(read_word(ba, row[ba], a[8:0] + 9'(k)));
              read_start.push_back(int'(cycle) + CAS_LATENCY - 1 + k);
            end
          end else begin
            if (write_left != 0) begin
              $display("ERROR sdram: write burst interrupted");
              errors++;
            end
            write_bank = ba;
            write_column = a[8:0];
            memory[{ba, row[ba], a[8:0]}] = dq_out;
            write_column++;
            write_left = 7;
          end
        end
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if ((a[10] || ba == 2'(b)) && open[b]) begin
              if (cycle - activated[b] < T_RAS) begin
                $display("ERROR sdram: tRAS violated on bank %0d at cycle %0d", b, cycle);
                errors++;
              end
              if (cycle - written[b] < T_WR || (write_left > 0 && write_bank == 2'(b))) begin
                $display("ERROR sdram: tWR violated on bank %0d at cycle %0d", b, cycle);
                errors++;
              end
            end
          if (a[10]) begin
            open = '0;
            for (int b = 0; b < 4; b++)
              precharged[b] = cycle;
          end else begin
            open[ba] = 1'b0;
            precharged[ba] = cycle;
          end
        end
        3'b001: begin
          if (open != '0) begin
            $display("ERROR sdram: refresh with a bank open");
            errors++;
          end
          for (int b = 0; b < 4; b++)
            if (cycle - precharged[b] < T_RP) begin
              $display("ERROR sdram: tRP violated before refresh at cycle %0d", cycle);
              errors++;
            end
          refreshes++;
          refreshed = cycle;
        end
        3'b000: begin
          if (a != 12'h033) begin
            $display("ERROR sdram: unexpected mode word %h", a);
            errors++;
          end
          mode_set = 1'b1;
          mode_loaded = cycle;
        end
        default: ;
      endcase
    end

    if (read_start.size() > 0 && read_start[0] == int'(cycle)) begin
      if (dq_oe) begin
        $display("ERROR sdram: bus contention at cycle %0d", cycle);
        errors++;
      end
      dq_in <= #(ACCESS_TIME) read_queue.pop_front();
      void'(read_start.pop_front());
    end
  end

endmodule

// camera with its own byte clock, 366 byte clocks a line and 84 lines a frame
module memory_smoke_camera #(
  parameter int CAMERA = 0,
  parameter real HALF_PERIOD = 6.944
) (
  input  logic       lock_drop,
  output logic       pclk,
  output logic [7:0] data,
  output logic       hsync,
  output logic       vsync,
  output int         frames_sent
);

  initial begin
    pclk = 1'b0;
    forever #(HALF_PERIOD) pclk = !pclk;
  end

  int line;
  int column;

  initial begin
    line = 0;
    column = 0;
    frames_sent = 0;
    data = '0;
    hsync = 1'b0;
    vsync = 1'b0;
  end

  // active lines 2 to 81, 256 bytes each, vsync during line 0
  always @(posedge pclk) begin
    vsync <= line == 0;
    hsync <= line >= 2 && line < 82 && column < 256;
    data <= smoke_byte(CAMERA, frames_sent, line - 2, column);
    column = column + 1;
    if (column == 366) begin
      column = 0;
      line = line + 1;
      if (line == 84) begin
        line = 0;
        frames_sent = frames_sent + 1;
      end
    end
  end

  function automatic logic [7:0] smoke_byte(input int camera, input int frame, input int row, input int position);
    if (position % 4 == 3)
      return 8'(frame);
    return 8'(camera * 37 + frame * 11 + row * 5 + position * 3);
  endfunction

endmodule

// the SDRAM figures the model checks, raised one at a time to see a check fail
module memory_smoke_tb #(
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 8,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 9,
  parameter int T_RRD = 2
);

  localparam int WIDTH = 128;
  localparam int HEIGHT = 80;

  logic clk_mem = 1'b0;
  logic reset = 1'b1;
  always #4 clk_mem = !clk_mem;

  logic [3:0]       cam_pclk;
  logic [3:0]       cam_reset;
  logic [3:0][7:0]  cam_data;
  logic [3:0]       cam_hsync;
  logic [3:0]       cam_vsync;
  logic [3:0]       cam_lock;
  int               frames_sent [4];
  logic [3:0]       lock_drop;

  memory_smoke_camera #(.CAMERA(0), .HALF_PERIOD(6.9444)) camera0 (
    .lock_drop(lock_drop[0]), .pclk(cam_pclk[0]), .data(cam_data[0]), .hsync(cam_hsync[0]),
    .vsync(cam_vsync[0]), .frames_sent(frames_sent[0]));
  memory_smoke_camera #(.CAMERA(1), .HALF_PERIOD(6.9437)) camera1 (
    .lock_drop(lock_drop[1]), .pclk(cam_pclk[1]), .data(cam_data[1]), .hsync(cam_hsync[1]),
    .vsync(cam_vsync[1]), .frames_sent(frames_sent[1]));
  memory_smoke_camera #(.CAMERA(2), .HALF_PERIOD(6.9451)) camera2 (
    .lock_drop(lock_drop[2]), .pclk(cam_pclk[2]), .data(cam_data[2]), .hsync(cam_hsync[2]),
    .vsync(cam_vsync[2]), .frames_sent(frames_sent[2]));
  memory_smoke_camera #(.CAMERA(3), .HALF_PERIOD(6.9440)) camera3 (
    .lock_drop(lock_drop[3]), .pclk(cam_pclk[3]), .data(cam_data[3]), .hsync(cam_hsync[3]),
    .vsync(cam_vsync[3]), .frames_sent(frames_sent[3]));

  assign cam_lock = ~lock_drop;

  logic [1:0][1:0]                    refill_request_valid;
  logic [1:0][1:0]                    refill_request_ready;
  svm_pkg::block_address_t [1:0][1:0] refill_request_address;
  logic [1:0][1:0]                    refill_response_valid;
  logic [1:0][1:0][31:0]              refill_response_data;
  logic [1:0][1:0]                    refill_response_last;
  logic                               frame_boundary;
  logic [1:0]                         cache_idle;
  logic [1:0]                         cache_flush;
  logic [1:0]                         cache_flush_done;
  logic                               frame_go;
  svm_pkg::slot_t [3:0]               locked_slot;
  logic [3:0]                         camera_shown;
  logic [3:0]                         link_up;
  logic [3:0][31:0]                   frames_valid;
  logic [3:0][31:0]                   frames_invalid;
  logic [3:0][31:0]                   dropped;
  logic [3:0][31:0]                   period;
  logic [3:0]                         frame_valid_event;
  logic [3:0]                         frame_invalid_event;
  logic [3:0]                         camera_dropped_event;
  logic [1:0]                         sdram_cke;
  logic [1:0]                         sdram_cs_n;
  logic [1:0]                         sdram_ras_n;
  logic [1:0]                         sdram_cas_n;
  logic [1:0]                         sdram_we_n;
  logic [1:0][1:0]                    sdram_ba;
  logic [1:0][11:0]                   sdram_a;
  logic [1:0][3:0]                    sdram_dqm;
  logic [1:0][31:0]                   sdram_dq_out;
  logic [1:0]                         sdram_dq_oe;
  logic [1:0][31:0]                   sdram_dq_in;
  int                                 sdram_errors [2];
  int                                 sdram_refreshes [2];
  int                                 sdram_activates [2];
  int                                 sdram_bursts [2];

  svm_memory #(
    .CAMERA_WIDTH(WIDTH),
    .CAMERA_HEIGHT(HEIGHT),
    .LINE_PERIOD_NOMINAL(635),
    .FRAME_PERIOD_NOMINAL(53375),
    .GUARD_CYCLES(64),
    .INIT_CYCLES(100)
  ) dut (
    .clk_mem(clk_mem),
    .reset(reset),
    .cam_pclk(cam_pclk),
    .cam_reset(cam_reset),
    .cam_data_rise(cam_data),
    .cam_data_fall(cam_data),
    .cam_hsync_rise(cam_hsync),
    .cam_hsync_fall(cam_hsync),
    .cam_vsync_rise(cam_vsync),
    .cam_vsync_fall(cam_vsync),
    .cam_lock(cam_lock),
    .cam_config({4{4'b1000}}),
    .refill_request_valid(refill_request_valid),
    .refill_request_ready(refill_request_ready),
    .refill_request_address(refill_request_address),
    .refill_response_valid(refill_response_valid),
    .refill_response_data(refill_response_data),
    .refill_response_last(refill_response_last),
    .frame_boundary(frame_boundary),
    .cache_idle(cache_idle),
    .cache_flush(cache_flush),
    .cache_flush_done(cache_flush_done),
    .frame_go(frame_go),
    .locked_slot(locked_slot),
    .camera_shown(camera_shown),
    .link_up(link_up),
    .cam_period(period),
    .frame_valid_event(frame_valid_event),
    .frame_invalid_event(frame_invalid_event),
    .camera_dropped_event(camera_dropped_event),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),
    .sdram_dq_in(sdram_dq_in)
  );

  // event counts, cleared by a clk_mem reset as the register file clears them
  always_ff @(posedge clk_mem)
    for (int c = 0; c < 4; c++)
      if (reset) begin
        frames_valid[c] <= '0;
        frames_invalid[c] <= '0;
        dropped[c] <= '0;
      end else begin
        frames_valid[c] <= frames_valid[c] + 32'(frame_valid_event[c]);
        frames_invalid[c] <= frames_invalid[c] + 32'(frame_invalid_event[c]);
        dropped[c] <= dropped[c] + 32'(camera_dropped_event[c]);
      end

  for (genvar h = 0; h < 2; h++) begin : sdram
    memory_smoke_sdram #(
      .T_RCD(T_RCD), .T_RP(T_RP), .T_RAS(T_RAS), .T_RC(T_RC), .T_WR(T_WR), .T_MRD(T_MRD),
      .T_RFC(T_RFC), .T_RRD(T_RRD)
    ) model (
      .clk_mem(clk_mem), .controller_reset(reset), .cke(sdram_cke[h]), .cs_n(sdram_cs_n[h]),
      .ras_n(sdram_ras_n[h]), .cas_n(sdram_cas_n[h]), .we_n(sdram_we_n[h]), .ba(sdram_ba[h]),
      .a(sdram_a[h]), .dqm(sdram_dqm[h]),
      .dq_out(sdram_dq_out[h]), .dq_oe(sdram_dq_oe[h]), .dq_in(sdram_dq_in[h]),
      .errors(sdram_errors[h]), .refreshes(sdram_refreshes[h]), .activates(sdram_activates[h]),
      .bursts(sdram_bursts[h]));
  end

  // cycles a command waits at the controller, for comparison between controller versions
  int head_waiting [2] = '{0, 0};

  for (genvar h = 0; h < 2; h++) begin : waiting
    always @(posedge clk_mem)
      if (dut.channel[h].command_valid && !dut.channel[h].command_ready)
        head_waiting[h] <= head_waiting[h] + 1;
  end

  // camera domain resets
  initial begin
    cam_reset = 4'hF;
    lock_drop = '0;
    repeat (20) @(posedge clk_mem);
    cam_reset = '0;
  end

  // frame boundary every 53,333 cycles, placed so that reads overlap the next camera frame start.
  // the directed cases place their own
  int   boundary_count = 0;
  int   cycle = 0;
  logic boundary_manual = 1'b0;
  logic boundary_request = 1'b0;
  int   boundary_cycle = 0;

  always @(posedge clk_mem) begin
    cycle <= cycle + 1;
    frame_boundary <= !reset && (boundary_manual ? boundary_request : cycle % 53333 == 30000);
    if (frame_boundary) begin
      boundary_count <= boundary_count + 1;
      boundary_cycle <= cycle;
    end
  end

  task automatic place_boundary();
    boundary_request = 1'b1;
    @(posedge clk_mem);
    boundary_request = 1'b0;
  endtask

  // caches: flush done a few cycles after the flush
  always @(posedge clk_mem)
    cache_flush_done <= cache_flush;

  // refill requester with a torn-frame check
  int                      errors = 0;
  int                      blocks_checked = 0;
  int                      requests_left [2][2];
  svm_pkg::block_address_t pending [2][2][$];
  int                      word_index [2][2];
  int                      block_frame [2][2];
  int                      frame_of_camera [4];
  int                      go_count = 0;
  int                      next_camera [2][2];
  int                      next_block [2][2];
  int                      request_gap [2][2];

  function automatic logic [7:0] expected_byte(input int camera, input int frame, input int row, input int position);
    if (position % 4 == 3)
      return 8'(frame);
    return 8'(camera * 37 + frame * 11 + row * 5 + position * 3);
  endfunction

  // view 1 can be held busy to stretch the drain after a boundary
  logic drain_hold = 1'b0;

  always_comb
    for (int v = 0; v < 2; v++)
      cache_idle[v] = requests_left[v][0] == 0 && requests_left[v][1] == 0
                      && pending[v][0].size() == 0 && pending[v][1].size() == 0
                      && !(v == 1 && drain_hold);

  initial
    for (int v = 0; v < 2; v++)
      for (int h = 0; h < 2; h++) begin
        requests_left[v][h] = 0;
        word_index[v][h] = 0;
        next_camera[v][h] = 0;
        next_block[v][h] = 0;
        request_gap[v][h] = 0;
      end

  always @(posedge clk_mem) begin
    // a memory side reset drops every request in flight
    if (reset)
      for (int v = 0; v < 2; v++)
        for (int h = 0; h < 2; h++) begin
          pending[v][h].delete();
          word_index[v][h] <= 0;
          requests_left[v][h] <= 0;
        end

    if (frame_go) begin
      go_count <= go_count + 1;
      $display("frame_go %0d at cycle %0d shown %b slots %p blocks %0d", go_count, cycle, camera_shown, locked_slot, blocks_checked);
      for (int c = 0; c < 4; c++)
        frame_of_camera[c] = -1;
      for (int v = 0; v < 2; v++)
        for (int h = 0; h < 2; h++)
          requests_left[v][h] <= camera_shown != '0 ? 200 : 0;
    end

    for (int v = 0; v < 2; v++)
      for (int h = 0; h < 2; h++) begin
        if (refill_request_valid[v][h] && refill_request_ready[v][h]) begin
          pending[v][h].push_back(refill_request_address[v][h]);
          requests_left[v][h] <= requests_left[v][h] - 1;
        end

        if (refill_response_valid[v][h]) begin
          svm_pkg::block_address_t address;
          int row;
          int position;
          logic [31:0] expected;
          int frame;
          address = pending[v][h][0];
          row = int'(address.block_y) * 4 + word_index[v][h] / 4;
          position = (int'(address.block_x) * 4 + word_index[v][h] % 4) * 4;
          frame = int'(refill_response_data[v][h][31:24]);
          if (word_index[v][h] == 0) begin
            block_frame[v][h] = frame;
            if (frame_of_camera[address.camera] == -1)
              frame_of_camera[address.camera] = frame;
            else if (frame_of_camera[address.camera] != frame) begin
              $display("ERROR torn frame: camera %0d blocks from frames %0d and %0d",
                       address.camera, frame_of_camera[address.camera], frame);
              errors++;
            end
          end
          expected = {expected_byte(address.camera, block_frame[v][h], row, position + 3),
                      expected_byte(address.camera, block_frame[v][h], row, position + 2),
                      expected_byte(address.camera, block_frame[v][h], row, position + 1),
                      expected_byte(address.camera, block_frame[v][h], row, position)};
          if (refill_response_data[v][h] !== expected) begin
            $display("ERROR data: view %0d channel %0d camera %0d block (%0d,%0d) word %0d got %h expected %h",
                     v, h, address.camera, address.block_x, address.block_y, word_index[v][h],
                     refill_response_data[v][h], expected);
            errors++;
          end
          if (refill_response_last[v][h] != (word_index[v][h] == 15)) begin
            $display("ERROR last flag at word %0d", word_index[v][h]);
            errors++;
          end
          if (word_index[v][h] == 15) begin
            word_index[v][h] <= 0;
            void'(pending[v][h].pop_front());
            blocks_checked = blocks_checked + 1;
          end else
            word_index[v][h] <= word_index[v][h] + 1;
        end
      end
  end

  // request blocks of shown cameras in a scattered order, each port carrying its channel only
  always @(posedge clk_mem)
    for (int v = 0; v < 2; v++)
      for (int h = 0; h < 2; h++) begin
        int camera;
        int index;
        int bx;
        int by;
        // spread over the frame so that reads overlap the writer
        if (request_gap[v][h] != 0)
          request_gap[v][h] <= request_gap[v][h] - 1;
        if (reset)
          refill_request_valid[v][h] <= 1'b0;
        else if (!refill_request_valid[v][h] || refill_request_ready[v][h]) begin
          refill_request_valid[v][h] <= 1'b0;
          if (requests_left[v][h] > (refill_request_valid[v][h] ? 1 : 0) && !reset
              && request_gap[v][h] == 0) begin
            request_gap[v][h] <= 230;
            camera = next_camera[v][h];
            while (!camera_shown[camera])
              camera = (camera + 1) % 4;
            index = (next_block[v][h] * 37 + v * 11) % ((WIDTH / 8) * (HEIGHT / 4));
            by = index / (WIDTH / 8);
            bx = index % (WIDTH / 8);
            if (((bx ^ by) & 1) != h)
              bx = bx ^ 1;
            refill_request_valid[v][h] <= 1'b1;
            refill_request_address[v][h] <= '{camera: 2'(camera), slot: locked_slot[camera],
                                              block_x: 8'(bx), block_y: 8'(by)};
            next_camera[v][h] <= (camera + 1) % 4;
            next_block[v][h] <= next_block[v][h] + 1;
          end
        end
      end

  // no refill port takes a request while the memory side is in reset
  always @(posedge clk_mem)
    if (reset && refill_request_ready != '0) begin
      $display("ERROR refill request taken during reset at cycle %0d", cycle);
      errors++;
    end

  // frame start during the drain: camera 1 must not write the old lock before its grant
  logic           drain_case = 1'b0;
  logic           drain_granted = 1'b0;
  logic           drain_held_stripe = 1'b0;
  svm_pkg::slot_t drain_slot_a;
  svm_pkg::slot_t drain_slot_b;
  svm_pkg::slot_t drain_slot_c;

  always @(posedge clk_mem)
    if (drain_case && !drain_granted) begin
      if (dut.camera[1].capture.write_waiting != '0)
        drain_held_stripe <= 1'b1;
      for (int h = 0; h < 2; h++)
        if (dut.write_request_valid[1][h] && dut.write_request_address[1][h].slot == drain_slot_a) begin
          $display("ERROR camera 1 writes slot %0d before its grant at cycle %0d", drain_slot_a, cycle);
          errors++;
        end
    end

  // scenario
  localparam int FRAME_CYCLES = 53375;
  localparam int WRITE_TIMEOUT = 4 * 635 + 64;

  int             invalid_before [4];
  int             valid_before;
  int             dropped_before;
  int             go_before;
  svm_pkg::slot_t lost_slot;

  // a directed case that never completes fails here
  initial begin
    #20ms;
    $display("FAIL memory_smoke: no result after 20 ms");
    $finish;
  end

  initial begin
    refill_request_valid = '0;
    repeat (10) @(posedge clk_mem);
    reset = 1'b0;

    repeat (5 * FRAME_CYCLES + 20000) @(posedge clk_mem);
    if (camera_shown != 4'hF) begin
      $display("ERROR not every camera shown after five frames: %b", camera_shown);
      errors++;
    end
    for (int c = 0; c < 4; c++)
      if (frames_invalid[c] != 0) begin
        $display("ERROR camera %0d has %0d invalid frames before the outage", c, frames_invalid[c]);
        errors++;
      end

    // outage of camera 2 for about one and a half frames, starting mid-frame
    lock_drop[2] = 1'b1;
    repeat (80000) @(posedge clk_mem);
    if (link_up[2] || camera_shown[2]) begin
      $display("ERROR camera 2 still up or shown during its outage");
      errors++;
    end
    lock_drop[2] = 1'b0;
    repeat (3 * FRAME_CYCLES) @(posedge clk_mem);
    if (!camera_shown[2]) begin
      $display("ERROR camera 2 not shown three frames after relink");
      errors++;
    end
    if (frames_invalid[2] == 0) begin
      $display("ERROR the frame cut by the outage was not counted invalid");
      errors++;
    end

    // frame start during the drain. A is locked, B written and C in capture. The boundary
    // comes just before C's last line ends, the link drops and returns before the next VSYNC,
    // and view 1 is still draining when that VSYNC arrives
    boundary_manual = 1'b1;
    wait (go_count == boundary_count);
    valid_before = frames_valid[1];
    wait (frames_valid[1] == valid_before + 1);
    wait (camera1.line == 0);
    wait (camera1.line == 81 && camera1.column >= 230);
    @(posedge clk_mem);
    place_boundary();
    drain_hold = 1'b1;
    go_before = go_count;
    repeat (4) @(posedge clk_mem);
    drain_slot_a = locked_slot[1];
    drain_slot_b = dut.frame_rotation.next_slot[1];
    drain_slot_c = dut.frame_rotation.writing_slot[1];
    invalid_before[1] = frames_invalid[1];
    valid_before = frames_valid[1];
    if (drain_slot_a == drain_slot_b || drain_slot_b == drain_slot_c || drain_slot_a == drain_slot_c
        || !dut.frame_rotation.slot_written[1][drain_slot_b]) begin
      $display("ERROR drain case: slots %0d %0d %0d are not a lock, a written frame and a frame in capture",
               drain_slot_a, drain_slot_b, drain_slot_c);
      errors++;
    end
    drain_case = 1'b1;
    wait (camera1.line == 82);
    lock_drop[1] = 1'b1;
    wait (camera1.line == 83);
    lock_drop[1] = 1'b0;
    wait (camera1.line == 7);
    if (go_count != go_before || !dut.camera[1].capture.frame_active || dut.camera[1].capture.frame_granted) begin
      $display("ERROR drain case: the new frame of camera 1 is not waiting for a grant");
      errors++;
    end
    drain_hold = 1'b0;
    wait (dut.frame_open[1]);
    drain_granted = 1'b1;
    @(posedge clk_mem);
    if (go_count == go_before || dut.camera[1].capture.active_slot != drain_slot_a || !drain_held_stripe) begin
      $display("ERROR drain case: grant of slot %0d, expected %0d after frame_go with the first stripe held",
               dut.camera[1].capture.active_slot, drain_slot_a);
      errors++;
    end
    if (locked_slot[1] != drain_slot_b || !camera_shown[1]) begin
      $display("ERROR drain case: camera 1 locked on slot %0d shown %b, expected slot %0d shown",
               locked_slot[1], camera_shown[1], drain_slot_b);
      errors++;
    end
    wait (frames_valid[1] == valid_before + 2);
    repeat (3000) @(posedge clk_mem);
    place_boundary();
    wait (frame_go);
    if (locked_slot[1] != drain_slot_a || !camera_shown[1] || frames_invalid[1] != invalid_before[1]) begin
      $display("ERROR drain case: the frame started during the drain is not shown (slot %0d shown %b invalid %0d)",
               locked_slot[1], camera_shown[1], frames_invalid[1] - invalid_before[1]);
      errors++;
    end
    $display("drain case: slots locked %0d, newest %0d, in capture %0d, granted %0d after frame_go",
             drain_slot_a, drain_slot_b, drain_slot_c, drain_slot_a);

    // a locked frame whose last stripe is never reported written. The written report of
    // camera 3 is held off, frame_go must come after the time-out with camera 3 dropped
    do begin
      wait (camera3.line == 80);
      wait (camera3.line == 81 && camera3.column >= 200);
    end while (cache_idle != 2'b11);
    force dut.camera[3].capture.written_pending = 1'b0;
    wait (dut.frame_complete[3]);
    @(posedge clk_mem);
    place_boundary();
    dropped_before = dropped[3];
    repeat (2) @(posedge clk_mem);
    lost_slot = dut.frame_rotation.next_slot[3];
    wait (frame_go);
    if (cycle - boundary_cycle != WRITE_TIMEOUT + 4
        || camera_shown != 4'b0111 || dropped[3] != dropped_before + 1) begin
      $display("ERROR time-out case: frame_go %0d cycles after the boundary, shown %b, dropped %0d",
               cycle - boundary_cycle, camera_shown, dropped[3] - dropped_before);
      errors++;
    end
    $display("time-out case: frame_go %0d cycles after the boundary, shown %b", cycle - boundary_cycle, camera_shown);
    release dut.camera[3].capture.written_pending;
    valid_before = frames_valid[3];
    wait (frames_valid[3] == valid_before + 1);
    repeat (3000) @(posedge clk_mem);
    place_boundary();
    wait (frame_go);
    if (!camera_shown[3] || locked_slot[3] == lost_slot) begin
      $display("ERROR time-out case: camera 3 not shown from a new frame after the time-out");
      errors++;
    end

    // clk_mem reset while the cameras run, long enough for the camera side to finish its
    // part of the handshake inside the reset
    boundary_manual = 1'b0;
    repeat (20000) @(posedge clk_mem);
    reset = 1'b1;
    repeat (250) @(posedge clk_mem);
    reset = 1'b0;
    repeat (4 * FRAME_CYCLES) @(posedge clk_mem);
    if (camera_shown != 4'hF) begin
      $display("ERROR not every camera shown four frames after a clk_mem reset: %b", camera_shown);
      errors++;
    end
    for (int c = 0; c < 4; c++)
      if (frames_valid[c] < 2) begin
        $display("ERROR camera %0d: %0d valid frames in four frames after a clk_mem reset", c, frames_valid[c]);
        errors++;
      end

    // camera 0 reset in mid-frame while clk_mem runs
    for (int c = 0; c < 4; c++)
      invalid_before[c] = frames_invalid[c];
    wait (camera0.line == 40);
    cam_reset[0] = 1'b1;
    repeat (625) @(posedge clk_mem);
    cam_reset[0] = 1'b0;
    repeat (4 * FRAME_CYCLES) @(posedge clk_mem);
    if (!camera_shown[0] || frames_invalid[0] == invalid_before[0]) begin
      $display("ERROR camera 0 reset: shown %b, %0d frames counted invalid", camera_shown[0],
               frames_invalid[0] - invalid_before[0]);
      errors++;
    end
    for (int c = 1; c < 4; c++)
      if (frames_invalid[c] != invalid_before[c]) begin
        $display("ERROR camera 0 reset disturbed camera %0d", c);
        errors++;
      end

    repeat (2000) @(posedge clk_mem);
    for (int c = 0; c < 4; c++)
      $display("camera %0d: sent %0d valid %0d invalid %0d dropped %0d period %0d shown %b",
               c, frames_sent[c], frames_valid[c], frames_invalid[c], dropped[c], period[c], camera_shown[c]);
    $display("boundaries %0d frame_go %0d blocks checked %0d refreshes %0d %0d",
             boundary_count, go_count, blocks_checked, sdram_refreshes[0], sdram_refreshes[1]);
    for (int h = 0; h < 2; h++)
      $display("channel %0d: bursts %0d activates %0d head waiting %0d cycles",
               h, sdram_bursts[h], sdram_activates[h], head_waiting[h]);
    errors += sdram_errors[0] + sdram_errors[1];
    if (blocks_checked < 5000) begin
      $display("ERROR only %0d blocks checked", blocks_checked);
      errors++;
    end
    if (go_count < boundary_count - 1) begin
      $display("ERROR frame_go %0d for %0d boundaries", go_count, boundary_count);
      errors++;
    end
    if (errors == 0)
      $display("PASS memory_smoke");
    else
      $display("FAIL memory_smoke: %0d errors", errors);
    $finish;
  end

endmodule
