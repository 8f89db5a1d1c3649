module svm_geometry_root #(
  parameter int LENGTH_BITS = 84,
  parameter string TABLES = "model/tables/"
) (
  input  logic                   clk,
  input  logic [LENGTH_BITS-1:0] length,
  output logic [17:0] inverse,
  output logic [5:0]  half_shift
);

  localparam int PAIRS = LENGTH_BITS / 2;
  localparam int GROUPS = PAIRS / 8;

  if (LENGTH_BITS % 16 != 0 || GROUPS > 8) begin : length_check
    $error("svm_geometry_root: the length must be whole groups of 16 bits, at most 128");
  end

  // even normalization over three stages: the leading zero pairs of each group of eight pairs,
  // then the shift by whole groups, then the shift inside the top group. Only the top 18 bits
  // of the normalized length reach the table.
  logic [PAIRS-1:0]       pair_set;
  logic [LENGTH_BITS-1:0] length_1;
  logic [GROUPS-1:0]      group_set_1;
  logic [2:0]             group_zeros_1 [GROUPS];

  always_comb
    for (int pair = 0; pair < PAIRS; pair++)
      pair_set[pair] = length[2*pair] || length[2*pair+1];

  always_ff @(posedge clk) begin
    length_1 <= length;
    for (int group = 0; group < GROUPS; group++) begin
      logic [2:0] zeros;
      zeros = 3'd7;
      for (int pair = 0; pair < 8; pair++)
        if (pair_set[8 * group + pair])
          zeros = 3'(7 - pair);
      group_set_1[group] <= |pair_set[8 * group +: 8];
      group_zeros_1[group] <= zeros;
    end
  end

  logic [31:0] coarse_2;
  logic [2:0]  groups_2;
  logic [2:0]  zeros_2;
  logic        empty_2;

  always_ff @(posedge clk) begin
    logic [2:0] top;
    top = '0;
    for (int group = 0; group < GROUPS; group++)
      if (group_set_1[group])
        top = 3'(group);
    groups_2 <= 3'(GROUPS - 1) - top;
    zeros_2 <= group_zeros_1[top];
    empty_2 <= group_set_1 == '0;
    coarse_2 <= 32'((length_1 << (16 * (GROUPS - 1 - int'(top)))) >> (LENGTH_BITS - 32));
  end

  logic [17:0] mantissa_3;
  logic [5:0]  pairs_3;

  always_ff @(posedge clk) begin
    mantissa_3 <= 18'((coarse_2 << {zeros_2, 1'b0}) >> 14);
    pairs_3 <= empty_2 ? 6'(PAIRS) : 6'({groups_2, zeros_2});
  end

  // table interpolation, steps are at most 255; the result is ready nine cycles after the length
  logic [5:0] pairs_s [4:8];

  svm_geometry_interpolate #(.FILE({TABLES, "geometry_rsqrt.mem"}), .ENTRIES(769), .LAST(18'd65536),
                             .FRACTION_BITS(8), .STEP_BITS(8), .DESCENDING(1'b1)) table_rsqrt (
    .clk(clk),
    .index(mantissa_3[17:8] - 10'd256),
    .fraction(mantissa_3[7:0]),
    .hold(1'b0),
    .result(inverse)
  );

  always_ff @(posedge clk) begin
    pairs_s[4] <= pairs_3;
    for (int stage = 5; stage <= 8; stage++)
      pairs_s[stage] <= pairs_s[stage-1];
    half_shift <= 6'(PAIRS - 1) - pairs_s[8];
  end

endmodule
