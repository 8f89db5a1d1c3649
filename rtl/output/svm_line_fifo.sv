module svm_line_fifo #(
  parameter int H_TOTAL = 2000,
  parameter int H_ACTIVE = 1920,
  parameter int V_TOTAL = 1125,
  parameter int V_ACTIVE_START = 45,
  // the ring holds SEGMENTS pieces of 1 / SPLIT line each
  parameter int SPLIT = 2,
  parameter int SEGMENTS = 3,
  parameter int GUARD_LATE = 16,
  parameter int GUARD_EARLY = 16
) (
  // write side, clk_mem
  input  logic                         clk_mem,
  input  logic                         reset_mem,
  input  logic                         pixel_valid,
  input  svm_pkg::pixel_t              pixel,
  input  logic                         position_valid,
  input  logic [$clog2(V_TOTAL)-1:0]   position_line,
  input  logic [$clog2(H_TOTAL)-1:0]   position_column,
  input  logic [23:0]                  substitute_color,
  output logic                         late_discarded,
  output logic                         underrun,
  output logic                         window_open,
  output svm_pkg::position_t           window_end_x,
  output svm_pkg::position_t           window_end_y,

  // read side, clk_pix
  input  logic                         clk_pix,
  input  logic                         reset_pix,
  input  logic                         fetch,
  input  logic                         frame_start,
  input  logic                         settings_strobe,
  output logic [15:0]                  fetch_data
);

  localparam int V_ACTIVE = V_TOTAL - V_ACTIVE_START;
  localparam int SEGMENT = H_ACTIVE / SPLIT;
  localparam int DEPTH = SEGMENT * SEGMENTS;
  localparam int LIMIT = DEPTH - GUARD_EARLY;
  localparam int LINE_BITS = $clog2(V_TOTAL);
  localparam int COLUMN_BITS = $clog2(H_TOTAL);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int AHEAD_LINES = LIMIT / H_ACTIVE + 1;
  // the column distance is compared with room of up to LIMIT, which needs more bits than a
  // column on the short rasters
  localparam int GAP_BITS = (COLUMN_BITS > $clog2(LIMIT + 1) ? COLUMN_BITS : $clog2(LIMIT + 1)) + 2;

  // slots follow the pixel index modulo DEPTH, so the ring must divide the frame to run on
  // across frames, and it is emptied after reset within the first vertical blanking
  if (SPLIT < 1 || SPLIT > 2 || SEGMENTS < 2 || H_ACTIVE % (2 * SPLIT) != 0 || (V_ACTIVE * SPLIT) % SEGMENTS != 0 ||
      DEPTH > 3072 || DEPTH + 8 > V_ACTIVE_START * H_TOTAL || GUARD_LATE < 8 ||
      GUARD_EARLY < 4 || LIMIT < H_ACTIVE || H_TOTAL > 2047 || AHEAD_LINES > 31) begin : depth_check
    $error("svm_line_fifo: ring size does not fit the raster");
  end

  // entry: valid, luma, chroma
  localparam int ENTRY_BITS = 17;

  (* ram_style = "block" *) logic [ENTRY_BITS-1:0] ring [0:DEPTH-1];

  // write side
  logic read_ready;
  logic ready_mem;

  svm_bit_synchronizer ready_sync (
    .clk(clk_mem),
    .in(read_ready),
    .out(ready_mem)
  );

  // stage 1: inputs, and the raster as its next active pixel
  logic                   valid_1;
  svm_pkg::pixel_t        pixel_1;
  logic                   open_1;
  logic [LINE_BITS-1:0]   line_1;
  logic [COLUMN_BITS-1:0] column_1;
  logic [LINE_BITS-1:0]   raster_y;
  logic [COLUMN_BITS-1:0] raster_x;
  logic [LINE_BITS-1:0]   raster_y_1;
  logic [COLUMN_BITS-1:0] raster_x_1;

  always_comb begin
    raster_y = '0;
    raster_x = '0;
    if (position_line >= LINE_BITS'(V_ACTIVE_START)) begin
      raster_y = position_line - LINE_BITS'(V_ACTIVE_START);
      raster_x = position_column;
      if (position_column >= COLUMN_BITS'(H_ACTIVE)) begin
        raster_x = '0;
        raster_y = (raster_y == LINE_BITS'(V_ACTIVE - 1)) ? '0 : raster_y + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    valid_1 <= pixel_valid && !reset_mem;
    pixel_1 <= pixel;
    open_1 <= position_valid && ready_mem;
    line_1 <= position_line;
    column_1 <= position_column;
    raster_y_1 <= raster_y;
    raster_x_1 <= raster_x;
  end

  // residues of SPLIT * y modulo SEGMENTS from two small tables, without a divider
  function automatic logic [SEGMENT_BITS-1:0] high_residue(input logic [4:0] high);
    logic [SEGMENT_BITS-1:0] result;
    result = '0;
    for (int value = 0; value < 32; value++)
      if (int'(high) == value)
        result = SEGMENT_BITS'((value * 64 * SPLIT) % SEGMENTS);
    return result;
  endfunction

  function automatic logic [SEGMENT_BITS-1:0] low_residue(input logic [5:0] low);
    logic [SEGMENT_BITS-1:0] result;
    result = '0;
    for (int value = 0; value < 64; value++)
      if (int'(low) == value)
        result = SEGMENT_BITS'((value * SPLIT) % SEGMENTS);
    return result;
  endfunction

  // stage 2: distances in lines and columns, residue parts, offset in the segment
  logic                          valid_2;
  logic                          open_2;
  logic                          inside_2;
  logic                          skipped_2;
  logic [15:0]                   data_2;
  logic signed [LINE_BITS+1:0]   line_gap_2;
  logic signed [COLUMN_BITS+1:0] column_gap_2;
  logic signed [LINE_BITS+1:0]   row_gap_2;
  logic signed [GAP_BITS-1:0]    x_gap_2;
  logic [SEGMENT_BITS-1:0]       high_2;
  logic [SEGMENT_BITS-1:0]       low_2;
  logic                          second_half_2;
  logic [COLUMN_BITS-1:0]        offset_2;

  // a position outside the active area would name another pixel's slot
  always_ff @(posedge clk_mem) begin
    valid_2 <= valid_1 && !reset_mem;
    open_2 <= open_1;
    inside_2 <= pixel_1.x < svm_pkg::position_t'(H_ACTIVE) && pixel_1.y < svm_pkg::position_t'(V_ACTIVE);
    skipped_2 <= pixel_1.kind_late;
    data_2 <= {pixel_1.luma, pixel_1.chroma};
    line_gap_2 <= (LINE_BITS+2)'(pixel_1.y) + (LINE_BITS+2)'(V_ACTIVE_START) - (LINE_BITS+2)'(line_1);
    column_gap_2 <= (COLUMN_BITS+2)'(pixel_1.x) - (COLUMN_BITS+2)'(column_1);
    row_gap_2 <= (LINE_BITS+2)'(pixel_1.y) - (LINE_BITS+2)'(raster_y_1);
    x_gap_2 <= GAP_BITS'(pixel_1.x) - GAP_BITS'(raster_x_1);
    high_2 <= high_residue(pixel_1.y[10:6]);
    low_2 <= low_residue(pixel_1.y[5:0]);
    second_half_2 <= SPLIT == 2 && pixel_1.x >= svm_pkg::position_t'(SEGMENT);
    offset_2 <= (SPLIT == 2 && pixel_1.x >= svm_pkg::position_t'(SEGMENT))
                ? COLUMN_BITS'(pixel_1.x - svm_pkg::position_t'(SEGMENT)) : COLUMN_BITS'(pixel_1.x);
  end

  // room left in the window after whole lines ahead, as a constant table
  function automatic logic signed [GAP_BITS-1:0] room(input int lines);
    return GAP_BITS'(LIMIT - lines * H_ACTIVE);
  endfunction

  // stage 3: distances wrapped over the frame, segment of the pixel
  logic                          valid_3;
  logic                          open_3;
  logic                          inside_3;
  logic                          skipped_3;
  logic [15:0]                   data_3;
  logic [LINE_BITS+1:0]          lines_ahead_3;
  logic [LINE_BITS+1:0]          rows_ahead_3;
  logic signed [COLUMN_BITS+1:0] column_gap_3;
  logic [AHEAD_LINES:0]          room_left_3;
  logic [SEGMENT_BITS-1:0]       segment_3;
  logic [COLUMN_BITS-1:0]        offset_3;
  logic [SEGMENT_BITS+1:0]       segment_sum;

  assign segment_sum = (SEGMENT_BITS+2)'(high_2) + (SEGMENT_BITS+2)'(low_2) + (SEGMENT_BITS+2)'(second_half_2);

  always_ff @(posedge clk_mem) begin
    valid_3 <= valid_2 && !reset_mem;
    open_3 <= open_2;
    inside_3 <= inside_2;
    skipped_3 <= skipped_2;
    data_3 <= data_2;
    lines_ahead_3 <= (line_gap_2 < 0) ? (LINE_BITS+2)'(line_gap_2 + (LINE_BITS+2)'(V_TOTAL)) : line_gap_2;
    rows_ahead_3 <= (row_gap_2 < 0) ? (LINE_BITS+2)'(row_gap_2 + (LINE_BITS+2)'(V_ACTIVE)) : row_gap_2;
    column_gap_3 <= column_gap_2;
    for (int lines = 0; lines <= AHEAD_LINES; lines++)
      room_left_3[lines] <= x_gap_2 < room(lines);
    if (segment_sum >= (SEGMENT_BITS+2)'(2 * SEGMENTS))
      segment_3 <= SEGMENT_BITS'(segment_sum - (SEGMENT_BITS+2)'(2 * SEGMENTS));
    else if (segment_sum >= (SEGMENT_BITS+2)'(SEGMENTS))
      segment_3 <= SEGMENT_BITS'(segment_sum - (SEGMENT_BITS+2)'(SEGMENTS));
    else
      segment_3 <= SEGMENT_BITS'(segment_sum);
    offset_3 <= offset_2;
  end

  function automatic logic [ADDRESS_BITS-1:0] segment_base(input logic [SEGMENT_BITS-1:0] index);
    logic [ADDRESS_BITS-1:0] base;
    base = '0;
    for (int i = 0; i < SEGMENTS; i++)
      if (int'(index) == i)
        base = ADDRESS_BITS'(i * SEGMENT);
    return base;
  endfunction

  // stage 4: the pixel is early enough and inside the window
  logic                    valid_4;
  logic                    open_4;
  logic                    skipped_4;
  logic                    in_time_4;
  logic                    in_window_4;
  logic [15:0]             data_4;
  logic [ADDRESS_BITS-1:0] address_4;

  always_ff @(posedge clk_mem) begin
    valid_4 <= valid_3 && !reset_mem;
    open_4 <= open_3;
    skipped_4 <= skipped_3;
    data_4 <= data_3;
    in_time_4 <= (lines_ahead_3 == '0 && column_gap_3 >= (COLUMN_BITS+2)'(GUARD_LATE)) ||
                 (lines_ahead_3 == (LINE_BITS+2)'(1) && column_gap_3 >= (COLUMN_BITS+2)'(GUARD_LATE - H_TOTAL)) ||
                 (lines_ahead_3 >= (LINE_BITS+2)'(2) && lines_ahead_3 < (LINE_BITS+2)'(V_TOTAL / 2));
    in_window_4 <= 1'b0;
    for (int lines = 0; lines <= AHEAD_LINES; lines++)
      if (inside_3 && rows_ahead_3 == (LINE_BITS+2)'(lines) && room_left_3[lines])
        in_window_4 <= 1'b1;
    address_4 <= segment_base(segment_3) + ADDRESS_BITS'(offset_3);
  end

  // stage 5: a pixel is written only inside the window, so its slot is never the one the
  // raster reads in the same few cycles, and the slot's previous pixel has been read.
  // A pixel that geometry skipped as late is judged the same way, but a drop is not counted
  // here, because geometry has counted it already.
  logic accept;

  assign accept = valid_4 && open_4 && in_time_4 && in_window_4;

  always_ff @(posedge clk_mem)
    if (accept)
      ring[address_4] <= {1'b1, data_4};

  // window end for geometry: the raster's next pixel plus LIMIT pixels
  localparam int LIMIT_LINES = LIMIT / H_ACTIVE;
  localparam int LIMIT_COLUMNS = LIMIT % H_ACTIVE;

  logic [LINE_BITS:0]   end_y;
  logic [COLUMN_BITS-1:0] end_x;
  logic [LINE_BITS:0]   end_y_sum;
  logic [COLUMN_BITS:0] end_x_sum;

  always_ff @(posedge clk_mem) begin
    end_x_sum <= (COLUMN_BITS+1)'(raster_x_1) + (COLUMN_BITS+1)'(LIMIT_COLUMNS);
    end_y_sum <= (LINE_BITS+1)'(raster_y_1) + (LINE_BITS+1)'(LIMIT_LINES);
  end

  always_comb begin
    end_x = COLUMN_BITS'(end_x_sum);
    end_y = end_y_sum;
    if (end_x_sum >= (COLUMN_BITS+1)'(H_ACTIVE)) begin
      end_x = COLUMN_BITS'(end_x_sum - (COLUMN_BITS+1)'(H_ACTIVE));
      end_y = end_y_sum + 1'b1;
    end
    if (end_y >= (LINE_BITS+1)'(V_ACTIVE))
      end_y = end_y - (LINE_BITS+1)'(V_ACTIVE);
  end

  always_ff @(posedge clk_mem) begin
    if (reset_mem) begin
      late_discarded <= 1'b0;
      window_open <= 1'b0;
      window_end_x <= '0;
      window_end_y <= '0;
    end else begin
      late_discarded <= valid_4 && open_4 && !accept && !skipped_4;
      window_open <= open_1;
      window_end_x <= svm_pkg::position_t'(end_x);
      window_end_y <= svm_pkg::position_t'(end_y);
    end
  end

  // read side
  logic                    clearing;
  logic [ADDRESS_BITS-1:0] clear_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ENTRY_BITS-1:0]   entry;

  // fetched starts low, because the underrun count below is never reset and would otherwise
  // take an unknown step on the first edge, before the reset has cleared fetched
  logic                    fetched = 1'b0;
  logic                    odd_column;
  logic [23:0]             substitute;

  // every access reads the slot and leaves it empty, so a slot never holds a pixel of an
  // earlier lap. After reset the whole ring is emptied before the window opens.
  logic                    access;
  logic [ADDRESS_BITS-1:0] access_address;

  assign access = clearing || fetch;
  assign access_address = clearing ? clear_address : read_address;

  always_ff @(posedge clk_pix)
    if (access) begin
      entry <= ring[access_address];
      ring[access_address] <= '0;
    end

  always_ff @(posedge clk_pix) begin
    if (reset_pix) begin
      clearing <= 1'b1;
      clear_address <= '0;
      read_ready <= 1'b0;
      read_address <= '0;
      fetched <= 1'b0;
      odd_column <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (clear_address == ADDRESS_BITS'(DEPTH - 1)) begin
          clearing <= 1'b0;
          read_ready <= 1'b1;
        end
      end
      if (frame_start)
        read_address <= '0;
      else if (fetch)
        read_address <= (read_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : read_address + 1'b1;
      fetched <= fetch;
      odd_column <= read_address[0];
    end
  end

  // the active set changes only at a frame boundary, lines before this strobe
  always_ff @(posedge clk_pix)
    if (settings_strobe)
      substitute <= substitute_color;

  logic missing;

  assign missing = fetched && !entry[16];

  always_ff @(posedge clk_pix) begin
    if (entry[16])
      fetch_data <= entry[15:0];
    else
      fetch_data <= {substitute[23:16], odd_column ? substitute[7:0] : substitute[15:8]};
  end

  // a substitute is counted as the port takes it, so a pixel that a reset keeps off the
  // port is not counted. The flag starts low for the same reason as fetched.
  logic substituted = 1'b0;

  always_ff @(posedge clk_pix)
    substituted <= missing && !reset_pix;

  // underruns cross as a Gray count. The count is never reset, because a jump back to zero
  // would read as a burst of underruns in clk_mem.
  logic [3:0] missing_count = '0;
  logic [3:0] missing_gray = '0;

  always_ff @(posedge clk_pix) begin
    if (substituted && !reset_pix)
      missing_count <= missing_count + 4'd1;
    missing_gray <= missing_count ^ (missing_count >> 1);
  end

  logic [3:0] gray_seen;
  logic [3:0] count_seen;
  logic [3:0] count_previous;
  logic [3:0] count_step;
  logic [4:0] owed;

  svm_bit_synchronizer #(.WIDTH(4)) underrun_crossing (
    .clk(clk_mem),
    .in(missing_gray),
    .out(gray_seen)
  );

  assign count_seen = gray_seen ^ (gray_seen >> 1) ^ (gray_seen >> 2) ^ (gray_seen >> 3);
  assign count_step = count_seen - count_previous;

  always_ff @(posedge clk_mem) begin
    if (reset_mem) begin
      count_previous <= count_seen;
      owed <= '0;
      underrun <= 1'b0;
    end else begin
      count_previous <= count_seen;
      owed <= owed + 5'(count_step) - 5'(owed != '0);
      underrun <= owed != '0;
    end
  end

endmodule
