module svm_projection_table #(
  parameter string FILE = "projection_rsqrt.mem",
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 36
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] address,
  output logic [WIDTH-1:0]        data
);

  (* rom_style = "block" *) logic [WIDTH-1:0] entries [2**ADDRESS_BITS];

  initial $readmemh(FILE, entries);

  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= entries[address];
    data <= read_data;
  end

endmodule
