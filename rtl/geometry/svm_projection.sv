module svm_projection #(
  parameter int CAMERA_WIDTH = 1280,
  parameter int CAMERA_HEIGHT = 800,
  parameter string TABLES = "model/tables/"
) (
  input  logic clk,
  input  logic reset,
  // verilator lint_off UNUSEDSIGNAL
  input  svm_pkg::camera_registers_t cameras [svm_pkg::CAMERAS],
  // verilator lint_on UNUSEDSIGNAL
  input  logic in_valid,
  input  logic [1:0] in_camera,
  input  logic signed [39:0] in_q [3],
  output logic out_valid,
  output logic signed [20:0] out_u,
  output logic signed [20:0] out_v,
  output logic out_covered,
  output logic [17:0] out_lens
);

  import svm_projection_pkg::*;

  // table words hold the base above its unsigned step to the end of the interval
  localparam int STEP_BITS = 14;
  localparam int ROOT_BASE_BITS = 22;
  localparam int SQUARE_BASE_BITS = 20;
  localparam int RATIO_BASE_BITS = 21;

  // the valid chain has no reset, so out_valid is held low for LATENCY cycles after one
  logic delayed_valid;
  logic [$clog2(LATENCY+1)-1:0] blank;

  svm_projection_delay #(.WIDTH(1), .DEPTH(LATENCY), .REGISTERS(1'b1)) valid_delay (
    .clk(clk), .in_data(in_valid && !reset), .out_data(delayed_valid)
  );

  always_ff @(posedge clk) begin
    if (reset) blank <= ($clog2(LATENCY+1))'(LATENCY);
    else if (blank != '0) blank <= blank - 1'b1;
  end

  assign out_valid = delayed_valid && blank == '0;

  // camera number, for the register fields read along the pipe
  localparam int FIRST_CAMERA = STAGE_ANGLE - 2;
  localparam int LAST_CAMERA = STAGE_OFFSET - 1;

  logic [1:0] camera [FIRST_CAMERA:LAST_CAMERA];

  svm_projection_delay #(.WIDTH(2), .DEPTH(FIRST_CAMERA), .REGISTERS(1'b1)) camera_delay (
    .clk(clk), .in_data(in_camera), .out_data(camera[FIRST_CAMERA])
  );

  always_ff @(posedge clk) begin
    for (int stage = FIRST_CAMERA + 1; stage <= LAST_CAMERA; stage++) camera[stage] <= camera[stage-1];
  end

  // sign and magnitude
  logic signed [39:0] q_1 [3];
  logic [2:0] sign_2;
  logic [39:0] magnitude_2 [3];
  logic [39:0] magnitude_3 [3];

  for (genvar row = 0; row < 3; row++) begin : g_magnitude
    logic signed [39:0] negated;

    // -(-2^39) wraps to 2^39, which is the right magnitude read unsigned
    svm_projection_add_subtract #(.WIDTH(40)) magnitude (
      .value('0), .step(q_1[row]), .operation(q_1[row][39]), .sum(negated)
    );

    always_ff @(posedge clk) begin
      q_1[row] <= in_q[row];
      sign_2[row] <= q_1[row][39];
      magnitude_2[row] <= negated;
      magnitude_3[row] <= magnitude_2[row];
    end
  end

  // block normalization, the largest magnitude's top bit taken to bit 39 by whole bytes and
  // then by bits, so that bits 39 to 21 hold floor(|Q| / 2^(n-1))
  wire [39:0] combined = magnitude_2[0] | magnitude_2[1] | magnitude_2[2];
  logic [4:0] top_byte;
  logic [2:0] byte_zeros [5];
  logic zero_3;

  function automatic logic [2:0] leading_zeros(input logic [7:0] value);
    for (int bit_index = 7; bit_index > 0; bit_index--)
      if (value[bit_index]) return 3'(7 - bit_index);
    return 3'd7;
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      top_byte[index] <= combined[8*index +: 8] != '0 && (combined >> (8 * index + 8)) == '0;
      byte_zeros[index] <= leading_zeros(combined[8*index +: 8]);
    end
    zero_3 <= combined == '0;
  end

  logic [25:0] coarse [3];
  logic [2:0] fine;
  logic [25:0] coarse_4 [3];
  logic [2:0] fine_4;

  always_comb begin
    fine = '0;
    for (int index = 0; index < 5; index++)
      if (top_byte[index]) fine = fine | byte_zeros[index];
    for (int row = 0; row < 3; row++) begin
      coarse[row] = '0;
      for (int index = 0; index < 5; index++)
        if (top_byte[index]) coarse[row] = coarse[row] | 26'((magnitude_3[row] << 8 * (4 - index)) >> 14);
    end
  end

  always_ff @(posedge clk) begin
    fine_4 <= fine;
    coarse_4 <= coarse;
  end

  logic [18:0] aligned_5 [3];
  logic [17:0] normal_6 [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      aligned_5[row] <= 19'((coarse_4[row] << fine_4) >> 7);
      normal_6[row] <= aligned_5[row][18:1] + 18'(aligned_5[row][0] && !(&aligned_5[row][18:1]));
    end
  end

  logic zero;
  logic [1:0] sign_late;
  logic sign_z;

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_SATURATED - STAGE_BYTES), .REGISTERS(1'b1)) zero_delay (
    .clk(clk), .in_data(zero_3), .out_data(zero)
  );

  svm_projection_delay #(.WIDTH(2), .DEPTH(STAGE_OFFSET - STAGE_MAGNITUDE), .REGISTERS(1'b1)) sign_delay (
    .clk(clk), .in_data(sign_2[1:0]), .out_data(sign_late)
  );

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_COSINE - STAGE_MAGNITUDE), .REGISTERS(1'b1)) sign_z_delay (
    .clk(clk), .in_data(sign_2[2]), .out_data(sign_z)
  );

  // squared length, exact
  logic [35:0] square [3];
  logic [36:0] partial;
  logic [35:0] square_z;
  logic [37:0] length;

  for (genvar row = 0; row < 3; row++) begin : g_square
    svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) multiplier (
      .clk(clk), .a(normal_6[row]), .b(normal_6[row]), .product(square[row])
    );
  end

  always_ff @(posedge clk) begin
    partial <= 37'(square[0]) + 37'(square[1]);
    square_z <= square[2];
    length <= 38'(partial) + 38'(square_z);
  end

  // reciprocal root, the length taken to a mantissa in [2^34, 2^36) by an even shift
  logic exponent;  // set for an exponent of 36, clear for 34
  logic [8:0] root_index;
  logic [17:0] root_fraction_11;
  wire [35:0] mantissa = length[37:36] != 2'b00 ? length[37:2] : length[35:0];

  always_ff @(posedge clk) begin
    exponent <= length[37:36] != 2'b00;
    root_index <= {mantissa[35], mantissa[35] ? mantissa[34:27] : mantissa[33:26]};
    root_fraction_11 <= mantissa[35] ? mantissa[26:9] : mantissa[25:8];
  end

  logic [35:0] root_word;
  logic [17:0] root_fraction [2];
  logic [ROOT_BASE_BITS-1:0] root_base [2];
  logic [STEP_BITS+17:0] root_step;
  logic [ROOT_BASE_BITS-1:0] root_falling;
  logic [17:0] root;

  svm_projection_table #(.FILE({TABLES, "geometry_rsqrt.mem"}), .INIT(svm_projection_tables::ROOT_INIT)) root_table (
    .clk(clk), .address(root_index), .data(root_word)
  );

  always_ff @(posedge clk) begin
    root_fraction[0] <= root_fraction_11;
    root_fraction[1] <= root_fraction[0];
    root_base[0] <= root_word[STEP_BITS +: ROOT_BASE_BITS];
    root_base[1] <= root_base[0];
  end

  svm_resampler_multiplier #(.A_BITS(STEP_BITS), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) root_multiplier (
    .clk(clk), .a(root_word[STEP_BITS-1:0]), .b(root_fraction[1]), .product(root_step)
  );

  // T - rnd(s f, F) is floor((T 2^F + 2^(F-1) - 1 - s f) / 2^F), one carry chain
  wire [ROOT_BASE_BITS+17:0] root_difference = {root_base[1], 18'h1ffff} - (ROOT_BASE_BITS + 18)'(root_step);
  wire [18:0] root_rounded = 19'(root_falling[ROOT_BASE_BITS-1:3]) + 19'(root_falling[2]);

  always_ff @(posedge clk) begin
    root_falling <= root_difference[ROOT_BASE_BITS+17:18];
    root <= root_rounded[18] ? 18'h3ffff : root_rounded[17:0];
  end

  // cosine of the off-axis angle in 2^-20
  logic [17:0] normal_z_late;
  logic [35:0] cosine_product;
  logic cosine_exponent;
  logic [20:0] cosine_rounded;
  logic cosine_over;
  logic [20:0] cosine;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_ROOT - STAGE_NORMAL)) normal_z_delay (
    .clk(clk), .in_data(normal_6[2]), .out_data(normal_z_late)
  );

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_COSINE_PRODUCT - STAGE_ROOT_INDEX), .REGISTERS(1'b1)) exponent_delay (
    .clk(clk), .in_data(exponent), .out_data(cosine_exponent)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) cosine_multiplier (
    .clk(clk), .a(normal_z_late), .b(root), .product(cosine_product)
  );

  // rnd(p, s) is (p >> s) + p[s-1], so a variable s costs a multiplexer ahead of one incrementer.
  // The result exceeds 2^20 exactly when the selected bits do, so the clamp is decided from them.
  wire [21:0] cosine_shifted = cosine_exponent ? 22'(cosine_product[35:15]) : cosine_product[35:14];

  always_ff @(posedge clk) begin
    cosine_rounded <= cosine_shifted[21:1] + 21'(cosine_shifted[0]);
    cosine_over <= cosine_shifted[21] && cosine_shifted[20:0] != '0;
    cosine <= cosine_over ? 21'(1 << 20) : cosine_rounded;
  end

  // table row and part of c + 1/8, 2^-8 rows below c = 1/2 and 2^-7 rows above, clamped at
  // c = -1/8
  logic [7:0] angle_row;
  logic [11:0] angle_part_22;
  wire upper = !sign_z && cosine[20:19] != 2'b00;
  logic signed [21:0] position_sum;
  wire [20:0] position = position_sum[21] ? '0 : position_sum[20:0];

  svm_projection_add_subtract #(.WIDTH(22)) position_add (
    .value(22'sd131072), .step(22'(cosine)), .operation(sign_z), .sum(position_sum)
  );

  always_ff @(posedge clk) begin
    angle_row <= upper ? 8'(cosine[20:13]) + 8'd96 : 8'(position[19:12]);
    angle_part_22 <= upper ? cosine[12:1] : position[11:0];
  end

  // a^2 / 4 and a / sin a, read at the same place
  logic [35:0] square_word, ratio_word;
  logic [11:0] angle_part [2];
  logic [SQUARE_BASE_BITS-1:0] square_base [2];
  logic [RATIO_BASE_BITS-1:0] ratio_base [2];
  logic [STEP_BITS+11:0] square_step, ratio_step;
  logic [SQUARE_BASE_BITS-1:0] square_falling;
  logic [RATIO_BASE_BITS-1:0] ratio_falling;
  logic [17:0] quarter [STAGE_ANGLE:STAGE_ANGLE+HORNER_STEPS*HORNER_STRIDE];
  logic [17:0] over_sine;

  svm_projection_table #(
    .FILE({TABLES, "geometry_angle_square.mem"}), .INIT(svm_projection_tables::SQUARE_INIT), .ADDRESS_BITS(8)
  ) square_table (
    .clk(clk), .address(angle_row), .data(square_word)
  );

  svm_projection_table #(
    .FILE({TABLES, "geometry_angle_over_sine.mem"}), .INIT(svm_projection_tables::RATIO_INIT), .ADDRESS_BITS(8)
  ) ratio_table (
    .clk(clk), .address(angle_row), .data(ratio_word)
  );

  always_ff @(posedge clk) begin
    angle_part[0] <= angle_part_22;
    angle_part[1] <= angle_part[0];
    square_base[0] <= square_word[STEP_BITS +: SQUARE_BASE_BITS];
    square_base[1] <= square_base[0];
    ratio_base[0] <= ratio_word[STEP_BITS +: RATIO_BASE_BITS];
    ratio_base[1] <= ratio_base[0];
  end

  svm_resampler_multiplier #(.A_BITS(STEP_BITS), .B_BITS(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) square_multiplier (
    .clk(clk), .a(square_word[STEP_BITS-1:0]), .b(angle_part[1]), .product(square_step)
  );

  svm_resampler_multiplier #(.A_BITS(STEP_BITS), .B_BITS(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) ratio_multiplier (
    .clk(clk), .a(ratio_word[STEP_BITS-1:0]), .b(angle_part[1]), .product(ratio_step)
  );

  wire [SQUARE_BASE_BITS+11:0] square_difference = {square_base[1], 12'h7ff} - (SQUARE_BASE_BITS + 12)'(square_step);
  wire [RATIO_BASE_BITS+11:0] ratio_difference = {ratio_base[1], 12'h7ff} - (RATIO_BASE_BITS + 12)'(ratio_step);
  wire [18:0] square_rounded = 19'(square_falling[SQUARE_BASE_BITS-1:2]) + 19'(square_falling[1]);
  wire [18:0] ratio_rounded = 19'(ratio_falling[RATIO_BASE_BITS-1:3]) + 19'(ratio_falling[2]);

  always_ff @(posedge clk) begin
    square_falling <= square_difference[SQUARE_BASE_BITS+11:12];
    ratio_falling <= ratio_difference[RATIO_BASE_BITS+11:12];
    quarter[STAGE_ANGLE] <= square_rounded[18] ? 18'h3ffff : square_rounded[17:0];
    over_sine <= ratio_rounded[18] ? 18'h3ffff : ratio_rounded[17:0];
    for (int stage = STAGE_ANGLE + 1; stage <= STAGE_ANGLE + HORNER_STEPS * HORNER_STRIDE; stage++)
      quarter[stage] <= quarter[stage-1];
  end

  // polynomial r / a by Horner in a^2 / 4
  function automatic logic signed [17:0] saturate_18(input logic signed [27:0] value);
    if (value[27:17] != {11{value[27]}}) return {value[27], {17{!value[27]}}};
    return value[17:0];
  endfunction

  logic signed [17:0] highest;
  logic signed [17:0] horner [HORNER_STEPS+1];
  logic signed [35:0] horner_product [HORNER_STEPS+1];

  always_ff @(posedge clk) begin
    highest <= cameras[camera[STAGE_ANGLE-2]].poly[4];
    horner[0] <= saturate_18(28'(highest) <<< 10);
  end

  for (genvar step = 0; step <= HORNER_STEPS; step++) begin : g_horner
    localparam int STAGE_PRODUCT = STAGE_ANGLE + step * HORNER_STRIDE + PRODUCT;

    svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) multiplier (
      .clk(clk), .a(horner[step]), .b(quarter[STAGE_PRODUCT-PRODUCT]), .product(horner_product[step])
    );

    if (step < HORNER_STEPS) begin : g_step
      localparam int SHIFT = 8 - 2 * step;

      logic signed [17:0] coefficient;
      logic signed [27:0] sum;

      always_ff @(posedge clk) begin
        coefficient <= cameras[camera[STAGE_PRODUCT-1]].poly[3-step];
        sum <= 28'($signed({coefficient, SHIFT'(0)})) + 28'($signed(horner_product[step][35:18])) +
               28'(horner_product[step][17]);
        horner[step+1] <= saturate_18(sum);
      end
    end
  end

  // r / a in 2^-18 less one half, held to [0, 2^18 - 1]
  logic signed [17:0] tail;
  logic signed [17:0] linear;
  logic signed [20:0] linear_offset;
  logic signed [21:0] ratio;
  logic [17:0] ratio_part;

  always_ff @(posedge clk) begin
    tail <= $signed(horner_product[HORNER_STEPS][35:18]) + 18'(horner_product[HORNER_STEPS][17]);
    linear <= cameras[camera[STAGE_TAIL-2]].poly[0];
    linear_offset <= $signed({linear, 2'b00}) - 21'sd131072;
    ratio <= 22'(linear_offset) + 22'(tail);
    if (ratio[21]) ratio_part <= '0;
    else if (ratio[20:18] != '0) ratio_part <= 18'h3ffff;
    else ratio_part <= ratio[17:0];
  end

  // lens term r / sin a in 2^-35, held below 2^36
  logic [17:0] over_sine_late [3];
  logic [35:0] lens_product;
  logic [36:0] lens_sum;
  logic [35:0] lens;
  logic [17:0] lens_rounded;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_RATIO_PART - STAGE_ANGLE)) over_sine_delay (
    .clk(clk), .in_data(over_sine), .out_data(over_sine_late[0])
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) lens_multiplier (
    .clk(clk), .a(over_sine_late[0]), .b(ratio_part), .product(lens_product)
  );

  wire [18:0] lens_top = 19'(lens[35:18]) + 19'(lens[17]);

  always_ff @(posedge clk) begin
    over_sine_late[1] <= over_sine_late[0];
    over_sine_late[2] <= over_sine_late[1];
    lens_sum <= 37'(lens_product) + {2'b00, over_sine_late[2], 17'd0};
    lens <= lens_sum[36] ? '1 : lens_sum[35:0];
    lens_rounded <= lens_top[18] ? 18'h3ffff : lens_top[17:0];
  end

  // gain over |N|, normalized to 18 bits, as an 18 x 36 product on two multipliers
  logic [17:0] root_late;
  logic [35:0] gain_low, gain_high;
  logic [35:0] gain_sum;
  logic [18:0] gain_window;
  logic [1:0] gain_extra_window;
  logic [17:0] gain;
  logic [1:0] gain_extra;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_LENS - STAGE_ROOT)) root_delay (
    .clk(clk), .in_data(root), .out_data(root_late)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) gain_multiplier_low (
    .clk(clk), .a(root_late), .b(lens[17:0]), .product(gain_low)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) gain_multiplier_high (
    .clk(clk), .a(root_late), .b(lens[35:18]), .product(gain_high)
  );

  // The root is at least 2^17 and the lens at least 2^34, so the product has 52 to 54 bits
  // and the normalizing shift is 34 to 36. The sum holds product bits 53 to 18.
  always_ff @(posedge clk) begin
    gain_sum <= gain_high + 36'(gain_low[35:18]);
    if (gain_sum[35]) begin
      gain_window <= gain_sum[35:17];
      gain_extra_window <= 2'd2;
    end else if (gain_sum[34]) begin
      gain_window <= gain_sum[34:16];
      gain_extra_window <= 2'd1;
    end else begin
      gain_window <= gain_sum[33:15];
      gain_extra_window <= 2'd0;
    end
    if (&gain_window) begin
      gain <= 18'h20000;
      gain_extra <= gain_extra_window + 2'd1;
    end else begin
      gain <= gain_window[18:1] + 18'(gain_window[0]);
      gain_extra <= gain_extra_window;
    end
  end

