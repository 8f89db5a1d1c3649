module svm_projection_table #(
  parameter string FILE = "geometry_rsqrt.mem",
  parameter logic [20479:0] INIT = '0,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] address,
  output logic [35:0]             data
);

  // FILE is read in simulation and INIT, its image from svm_projection_tables, in synthesis
`ifdef SYNTHESIS
  // The read data leaves through the block's own output register. Without it the block's
  // clock-to-out and one route to a fabric register took most of the period at speed grade 7.
  logic [8:0] word;
  logic [35:0] read_data;

  assign word = 9'(address);
  assign data = read_data;

  PDPW16KD #(
    .DATA_WIDTH_W(36),
    .DATA_WIDTH_R(36),
    .REGMODE("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_W("0b000"),
    .CSDECODE_R("0b000"),
    .GSR("DISABLED"),
    .INITVAL_00(INIT[0 +: 320]), .INITVAL_01(INIT[320 +: 320]), .INITVAL_02(INIT[640 +: 320]), .INITVAL_03(INIT[960 +: 320]),
    .INITVAL_04(INIT[1280 +: 320]), .INITVAL_05(INIT[1600 +: 320]), .INITVAL_06(INIT[1920 +: 320]), .INITVAL_07(INIT[2240 +: 320]),
    .INITVAL_08(INIT[2560 +: 320]), .INITVAL_09(INIT[2880 +: 320]), .INITVAL_0A(INIT[3200 +: 320]), .INITVAL_0B(INIT[3520 +: 320]),
    .INITVAL_0C(INIT[3840 +: 320]), .INITVAL_0D(INIT[4160 +: 320]), .INITVAL_0E(INIT[4480 +: 320]), .INITVAL_0F(INIT[4800 +: 320]),
    .INITVAL_10(INIT[5120 +: 320]), .INITVAL_11(INIT[5440 +: 320]), .INITVAL_12(INIT[5760 +: 320]), .INITVAL_13(INIT[6080 +: 320]),
    .INITVAL_14(INIT[6400 +: 320]), .INITVAL_15(INIT[6720 +: 320]), .INITVAL_16(INIT[7040 +: 320]), .INITVAL_17(INIT[7360 +: 320]),
    .INITVAL_18(INIT[7680 +: 320]), .INITVAL_19(INIT[8000 +: 320]), .INITVAL_1A(INIT[8320 +: 320]), .INITVAL_1B(INIT[8640 +: 320]),
    .INITVAL_1C(INIT[8960 +: 320]), .INITVAL_1D(INIT[9280 +: 320]), .INITVAL_1E(INIT[9600 +: 320]), .INITVAL_1F(INIT[9920 +: 320]),
    .INITVAL_20(INIT[10240 +: 320]), .INITVAL_21(INIT[10560 +: 320]), .INITVAL_22(INIT[10880 +: 320]), .INITVAL_23(INIT[11200 +: 320]),
    .INITVAL_24(INIT[11520 +: 320]), .INITVAL_25(INIT[11840 +: 320]), .INITVAL_26(INIT[12160 +: 320]), .INITVAL_27(INIT[12480 +: 320]),
    .INITVAL_28(INIT[12800 +: 320]), .INITVAL_29(INIT[13120 +: 320]), .INITVAL_2A(INIT[13440 +: 320]), .INITVAL_2B(INIT[13760 +: 320]),
    .INITVAL_2C(INIT[14080 +: 320]), .INITVAL_2D(INIT[14400 +: 320]), .INITVAL_2E(INIT[14720 +: 320]), .INITVAL_2F(INIT[15040 +: 320]),
    .INITVAL_30(INIT[15360 +: 320]), .INITVAL_31(INIT[15680 +: 320]), .INITVAL_32(INIT[16000 +: 320]), .INITVAL_33(INIT[16320 +: 320]),
    .INITVAL_34(INIT[16640 +: 320]), .INITVAL_35(INIT[16960 +: 320]), .INITVAL_36(INIT[17280 +: 320]), .INITVAL_37(INIT[17600 +: 320]),
    .INITVAL_38(INIT[17920 +: 320]), .INITVAL_39(INIT[18240 +: 320]), .INITVAL_3A(INIT[18560 +: 320]), .INITVAL_3B(INIT[18880 +: 320]),
    .INITVAL_3C(INIT[19200 +: 320]), .INITVAL_3D(INIT[19520 +: 320]), .INITVAL_3E(INIT[19840 +: 320]), .INITVAL_3F(INIT[20160 +: 320])
  ) rom (
    .DI0(1'b0), .DI1(1'b0), .DI2(1'b0), .DI3(1'b0), .DI4(1'b0), .DI5(1'b0), .DI6(1'b0), .DI7(1'b0), .DI8(1'b0),
    .DI9(1'b0), .DI10(1'b0), .DI11(1'b0), .DI12(1'b0), .DI13(1'b0), .DI14(1'b0), .DI15(1'b0), .DI16(1'b0),
    .DI17(1'b0), .DI18(1'b0), .DI19(1'b0), .DI20(1'b0), .DI21(1'b0), .DI22(1'b0), .DI23(1'b0), .DI24(1'b0),
    .DI25(1'b0), .DI26(1'b0), .DI27(1'b0), .DI28(1'b0), .DI29(1'b0), .DI30(1'b0), .DI31(1'b0), .DI32(1'b0),
    .DI33(1'b0), .DI34(1'b0), .DI35(1'b0),
    .ADW0(1'b0), .ADW1(1'b0), .ADW2(1'b0), .ADW3(1'b0), .ADW4(1'b0), .ADW5(1'b0), .ADW6(1'b0), .ADW7(1'b0),
    .ADW8(1'b0), .BE0(1'b0), .BE1(1'b0), .BE2(1'b0), .BE3(1'b0),
    .CEW(1'b0), .CLKW(1'b0), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
    .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
    .ADR5(word[0]), .ADR6(word[1]), .ADR7(word[2]), .ADR8(word[3]), .ADR9(word[4]), .ADR10(word[5]),
    .ADR11(word[6]), .ADR12(word[7]), .ADR13(word[8]),
    .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0),
    .DO0(read_data[0]), .DO1(read_data[1]), .DO2(read_data[2]), .DO3(read_data[3]), .DO4(read_data[4]),
    .DO5(read_data[5]), .DO6(read_data[6]), .DO7(read_data[7]), .DO8(read_data[8]), .DO9(read_data[9]),
    .DO10(read_data[10]), .DO11(read_data[11]), .DO12(read_data[12]), .DO13(read_data[13]),
    .DO14(read_data[14]), .DO15(read_data[15]), .DO16(read_data[16]), .DO17(read_data[17]),
    .DO18(read_data[18]), .DO19(read_data[19]), .DO20(read_data[20]), .DO21(read_data[21]),
    .DO22(read_data[22]), .DO23(read_data[23]), .DO24(read_data[24]), .DO25(read_data[25]),
    .DO26(read_data[26]), .DO27(read_data[27]), .DO28(read_data[28]), .DO29(read_data[29]),
    .DO30(read_data[30]), .DO31(read_data[31]), .DO32(read_data[32]), .DO33(read_data[33]),
    .DO34(read_data[34]), .DO35(read_data[35])
  );
`else
  // same two register stages as the block with its output register
  logic [35:0] entries [512];
  logic [35:0] read_data;

  initial $readmemh(FILE, entries);

  always_ff @(posedge clk) begin
    read_data <= entries[9'(address)];
    data <= read_data;
  end
`endif

endmodule
