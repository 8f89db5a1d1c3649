module cache_smoke_tb
  import svm_pkg::*;
#(
  parameter int BLOCKS = 2048,
  parameter int QUEUE_DEPTH = 128,
  parameter int SAMPLES = 20000,
  parameter int SEED = 1,
  parameter int SPREAD = 0
);

  localparam int WIDTH = 128;
  localparam int HEIGHT = 80;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4 clk = !clk;

  logic sample_valid, sample_ready;
  sample_t sample;
  logic window_valid, window_ready;
  window_t window;
  logic [1:0] request_valid, request_ready;
  block_address_t [1:0] request_address;
  logic [1:0] response_valid;
  logic [1:0][31:0] response_data;
  logic [1:0] response_last;
  slot_t [CAMERAS-1:0] locked_slot;
  logic cache_idle, cache_flush, cache_flush_done;

  svm_tile_cache #(
    .BLOCKS(BLOCKS),
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .CAMERA_WIDTH(WIDTH),
    .CAMERA_HEIGHT(HEIGHT)
  ) dut (
    .clk, .reset,
    .sample_valid, .sample_ready, .sample,
    .window_valid, .window_ready, .window,
    .refill_request_valid(request_valid),
    .refill_request_ready(request_ready),
    .refill_request_address(request_address),
    .refill_response_valid(response_valid),
    .refill_response_data(response_data),
    .refill_response_last(response_last),
    .locked_slot, .cache_idle, .cache_flush, .cache_flush_done
  );

  function automatic logic [31:0] pixel_word(int camera, int slot, int x, int y);
    return {8'(camera * 64 + slot * 16 + 3), 12'(x), 12'(y)};
  endfunction

  // refill model: random acceptance, latency and gaps; lockstep mode drives both channels together
  block_address_t pending [2][$];
  int requests [2];
  int outstanding [2];
  int lockstep;
  int busy_words [2];
  block_address_t active [2];
  int word_count [2];
  int gap_chance;
  int latency_wait [2];
  int refill_counts [bit [19:0]];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!reset && request_valid[c] && request_ready[c]) begin
        assert ((request_address[c].block_x[0] ^ request_address[c].block_y[0]) == c[0])
          else $fatal(1, "request on the wrong channel");
        assert (request_address[c].slot == locked_slot[request_address[c].camera])
          else $fatal(1, "request with the wrong slot");
        foreach (pending[c][i])
          assert (pending[c][i] != request_address[c])
            else $fatal(1, "block requested twice while in flight");
        if (active[c] == request_address[c] && word_count[c] > 0)
          $fatal(1, "block requested again during its own response");
        pending[c].push_back(request_address[c]);
        requests[c]++;
        refill_counts[request_address[c]]++;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      request_ready[c] <= $urandom_range(0, 3) != 0 && pending[c].size() < 8 && !(pin_phase == 1 && c == 1);
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      response_valid[c] <= 1'b0;
      response_last[c] <= 1'b0;
      response_data[c] <= 'x;
    end
    if (!reset) begin
      for (int c = 0; c < 2; c++) begin
        if (word_count[c] == 0 && pending[c].size() > 0) begin
          if (latency_wait[c] == 0)
            latency_wait[c] = $urandom_range(4, 40);
          else if (--latency_wait[c] == 0) begin
            active[c] = pending[c][0];
            word_count[c] = 16;
          end
        end
      end
      for (int c = 0; c < 2; c++) begin
        bit hold;
        // lockstep holds the channel that is ahead until both send the same word
        hold = $urandom_range(0, 99) < gap_chance;
        if (lockstep != 0 && word_count[0] > 0 && word_count[1] > 0)
          hold = word_count[c] < word_count[1 - c];
        if (word_count[c] > 0 && !hold) begin
          int k;
          k = 16 - word_count[c];
          response_valid[c] <= 1'b1;
          response_data[c] <= pixel_word(active[c].camera, active[c].slot,
                                         active[c].block_x * 4 + k % 4, active[c].block_y * 4 + k / 4);
          response_last[c] <= k == 15;
          word_count[c]--;
          if (word_count[c] == 0)
            void'(pending[c].pop_front());
        end
      end
    end
  end

  // stimulus
  sample_t sent [$];
  int accepted;
  int checked;
  int non_fetch;
  int flushes;
  int stop_feed;
  real u_position, v_position;
  int camera_now;
  int rate_count;
  int pin_phase;
  sample_t scripted [$];

  function automatic sample_t next_sample();
    sample_t s;
    int kind_draw;
    s = '0;
    if (scripted.size() > 0)
      return scripted.pop_front();
    if (rate_phase != 0) begin
      s.kind = KIND_FETCH;
      s.camera = 2'd1;
      s.u = coord_t'((20 + (rate_count++ % 16)) * 256);
      s.v = coord_t'(30 * 256);
      return s;
    end
    if (SPREAD != 0 || $urandom_range(0, 199) == 0) begin
      u_position = $urandom_range(2 * 256, (WIDTH - 5) * 256 + 255) / 256.0;
      v_position = $urandom_range(1 * 256, (HEIGHT - 3) * 256 + 255) / 256.0;
      camera_now = $urandom_range(0, 3);
    end else begin
      u_position += $urandom_range(0, 400) / 256.0;
      v_position += ($urandom_range(0, 200) - 100) / 1024.0;
      if (u_position > WIDTH - 5) begin
        u_position = 2.0;
        camera_now = (camera_now + 1) % 4;
      end
      if (v_position < 1.0) v_position = 1.0;
      if (v_position > HEIGHT - 2.01) v_position = HEIGHT - 2.01;
    end
    kind_draw = $urandom_range(0, 19);
    s.kind = kind_draw == 0 ? KIND_GRAY : kind_draw == 1 ? KIND_LATE : KIND_FETCH;
    s.camera = 2'(camera_now);
    s.u = coord_t'(int'(u_position * 256.0));
    s.v = coord_t'(int'(v_position * 256.0));
    s.weight = 12'($urandom);
    s.x = 11'($urandom);
    s.y = 11'($urandom);
    s.last = 1'($urandom);
    return s;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      if (sample_valid && sample_ready) begin
        sent.push_back(sample);
        accepted++;
      end
      if (!(sample_valid && !sample_ready)) begin
        if (scripted.size() > 0
            || (accepted + 32'(sample_valid && sample_ready) < SAMPLES || rate_phase != 0) && stop_feed == 0
               && (rate_phase != 0 || $urandom_range(0, 9) != 0)) begin
          sample_valid <= 1'b1;
          sample <= next_sample();
        end else
          sample_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    window_ready <= rate_phase != 0 || $urandom_range(0, 99) >= (checked % 5000 < 1000 ? 70 : 5);

  // window check
  always_ff @(posedge clk) begin
    if (!reset && window_valid && window_ready) begin
      sample_t expected;
      if (sent.size() == 0)
        $fatal(1, "window without a sample");
      expected = sent.pop_front();
      if (window.sample != expected)
        $fatal(1, "window %0d carries the wrong sample", checked);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++) begin
          logic [31:0] want;
          int x0, y0;
          x0 = int'(expected.u >>> 9) - 1;
          y0 = int'(expected.v >>> 8) - 1;
          want = expected.kind == KIND_FETCH
               ? pixel_word(expected.camera, locked_slot[expected.camera], x0 + c, y0 + r) : '0;
          if (window.words[r*4 + c] !== want)
            $fatal(1, "window %0d word %0d: got %h want %h (x0 %0d y0 %0d)",
                   checked, r*4 + c, window.words[r*4 + c], want, x0, y0);
        end
      checked++;
    end
  end

  // cache_idle must be low while a sample is inside, from the cycle after its handshake
  int samples_inside;
  always_ff @(posedge clk) begin
    if (reset)
      samples_inside <= 0;
    else begin
      if (cache_idle && samples_inside != 0)
        $fatal(1, "cache_idle high with %0d samples inside", samples_inside);
      samples_inside <= samples_inside + 32'(sample_valid && sample_ready) - 32'(window_valid && window_ready);
    end
  end

  int collisions;
  always_ff @(posedge clk)
    if (!reset && response_valid == 2'b11) collisions++;

  // latency and rate
  longint cycle;
  longint accept_cycle [$];
  int minimum_latency = 1 << 30;
  int rate_phase;
  int rate_windows;
  int rate_cycles;
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && sample_valid && sample_ready) accept_cycle.push_back(cycle);
    if (!reset && window_valid && window_ready) begin
      int latency;
      latency = int'(cycle - accept_cycle.pop_front());
      if (latency < minimum_latency) minimum_latency = latency;
    end
    if (rate_phase == 2) begin
      rate_cycles++;
      if (window_valid && window_ready) rate_windows++;
    end
  end

  int stall_cycles;
  int squashes;
  int pinned_replays;
  always_ff @(posedge clk) begin
    if (!reset && !sample_ready) stall_cycles++;
    if (!reset && dut.squash) squashes++;
  end

  // Replacement reference. Lines are pinned by a true count of queued users. The victim of
  // every miss must equal the tree walk over the lines in commit order, with the cache's own
  // pin rule: a true pin, or a stamp (the sequence number over 16) inside the window of groups
  // that stage m compares against, taken four cycles before the commit, while that window holds
  // a sample.
  localparam int WAYS = 16;
  localparam int SETS = BLOCKS / (4 * WAYS);
  localparam int STAMP_SHIFT = 4;
  localparam int STAMP_MASK = 31;

  int pins [4][SETS][WAYS];
  bit line_valid [4][SETS][WAYS];
  int line_stamp [4][SETS][WAYS];
  bit [WAYS-2:0] tree [4][SETS];
  int retire_1, retire_2, retire_3, retire_4, issue_1, issue_2, issue_3, issue_4;
  int misses_checked;
  int alias_choices;

  function automatic int walk(int quadrant, int set, bit [WAYS-1:0] pinned);
    int node, first, count;
    for (int w = 0; w < WAYS; w++)
      if (!line_valid[quadrant][set][w]) return w;
    if (pinned == '1) return -1;
    node = 0;
    first = 0;
    count = WAYS;
    while (count > 1) begin
      int half;
      bit upper, free_lower, free_upper;
      half = count / 2;
      free_lower = 0;
      free_upper = 0;
      for (int w = first; w < first + half; w++) free_lower |= !pinned[w];
      for (int w = first + half; w < first + count; w++) free_upper |= !pinned[w];
      upper = tree[quadrant][set][node];
      if (upper && !free_upper) upper = 0;
      if (!upper && !free_lower) upper = 1;
      if (upper) first += half;
      node = 2 * node + (upper ? 2 : 1);
      count = half;
    end
    return first;
  endfunction

  function automatic void touch(int quadrant, int set, int way);
    int node, first, count;
    node = 0;
    first = 0;
    count = WAYS;
    while (count > 1) begin
      int half;
      bit upper;
      half = count / 2;
      upper = way >= first + half;
      tree[quadrant][set][node] = !upper;
      if (upper) first += half;
      node = 2 * node + (upper ? 2 : 1);
      count = half;
    end
  endfunction

  always @(posedge clk) begin
    retire_1 <= int'(dut.retire_sequence);
    retire_2 <= retire_1;
    retire_3 <= retire_2;
    retire_4 <= retire_3;
    issue_1 <= int'(dut.issue_sequence);
    issue_2 <= issue_1;
    issue_3 <= issue_2;
    issue_4 <= issue_3;
    if (reset || dut.clearing) begin
      foreach (pins[q, s, w]) begin
        pins[q][s][w] = 0;
        line_valid[q][s][w] = 0;
      end
      foreach (tree[q, s]) tree[q][s] = '0;
    end else begin
      if (dut.commit)
        for (int q = 0; q < 4; q++)
          if (dut.e_need[q]) begin
            int s, w, span;
            s = int'(dut.e_front.lookup[q].set);
            w = int'(dut.e_way_number[q]);
            span = ((issue_4 >> STAMP_SHIFT) - (retire_4 >> STAMP_SHIFT)) & STAMP_MASK;
            if (dut.e_miss[q]) begin
              bit [WAYS-1:0] exact, conservative;
              int victim;
              if (pins[q][s][w] != 0)
                $fatal(1, "pinned line replaced: quadrant %0d set %0d way %0d, %0d users queued", q, s, w, pins[q][s][w]);
              for (int v = 0; v < WAYS; v++) begin
                exact[v] = pins[q][s][v] != 0;
                conservative[v] = exact[v] || (line_valid[q][s][v] && issue_4 != retire_4
                                  && (((line_stamp[q][s][v] >> STAMP_SHIFT) - (retire_4 >> STAMP_SHIFT))
                                      & STAMP_MASK) <= span);
              end
              victim = walk(q, s, conservative);
              if (victim != w)
                $fatal(1, "quadrant %0d set %0d: way %0d replaced, the reference walk gives %0d", q, s, w, victim);
              if (walk(q, s, exact) != victim)
                alias_choices++;
              misses_checked++;
              line_valid[q][s][w] = 1;
            end
            pins[q][s][w]++;
            line_stamp[q][s][w] = int'(dut.issue_sequence);
            touch(q, s, w);
          end
      if (dut.pop)
        for (int q = 0; q < 4; q++) begin
          bit own_x, own_y;
          own_x = dut.head.parity_x == q[0];
          own_y = dut.head.parity_y == q[1];
          if (dut.head.sample.kind == KIND_FETCH && (own_x || dut.head.shift_x != 0)
              && (own_y || dut.head.shift_y != 0)) begin
            int s, w;
            s = int'(dut.head.line[q]) / WAYS;
            w = int'(dut.head.line[q]) % WAYS;
            if (pins[q][s][w] == 0)
              $fatal(1, "queue head releases a line with no users");
            pins[q][s][w]--;
          end
        end
    end
  end

  // full-rate check: count back-to-back windows with everything present
  int window_cycles;
  always_ff @(posedge clk)
    if (!reset && window_valid && window_ready) window_cycles++;

  initial begin
    void'($urandom(SEED));
    lockstep = 0;
    gap_chance = 20;
    stop_feed = 0;
    locked_slot = {2'd2, 2'd1, 2'd0, 2'd1};
    cache_flush = 1'b0;
    u_position = 10.0;
    v_position = 20.0;
    camera_now = 0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // first run with independent channels, then lockstep, with a flush between
    wait (accepted >= SAMPLES / 2);
    stop_feed = 1;
    wait (checked == accepted);
    wait (cache_idle);
    @(posedge clk);
    cache_flush <= 1'b1;
    @(posedge clk);
    cache_flush <= 1'b0;
    fork
      begin : flush_timer
        int cycles;
        cycles = 0;
        while (!cache_flush_done) begin
          @(posedge clk);
          cycles++;
        end
        $display("flush done after %0d cycles", cycles);
        if (cycles != SETS)
          $fatal(1, "cache_flush_done %0d cycles after cache_flush, expected SETS + 1 = %0d", cycles + 1, SETS + 1);
      end
    join
    flushes++;
    locked_slot = {2'd0, 2'd2, 2'd1, 2'd2};
    lockstep = 1;
    gap_chance = 0;
    stop_feed = 0;

    wait (accepted >= SAMPLES);
    wait (checked == accepted);

    // All-pinned set: channel 1 holds the head of the queue while single-block samples on
    // channel 0 name more than WAYS blocks of quadrant 0, set 0. Only caches with at most 16
    // sets have that many blocks of one set in the short frame.
    begin
      sample_t head;
      int candidates;
      stop_feed = 1;
      wait (checked == accepted);
      wait (cache_idle);
      @(posedge clk);
      cache_flush <= 1'b1;
      @(posedge clk);
      cache_flush <= 1'b0;
      wait (cache_flush_done);
      flushes++;
      candidates = 0;
      for (int camera = 0; camera < 4; camera++)
        for (int by = 0; by < HEIGHT / 4; by += 2)
          for (int bx = 0; bx < WIDTH / 8; bx += 2)
            if ((bx / 2 + 9 * (by / 2) + (SETS / 4) * camera) % SETS == 0)
              candidates++;
      if (candidates > WAYS) begin
        int squashes_before;
        head = '0;
        head.kind = KIND_FETCH;
        head.camera = 2'd0;
        head.u = coord_t'(10 * 256);
        head.v = coord_t'(1 * 256);
        pin_phase = 1;
        scripted.push_back(head);
        for (int camera = 0; camera < 4; camera++)
          for (int by = 0; by < HEIGHT / 4; by += 2)
            for (int bx = 0; bx < WIDTH / 8; bx += 2)
              if ((bx / 2 + 9 * (by / 2) + (SETS / 4) * camera) % SETS == 0 && scripted.size() < WAYS + 8) begin
                sample_t one;
                one = '0;
                one.kind = KIND_FETCH;
                one.camera = 2'(camera);
                one.u = coord_t'((8 * bx + 2) * 256);
                one.v = coord_t'((4 * by + 1) * 256);
                one.x = 11'(scripted.size());
                scripted.push_back(one);
              end
        squashes_before = squashes;
        repeat (3000) @(posedge clk);
        pinned_replays = squashes - squashes_before;
        pin_phase = 2;
        wait (checked == accepted && scripted.size() == 0);
        if (pinned_replays == 0)
          $fatal(1, "no replay on a set with every way pinned");
        $display("pin phase: %0d replays while set 0 of quadrant 0 had every way pinned", pinned_replays);
      end else
        $display("pin phase skipped: %0d blocks of quadrant 0 fall into set 0, not more than %0d ways", candidates, WAYS);
      stop_feed = 0;
    end

    // full rate on blocks already present: warm up, then measure
    rate_phase = 1;
    repeat (300) @(posedge clk);
    rate_phase = 2;
    repeat (1000) @(posedge clk);
    rate_phase = 3;
    stop_feed = 1;
    wait (checked == accepted);
    repeat (20) @(posedge clk);
    if (sent.size() != 0)
      $fatal(1, "samples left over");
    if (rate_windows != rate_cycles)
      $fatal(1, "hit rate %0d windows in %0d cycles", rate_windows, rate_cycles);
    if (collisions == 0)
      $fatal(1, "no cycle with both channels returning words");
    $display("PASS: %0d windows, %0d requests (channel 0 %0d, channel 1 %0d), %0d stall cycles, %0d replays, %0d flushes",
             checked, requests[0] + requests[1], requests[0], requests[1], stall_cycles, squashes, flushes);
    $display("      %0d cycles with both channels returning, minimum latency %0d, hit rate %0d windows in %0d cycles",
             collisions, minimum_latency, rate_windows, rate_cycles);
    $display("      %0d misses checked against the reference walk, %0d chosen differently from exact pins by the stamp rule",
             misses_checked, alias_choices);
    $finish;
  end

  initial begin
    #(64'd8 * 64'd4000000);
    $fatal(1, "time-out after %0d windows of %0d samples", checked, accepted);
  end

endmodule
