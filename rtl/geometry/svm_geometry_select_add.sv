module svm_geometry_select_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             select,
  output logic [WIDTH-1:0] sum
);

  // value + (select ? first : second), modulo 2^WIDTH
`ifdef SYNTHESIS
  // The choice of step sits in each carry cell's own LUT (select on D, the fastest input), so
  // the adder has no multiplexer in front of it, which yosys does not find on its own. A cell
  // whose LUT is zero generates its A input, which is the carry of A + step whenever the two
  // are equal. The half below the LSB is such a cell with A = 0, so the chain needs no carry
  // in and nextpnr adds no cell to feed one.
  localparam int CELLS = (WIDTH + 2) / 2;
  localparam logic [15:0] LOGIC = 16'h665a;

  logic [2*CELLS-1:0] a_bits, b_bits, c_bits, sum_bits;
  logic [CELLS-1:1] carry;

  always_comb begin
    a_bits = '0;
    b_bits = '0;
    c_bits = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      a_bits[bit_index+1] = value[bit_index];
      b_bits[bit_index+1] = first[bit_index];
      c_bits[bit_index+1] = second[bit_index];
    end
  end

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    if (index == 0) begin : g_start
      CCU2C #(.INIT0(16'h0000), .INIT1(LOGIC), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN(),
        .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b0),
        .A1(a_bits[1]), .B1(b_bits[1]), .C1(c_bits[1]), .D1(select),
        .S0(sum_bits[0]), .S1(sum_bits[1]), .COUT(carry[1])
      );
    end else if (index + 1 < CELLS) begin : g_next
      CCU2C #(.INIT0(LOGIC), .INIT1(LOGIC), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN(carry[index]),
        .A0(a_bits[2*index]), .B0(b_bits[2*index]), .C0(c_bits[2*index]), .D0(select),
        .A1(a_bits[2*index+1]), .B1(b_bits[2*index+1]), .C1(c_bits[2*index+1]), .D1(select),
        .S0(sum_bits[2*index]), .S1(sum_bits[2*index+1]), .COUT(carry[index+1])
      );
    end else begin : g_last
      // an unused carry out must stay unconnected, or nextpnr adds a cell to take it
      CCU2C #(.INIT0(LOGIC), .INIT1(LOGIC), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN(carry[index]),
        .A0(a_bits[2*index]), .B0(b_bits[2*index]), .C0(c_bits[2*index]), .D0(select),
        .A1(a_bits[2*index+1]), .B1(b_bits[2*index+1]), .C1(c_bits[2*index+1]), .D1(select),
        .S0(sum_bits[2*index]), .S1(sum_bits[2*index+1]), .COUT()
      );
    end
  end

  assign sum = sum_bits[WIDTH:1];
`else
  assign sum = value + (select ? first : second);
`endif

endmodule
