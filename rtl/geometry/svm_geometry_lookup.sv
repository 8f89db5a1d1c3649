module svm_geometry_lookup #(
  parameter string FILE = "geometry_sine.mem",
  parameter int ENTRIES = 512,
  parameter int BASE_BITS = 18,
  parameter int STEP_BITS = 10,
  parameter int FRACTION_BITS = 10,
  parameter bit FALLING = 1'b1,
  parameter int PORTS = 2,
  parameter bit DSP = 1'b0
) (
  input  logic                         clk,
  input  logic [$clog2(ENTRIES)-1:0]   index [PORTS],
  input  logic [FRACTION_BITS-1:0]     fraction [PORTS],
  output logic [BASE_BITS:0]           result [PORTS]
);

  // base -+ rnd(step f, FRACTION_BITS) from one word {base, step} per interval, the step unsigned,
  // six cycles after the index; a rising result can reach 2^BASE_BITS
  localparam int WORD_BITS = BASE_BITS + STEP_BITS;
  localparam int PRODUCT_BITS = STEP_BITS + FRACTION_BITS;
  localparam int QUARTER = (FRACTION_BITS + 3) / 4;

  logic [PORTS-1:0][WORD_BITS-1:0] word_1;

  // every port reads the same memory, so that synthesis gives it one read port each
  (* rom_style = "block" *) logic [WORD_BITS-1:0] words [0:ENTRIES-1];

  initial $readmemh(FILE, words);

  always_ff @(posedge clk)
    for (int port = 0; port < PORTS; port++)
      word_1[port] <= words[index[port]];

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic [WORD_BITS-1:0]     word_2;
    logic [FRACTION_BITS-1:0] fraction_1;
    logic [FRACTION_BITS-1:0] fraction_2;
    logic [BASE_BITS-1:0]     base_3;
    logic [BASE_BITS-1:0]     base_4;
    logic [BASE_BITS-1:0]     base_5;
    logic [PRODUCT_BITS-1:0]  product_5;

    always_ff @(posedge clk) begin
      word_2 <= word_1[port];
      fraction_1 <= fraction[port];
      fraction_2 <= fraction_1;
      base_3 <= word_2[WORD_BITS-1:STEP_BITS];
      base_4 <= base_3;
      base_5 <= base_4;
    end

    if (DSP) begin : dsp_product
      logic [STEP_BITS+FRACTION_BITS-1:0] raw;

      svm_resampler_multiplier #(.A_BITS(STEP_BITS), .B_BITS(FRACTION_BITS), .A_SIGNED(1'b0), .B_SIGNED(1'b0))
        multiplier (
          .clk(clk),
          .a(word_2[STEP_BITS-1:0]),
          .b(fraction_2),
          .product(raw)
        );

      always_ff @(posedge clk)
        product_5 <= raw;
    end else begin : lut_product
      // shifts and adds in four parts, summed in pairs over two stages, so that synthesis keeps
      // them off the DSPs
      logic [PRODUCT_BITS-1:0] part_3 [4];
      logic [PRODUCT_BITS-1:0] pair_4 [2];

      always_ff @(posedge clk) begin
        logic [PRODUCT_BITS-1:0] step;
        step = PRODUCT_BITS'(word_2[STEP_BITS-1:0]);
        for (int part = 0; part < 4; part++) begin
          logic [PRODUCT_BITS-1:0] sum;
          sum = '0;
          for (int bit_index = part * QUARTER; bit_index < (part + 1) * QUARTER && bit_index < FRACTION_BITS;
               bit_index++)
            if (fraction_2[bit_index])
              sum = sum + (step << bit_index);
          part_3[part] <= sum;
        end
        pair_4[0] <= part_3[0] + part_3[1];
        pair_4[1] <= part_3[2] + part_3[3];
        product_5 <= pair_4[0] + pair_4[1];
      end
    end

    always_ff @(posedge clk) begin
      logic [PRODUCT_BITS-1:0] rounded;
      rounded = (product_5 + PRODUCT_BITS'(1 << (FRACTION_BITS - 1))) >> FRACTION_BITS;
      result[port] <= FALLING ? {1'b0, base_5} - (BASE_BITS+1)'(rounded) : {1'b0, base_5} + (BASE_BITS+1)'(rounded);
    end
  end

endmodule
