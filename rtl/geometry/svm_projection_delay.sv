module svm_projection_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit REGISTERS = 1'b0
) (
  input logic clk,
  input logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // long delays are kept in distributed RAM as a ring, which costs a few LUTs a bit
  // instead of one flip-flop a stage, and a ring of one or two bits costs more logic than
  // its flip-flops, so those ask for REGISTERS
  localparam int RING_LIMIT = 8;
  localparam int ADDRESS_BITS = DEPTH > 3 ? $clog2(DEPTH - 2) : 1;

  // a ring of more than 16 entries needs a read multiplexer, so longer delays chain rings
  localparam int LONGEST_RING = 18;

  if (DEPTH < 1) begin : g_invalid
    $error("svm_projection_delay needs DEPTH of at least 1");
  end else if (REGISTERS || DEPTH <= RING_LIMIT) begin : g_registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int stage = 1; stage < DEPTH; stage++) stages[stage] <= stages[stage-1];
    end

    assign out_data = stages[DEPTH-1];
  end else if (DEPTH > LONGEST_RING) begin : g_chain
    logic [WIDTH-1:0] middle;

    svm_projection_delay #(.WIDTH(WIDTH), .DEPTH(LONGEST_RING)) first (
      .clk(clk), .in_data(in_data), .out_data(middle)
    );

    svm_projection_delay #(.WIDTH(WIDTH), .DEPTH(DEPTH - LONGEST_RING)) rest (
      .clk(clk), .in_data(middle), .out_data(out_data)
    );
  end else begin : g_ring
    // the read address is a register of its own and the read data passes two registers,
    // so no carry chain and no long route sits between the ring and its consumer
    localparam logic [ADDRESS_BITS-1:0] READ_OFFSET = ADDRESS_BITS'(DEPTH - 3);

    (* ram_style = "distributed" *) logic [WIDTH-1:0] ring [2**ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [WIDTH-1:0] read_data;

    // the ring has no reset, so its write address takes a configuration value, without which a
    // four-state simulation keeps it unknown and with it the valid bit that rides in the ring
    initial write_address = '0;
    logic [WIDTH-1:0] output_register;

    always_ff @(posedge clk) begin
      ring[write_address] <= in_data;
      write_address <= write_address + 1'b1;
      read_address <= write_address - READ_OFFSET;
      read_data <= ring[read_address];
      output_register <= read_data;
    end

    assign out_data = output_register;
  end

endmodule
