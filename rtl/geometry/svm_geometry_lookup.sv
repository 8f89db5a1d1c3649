module svm_geometry_lookup #(
  parameter string FILE = "geometry_sine.mem",
  parameter int ENTRIES = 512,
  parameter int BASE_BITS = 18,
  parameter int DELTA_BITS = 12,
  parameter int FRACTION_BITS = 8,
  parameter int PORTS = 2,
  parameter bit BLOCK = 1'b1,
  parameter bit DSP = 1'b0
) (
  input  logic                         clk,
  input  logic [$clog2(ENTRIES)-1:0]   index [PORTS],
  input  logic [FRACTION_BITS-1:0]     fraction [PORTS],
  output logic [BASE_BITS-1:0]         result [PORTS]
);

  // base + rnd(delta f, FRACTION_BITS) from one word {delta, base} per interval, the delta signed,
  // LATENCY cycles after the index
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int WORD_BITS = BASE_BITS + DELTA_BITS;
  localparam int PRODUCT_BITS = DELTA_BITS + FRACTION_BITS + 1;
  localparam int LOW = FRACTION_BITS / 2;

  logic [WORD_BITS-1:0] word_1 [PORTS];

  // every port reads the same memory, so that synthesis gives it one read port each
  if (BLOCK) begin : block_read
    (* rom_style = "block" *) logic [WORD_BITS-1:0] words [0:ENTRIES-1];

    initial $readmemh(FILE, words);

    always_ff @(posedge clk)
      for (int port = 0; port < PORTS; port++)
        word_1[port] <= words[index[port]];
  end else begin : logic_read
    (* rom_style = "logic" *) logic [WORD_BITS-1:0] words [0:ENTRIES-1];

    initial $readmemh(FILE, words);

    always_ff @(posedge clk)
      for (int port = 0; port < PORTS; port++)
        word_1[port] <= words[index[port]];
  end

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic [WORD_BITS-1:0]            word_2;
    logic [FRACTION_BITS-1:0]        fraction_s [1:2];
    logic [BASE_BITS-1:0]            base_s [3:4];
    logic signed [PRODUCT_BITS-1:0]  product_4;

    always_ff @(posedge clk) begin
      word_2 <= word_1[port];
      fraction_s[1] <= fraction[port];
      fraction_s[2] <= fraction_s[1];
      base_s[3] <= word_2[BASE_BITS-1:0];
      base_s[4] <= base_s[3];
    end

    if (DSP) begin : dsp_product
      logic [35:0] raw;

      svm_resampler_multiplier #(.A_BITS(DELTA_BITS), .B_BITS(FRACTION_BITS), .A_SIGNED(1'b1), .B_SIGNED(1'b0))
        multiplier (
          .clk(clk),
          .a(word_2[WORD_BITS-1:BASE_BITS]),
          .b(fraction_s[2]),
          .product(raw[DELTA_BITS+FRACTION_BITS-1:0])
        );

      assign raw[35:DELTA_BITS+FRACTION_BITS] = '0;
      assign product_4 = PRODUCT_BITS'($signed(raw[DELTA_BITS+FRACTION_BITS-1:0]));
    end else begin : lut_product
      // two half products, then their sum
      logic signed [PRODUCT_BITS-1:0] low_3;
      logic signed [PRODUCT_BITS-1:0] high_3;

      always_ff @(posedge clk) begin
        logic signed [DELTA_BITS-1:0] delta;
        delta = $signed(word_2[WORD_BITS-1:BASE_BITS]);
        low_3 <= PRODUCT_BITS'(delta * $signed({1'b0, fraction_s[2][LOW-1:0]}));
        high_3 <= PRODUCT_BITS'(delta * $signed({1'b0, fraction_s[2][FRACTION_BITS-1:LOW]})) <<< LOW;
      end

      always_ff @(posedge clk)
        product_4 <= low_3 + high_3;
    end

    always_ff @(posedge clk) begin
      logic signed [PRODUCT_BITS-1:0] rounded;
      rounded = (product_4 + PRODUCT_BITS'(1 << (FRACTION_BITS - 1))) >>> FRACTION_BITS;
      result[port] <= base_s[4] + BASE_BITS'(rounded);
    end
  end

endmodule
