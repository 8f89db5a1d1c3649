module svm_tile_cache
  import svm_pkg::CAMERAS, svm_pkg::BLOCK_WORDS, svm_pkg::COORD_FRACTION, svm_pkg::KIND_FETCH;
  import svm_pkg::sample_t, svm_pkg::window_t, svm_pkg::block_address_t, svm_pkg::slot_t;
  import svm_pkg::camera_t, svm_pkg::block_index_t;
#(
  parameter int BLOCKS = 2048,
  parameter int WAYS = 16,
  parameter int QUEUE_DEPTH = 128,
  parameter int REQUEST_DEPTH = 32,
  parameter int CAMERA_WIDTH = svm_pkg::CAMERA_WIDTH,
  parameter int CAMERA_HEIGHT = svm_pkg::CAMERA_HEIGHT
) (
  input  logic clk,
  input  logic reset,

  input  logic sample_valid,
  output logic sample_ready,
  input  sample_t sample,

  output logic window_valid,
  input  logic window_ready,
  output window_t window,

  output logic [1:0] refill_request_valid,
  input  logic [1:0] refill_request_ready,
  output block_address_t [1:0] refill_request_address,
  input  logic [1:0] refill_response_valid,
  input  logic [1:0][31:0] refill_response_data,
  input  logic [1:0] refill_response_last,

  input  slot_t [CAMERAS-1:0] locked_slot,
  output logic cache_idle,
  input  logic cache_flush,
  output logic cache_flush_done
);

  localparam int SETS = BLOCKS / (4 * WAYS);
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int QUADRANT_LINE_BITS = SET_BITS + WAY_BITS;
  localparam int LINE_BITS = 2 + QUADRANT_LINE_BITS;
  localparam int TAG_BITS = 2 + 7 + (7 - SET_BITS);
  localparam int SEQUENCE_BITS = 9;
  localparam int STAMP_SHIFT = 4;
  localparam int STAMP_BITS = SEQUENCE_BITS - STAMP_SHIFT;
  localparam int BUFFER_DEPTH = 16;
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam int FRONT_STAGES = 9;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int REQUEST_COUNT_BITS = $clog2(REQUEST_DEPTH) + 1;
  localparam int CAMERA_STEP = SETS / 4;
  localparam logic [TAG_BITS-1:0] INVALID_TAG = {2'b00, 7'h7f, {(7-SET_BITS){1'b0}}};

  // The invalid tag names block rows 254 and 255, which no frame reaches, so stage m tests
  // only its seven row bits.
  if (WAYS < 2 || (1 << WAY_BITS) != WAYS) begin : ways_check
    $error("WAYS must be a power of two");
  end
  if (SETS * 4 * WAYS != BLOCKS || (1 << SET_BITS) != SETS || SET_BITS < 2 || SET_BITS > 6) begin : blocks_check
    $error("BLOCKS must be 4 x WAYS x a power of two between 4 and 64");
  end
  if (CAMERA_HEIGHT / 4 > 254 || CAMERA_WIDTH / 8 > 256) begin : frame_check
    $error("camera frame too large for the block index");
  end
  if (QUEUE_DEPTH + BUFFER_DEPTH + FRONT_STAGES + 2 * (1 << STAMP_SHIFT) >= (1 << SEQUENCE_BITS)) begin : stamp_check
    $error("stamp too narrow for the queue");
  end
  if (REQUEST_DEPTH < 2 * FRONT_STAGES + 8) begin : request_check
    $error("request store too shallow");
  end

  typedef logic [SET_BITS-1:0] set_t;
  typedef logic [TAG_BITS-1:0] tag_t;
  typedef logic [SEQUENCE_BITS-1:0] sequence_t;
  typedef logic [STAMP_BITS-1:0] stamp_t;
  typedef logic [WAY_BITS-1:0] way_t;
  typedef logic [WAYS-1:0] ways_t;
  typedef logic [WAYS-2:0] tree_t;

  typedef struct packed {
    tag_t tag;
    stamp_t stamp;
  } entry_t;

  typedef struct packed {
    logic need;
    block_index_t block_x;
    block_index_t block_y;
  } block_t;

  typedef struct packed {
    logic need;
    set_t set;
    tag_t tag;
  } lookup_t;

  // the sample itself stays in the input buffer until it commits
  typedef struct packed {
    camera_t camera;
    block_index_t base_x;
    block_index_t base_y;
    lookup_t [3:0] lookup;
  } front_t;

  typedef struct packed {
    logic fetch;
    camera_t camera;
    logic [9:0] word_x;
    logic [9:0] word_y;
  } origin_t;

  typedef struct packed {
    sample_t sample;
    logic [1:0] shift_x;
    logic [1:0] shift_y;
    logic parity_x;
    logic parity_y;
    logic [3:0][QUADRANT_LINE_BITS-1:0] line;
    logic [1:0][1:0] misses;  // last, the queue keeps its low bits in flip-flops
  } queued_t;

  typedef struct packed {
    sample_t sample;
    logic parity_x;
    logic parity_y;
    set_t set;
    way_t [3:0] way;
    logic [1:0][1:0] misses;
  } stored_t;

  typedef struct packed {
    logic same_set;
    logic same_block;
  } relation_t;

  typedef struct packed {
    set_t set;
    tag_t tag;
  } key_t;

  function automatic key_t block_key(camera_t camera, logic [6:0] half_x, logic [6:0] half_y);
    block_key.set = set_t'(half_x) + set_t'(half_y) + set_t'({half_y, 3'b000}) + set_t'(CAMERA_STEP * camera);
    block_key.tag = {camera, half_y, half_x[6:SET_BITS]};
  endfunction

  // tree node n has children 2n+1 (lower ways) and 2n+2, and a set bit points to the upper half
  function automatic tree_t on_path(ways_t way);
    on_path = '0;
    for (int w = 0; w < WAYS; w++)
      for (int depth = 0; depth < WAY_BITS; depth++)
        if (way[w])
          on_path[(1 << depth) - 1 + (w >> (WAY_BITS - depth))] = 1'b1;
  endfunction

  // a touch turns every node on the path away from the way
  function automatic tree_t away(ways_t way);
    away = '0;
    for (int w = 0; w < WAYS; w++)
      for (int depth = 0; depth < WAY_BITS; depth++)
        if (way[w] && ((w >> (WAY_BITS - 1 - depth)) & 1) == 0)
          away[(1 << depth) - 1 + (w >> (WAY_BITS - depth))] = 1'b1;
  endfunction

  function automatic ways_t lowest_one(ways_t bits);
    ways_t below;
    below = '0;
    for (int w = 1; w < WAYS; w++)
      below[w] = below[w-1] | bits[w-1];
    return bits & ~below;
  endfunction

  function automatic way_t way_number(ways_t way);
    way_number = '0;
    for (int w = 0; w < WAYS; w++)
      if (way[w])
        way_number = way_number | way_t'(w);
  endfunction

  // Clear sweep after reset and flush, one set per cycle. The write registers of stage f take
  // the sweep, so its next state is kept in flip-flops and only the start comes from the ports.
  logic clearing;
  logic flushing;
  set_t clear_set;
  logic sweep_start;
  logic sweep_more;
  logic sweep_stopped;
  set_t sweep_following;
  logic sweep_next;
  set_t sweep_set_next;

  // sweep_stopped is !clearing kept apart, so that the start does not wait on the fan-out of
  // clearing
  assign sweep_start = reset || (cache_flush && sweep_stopped);
  assign sweep_next = sweep_start || sweep_more;
  assign sweep_set_next = sweep_start ? '0 : sweep_following;

  always_ff @(posedge clk) begin
    clearing <= sweep_next;
    sweep_stopped <= !sweep_next;
    clear_set <= sweep_set_next;
    sweep_more <= sweep_next && sweep_set_next != set_t'(SETS - 1);
    sweep_following <= sweep_set_next + 1'b1;
    if (reset) begin
      flushing <= 1'b0;
      cache_flush_done <= 1'b0;
    end else begin
      cache_flush_done <= clearing && clear_set == set_t'(SETS - 1) && flushing;
      if (cache_flush && !clearing)
        flushing <= 1'b1;
      else if (clearing && clear_set == set_t'(SETS - 1))
        flushing <= 1'b0;
    end
  end

  // Input buffer, holds every sample until it passes the tag check. The tag check reads only
  // the window position, from a narrow copy.
  sample_t input_buffer [BUFFER_DEPTH];
  origin_t origin_buffer [BUFFER_DEPTH];
  logic [BUFFER_BITS:0] write_pointer;
  logic [BUFFER_BITS:0] issue_pointer;
  logic [BUFFER_BITS:0] commit_pointer;
  logic accept;
  logic issue;
  logic commit;
  logic squash;
  logic throttle;

  assign accept = sample_valid && sample_ready;

  always_ff @(posedge clk)
    if (accept) begin
      input_buffer[write_pointer[BUFFER_BITS-1:0]] <= sample;
      origin_buffer[write_pointer[BUFFER_BITS-1:0]] <= '{
        fetch: sample.kind == KIND_FETCH,
        camera: sample.camera,
        word_x: 10'(sample.u >>> (COORD_FRACTION + 1)),
        word_y: 10'(sample.v >>> COORD_FRACTION)};
    end

  // samples held, with the room after this cycle worked out for both values of accept so that
  // accept only selects
  logic [BUFFER_BITS:0] held_samples;
  logic room_if_accept, room_if_not;

  assign room_if_accept = commit ? held_samples != (BUFFER_BITS+1)'(BUFFER_DEPTH)
                                 : held_samples < (BUFFER_BITS+1)'(BUFFER_DEPTH - 1);
  assign room_if_not = commit || held_samples != (BUFFER_BITS+1)'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      held_samples <= '0;
      sample_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (BUFFER_BITS+1)'(accept);
      commit_pointer <= commit_pointer + (BUFFER_BITS+1)'(commit);
      held_samples <= held_samples + (BUFFER_BITS+1)'(accept) - (BUFFER_BITS+1)'(commit);
      if (squash)
        issue_pointer <= commit_pointer;
      else if (issue)
        issue_pointer <= issue_pointer + 1'b1;
      sample_ready <= (accept ? room_if_accept : room_if_not)
                   && !(clearing && clear_set != set_t'(SETS - 1)) && !cache_flush;
    end
  end

  // front pipeline: s1 issue, a blocks, b keys, r tag read, m match, p prepare, d decide, e commit,
  // f write
  logic s1_valid, a_valid, b_valid, r_valid, m_valid, p_valid, d_valid, e_valid, f_valid;
  origin_t s1_origin;
  logic a_fetch;
  camera_t a_camera;
  logic [9:0] a_word_x;
  logic [9:0] a_word_y;
  front_t b_front, r_front, m_front, p_front, d_front, e_front;

  assign issue = issue_pointer != write_pointer && !throttle && !clearing && !squash;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      m_valid <= 1'b0;
      p_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      a_valid <= s1_valid && !squash;
      b_valid <= a_valid && !squash;
      r_valid <= b_valid && !squash;
      m_valid <= r_valid && !squash;
      p_valid <= m_valid && !squash;
      d_valid <= p_valid && !squash;
      e_valid <= d_valid && !squash;
    end
  end

  always_ff @(posedge clk)
    s1_origin <= origin_buffer[issue_pointer[BUFFER_BITS-1:0]];

  // window origin word
  always_ff @(posedge clk) begin
    a_fetch <= s1_origin.fetch;
    a_camera <= s1_origin.camera;
    a_word_x <= s1_origin.word_x - 10'd1;
    a_word_y <= s1_origin.word_y - 10'd1;
  end

  // blocks of the four quadrants
  block_index_t base_x, base_y, next_x, next_y;
  block_t [3:0] a_block, b_block;

  assign base_x = a_word_x[9:2];
  assign base_y = a_word_y[9:2];
  assign next_x = base_x + 1'b1;
  assign next_y = base_y + 1'b1;

  always_comb
    for (int q = 0; q < 4; q++) begin
      logic own_x, own_y;
      own_x = base_x[0] == q[0];
      own_y = base_y[0] == q[1];
      a_block[q].block_x = own_x ? base_x : next_x;
      a_block[q].block_y = own_y ? base_y : next_y;
      a_block[q].need = a_fetch && (own_x || a_word_x[1:0] != 2'd0) && (own_y || a_word_y[1:0] != 2'd0);
    end

  // set and tag of each block
  front_t b_keyed;

  always_comb begin
    b_keyed = b_front;
    for (int q = 0; q < 4; q++) begin
      b_keyed.lookup[q].need = b_block[q].need;
      {b_keyed.lookup[q].set, b_keyed.lookup[q].tag} = block_key(b_front.camera,
          b_block[q].block_x[7:1], b_block[q].block_y[7:1]);
    end
  end

  always_ff @(posedge clk) begin
    b_block <= a_block;
    b_front.camera <= a_camera;
    b_front.base_x <= base_x;
    b_front.base_y <= base_y;
    b_front.lookup <= '0;
    r_front <= b_keyed;
    m_front <= r_front;
    p_front <= m_front;
    d_front <= p_front;
    e_front <= d_front;
  end

  // Tags and stamps in LUT RAM, one memory per way, and the tree with one memory per node so
  // that a touch writes only the nodes on its path. A forwarded hit reads a tree that the
  // samples ahead have not written yet, and a read-modify-write of the whole tree would undo
  // their touches.
  logic [3:0] f_touch;
  ways_t [3:0] f_way;
  tree_t [3:0] f_path;
  ways_t [3:0] f_tag_write;
  set_t [3:0] f_set;
  entry_t [3:0] f_entry;
  tree_t [3:0] f_node_write;
  tree_t [3:0] f_node_bit;

  // the write enables come from flip-flops, so that commit drives registers only
  always_comb
    for (int q = 0; q < 4; q++) begin
      f_tag_write[q] = clearing ? '1 : f_touch[q] ? f_way[q] : '0;
      f_node_write[q] = clearing ? '1 : f_touch[q] ? f_path[q] : '0;
    end
  entry_t [3:0][WAYS-1:0] m_entries;
  tree_t [3:0] m_tree;

  for (genvar q = 0; q < 4; q++) begin : quadrant
    for (genvar w = 0; w < WAYS; w++) begin : way
      (* ram_style = "distributed" *) entry_t tags [SETS];

      always_ff @(posedge clk)
        if (f_tag_write[q][w])
          tags[f_set[q]] <= f_entry[q];

      always_ff @(posedge clk)
        m_entries[q][w] <= tags[r_front.lookup[q].set];
    end

    for (genvar n = 0; n < WAYS - 1; n++) begin : node
      (* ram_style = "distributed" *) logic bits [SETS];

      always_ff @(posedge clk)
        if (f_node_write[q][n])
          bits[f_set[q]] <= f_node_bit[q][n];

      always_ff @(posedge clk)
        m_tree[q][n] <= bits[r_front.lookup[q].set];
    end
  end

  // The five samples ahead (k-1 in m to k-5 in f) may have changed the set that sample k reads
  // in stage r. Set and block are compared here and carried along. A sample that names the
  // block of one of them takes that sample's way. A sample that names another block of their
  // set is replayed, so every hit and victim comes from a set that no sample in flight touches.
  localparam int AHEAD = 5;

  ways_t [3:0] e_way, g_way, h_way;
  relation_t [3:0][AHEAD:1] r_relation, m_relation, p_relation;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      key_t own;
      key_t [AHEAD:1] other;
      logic [AHEAD:1] valid;
      own = '{set: r_front.lookup[q].set, tag: r_front.lookup[q].tag};
      other[1] = '{set: m_front.lookup[q].set, tag: m_front.lookup[q].tag};
      other[2] = '{set: p_front.lookup[q].set, tag: p_front.lookup[q].tag};
      other[3] = '{set: d_front.lookup[q].set, tag: d_front.lookup[q].tag};
      other[4] = '{set: e_front.lookup[q].set, tag: e_front.lookup[q].tag};
      other[5] = '{set: f_set[q], tag: f_entry[q].tag};
      valid[1] = m_valid && m_front.lookup[q].need;
      valid[2] = p_valid && p_front.lookup[q].need;
      valid[3] = d_valid && d_front.lookup[q].need;
      valid[4] = e_valid && e_front.lookup[q].need;
      valid[5] = f_touch[q];
      for (int j = 1; j <= AHEAD; j++) begin
        r_relation[q][j].same_set = valid[j] && other[j].set == own.set;
        r_relation[q][j].same_block = valid[j] && other[j] == own;
      end
    end
  end

  always_ff @(posedge clk) begin
    m_relation <= r_relation;
    p_relation <= m_relation;
  end

  // Stage m compares every way. A stamp keeps only the high bits of the sequence number of the
  // last user, so a way stays pinned until the retire count leaves that group of 16 samples. With
  // nothing committed and unretired no way is pinned, because a set whose every stamp lay in the
  // group of both counts would otherwise replay forever. The counts come from registers one
  // cycle older, which only widens the pin, and every stamp that stage r can read is at or below
  // the group of the older issue count.
  sequence_t issue_sequence;
  sequence_t retire_sequence;
  stamp_t pin_issue, pin_retire;
  logic pin_wrapped, pin_busy;
  ways_t [3:0] m_match, m_invalid, m_pinned;

  always_ff @(posedge clk) begin
    pin_issue <= issue_sequence[SEQUENCE_BITS-1:STAMP_SHIFT];
    pin_retire <= retire_sequence[SEQUENCE_BITS-1:STAMP_SHIFT];
    pin_wrapped <= issue_sequence[SEQUENCE_BITS-1:STAMP_SHIFT] < retire_sequence[SEQUENCE_BITS-1:STAMP_SHIFT];
    pin_busy <= issue_sequence != retire_sequence;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < WAYS; w++) begin
        entry_t entry;
        logic after_retire, before_issue;
        entry = m_entries[q][w];
        after_retire = entry.stamp >= pin_retire;
        before_issue = entry.stamp <= pin_issue;
        m_match[q][w] = entry.tag == m_front.lookup[q].tag;
        m_invalid[q][w] = &entry.tag[TAG_BITS-3 -: 7];
        m_pinned[q][w] = (pin_wrapped ? after_retire || before_issue : after_retire && before_issue)
                      && pin_busy && !m_invalid[q][w];
      end
    end
  end

  ways_t [3:0] p_match, p_invalid, p_pinned;
  tree_t [3:0] p_tree;

  always_ff @(posedge clk) begin
    p_match <= m_match;
    p_invalid <= m_invalid;
    p_pinned <= m_pinned;
    p_tree <= m_tree;
  end

  // prepare: tree walk, lowest invalid way, ways of the samples ahead with the same block
  logic [3:0] p_hit_any, p_found, p_invalid_any, p_block_rest, p_set_any, p_hit_rest_clear;
  ways_t [3:0] p_first, p_victim, p_forward_rest, p_taken_rest;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [2*WAYS-2:0] free;
      tree_t upper;
      ways_t victim;
      for (int w = 0; w < WAYS; w++)
        free[WAYS - 1 + w] = !p_pinned[q][w];
      for (int n = WAYS - 2; n >= 0; n--)
        free[n] = free[2*n + 1] || free[2*n + 2];
      for (int n = 0; n < WAYS - 1; n++)
        upper[n] = (p_tree[q][n] && free[2*n + 2]) || !free[2*n + 1];
      for (int w = 0; w < WAYS; w++) begin
        victim[w] = 1'b1;
        for (int depth = 0; depth < WAY_BITS; depth++)
          if (upper[(1 << depth) - 1 + (w >> (WAY_BITS - depth))] != 1'((w >> (WAY_BITS - 1 - depth)) & 1))
            victim[w] = 1'b0;
      end
      p_first[q] = lowest_one(p_invalid[q]);
      p_victim[q] = victim;
      p_invalid_any[q] = p_invalid[q] != '0;
      p_found[q] = p_invalid[q] != '0 || free[0];
      p_hit_any[q] = p_match[q] != '0;

      p_forward_rest[q] = (p_relation[q][2].same_block ? e_way[q] : '0)
                        | (p_relation[q][3].same_block ? f_way[q] : '0)
                        | (p_relation[q][4].same_block ? g_way[q] : '0)
                        | (p_relation[q][5].same_block ? h_way[q] : '0);
      p_block_rest[q] = p_relation[q][2].same_block || p_relation[q][3].same_block
                     || p_relation[q][4].same_block || p_relation[q][5].same_block;
      p_set_any[q] = p_relation[q][1].same_set || p_relation[q][2].same_set || p_relation[q][3].same_set
                  || p_relation[q][4].same_set || p_relation[q][5].same_set;

      p_taken_rest[q] = (p_relation[q][2].same_set ? e_way[q] : '0)
                      | (p_relation[q][3].same_set ? f_way[q] : '0)
                      | (p_relation[q][4].same_set ? g_way[q] : '0)
                      | (p_relation[q][5].same_set ? h_way[q] : '0);
      p_hit_rest_clear[q] = (p_match[q] & p_taken_rest[q]) == '0;
    end
  end

  logic [3:0] d_hit_any, d_found, d_invalid_any, d_block_rest, d_set_any, d_block_previous;
  logic [3:0] d_set_previous, d_hit_rest_clear;
  ways_t [3:0] d_match, d_first, d_victim, d_forward_rest;

  always_ff @(posedge clk) begin
    d_hit_any <= p_hit_any;
    d_found <= p_found;
    d_block_rest <= p_block_rest;
    d_set_any <= p_set_any;
    d_match <= p_match;
    d_first <= p_first;
    d_victim <= p_victim;
    d_invalid_any <= p_invalid_any;
    d_forward_rest <= p_forward_rest;
    d_hit_rest_clear <= p_hit_rest_clear;
    for (int q = 0; q < 4; q++) begin
      d_block_previous[q] <= p_relation[q][1].same_block;
      d_set_previous[q] <= p_relation[q][1].same_set;
    end
  end

  // decide, taking the way of the sample one ahead from stage e
  ways_t [3:0] d_way;
  logic [3:0] d_miss;
  logic [3:0] d_passes;

  // A hit in a set that a sample ahead named stands unless that sample has just filled the
  // hit way, because only a fill changes a tag. A miss there is replayed, as its victim
  // depends on stamps and tree bits that the samples ahead have not written yet.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic forwarded, hit_stands;
      forwarded = d_block_previous[q] || d_block_rest[q];
      hit_stands = d_hit_any[q] && d_hit_rest_clear[q] && !(d_set_previous[q] && (d_match[q] & e_way[q]) != '0);
      d_way[q] = (d_block_previous[q] ? e_way[q] : '0) | d_forward_rest[q]
               | (forwarded ? '0 : d_hit_any[q] ? d_match[q] : d_invalid_any[q] ? d_first[q] : d_victim[q]);
      d_miss[q] = !forwarded && !d_hit_any[q];
      d_passes[q] = !d_front.lookup[q].need || forwarded || hit_stands || (!d_set_any[q] && d_found[q]);
    end
  end

  logic [3:0] e_need;
  way_t [3:0] e_way_number;
  logic [3:0] e_miss;
  logic e_passes;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      e_need[q] <= d_front.lookup[q].need;
      e_way[q] <= d_way[q];
      e_miss[q] <= d_miss[q];
    end
    e_passes <= d_passes == 4'hf;
  end

  always_comb
    for (int q = 0; q < 4; q++)
      e_way_number[q] = way_number(e_way[q]);

  // commit or replay
  logic [3:0] miss;

  assign commit = e_valid && e_passes;
  assign squash = e_valid && !e_passes;

  always_comb
    for (int q = 0; q < 4; q++)
      miss[q] = commit && e_need[q] && e_miss[q];

  // writes are registered, the clear sweep included
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (sweep_next) begin
        f_set[q] <= sweep_set_next;
        f_entry[q] <= '{tag: INVALID_TAG, stamp: '1};
        f_node_bit[q] <= '0;
      end else begin
        f_set[q] <= e_front.lookup[q].set;
        f_entry[q] <= '{tag: e_front.lookup[q].tag, stamp: issue_sequence[SEQUENCE_BITS-1:STAMP_SHIFT]};
        f_node_bit[q] <= away(e_way[q]);
      end
      f_touch[q] <= !reset && commit && e_need[q];
      f_path[q] <= on_path(e_way[q]);
    end
    f_way <= e_way;
    g_way <= f_way;
    h_way <= g_way;
  end

  // hand-off to the request stores and the queue, with the sample read back from the input buffer
  logic [3:0] f_miss;
  sample_t f_sample;
  camera_t f_camera;
  block_index_t f_base_x, f_base_y, f_next_x, f_next_y;
  logic [3:0][QUADRANT_LINE_BITS-1:0] f_line;

  always_ff @(posedge clk) begin
    if (reset)
      f_valid <= 1'b0;
    else
      f_valid <= commit;
    f_miss <= miss;
    f_sample <= input_buffer[commit_pointer[BUFFER_BITS-1:0]];
    f_camera <= e_front.camera;
    f_base_x <= e_front.base_x;
    f_base_y <= e_front.base_y;
    f_next_x <= e_front.base_x + 1'b1;
    f_next_y <= e_front.base_y + 1'b1;
    for (int q = 0; q < 4; q++)
      f_line[q] <= {e_front.lookup[q].set, e_way_number[q]};
  end

  // block requests, quadrants 0 and 3 on channel 0, 1 and 2 on channel 1
  logic [1:0][1:0] allocate;
  block_address_t [1:0][1:0] allocate_address;
  logic [1:0][1:0][LINE_BITS-1:0] allocate_line;
  logic [1:0][REQUEST_COUNT_BITS-1:0] requests_held;
  logic [1:0][BLOCK_WORDS-1:0] buffer_valid;
  logic [1:0][BLOCK_WORDS-1:0][31:0] buffer_data;
  logic [1:0][BLOCK_WORDS-1:0][LINE_BITS-1:0] buffer_line;
  logic [1:0][BLOCK_WORDS-1:0] drain;
  logic [1:0] block_done;
  logic [1:0] channel_idle;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      int first, second;
      block_address_t [1:0] address;
      logic [1:0][LINE_BITS-1:0] line;
      first = channel == 0 ? 0 : 1;
      second = channel == 0 ? 3 : 2;
      for (int k = 0; k < 2; k++) begin
        int q;
        q = k == 0 ? first : second;
        address[k].camera = f_camera;
        address[k].slot = locked_slot[f_camera];
        address[k].block_x = f_base_x[0] == q[0] ? f_base_x : f_next_x;
        address[k].block_y = f_base_y[0] == q[1] ? f_base_y : f_next_y;
        line[k] = {2'(q), f_line[q]};
      end
      allocate[channel][0] = f_miss[first] || f_miss[second];
      allocate[channel][1] = f_miss[first] && f_miss[second];
      allocate_address[channel][0] = f_miss[first] ? address[0] : address[1];
      allocate_address[channel][1] = address[1];
      allocate_line[channel][0] = f_miss[first] ? line[0] : line[1];
      allocate_line[channel][1] = line[1];
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : refill
    svm_tile_cache_channel #(
      .LINE_BITS(LINE_BITS),
      .REQUEST_DEPTH(REQUEST_DEPTH)
    ) port (
      .clk,
      .reset,
      .allocate(allocate[channel]),
      .allocate_address(allocate_address[channel]),
      .allocate_line(allocate_line[channel]),
      .held(requests_held[channel]),
      .request_valid(refill_request_valid[channel]),
      .request_ready(refill_request_ready[channel]),
      .request_address(refill_request_address[channel]),
      .response_valid(refill_response_valid[channel]),
      .response_data(refill_response_data[channel]),
      .response_last(refill_response_last[channel]),
      .buffer_valid(buffer_valid[channel]),
      .buffer_data(buffer_data[channel]),
      .buffer_line(buffer_line[channel]),
      .drain(drain[channel]),
      .block_done(block_done[channel]),
      .idle(channel_idle[channel])
    );
  end

  // write scheduler: channel A first, channel B in the next free cycle of the bank
  assign drain[0] = buffer_valid[0];
  assign drain[1] = buffer_valid[1] & ~buffer_valid[0];

  // In-order queue. The block RAM holds the set of quadrant 3 and the way numbers, and the
  // other three sets and the window shifts are worked out again on the way out. Quadrant 3
  // always holds the block (base_x, base_y) or its right or lower neighbour with the same half
  // coordinates, so its set is that of (base_x >> 1, base_y >> 1). The parities are stored,
  // so that the sums for the other quadrants only wait for the block RAM.
  stored_t queue_in, queue_out;
  queued_t expanded;
  queued_t head;
  logic head_valid;
  logic pop;
  logic [COUNT_BITS-1:0] queue_count;

  always_comb begin
    queue_in.sample = f_sample;
    queue_in.parity_x = f_base_x[0];
    queue_in.parity_y = f_base_y[0];
    queue_in.set = f_line[3][QUADRANT_LINE_BITS-1:WAY_BITS];
    for (int q = 0; q < 4; q++)
      queue_in.way[q] = f_line[q][WAY_BITS-1:0];
    queue_in.misses[0] = 2'(f_miss[0]) + 2'(f_miss[3]);
    queue_in.misses[1] = 2'(f_miss[1]) + 2'(f_miss[2]);
  end

  always_comb begin
    set_t set_right, set_lower, set_both;
    set_right = queue_out.set + set_t'(1);
    set_lower = queue_out.set + set_t'(9);
    set_both = queue_out.set + set_t'(10);
    expanded.sample = queue_out.sample;
    expanded.shift_x = queue_out.sample.u[COORD_FRACTION+2:COORD_FRACTION+1] - 2'd1;
    expanded.shift_y = queue_out.sample.v[COORD_FRACTION+1:COORD_FRACTION] - 2'd1;
    expanded.parity_x = queue_out.parity_x;
    expanded.parity_y = queue_out.parity_y;
    expanded.line[3] = {queue_out.set, queue_out.way[3]};
    expanded.line[2] = {queue_out.parity_x ? set_right : queue_out.set, queue_out.way[2]};
    expanded.line[1] = {queue_out.parity_y ? set_lower : queue_out.set, queue_out.way[1]};
    expanded.line[0] = {queue_out.parity_x ? (queue_out.parity_y ? set_both : set_right)
                                           : (queue_out.parity_y ? set_lower : queue_out.set),
                        queue_out.way[0]};
    expanded.misses = queue_out.misses;
  end

  svm_tile_cache_queue #(
    .WIDTH($bits(stored_t)),
    .OUT_WIDTH($bits(queued_t)),
    .FAST_WIDTH(4),
    .DEPTH(QUEUE_DEPTH)
  ) queue (
    .clk,
    .reset,
    .push(f_valid),
    .push_data(queue_in),
    .stored_data(queue_out),
    .expanded_data(expanded),
    .pop,
    .head_valid,
    .head_data(head),
    .count(queue_count)
  );

  // issue throttle, leaves room for every sample already in the front pipeline
  always_ff @(posedge clk) begin
    if (reset)
      throttle <= 1'b1;
    else
      throttle <= 32'(queue_count) > QUEUE_DEPTH - FRONT_STAGES - 3
               || 32'(requests_held[0]) > REQUEST_DEPTH - 2 * FRONT_STAGES - 3
               || 32'(requests_held[1]) > REQUEST_DEPTH - 2 * FRONT_STAGES - 3;
  end

  // Blocks arrived and not yet claimed by the queue head. A block counts one cycle after its
  // last word is written. The count and the two flags that the head needs are worked out with
  // and without a pop, and pop only selects. The flags come from compares of the present count
  // with small constants, so that no adder lies in front of them.
  logic [1:0][7:0] arrived;
  logic [1:0][7:0] arrived_kept, arrived_taken, change_taken;
  logic [1:0][4:0] arrived_at_least;
  logic [1:0] block_arrived;
  logic [1:0] arrived_one;
  logic [1:0] arrived_two;
  logic head_ready;
  logic advance;
  // !advance in a flip-flop of its own, so that pop does not wait on the fan-out of advance
  logic bank_held;
  logic p0_valid, p1_valid, p2_valid, p3_valid;

  assign head_ready = (head.misses[0] == 2'd0 || (head.misses[0] == 2'd1 ? arrived_one[0] : arrived_two[0]))
                   && (head.misses[1] == 2'd0 || (head.misses[1] == 2'd1 ? arrived_one[1] : arrived_two[1]));
  assign pop = head_valid && head_ready && !bank_held;

  always_comb
    for (int channel = 0; channel < 2; channel++) begin
      // the change on a pop comes from a table, so that a single adder follows the count
      case ({block_arrived[channel], head.misses[channel]})
        3'b0_01, 3'b1_10: change_taken[channel] = 8'hff;
        3'b0_10: change_taken[channel] = 8'hfe;
        3'b1_00: change_taken[channel] = 8'h01;
        default: change_taken[channel] = 8'h00;
      endcase
      arrived_kept[channel] = arrived[channel] + 8'(block_arrived[channel]);
      arrived_taken[channel] = arrived[channel] + change_taken[channel];
      arrived_at_least[channel][0] = 1'b1;
      for (int k = 1; k < 5; k++)
        arrived_at_least[channel][k] = arrived[channel] >= 8'(k);
    end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_arrived <= '0;
      arrived <= '0;
      arrived_one <= '0;
      arrived_two <= '0;
      issue_sequence <= '0;
      retire_sequence <= '0;
    end else begin
      block_arrived <= block_done;
      for (int channel = 0; channel < 2; channel++) begin
        arrived[channel] <= pop ? arrived_taken[channel] : arrived_kept[channel];
        arrived_one[channel] <= pop ? arrived_at_least[channel][3'd1 + 3'(head.misses[channel]) - 3'(block_arrived[channel])]
                                    : arrived_at_least[channel][3'd1 - 3'(block_arrived[channel])];
        arrived_two[channel] <= pop ? arrived_at_least[channel][3'd2 + 3'(head.misses[channel]) - 3'(block_arrived[channel])]
                                    : arrived_at_least[channel][3'd2 - 3'(block_arrived[channel])];
      end
      // A sample retires when p0 hands its address to the banks, not when it pops. A stall can
      // hold p0, and its lines must stay pinned until they have been read.
      if (cache_flush && !clearing) begin
        issue_sequence <= '0;
        retire_sequence <= '0;
      end else begin
        issue_sequence <= issue_sequence + sequence_t'(commit);
        retire_sequence <= retire_sequence + sequence_t'(advance && p0_valid);
      end
    end
  end

  // data banks, read in the cycle after the head pops
  typedef struct packed {
    logic fetch;
    logic [1:0] shift_x;
    logic [1:0] shift_y;
  } passing_t;

  passing_t p0_entry, p1_entry;
  sample_t p0_sample, p1_sample, p2_sample, p3_sample;
  logic p2_fetch;
  logic [1:0] p2_shift_y;
  logic [3:0][1:0] p2_shift_x, p3_shift_y;
  logic [3:0][3:0][31:0] p2_half_turned, p3_half_turned;
  logic [BLOCK_WORDS-1:0][31:0] p2_words, p3_words;
  logic [BLOCK_WORDS-1:0][LINE_BITS-1:0] read_line, p0_line;

  // Two-entry output buffer. The slot load enables come from flip-flops only, and
  // window_ready moves just the read slot and the two valid flags. The bank pipeline enable
  // is a flip-flop too, loaded with its value for the next cycle. The slots are flip-flops,
  // because a LUT RAM of 596 bits takes more LUT sites than the read multiplexer.
  (* ram_style = "logic" *) window_t held [2];
  logic [1:0] held_valid, held_valid_next;
  logic read_slot, write_slot, write_slot_next;
  logic p3_valid_next;
  logic load, take;
  window_t arriving;

  assign load = p3_valid && !held_valid[write_slot];
  assign take = held_valid[read_slot] && window_ready;

  always_comb begin
    p3_valid_next = advance ? p2_valid : p3_valid;
    write_slot_next = write_slot ^ load;
    held_valid_next = held_valid;
    if (take)
      held_valid_next[read_slot] = 1'b0;
    if (load)
      held_valid_next[write_slot] = 1'b1;
  end

  always_comb begin
    for (int b = 0; b < BLOCK_WORDS; b++) begin
      logic [1:0] q;
      q[0] = head.parity_x ^ (2'(b % 4) < head.shift_x);
      q[1] = head.parity_y ^ (2'(b / 4) < head.shift_y);
      read_line[b] = {q, head.line[q]};
    end
  end

  // bank read: address in p0, then the two registers inside the EBR (p1, p2)
  for (genvar b = 0; b < BLOCK_WORDS; b++) begin : bank
    logic write_select;
    assign write_select = buffer_valid[0][b];

    svm_tile_cache_bank #(
      .ADDRESS_BITS(LINE_BITS)
    ) words (
      .clk,
      .write(buffer_valid[0][b] || buffer_valid[1][b]),
      .write_address(write_select ? buffer_line[0][b] : buffer_line[1][b]),
      .write_data(write_select ? buffer_data[0][b] : buffer_data[1][b]),
      .read_enable(advance),
      .read_address(p0_line[b]),
      .read_data(p2_words[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      advance <= 1'b1;
      bank_held <= 1'b0;
    end else begin
      if (advance) begin
        p0_valid <= pop;
        p1_valid <= p0_valid;
        p2_valid <= p1_valid;
      end
      p3_valid <= p3_valid_next;
      advance <= !p3_valid_next || !held_valid_next[write_slot_next];
      bank_held <= p3_valid_next && held_valid_next[write_slot_next];
    end
  end

  // p3 takes the bank words into fabric flip-flops, turned into window column order, before the
  // row rotation, because the route from the EBR rows alone can take 5 ns. Each bank row has its
  // own copy of the column shift and each column its own copy of the row shift, marked keep
  // because synthesis merges equal flip-flops. A single copy drove 512 multiplexers and took
  // 5.2 ns to reach them.
  always_ff @(posedge clk) begin
    if (advance) begin
      p0_entry <= '{fetch: head.sample.kind == KIND_FETCH, shift_x: head.shift_x, shift_y: head.shift_y};
      p0_line <= read_line;
      p1_entry <= p0_entry;
      p0_sample <= head.sample;
      p1_sample <= p0_sample;
      p2_sample <= p1_sample;
      p3_sample <= p2_sample;
      p2_fetch <= p1_entry.fetch;
      p2_shift_y <= p1_entry.shift_y;
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 4; column++)
          p3_words[row*4 + column] <= p2_fetch ? (p2_shift_x[row][1] ? p2_half_turned[row][(column + 2) % 4]
                                                                      : p2_half_turned[row][column]) : '0;
    end
  end

  (* keep *) always_ff @(posedge clk)
    if (advance)
      for (int k = 0; k < 4; k++) begin
        p2_shift_x[k] <= p1_entry.shift_x;
        p3_shift_y[k] <= p2_shift_y;
      end

  // each rotation turns by one and then by two
  always_comb
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++)
        p2_half_turned[row][column] = p2_shift_x[row][0] ? p2_words[row*4 + (column + 1) % 4] : p2_words[row*4 + column];

  // rows into window order, the columns were turned on the way into p3
  logic [BLOCK_WORDS-1:0][31:0] rotated;

  always_comb
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++)
        p3_half_turned[row][column] = p3_shift_y[column][0] ? p3_words[((row + 1) % 4)*4 + column] : p3_words[row*4 + column];

  always_comb
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++)
        rotated[row*4 + column] = p3_shift_y[column][1] ? p3_half_turned[(row + 2) % 4][column] : p3_half_turned[row][column];

  assign arriving.sample = p3_sample;
  assign arriving.words = rotated;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      write_slot <= write_slot_next;
      read_slot <= read_slot ^ take;
    end
  end

  always_ff @(posedge clk)
    if (load)
      held[write_slot] <= arriving;

  assign window_valid = held_valid[read_slot];
  assign window = held[read_slot];

  // idle when nothing is inside, low from the cycle after an accept
  always_ff @(posedge clk) begin
    if (reset)
      cache_idle <= 1'b0;
    else
      cache_idle <= !clearing && !accept && write_pointer == commit_pointer
                 && !(s1_valid || a_valid || b_valid || r_valid || m_valid || p_valid || d_valid || e_valid || f_valid)
                 && queue_count == '0 && !p0_valid && !p1_valid && !p2_valid && !p3_valid && held_valid == '0
                 && channel_idle == 2'b11;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (sweep_more == (clearing && clear_set != set_t'(SETS - 1)) && sweep_stopped == !clearing)
        else $error("clear sweep state out of step");
      assert (advance == (!p3_valid || !held_valid[write_slot]) && bank_held == !advance)
        else $error("bank pipeline enable out of step");
      assert (held_samples == write_pointer - commit_pointer)
        else $error("input buffer count out of step");
      assert (arrived_one == {arrived[1] != '0, arrived[0] != '0}
              && arrived_two == {arrived[1] > 8'd1, arrived[0] > 8'd1})
        else $error("arrival flags out of step");
      if (cache_flush)
        assert (cache_idle && channel_idle == 2'b11)
          else $error("cache flush while refills are outstanding or samples are inside");
      if (a_valid && a_fetch)
        assert (32'(a_word_x) + 3 <= CAMERA_WIDTH / 2 - 1
                && 32'(a_word_y) + 3 <= CAMERA_HEIGHT - 1)
          else $error("fetch window outside the camera frame at word (%0d, %0d)", a_word_x, a_word_y);
      assert (!(pop && (arrived[0] < 8'(head.misses[0]) || arrived[1] < 8'(head.misses[1]))))
        else $error("queue head popped before its blocks arrived");
    end
  end
`endif

endmodule
