module svm_tile_cache_queue #(
  parameter int WIDTH = 8,
  parameter int OUT_WIDTH = 8,
  parameter int FAST_WIDTH = 4,
  parameter int DEPTH = 128
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [WIDTH-1:0] stored_data,
  input  logic [OUT_WIDTH-1:0] expanded_data,
  input  logic pop,
  output logic head_valid,
  output logic [OUT_WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [WIDTH-1:0] read_data;
  logic [1:0] read_pending;
  logic read;

  // Four-entry output stage behind the two-cycle EBR read, so the read-ahead need not wait for
  // pop. An entry leaves the EBR as stored_data and enters the stage as expanded_data, which
  // the parent works out from it in the same cycle. The stage is held in LUT RAM, and pop
  // moves only the read slot. The low FAST_WIDTH bits are also kept in flip-flops, because the
  // pop decision reads them.
  (* ram_style = "distributed" *) logic [OUT_WIDTH-1:FAST_WIDTH] output_data [4];
  logic [3:0][FAST_WIDTH-1:0] output_fast;
  logic [1:0] output_write;
  logic [1:0] output_read;
  logic [2:0] output_count;
  logic [2:0] output_kept, output_taken;

  // entries written and not yet read, with a flag kept beside the count for the read decision
  logic [ADDRESS_BITS:0] unread;
  logic unread_any;
  logic [ADDRESS_BITS:0] count_kept;

  assign output_kept = output_count + 3'(read_pending[1]);
  assign output_taken = output_count + 3'(read_pending[1]) - 3'd1;
  assign count_kept = count + (ADDRESS_BITS+1)'(push);
  assign read = unread_any && output_count + 3'(read_pending[0]) + 3'(read_pending[1]) <= 3'd3;

`ifdef SYNTHESIS
  // The block RAM is used as 512 x 36 and read through its output register, so the read
  // address is sampled two edges before the data is taken. Both ports of the 36-bit mode get
  // the output register because the lower half of the word leaves on the port A pins.
  localparam int SLICES = (WIDTH + 35) / 36;

  if (DEPTH > 512) begin : depth_check
    $error("the queue holds at most 512 entries");
  end

  logic [8:0] write_word;
  logic [8:0] read_word;
  logic [SLICES*36-1:0] write_wide;
  logic [SLICES*36-1:0] read_wide;
  assign write_word = 9'(write_pointer[ADDRESS_BITS-1:0]);
  assign read_word = 9'(read_pointer[ADDRESS_BITS-1:0]);
  assign write_wide = (SLICES*36)'(push_data);
  assign read_data = read_wide[WIDTH-1:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_ram
    logic [35:0] data_in;
    logic [35:0] data_out;
    assign data_in = write_wide[slice*36 +: 36];
    assign read_wide[slice*36 +: 36] = data_out;

    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(push), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1),
      .ADA4(1'b0), .ADA5(write_word[0]), .ADA6(write_word[1]), .ADA7(write_word[2]),
      .ADA8(write_word[3]), .ADA9(write_word[4]), .ADA10(write_word[5]), .ADA11(write_word[6]),
      .ADA12(write_word[7]), .ADA13(write_word[8]),
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
      .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
      .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
      .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
      .DIA16(data_in[16]), .DIA17(data_in[17]),
      .DIB0(data_in[18]), .DIB1(data_in[19]), .DIB2(data_in[20]), .DIB3(data_in[21]),
      .DIB4(data_in[22]), .DIB5(data_in[23]), .DIB6(data_in[24]), .DIB7(data_in[25]),
      .DIB8(data_in[26]), .DIB9(data_in[27]), .DIB10(data_in[28]), .DIB11(data_in[29]),
      .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]), .DIB15(data_in[33]),
      .DIB16(data_in[34]), .DIB17(data_in[35]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(1'b0), .ADB5(read_word[0]), .ADB6(read_word[1]), .ADB7(read_word[2]),
      .ADB8(read_word[3]), .ADB9(read_word[4]), .ADB10(read_word[5]), .ADB11(read_word[6]),
      .ADB12(read_word[7]), .ADB13(read_word[8]),
      .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]),
      .DOA4(data_out[4]), .DOA5(data_out[5]), .DOA6(data_out[6]), .DOA7(data_out[7]),
      .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
      .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]),
      .DOA16(data_out[16]), .DOA17(data_out[17]),
      .DOB0(data_out[18]), .DOB1(data_out[19]), .DOB2(data_out[20]), .DOB3(data_out[21]),
      .DOB4(data_out[22]), .DOB5(data_out[23]), .DOB6(data_out[24]), .DOB7(data_out[25]),
      .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
      .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]),
      .DOB16(data_out[34]), .DOB17(data_out[35])
    );
  end
`else
  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] word;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
    word <= storage[read_pointer[ADDRESS_BITS-1:0]];
    read_data <= word;
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unread <= '0;
      unread_any <= 1'b0;
      read_pending <= '0;
      output_count <= '0;
      head_valid <= 1'b0;
      output_write <= '0;
      output_read <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
      unread <= unread + (ADDRESS_BITS+1)'(push) - (ADDRESS_BITS+1)'(read);
      unread_any <= read ? unread > (ADDRESS_BITS+1)'(1) || push : unread_any || push;
      read_pending <= {read_pending[0], read};
      // pop only selects, both results are worked out beforehand
      output_count <= pop ? output_taken : output_kept;
      head_valid <= pop ? output_taken != '0 : output_kept != '0;
      output_write <= output_write + 2'(read_pending[1]);
      output_read <= output_read + 2'(pop);
      count <= pop ? count_kept - 1'b1 : count_kept;
    end
  end

  assign stored_data = read_data;

  always_ff @(posedge clk)
    if (read_pending[1])
      output_data[output_write] <= expanded_data[OUT_WIDTH-1:FAST_WIDTH];

  // the arriving bits are placed before the shift, so that pop only selects
  logic [3:0][FAST_WIDTH-1:0] placed;

  always_comb begin
    placed = output_fast;
    if (read_pending[1])
      placed[output_count[1:0]] = expanded_data[FAST_WIDTH-1:0];
  end

  always_ff @(posedge clk)
    output_fast <= pop ? {placed[3], placed[3:1]} : placed;

  assign head_data = {output_data[output_read], output_fast[0]};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && write_pointer - read_pointer == (ADDRESS_BITS+1)'(DEPTH)))
        else $error("queue overflow");
      assert (!(pop && !head_valid))
        else $error("queue pop while empty");
      assert (unread == write_pointer - read_pointer && unread_any == (unread != '0))
        else $error("queue unread count out of step");
      assert (head_valid == (output_count != '0))
        else $error("queue head flag out of step");
    end
  end
`endif

endmodule
