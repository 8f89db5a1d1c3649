module svm_geometry_table #(
  parameter string FILE = "geometry_rsqrt.mem",
  parameter int ENTRIES = 769,
  parameter int WIDTH = 18,
  parameter logic [WIDTH-1:0] LAST = '0
) (
  input  logic                               clk,
  input  logic [$clog2(ENTRIES)-1:0]         index,
  output logic [WIDTH-1:0]                   value,
  output logic [WIDTH-1:0]                   next
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int STORED_BITS = $clog2(ENTRIES - 1);
  localparam int STORED = 2 ** STORED_BITS;

  // a table of 2^k + 1 entries keeps its last entry as the constant LAST, so that the rest
  // fills a block RAM exactly
  (* rom_style = "block" *) logic [WIDTH-1:0] entries [0:STORED-1];

`ifdef SYNTHESIS
  initial $readmemh(FILE, entries, 0, STORED - 1);
`else
  logic [WIDTH-1:0] file_entries [0:ENTRIES-1];

  initial begin
    $readmemh(FILE, file_entries);
    for (int entry = 0; entry < ENTRIES && entry < STORED; entry++)
      entries[entry] = file_entries[entry];
    if (ENTRIES > STORED)
      assert (file_entries[ENTRIES-1] == LAST) else $error("svm_geometry_table: LAST differs from %s", FILE);
  end
`endif

  // the entry after the last one reads the last one again
  logic [INDEX_BITS-1:0] index_next;
  logic [WIDTH-1:0]      value_stored;
  logic [WIDTH-1:0]      next_stored;
  logic                  value_last;
  logic                  next_last;

  assign index_next = (index >= INDEX_BITS'(ENTRIES - 1)) ? INDEX_BITS'(ENTRIES - 1) : index + 1'b1;

  always_ff @(posedge clk) begin
    value_stored <= entries[STORED_BITS'(index)];
    next_stored <= entries[STORED_BITS'(index_next)];
    value_last <= ENTRIES > STORED && index == INDEX_BITS'(STORED);
    next_last <= ENTRIES > STORED && index_next == INDEX_BITS'(STORED);
  end

  assign value = value_last ? LAST : value_stored;
  assign next = next_last ? LAST : next_stored;

endmodule

module svm_geometry_interpolate #(
  parameter string FILE = "geometry_rsqrt.mem",
  parameter int ENTRIES = 769,
  parameter logic [17:0] LAST = '0,
  parameter int FRACTION_BITS = 8,
  parameter int STEP_BITS = 8,
  parameter bit DESCENDING = 1'b1
) (
  input  logic                         clk,
  input  logic [$clog2(ENTRIES)-1:0]   index,
  input  logic [FRACTION_BITS-1:0]     fraction,
  input  logic                         hold,
  output logic [17:0]                  result
);

  // T[j] +- rnd(|T[j+1] - T[j]| f, FRACTION_BITS), or T[j] alone while hold is set, six cycles
  // after the index. The block RAM output is registered before any logic, and the product runs
  // on a MULT18X18D with its own input and output registers.
  localparam int PRODUCT_BITS = STEP_BITS + FRACTION_BITS;

  logic [17:0] value_1;
  logic [17:0] next_1;

  svm_geometry_table #(.FILE(FILE), .ENTRIES(ENTRIES), .WIDTH(18), .LAST(LAST)) table_read (
    .clk(clk),
    .index(index),
    .value(value_1),
    .next(next_1)
  );

  logic [FRACTION_BITS-1:0] fraction_s [1:3];
  logic                     hold_s [1:2];
  logic [17:0]              value_s [2:5];
  logic [17:0]              next_2;
  logic [STEP_BITS-1:0]     step_3;
  logic [PRODUCT_BITS-1:0]  product_5;

  always_ff @(posedge clk) begin
    fraction_s[1] <= fraction;
    hold_s[1] <= hold;
    for (int stage = 2; stage <= 3; stage++)
      fraction_s[stage] <= fraction_s[stage-1];
    hold_s[2] <= hold_s[1];

    value_s[2] <= value_1;
    next_2 <= next_1;
    for (int stage = 3; stage <= 5; stage++)
      value_s[stage] <= value_s[stage-1];

    // the table steps fit STEP_BITS, so the difference is taken in that width
    if (hold_s[2])
      step_3 <= '0;
    else
      step_3 <= DESCENDING ? STEP_BITS'(value_s[2] - next_2) : STEP_BITS'(next_2 - value_s[2]);
  end

  svm_resampler_multiplier #(.A_BITS(STEP_BITS), .B_BITS(FRACTION_BITS), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) step_product (
    .clk(clk),
    .a(step_3),
    .b(fraction_s[3]),
    .product(product_5)
  );

  // the rounding half rides below the entry, so one addition both rounds and applies the step:
  // T + floor((p + h) / 2^F) is floor((T 2^F + h + p) / 2^F), and T - floor((p + h) / 2^F) is
  // floor((T 2^F + h - 1 - p) / 2^F)
  localparam logic [FRACTION_BITS-1:0] HALF = FRACTION_BITS'(1) << (FRACTION_BITS - 1);
  localparam logic [FRACTION_BITS-1:0] BELOW = DESCENDING ? HALF - 1'b1 : HALF;

  logic [17+FRACTION_BITS:0] sum_5;

  assign sum_5 = DESCENDING ? {value_s[5], BELOW} - (18 + FRACTION_BITS)'(product_5)
                            : {value_s[5], BELOW} + (18 + FRACTION_BITS)'(product_5);

  always_ff @(posedge clk)
    result <= sum_5[17+FRACTION_BITS:FRACTION_BITS];

endmodule
