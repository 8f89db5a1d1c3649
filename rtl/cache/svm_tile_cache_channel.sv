module svm_tile_cache_channel
  import svm_pkg::*;
#(
  parameter int LINE_BITS = 11,
  parameter int REQUEST_DEPTH = 32
) (
  input  logic clk,
  input  logic reset,

  input  logic [1:0] allocate,
  input  block_address_t [1:0] allocate_address,
  input  logic [1:0][LINE_BITS-1:0] allocate_line,
  output logic [$clog2(REQUEST_DEPTH):0] held,

  output logic request_valid,
  input  logic request_ready,
  output block_address_t request_address,

  input  logic response_valid,
  input  logic [31:0] response_data,
  input  logic response_last,

  output logic [BLOCK_WORDS-1:0] buffer_valid,
  output logic [BLOCK_WORDS-1:0][31:0] buffer_data,
  output logic [BLOCK_WORDS-1:0][LINE_BITS-1:0] buffer_line,
  input  logic [BLOCK_WORDS-1:0] drain,
  output logic block_done,
  output logic idle
);

  localparam int POINTER_BITS = $clog2(REQUEST_DEPTH);
  localparam int HALF = REQUEST_DEPTH / 2;

  // request store, even and odd entries apart so two allocations land in one cycle
  block_address_t even_address [HALF];
  block_address_t odd_address [HALF];
  logic [LINE_BITS-1:0] even_line [HALF];
  logic [LINE_BITS-1:0] odd_line [HALF];

  logic [POINTER_BITS:0] allocate_pointer;
  logic [POINTER_BITS:0] issue_pointer;
  logic [POINTER_BITS:0] complete_pointer;
  logic [POINTER_BITS-2:0] second_pointer;
  logic even_first;
  logic even_write, odd_write;
  logic [POINTER_BITS-2:0] even_index, odd_index;
  block_address_t even_address_in, odd_address_in;
  logic [LINE_BITS-1:0] even_line_in, odd_line_in;

  // the second allocation of a cycle goes one entry further
  assign second_pointer = allocate_pointer[POINTER_BITS-1:1] + (POINTER_BITS-1)'(allocate_pointer[0]);
  assign even_first = !allocate_pointer[0];
  assign even_write = even_first ? allocate[0] : allocate[1];
  assign odd_write = even_first ? allocate[1] : allocate[0];
  assign even_index = even_first ? allocate_pointer[POINTER_BITS-1:1] : second_pointer;
  assign odd_index = even_first ? second_pointer : allocate_pointer[POINTER_BITS-1:1];
  assign even_address_in = allocate_address[even_first ? 0 : 1];
  assign odd_address_in = allocate_address[even_first ? 1 : 0];
  assign even_line_in = allocate_line[even_first ? 0 : 1];
  assign odd_line_in = allocate_line[even_first ? 1 : 0];

  always_ff @(posedge clk) begin
    if (even_write) begin
      even_address[even_index] <= even_address_in;
      even_line[even_index] <= even_line_in;
    end
    if (odd_write) begin
      odd_address[odd_index] <= odd_address_in;
      odd_line[odd_index] <= odd_line_in;
    end
  end

  // issue in allocation order
  logic [LINE_BITS-1:0] complete_line;

  assign request_address = issue_pointer[0] ? odd_address[issue_pointer[POINTER_BITS-1:1]]
                                            : even_address[issue_pointer[POINTER_BITS-1:1]];
  assign complete_line = complete_pointer[0] ? odd_line[complete_pointer[POINTER_BITS-1:1]]
                                             : even_line[complete_pointer[POINTER_BITS-1:1]];
  assign request_valid = issue_pointer != allocate_pointer;

  logic [3:0] word_index;
  logic last_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      issue_pointer <= '0;
      complete_pointer <= '0;
      held <= '0;
      word_index <= '0;
      last_word <= 1'b0;
    end else begin
      // held is the distance of the two pointers, kept in a register for the throttle
      held <= held + (POINTER_BITS+1)'(allocate[0]) + (POINTER_BITS+1)'(allocate[1])
            - (POINTER_BITS+1)'(response_valid && last_word);
      allocate_pointer <= allocate_pointer + (POINTER_BITS+1)'(allocate[0]) + (POINTER_BITS+1)'(allocate[1]);
      if (request_valid && request_ready)
        issue_pointer <= issue_pointer + 1'b1;
      if (response_valid) begin
        word_index <= word_index + 1'b1;
        last_word <= word_index == 4'd14;
        if (last_word)
          complete_pointer <= complete_pointer + 1'b1;
      end
    end
  end

  // response buffer, one entry per bank
  always_ff @(posedge clk) begin
    for (int i = 0; i < BLOCK_WORDS; i++) begin
      if (response_valid && word_index == 4'(i)) begin
        buffer_data[i] <= response_data;
        buffer_line[i] <= complete_line;
      end
      if (reset)
        buffer_valid[i] <= 1'b0;
      else if (response_valid && word_index == 4'(i))
        buffer_valid[i] <= 1'b1;
      else if (drain[i])
        buffer_valid[i] <= 1'b0;
    end
  end

  assign block_done = buffer_valid[BLOCK_WORDS-1] && drain[BLOCK_WORDS-1];
  assign idle = allocate_pointer == complete_pointer && buffer_valid == '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (response_valid) begin
        assert (!buffer_valid[word_index] || drain[word_index])
          else $error("refill word %0d overwritten before it reached its bank", word_index);
        assert (complete_pointer != issue_pointer)
          else $error("refill response without an outstanding request");
        assert (response_last == (word_index == 4'd15))
          else $error("refill response last flag on word %0d", word_index);
      end
      assert (allocate[1] -> allocate[0])
        else $error("second allocation without a first");
      assert (held <= (POINTER_BITS+1)'(REQUEST_DEPTH))
        else $error("request store overflow");
      assert (held == allocate_pointer - complete_pointer && last_word == (word_index == 4'd15))
        else $error("held request count out of step");
    end
  end
`endif

endmodule
