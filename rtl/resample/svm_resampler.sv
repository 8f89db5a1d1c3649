module svm_resampler #(
  parameter string COEFFICIENT_FILE = "model/resample/bicubic_table.mem"
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      window_valid,
  output logic                      window_ready,
  input  svm_pkg::window_t          window,
  input  svm_pkg::view_registers_t  view,

  output logic                      pixel_valid,
  output svm_pkg::pixel_t           pixel
);

  import svm_pkg::*;

  localparam int LATENCY /*verilator public*/ = 16;
  localparam int PHASES = 65;

  // eight filter columns: luma pixels p - 1 .. p + 2, then chroma words c - 1 .. c + 2
  localparam int COLUMNS = 8;

  // the pipeline never stalls, so the tile cache never waits on it
  assign window_ready = 1'b1;

  // coefficient table, four taps a phase at index phase * 4 + tap
  (* rom_style = "logic" *) logic signed [11:0] coefficients [0:4*PHASES-1];

  initial begin
    $readmemh(COEFFICIENT_FILE, coefficients);
`ifndef SYNTHESIS
    // the difference form below needs every phase to sum to 1024, and the LUT products
    // take a 7-bit magnitude of the outer taps
    for (int phase = 0; phase < PHASES; phase++) begin
      if (32'(coefficients[4*phase]) + 32'(coefficients[4*phase+1]) + 32'(coefficients[4*phase+2]) +
          32'(coefficients[4*phase+3]) != 1024)
        $fatal(1, "svm_resampler: phase %0d of %s does not sum to 1024", phase, COEFFICIENT_FILE);
      if (coefficients[4*phase] > 0 || coefficients[4*phase] < -127 ||
          coefficients[4*phase+3] > 0 || coefficients[4*phase+3] < -127)
        $fatal(1, "svm_resampler: outer taps of phase %0d of %s out of range", phase, COEFFICIENT_FILE);
    end
`endif
  end

  // sample details that travel with the data
  typedef struct packed {
    sample_kind_t kind;
    logic last;
    position_t x;
    position_t y;
    logic [WEIGHT_BITS-1:0] weight;
    logic [7:0] fill_luma;
    logic [7:0] fill_chroma;
  } tag_t;

  logic  valid [1:15];
  tag_t  tag_2;
  tag_t  tag [3:15];

  always_ff @(posedge clk) begin
    valid[1] <= window_valid && !reset;
    for (int stage = 2; stage <= 15; stage++)
      valid[stage] <= valid[stage-1] && !reset;
    tag[3] <= tag_2;
    for (int stage = 4; stage <= 15; stage++)
      tag[stage] <= tag[stage-1];
  end

  // stage 1: window
  sample_t                            sample_1;
  logic [BLOCK_WORDS-1:0][31:0]       words_1;

  always_ff @(posedge clk) begin
    sample_1 <= window.sample;
    words_1 <= window.words;
  end

  // stage 2: phases, taps, fill value
  logic [6:0]  vertical_phase_2;
  logic [6:0]  luma_phase_2;
  logic [6:0]  chroma_phase_2;
  logic [7:0]  tap_2 [COLUMNS][4];
  logic [23:0] fill_color;
  logic        hatch;

  assign fill_color = sample_1.kind == KIND_GRAY ? view.gray_color : view.substitute_color;
  assign hatch = sample_1.kind == KIND_GRAY && (5'(sample_1.x) + 5'(sample_1.y)) < 5'd4;

  // The fraction bits are widened by concatenation. read_slang sign-extends a size cast of a
  // part-select of a signed struct member, which put bit 6 into the phases of the netlist.
  always_ff @(posedge clk) begin
    vertical_phase_2 <= 7'(({1'b0, sample_1.v[7:0]} + 9'd2) >> 2);
    luma_phase_2 <= 7'(({1'b0, sample_1.u[7:0]} + 9'd2) >> 2);
    chroma_phase_2 <= 7'(({1'b0, sample_1.u[8:0]} + 10'd4) >> 3);

    // luma pixel p - 1 is pixel 1 + u[8] of the window row
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++) begin
        if (sample_1.u[8])
          tap_2[column][row] <= (column % 2 == 0) ? words_1[row*4 + (column+2)/2][7:0]
                                                 : words_1[row*4 + (column+2)/2][23:16];
        else
          tap_2[column][row] <= (column % 2 == 0) ? words_1[row*4 + (column+1)/2][23:16]
                                                 : words_1[row*4 + (column+1)/2][7:0];
        tap_2[column+4][row] <= sample_1.x[0] ? words_1[row*4 + column][31:24] : words_1[row*4 + column][15:8];
      end

    tag_2.kind <= sample_1.kind;
    tag_2.last <= sample_1.last;
    tag_2.x <= sample_1.x;
    tag_2.y <= sample_1.y;
    tag_2.weight <= sample_1.weight;
    tag_2.fill_luma <= hatch ? {1'b0, fill_color[23:17]} : fill_color[23:16];
    tag_2.fill_chroma <= sample_1.x[0] ? fill_color[7:0] : fill_color[15:8];
  end

  // stage 3: vertical coefficients, differences to the centre row
  logic signed [11:0] vertical_previous_3;
  logic signed [11:0] vertical_next_3;
  logic signed [11:0] vertical_far_3;
  logic [6:0]         vertical_far_magnitude_3;
  logic [7:0]         center_3 [COLUMNS];
  logic signed [8:0]  previous_difference_3 [COLUMNS];
  logic signed [8:0]  next_difference_3 [COLUMNS];
  logic signed [8:0]  far_difference_3 [COLUMNS];
  logic [6:0]         luma_phase_3;
  logic [6:0]         chroma_phase_3;
  logic signed [11:0] far_coefficient;

  assign far_coefficient = coefficients[{vertical_phase_2, 2'd3}];

  always_ff @(posedge clk) begin
    vertical_previous_3 <= coefficients[{vertical_phase_2, 2'd0}];
    vertical_next_3 <= coefficients[{vertical_phase_2, 2'd2}];
    vertical_far_3 <= far_coefficient;
    vertical_far_magnitude_3 <= 7'(-far_coefficient);

    // the LUT columns take the far difference negated, to pair with the magnitude
    for (int column = 0; column < COLUMNS; column++) begin
      center_3[column] <= tap_2[column][1];
      previous_difference_3[column] <= $signed({1'b0, tap_2[column][0]}) - $signed({1'b0, tap_2[column][1]});
      next_difference_3[column] <= $signed({1'b0, tap_2[column][2]}) - $signed({1'b0, tap_2[column][1]});
      if (column < 4)
        far_difference_3[column] <= $signed({1'b0, tap_2[column][3]}) - $signed({1'b0, tap_2[column][1]});
      else
        far_difference_3[column] <= $signed({1'b0, tap_2[column][1]}) - $signed({1'b0, tap_2[column][3]});
    end

    luma_phase_3 <= luma_phase_2;
    chroma_phase_3 <= chroma_phase_2;
  end

  // stages 4 and 5: vertical products, 20 in multipliers and the far tap of the chroma
  // columns from shifts and adds to stay within the multiplier budget
  logic signed [20:0] previous_product_5 [COLUMNS];
  logic signed [20:0] next_product_5 [COLUMNS];
  logic signed [20:0] far_product_5 [COLUMNS];
  logic [7:0]         center_4 [COLUMNS];
  logic [7:0]         center_5 [COLUMNS];
  logic [6:0]         luma_phase_4;
  logic [6:0]         chroma_phase_4;
  logic [6:0]         luma_phase_5;
  logic [6:0]         chroma_phase_5;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_vertical
    svm_resampler_multiplier #(.A_BITS(12), .B_BITS(9)) previous_multiplier (
      .clk(clk),
      .a(vertical_previous_3),
      .b(previous_difference_3[column]),
      .product(previous_product_5[column])
    );

    svm_resampler_multiplier #(.A_BITS(12), .B_BITS(9)) next_multiplier (
      .clk(clk),
      .a(vertical_next_3),
      .b(next_difference_3[column]),
      .product(next_product_5[column])
    );

    if (column < 4) begin : g_far_multiplier
      svm_resampler_multiplier #(.A_BITS(12), .B_BITS(9)) far_multiplier (
        .clk(clk),
        .a(vertical_far_3),
        .b(far_difference_3[column]),
        .product(far_product_5[column])
      );
    end else begin : g_far_logic
      logic signed [15:0] product;

      svm_resampler_shift_add #(.DATA_BITS(9), .FACTOR_BITS(7)) far_shift_add (
        .clk(clk),
        .data(far_difference_3[column]),
        .factor(vertical_far_magnitude_3),
        .product(product)
      );

      assign far_product_5[column] = 21'(product);
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      center_4[column] <= center_3[column];
      center_5[column] <= center_4[column];
    end
    luma_phase_4 <= luma_phase_3;
    chroma_phase_4 <= chroma_phase_3;
    luma_phase_5 <= luma_phase_4;
    chroma_phase_5 <= chroma_phase_4;
  end

  // stages 6 and 7: column results with 4 fraction bits, S = 1024 d1 + sum of h (d - d1)
  logic signed [21:0] vertical_near_6 [COLUMNS];
  logic signed [21:0] vertical_outer_6 [COLUMNS];
  logic signed [15:0] column_7 [COLUMNS];
  logic [6:0]         luma_phase_6;
  logic [6:0]         chroma_phase_6;
  logic [6:0]         luma_phase_7;
  logic [6:0]         chroma_phase_7;

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      vertical_near_6[column] <= $signed({4'b0000, center_5[column], 10'd32}) + 22'(next_product_5[column]);
      vertical_outer_6[column] <= 22'(previous_product_5[column]) + 22'(far_product_5[column]);
      column_7[column] <= 16'((vertical_near_6[column] + vertical_outer_6[column]) >>> 6);
    end
    luma_phase_6 <= luma_phase_5;
    chroma_phase_6 <= chroma_phase_5;
    luma_phase_7 <= luma_phase_6;
    chroma_phase_7 <= chroma_phase_6;
  end

  // stage 8: horizontal coefficients, differences to the centre column
  logic signed [11:0] horizontal_previous_8 [2];
  logic signed [11:0] horizontal_next_8 [2];
  logic signed [11:0] horizontal_far_8 [2];
  logic signed [16:0] center_rounded_8 [2];
  logic signed [16:0] previous_column_8 [2];
  logic signed [16:0] next_column_8 [2];
  logic signed [16:0] far_column_8 [2];

  always_ff @(posedge clk) begin
    horizontal_previous_8[0] <= coefficients[{luma_phase_7, 2'd0}];
    horizontal_next_8[0] <= coefficients[{luma_phase_7, 2'd2}];
    horizontal_far_8[0] <= coefficients[{luma_phase_7, 2'd3}];
    horizontal_previous_8[1] <= coefficients[{chroma_phase_7, 2'd0}];
    horizontal_next_8[1] <= coefficients[{chroma_phase_7, 2'd2}];
    horizontal_far_8[1] <= coefficients[{chroma_phase_7, 2'd3}];

    // 1024 (V1 + 8) is 1024 V1 with the rounding half of the final shift
    for (int component = 0; component < 2; component++) begin
      center_rounded_8[component] <= 17'(column_7[component*4 + 1]) + 17'sd8;
      previous_column_8[component] <= 17'(column_7[component*4]) - 17'(column_7[component*4 + 1]);
      next_column_8[component] <= 17'(column_7[component*4 + 2]) - 17'(column_7[component*4 + 1]);
      far_column_8[component] <= 17'(column_7[component*4 + 3]) - 17'(column_7[component*4 + 1]);
    end
  end

  // stages 9 and 10: horizontal products
  logic signed [28:0] previous_product_10 [2];
  logic signed [28:0] next_product_10 [2];
  logic signed [28:0] far_product_10 [2];
  logic signed [16:0] center_rounded_9 [2];
  logic signed [16:0] center_rounded_10 [2];

  for (genvar component = 0; component < 2; component++) begin : g_horizontal
    svm_resampler_multiplier #(.A_BITS(12), .B_BITS(17)) previous_multiplier (
      .clk(clk),
      .a(horizontal_previous_8[component]),
      .b(previous_column_8[component]),
      .product(previous_product_10[component])
    );

    svm_resampler_multiplier #(.A_BITS(12), .B_BITS(17)) next_multiplier (
      .clk(clk),
      .a(horizontal_next_8[component]),
      .b(next_column_8[component]),
      .product(next_product_10[component])
    );

    svm_resampler_multiplier #(.A_BITS(12), .B_BITS(17)) far_multiplier (
      .clk(clk),
      .a(horizontal_far_8[component]),
      .b(far_column_8[component]),
      .product(far_product_10[component])
    );
  end

  always_ff @(posedge clk)
    for (int component = 0; component < 2; component++) begin
      center_rounded_9[component] <= center_rounded_8[component];
      center_rounded_10[component] <= center_rounded_9[component];
    end

  // stages 11 and 12: horizontal sum, T = 1024 V1 + 8192 + sum of h (V - V1)
  logic signed [29:0] horizontal_near_11 [2];
  logic signed [29:0] horizontal_outer_11 [2];
  logic signed [29:0] horizontal_sum_12 [2];

  always_ff @(posedge clk)
    for (int component = 0; component < 2; component++) begin
      horizontal_near_11[component] <= 30'($signed({center_rounded_10[component], 10'd0})) +
                                       30'(next_product_10[component]);
      horizontal_outer_11[component] <= 30'(previous_product_10[component]) + 30'(far_product_10[component]);
      horizontal_sum_12[component] <= horizontal_near_11[component] + horizontal_outer_11[component];
    end

  // stage 13: T >> 14 clamped to 0 .. 255
  logic [7:0] value_13 [2];

  always_ff @(posedge clk)
    for (int component = 0; component < 2; component++)
      if (horizontal_sum_12[component][29])
        value_13[component] <= 8'd0;
      else if (|horizontal_sum_12[component][28:22])
        value_13[component] <= 8'd255;
      else
        value_13[component] <= horizontal_sum_12[component][21:14];

  // stages 14 and 15: weighted sample
  logic [19:0] weighted_15 [2];

  for (genvar component = 0; component < 2; component++) begin : g_weight
    svm_resampler_multiplier #(.A_BITS(8), .B_BITS(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) weight_multiplier (
      .clk(clk),
      .a(value_13[component]),
      .b(tag[13].weight),
      .product(weighted_15[component])
    );
  end

  // stage 16: blend, a seam pixel's first sample waits in bias with the rounding half added
  logic [19:0] bias [2];
  logic        pixel_ready;

  // the synchronous reset clears the register one cycle late, so the port is gated with the reset too and
  // the line FIFO sees no pixel in the first cycle of a clk_mem reset
  assign pixel_valid = pixel_ready && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      bias[0] <= 20'd1024;
      bias[1] <= 20'd1024;
    end else if (valid[15]) begin
      for (int component = 0; component < 2; component++)
        bias[component] <= (tag[15].kind == KIND_FETCH && !tag[15].last) ? weighted_15[component] + 20'd1024
                                                                           : 20'd1024;
    end

    pixel_ready <= valid[15] && tag[15].last && !reset;
    pixel.kind_late <= tag[15].kind == KIND_LATE;
    pixel.x <= tag[15].x;
    pixel.y <= tag[15].y;
    if (tag[15].kind == KIND_FETCH) begin
      pixel.luma <= 8'((weighted_15[0] + bias[0]) >> 11);
      pixel.chroma <= 8'((weighted_15[1] + bias[1]) >> 11);
    end else begin
      pixel.luma <= tag[15].fill_luma;
      pixel.chroma <= tag[15].fill_chroma;
    end
  end

`ifndef SYNTHESIS
  // seam pairing: a first sample is followed by the second of the same pixel
  logic       first_waiting;
  position_t  first_x;
  position_t  first_y;

  always_ff @(posedge clk)
    if (reset) begin
      first_waiting <= 1'b0;
    end else if (valid[2]) begin
      if (first_waiting)
        assert (tag_2.kind == KIND_FETCH && tag_2.last && tag_2.x == first_x && tag_2.y == first_y)
          else $error("svm_resampler: first sample of pixel %0d,%0d not followed by its second",
                      first_x, first_y);
      assert (tag_2.last || tag_2.kind == KIND_FETCH)
        else $error("svm_resampler: sample of kind %0d with last clear", tag_2.kind);
      first_waiting <= !tag_2.last;
      first_x <= tag_2.x;
      first_y <= tag_2.y;
    end
`endif

endmodule