`ifndef SYNTHESIS
  // nonzero rays in flight, for the assertions alone
  logic [STAGE_GAIN_SUM:1] checked;

  always_ff @(posedge clk) begin
    checked <= reset ? '0 : {checked[STAGE_GAIN_SUM-1:1], in_valid && (in_q[0] != '0 || in_q[1] != '0 || in_q[2] != '0)};
    if (!reset && checked[STAGE_GAIN_SUM]) assert (gain_sum[35:33] != '0) else $error("svm_projection: gain below 2^51");
  end
`endif

  // focal scales, each product kept whole in 36 bits
  logic [17:0] scale_x, scale_y;
  logic [35:0] focal_x, focal_y;
  logic offset_exponent;
  logic [2:0] offset_shift [STAGE_GAIN+1:STAGE_OFFSET_SUM];

  always_ff @(posedge clk) begin
    scale_x <= cameras[camera[STAGE_GAIN-1]].scale_x;
    scale_y <= cameras[camera[STAGE_GAIN-1]].scale_y;
  end

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) focal_multiplier_x (
    .clk(clk), .a(scale_x), .b(gain), .product(focal_x)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) focal_multiplier_y (
    .clk(clk), .a(scale_y), .b(gain), .product(focal_y)
  );

  // offsets round by 53 + half exponent - gain shift, 33 to 37, kept as that less 33
  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_GAIN - STAGE_COSINE_PRODUCT), .REGISTERS(1'b1)) offset_exponent_delay (
    .clk(clk), .in_data(cosine_exponent), .out_data(offset_exponent)
  );

  always_ff @(posedge clk) begin
    offset_shift[STAGE_GAIN+1] <= 3'd3 + 3'(offset_exponent) - 3'(gain_extra);
    for (int stage = STAGE_GAIN + 2; stage <= STAGE_OFFSET_SUM; stage++) offset_shift[stage] <= offset_shift[stage-1];
  end

  // offsets from the principal point
  logic [17:0] normal_x_late, normal_y_late;
  logic [35:0] offset_low_x, offset_high_x, offset_low_y, offset_high_y;
  logic [35:0] offset_sum_x, offset_sum_y;
  logic [21:0] offset_window_x, offset_window_y;
  logic [21:0] offset_x, offset_y;

  svm_projection_delay #(.WIDTH(36), .DEPTH(STAGE_FOCAL_PRODUCTS - STAGE_NORMAL)) normal_delay (
    .clk(clk), .in_data({normal_6[1], normal_6[0]}), .out_data({normal_y_late, normal_x_late})
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_low_x (
    .clk(clk), .a(normal_x_late), .b(focal_x[17:0]), .product(offset_low_x)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_high_x (
    .clk(clk), .a(normal_x_late), .b(focal_x[35:18]), .product(offset_high_x)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_low_y (
    .clk(clk), .a(normal_y_late), .b(focal_y[17:0]), .product(offset_low_y)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_high_y (
    .clk(clk), .a(normal_y_late), .b(focal_y[35:18]), .product(offset_high_y)
  );

  // the sums hold product bits 53 to 18, and rnd(p, s) is (p >> (s - 1) + 1) >> 1
  function automatic logic [21:0] offset_bits(input logic [35:0] sum, input logic [2:0] shift);
    case (shift)
      3'd0: return sum[35:14];
      3'd1: return 22'(sum[35:15]);
      3'd2: return 22'(sum[35:16]);
      3'd3: return 22'(sum[35:17]);
      default: return 22'(sum[35:18]);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    offset_sum_x <= offset_high_x + 36'(offset_low_x[35:18]);
    offset_sum_y <= offset_high_y + 36'(offset_low_y[35:18]);
    offset_window_x <= offset_bits(offset_sum_x, offset_shift[STAGE_OFFSET_SUM]);
    offset_window_y <= offset_bits(offset_sum_y, offset_shift[STAGE_OFFSET_SUM]);
    offset_x <= 22'(offset_window_x[21:1]) + 22'(offset_window_x[0]);
    offset_y <= 22'(offset_window_y[21:1]) + 22'(offset_window_y[0]);
  end

  // source coordinates, saturation and the window rule of the tile cache
  logic [19:0] center_x, center_y;
  logic signed [22:0] coordinate_u, coordinate_v;
  logic signed [20:0] saturated_u, saturated_v;
  logic in_range;
  logic [17:0] lens_late;

  logic signed [22:0] coordinate_sum_u, coordinate_sum_v;

  svm_projection_add_subtract #(.WIDTH(23)) coordinate_add_u (
    .value(23'(center_x)), .step(23'(offset_x)), .operation(sign_late[0]), .sum(coordinate_sum_u)
  );

  svm_projection_add_subtract #(.WIDTH(23)) coordinate_add_v (
    .value(23'(center_y)), .step(23'(offset_y)), .operation(sign_late[1]), .sum(coordinate_sum_v)
  );

  always_ff @(posedge clk) begin
    center_x <= cameras[camera[STAGE_OFFSET-1]].center_x;
    center_y <= cameras[camera[STAGE_OFFSET-1]].center_y;
    coordinate_u <= coordinate_sum_u;
    coordinate_v <= coordinate_sum_v;
  end

  function automatic logic signed [20:0] saturate_21(input logic signed [22:0] value);
    if (value[22:20] != {3{value[22]}}) return {value[22], {20{!value[22]}}};
    return value[20:0];
  endfunction

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_SATURATED - STAGE_LENS_ROUNDED)) lens_delay (
    .clk(clk), .in_data(lens_rounded), .out_data(lens_late)
  );

  always_ff @(posedge clk) begin
    saturated_u <= saturate_21(coordinate_u);
    saturated_v <= saturate_21(coordinate_v);
    in_range <= coordinate_u[22:20] == {3{coordinate_u[22]}} && coordinate_v[22:20] == {3{coordinate_v[22]}};
  end

  localparam int LAST_WORD = CAMERA_WIDTH / 2 - 3;
  localparam int LAST_ROW = CAMERA_HEIGHT - 3;

  wire signed [11:0] word = 12'(saturated_u >>> 9);
  wire signed [12:0] line = 13'(saturated_v >>> 8);

  always_ff @(posedge clk) begin
    out_u <= zero ? '0 : saturated_u;
    out_v <= zero ? '0 : saturated_v;
    out_lens <= zero ? '0 : lens_late;
    out_covered <= !zero && in_range && word >= 1 && word <= 12'(LAST_WORD) && line >= 1 && line <= 13'(LAST_ROW);
  end

endmodule
