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

  localparam int LATENCY /*verilator public*/ = svm_projection_pkg::LATENCY;


  // table words hold the entry above its step to the next entry, every table descending
  localparam int ROOT_FRACTION_BITS = 10;
  localparam int ROOT_STEP_BITS = 11;
  localparam int ANGLE_FRACTION_BITS = 9;
  localparam int ANGLE_STEP_BITS = 12;

  // valid, with the outputs of before a reset held back for LATENCY cycles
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

  // camera number, in a ring up to the polynomial and in registers from there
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
  logic [39:0] combined_3;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      q_1[row] <= in_q[row];
      sign_2[row] <= q_1[row][39];
      magnitude_2[row] <= q_1[row][39] ? 40'(-q_1[row]) : 40'(q_1[row]);
      magnitude_3[row] <= magnitude_2[row];
    end
    combined_3 <= magnitude_2[0] | magnitude_2[1] | magnitude_2[2];
  end

  // block normalization, the largest magnitude's top bit taken to bit 39 by whole bytes and
  // then by bits, so that bits 39 to 21 hold floor(|Q| / 2^(n-1))
  logic [4:0] occupied_4;
  logic [2:0] byte_zeros_4 [5];
  logic [39:0] magnitude_4 [3];

  function automatic logic [2:0] leading_zeros(input logic [7:0] value);
    for (int bit_index = 7; bit_index > 0; bit_index--)
      if (value[bit_index]) return 3'(7 - bit_index);
    return 3'd7;
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      occupied_4[index] <= combined_3[8*index +: 8] != '0;
      byte_zeros_4[index] <= leading_zeros(combined_3[8*index +: 8]);
    end
    magnitude_4 <= magnitude_3;
  end

  logic [25:0] coarse_5 [3];
  logic [2:0] fine_5;
  logic zero_5;

  always_ff @(posedge clk) begin
    zero_5 <= occupied_4 == '0;
    fine_5 <= byte_zeros_4[0];
    for (int row = 0; row < 3; row++) coarse_5[row] <= '0;
    for (int index = 0; index < 5; index++) begin
      if (occupied_4[index]) begin
        fine_5 <= byte_zeros_4[index];
        for (int row = 0; row < 3; row++) coarse_5[row] <= 26'((magnitude_4[row] << 8 * (4 - index)) >> 14);
      end
    end
  end

  logic [18:0] aligned_6 [3];
  logic [17:0] normal_7 [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      aligned_6[row] <= 19'((coarse_5[row] << fine_5) >> 7);
      normal_7[row] <= &aligned_6[row] ? aligned_6[row][18:1] : aligned_6[row][18:1] + 18'(aligned_6[row][0]);
    end
  end

  logic zero;
  logic [1:0] sign_late;
  logic sign_z;

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_SATURATED - STAGE_COARSE), .REGISTERS(1'b1)) zero_delay (
    .clk(clk), .in_data(zero_5), .out_data(zero)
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
      .clk(clk), .a(normal_7[row]), .b(normal_7[row]), .product(square[row])
    );
  end

  always_ff @(posedge clk) begin
    partial <= 37'(square[0]) + 37'(square[1]);
    square_z <= square[2];
    length <= 38'(partial) + 38'(square_z);
  end

  // reciprocal root of the length taken to [1, 4) by an even shift
  logic high_12;
  logic [8:0] root_index;
  logic [ROOT_FRACTION_BITS-1:0] root_fraction_12;
  wire [37:0] mantissa = length[37:36] != 2'b00 ? length : length << 2;

  always_ff @(posedge clk) begin
    high_12 <= length[37:36] != 2'b00;
    root_index <= {mantissa[37:36] - 2'd1, mantissa[35:29]};
    root_fraction_12 <= mantissa[28:29-ROOT_FRACTION_BITS];
  end

  logic [35:0] root_word;
  logic [ROOT_FRACTION_BITS-1:0] root_fraction [2];
  logic [17:0] root_base [2];
  logic [ROOT_STEP_BITS+ROOT_FRACTION_BITS-1:0] root_step;
  logic [17:0] root;

  svm_projection_table #(.FILE({TABLES, "projection_rsqrt.mem"})) root_table (
    .clk(clk), .address(root_index), .data(root_word)
  );

  always_ff @(posedge clk) begin
    root_fraction[0] <= root_fraction_12;
    root_fraction[1] <= root_fraction[0];
    root_base[0] <= root_word[35:18];
    root_base[1] <= root_base[0];
  end

  svm_resampler_multiplier #(
    .A_BITS(ROOT_STEP_BITS), .B_BITS(ROOT_FRACTION_BITS), .A_SIGNED(1'b0), .B_SIGNED(1'b0)
  ) root_product (
    .clk(clk), .a(root_word[ROOT_STEP_BITS-1:0]), .b(root_fraction[1]), .product(root_step)
  );

  // T - rnd(s f, F) is floor((T 2^F + 2^(F-1) - 1 - s f) / 2^F), one carry chain
  localparam logic [ROOT_FRACTION_BITS-1:0] ROOT_BELOW = ROOT_FRACTION_BITS'((1 << (ROOT_FRACTION_BITS - 1)) - 1);
  wire [17+ROOT_FRACTION_BITS:0] root_sum = {root_base[1], ROOT_BELOW} - (18 + ROOT_FRACTION_BITS)'(root_step);

  always_ff @(posedge clk) root <= root_sum[17+ROOT_FRACTION_BITS:ROOT_FRACTION_BITS];

  // cosine of the off-axis angle, u1.17
  logic [17:0] normal_z_late;
  logic [35:0] cosine_product;
  logic high_19;
  logic [18:0] cosine_rounded;
  logic [17:0] cosine;
  logic [17:0] position;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_ROOT - STAGE_NORMAL)) normal_z_delay (
    .clk(clk), .in_data(normal_7[2]), .out_data(normal_z_late)
  );

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_COSINE_PRODUCT - STAGE_ROOT_INDEX), .REGISTERS(1'b1)) high_delay (
    .clk(clk), .in_data(high_12), .out_data(high_19)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) cosine_multiplier (
    .clk(clk), .a(normal_z_late), .b(root), .product(cosine_product)
  );

  // rnd(p, s) is (p >> s) + p[s-1], so a variable s costs a multiplexer ahead of one incrementer
  wire [18:0] cosine_shifted = high_19 ? 19'(cosine_product[35:18]) : cosine_product[35:17];

  always_ff @(posedge clk) begin
    cosine_rounded <= 19'(cosine_shifted[18:1]) + 19'(cosine_shifted[0]);
    cosine <= cosine_rounded > 19'(1 << 17) ? 18'(1 << 17) : 18'(cosine_rounded);
  end

  // table position of c + 1/8, clamped at c = -1/8
  always_ff @(posedge clk) begin
    if (!sign_z) position <= 18'(1 << 14) + cosine;
    else if (cosine >= 18'(1 << 14)) position <= '0;
    else position <= 18'(1 << 14) - cosine;
  end

  // a^2 / 4 and a / sin a from their tables
  logic [35:0] square_word, ratio_word;
  logic [ANGLE_FRACTION_BITS-1:0] angle_fraction [2];
  logic [17:0] square_base [2];
  logic [17:0] ratio_base [2];
  logic [ANGLE_STEP_BITS+ANGLE_FRACTION_BITS-1:0] square_step, ratio_step;
  logic [17:0] quarter [STAGE_ANGLE:STAGE_ANGLE+HORNER_STEPS*HORNER_STRIDE];
  logic [17:0] angle_ratio;

  svm_projection_table #(.FILE({TABLES, "projection_angle_square.mem"})) square_table (
    .clk(clk), .address(position[17:ANGLE_FRACTION_BITS]), .data(square_word)
  );

  svm_projection_table #(.FILE({TABLES, "projection_angle_ratio.mem"})) ratio_table (
    .clk(clk), .address(position[17:ANGLE_FRACTION_BITS]), .data(ratio_word)
  );

  always_ff @(posedge clk) begin
    angle_fraction[0] <= position[ANGLE_FRACTION_BITS-1:0];
    angle_fraction[1] <= angle_fraction[0];
    square_base[0] <= square_word[35:18];
    square_base[1] <= square_base[0];
    ratio_base[0] <= ratio_word[35:18];
    ratio_base[1] <= ratio_base[0];
  end

  svm_resampler_multiplier #(
    .A_BITS(ANGLE_STEP_BITS), .B_BITS(ANGLE_FRACTION_BITS), .A_SIGNED(1'b0), .B_SIGNED(1'b0)
  ) square_product (
    .clk(clk), .a(square_word[ANGLE_STEP_BITS-1:0]), .b(angle_fraction[1]), .product(square_step)
  );

  svm_resampler_multiplier #(
    .A_BITS(ANGLE_STEP_BITS), .B_BITS(ANGLE_FRACTION_BITS), .A_SIGNED(1'b0), .B_SIGNED(1'b0)
  ) ratio_product (
    .clk(clk), .a(ratio_word[ANGLE_STEP_BITS-1:0]), .b(angle_fraction[1]), .product(ratio_step)
  );

  localparam logic [ANGLE_FRACTION_BITS-1:0] ANGLE_BELOW = ANGLE_FRACTION_BITS'((1 << (ANGLE_FRACTION_BITS - 1)) - 1);
  wire [17+ANGLE_FRACTION_BITS:0] square_interpolated = {square_base[1], ANGLE_BELOW} - (18 + ANGLE_FRACTION_BITS)'(square_step);
  wire [17+ANGLE_FRACTION_BITS:0] ratio_interpolated = {ratio_base[1], ANGLE_BELOW} - (18 + ANGLE_FRACTION_BITS)'(ratio_step);

  always_ff @(posedge clk) begin
    quarter[STAGE_ANGLE] <= square_interpolated[17+ANGLE_FRACTION_BITS:ANGLE_FRACTION_BITS];
    angle_ratio <= ratio_interpolated[17+ANGLE_FRACTION_BITS:ANGLE_FRACTION_BITS];
    for (int stage = STAGE_ANGLE + 1; stage <= STAGE_ANGLE + HORNER_STEPS * HORNER_STRIDE; stage++)
      quarter[stage] <= quarter[stage-1];
  end

  // polynomial r / a by Horner in a^2 / 4
  function automatic logic signed [17:0] saturate_18(input logic signed [27:0] value);
    if (value[27:17] != {11{value[27]}}) return {value[27], {17{!value[27]}}};
    return value[17:0];
  endfunction

  logic signed [17:0] horner [HORNER_STEPS+1];
  logic signed [35:0] horner_product [HORNER_STEPS+1];

  logic signed [17:0] highest;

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

  logic signed [17:0] term;
  logic signed [17:0] linear;
  logic signed [19:0] ratio_sum;
  logic [17:0] ratio;

  always_ff @(posedge clk) begin
    term <= $signed(horner_product[HORNER_STEPS][35:18]) + 18'(horner_product[HORNER_STEPS][17]);
    linear <= cameras[camera[STAGE_TERM-1]].poly[0];
    ratio_sum <= 20'($signed({linear, 1'b0})) + 20'(term >>> 1) + 20'(term[0]);
    if (ratio_sum[19]) ratio <= '0;
    else if (ratio_sum[18]) ratio <= 18'h3ffff;
    else ratio <= ratio_sum[17:0];
  end

  // lens term r / sin a
  logic [17:0] angle_ratio_late;
  logic [35:0] lens_product;
  logic [18:0] lens_rounded;
  logic [17:0] lens;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_RATIO - STAGE_ANGLE)) angle_ratio_delay (
    .clk(clk), .in_data(angle_ratio), .out_data(angle_ratio_late)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) lens_multiplier (
    .clk(clk), .a(angle_ratio_late), .b(ratio), .product(lens_product)
  );

  always_ff @(posedge clk) begin
    lens_rounded <= lens_product[35:17] + 19'(lens_product[16]);
    lens <= lens_rounded[18] ? 18'h3ffff : lens_rounded[17:0];
  end

  // gain over |N| and the focal scales
  logic [17:0] root_late;
  logic [35:0] gain_product;
  logic [17:0] gain;
  logic [17:0] scale_x, scale_y;
  logic [35:0] focal_product_x, focal_product_y;
  logic [17:0] focal_x, focal_y;

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_LENS - STAGE_ROOT)) root_delay (
    .clk(clk), .in_data(root), .out_data(root_late)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) gain_multiplier (
    .clk(clk), .a(root_late), .b(lens), .product(gain_product)
  );

  always_ff @(posedge clk) begin
    gain <= gain_product[35:18] + 18'(gain_product[17]);
    scale_x <= cameras[camera[STAGE_GAIN-1]].scale_x;
    scale_y <= cameras[camera[STAGE_GAIN-1]].scale_y;
  end

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) focal_multiplier_x (
    .clk(clk), .a(scale_x), .b(gain), .product(focal_product_x)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) focal_multiplier_y (
    .clk(clk), .a(scale_y), .b(gain), .product(focal_product_y)
  );

  always_ff @(posedge clk) begin
    focal_x <= focal_product_x[35:18] + 18'(focal_product_x[17]);
    focal_y <= focal_product_y[35:18] + 18'(focal_product_y[17]);
  end

  // offsets from the principal point
  logic [17:0] normal_x_late, normal_y_late;
  logic high_late;
  logic [35:0] offset_product_x, offset_product_y;
  logic [20:0] offset_x, offset_y;

  svm_projection_delay #(.WIDTH(36), .DEPTH(STAGE_FOCAL - STAGE_NORMAL)) normal_delay (
    .clk(clk), .in_data({normal_7[1], normal_7[0]}), .out_data({normal_y_late, normal_x_late})
  );

  svm_projection_delay #(.WIDTH(1), .DEPTH(STAGE_OFFSET_PRODUCTS - STAGE_COSINE_PRODUCT), .REGISTERS(1'b1)) high_late_delay (
    .clk(clk), .in_data(high_19), .out_data(high_late)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_x (
    .clk(clk), .a(normal_x_late), .b(focal_x), .product(offset_product_x)
  );

  svm_resampler_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) offset_multiplier_y (
    .clk(clk), .a(normal_y_late), .b(focal_y), .product(offset_product_y)
  );

  wire [20:0] offset_shifted_x = high_late ? 21'(offset_product_x[35:16]) : offset_product_x[35:15];
  wire [20:0] offset_shifted_y = high_late ? 21'(offset_product_y[35:16]) : offset_product_y[35:15];

  always_ff @(posedge clk) begin
    offset_x <= 21'(offset_shifted_x[20:1]) + 21'(offset_shifted_x[0]);
    offset_y <= 21'(offset_shifted_y[20:1]) + 21'(offset_shifted_y[0]);
  end

  // source coordinates, saturation and the window rule of the tile cache
  logic [19:0] center_x, center_y;
  logic signed [22:0] coordinate_u, coordinate_v;
  logic signed [20:0] saturated_u, saturated_v;
  logic in_range;
  logic [17:0] lens_late;

  always_ff @(posedge clk) begin
    center_x <= cameras[camera[STAGE_OFFSET-1]].center_x;
    center_y <= cameras[camera[STAGE_OFFSET-1]].center_y;
    coordinate_u <= sign_late[0] ? 23'(center_x) - 23'(offset_x) : 23'(center_x) + 23'(offset_x);
    coordinate_v <= sign_late[1] ? 23'(center_y) - 23'(offset_y) : 23'(center_y) + 23'(offset_y);
  end

  function automatic logic signed [20:0] saturate_21(input logic signed [22:0] value);
    if (value[22:20] != {3{value[22]}}) return {value[22], {20{!value[22]}}};
    return value[20:0];
  endfunction

  svm_projection_delay #(.WIDTH(18), .DEPTH(STAGE_SATURATED - STAGE_LENS)) lens_delay (
    .clk(clk), .in_data(lens), .out_data(lens_late)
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
