module svm_geometry_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [0:DEPTH-1];
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   visible_pointer;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic [ADDRESS_BITS:0]   read_address;

  // the read is synchronous and reads the entry before a write to it, so an entry becomes
  // visible one cycle after its write and the RAM needs no bypass
  assign empty = visible_pointer == read_pointer;
  assign read_address = (read && !empty) ? read_pointer + 1'b1 : read_pointer;

  always_ff @(posedge clk) begin
    if (write)
      entries[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    read_data <= entries[read_address[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      visible_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      visible_pointer <= write_pointer;
      read_pointer <= read_address;
    end
  end

`ifndef SYNTHESIS
  // the senders count credits, so a full queue is never written
  always_ff @(posedge clk)
    if (!reset && write && !(read && !empty))
      assert (write_pointer - read_pointer < (ADDRESS_BITS+1)'(DEPTH))
        else $error("svm_geometry_fifo: write to a full queue");
`endif

endmodule

module svm_geometry_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // short delays stay in flip-flops, longer ones are a ring in distributed RAM
  if (DEPTH < 4) begin : registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int stage = 1; stage < DEPTH; stage++)
        stages[stage] <= stages[stage-1];
    end

    assign out_data = stages[DEPTH-1];
  end else begin : ring
    localparam int ADDRESS_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        entries [2**ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;

    // the ring has no reset, so its write address takes a configuration value, without which a
    // four-state simulation keeps it unknown and with it every flag that passes the ring
    initial write_address = '0;

    // the read address is registered so that only the RAM read sits before the output register
    always_ff @(posedge clk) begin
      entries[write_address] <= in_data;
      write_address <= write_address + 1'b1;
      read_address <= write_address - ADDRESS_BITS'(DEPTH - 2);
      out_data <= entries[read_address];
    end
  end

endmodule

module svm_geometry_split_fifo #(
  parameter int HEAD_WIDTH = 8,
  parameter int STATUS_WIDTH = 8,
  parameter int BODY_WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    write,
  input  logic [HEAD_WIDTH-1:0]   write_head,
  input  logic [STATUS_WIDTH-1:0] write_status,
  input  logic [BODY_WIDTH-1:0]   write_body,
  input  logic                    read,
  output logic                    empty,
  output logic [HEAD_WIDTH-1:0]   head,
  output logic [STATUS_WIDTH-1:0] status [3],
  output logic [BODY_WIDTH-1:0]   body
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // the decision fields of the head and the two entries after it are read at once from copies
  // in distributed RAM, and the head's own fields are a register, loaded from two copies of
  // their own read at the head and the entry after it, so that the pop only selects between them.
  // The body of the head follows a cycle later from block RAM, whose address is the read
  // pointer itself. An entry becomes visible two cycles after its write, because the reader
  // registers what it derives from the decision fields before it decides on them.
  logic [HEAD_WIDTH-1:0]   head_read [2];
  logic [BODY_WIDTH-1:0]   bodies [0:DEPTH-1];
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   visible_pointer [2];
  logic [ADDRESS_BITS:0]   read_pointer [3];
  logic                    popped;

  assign popped = read && !empty;

  for (genvar copy = 0; copy < 2; copy++) begin : head_copies
    (* ram_style = "distributed" *) logic [HEAD_WIDTH-1:0] heads [0:DEPTH-1];

    assign head_read[copy] = heads[read_pointer[copy][ADDRESS_BITS-1:0]];

    always_ff @(posedge clk)
      if (write)
        heads[write_pointer[ADDRESS_BITS-1:0]] <= write_head;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : copies
    logic [STATUS_WIDTH-1:0] statuses [0:DEPTH-1];

    assign status[copy] = statuses[read_pointer[copy][ADDRESS_BITS-1:0]];

    always_ff @(posedge clk)
      if (write)
        statuses[write_pointer[ADDRESS_BITS-1:0]] <= write_status;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bodies[write_pointer[ADDRESS_BITS-1:0]] <= write_body;
    end
    body <= bodies[read_pointer[0][ADDRESS_BITS-1:0]];
    head <= popped ? head_read[1] : head_read[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      visible_pointer <= '{default: '0};
      for (int copy = 0; copy < 3; copy++)
        read_pointer[copy] <= (ADDRESS_BITS+1)'(copy);
      empty <= 1'b1;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      visible_pointer[0] <= write_pointer;
      visible_pointer[1] <= visible_pointer[0];
      if (popped) begin
        read_pointer[0] <= read_pointer[1];
        read_pointer[1] <= read_pointer[2];
        read_pointer[2] <= read_pointer[2] + 1'b1;
      end
      empty <= visible_pointer[0] == (popped ? read_pointer[1] : read_pointer[0]);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && write && !popped)
      assert (write_pointer - read_pointer[0] < (ADDRESS_BITS+1)'(DEPTH))
        else $error("svm_geometry_split_fifo: write to a full queue");
`endif

endmodule
