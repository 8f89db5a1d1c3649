module svm_spi_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_read_valid,
  input  logic [31:0] bus_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // pin synchronizers
  logic sck;
  logic cs_n;
  logic mosi;

  svm_bit_synchronizer #(.WIDTH(3)) pins (
    .clk(clk),
    .in({spi_sck, spi_cs_n, spi_mosi}),
    .out({sck, cs_n, mosi})
  );

  logic sck_previous;
  logic sck_rise;

  always_ff @(posedge clk)
    sck_previous <= sck;

  assign sck_rise = sck && !sck_previous;

  // frame decoder
  typedef enum logic [2:0] {
    HEADER,
    WRITE_DATA,
    TURNAROUND,
    READ_DATA,
    IGNORE
  } state_t;

  state_t      state;
  logic [4:0]  bit_count;
  logic [30:0] receive;
  logic [31:0] receive_next;
  logic [30:0] transmit;
  logic [31:0] read_buffer;
  logic [15:0] address;

  assign receive_next = {receive[30:0], mosi};

  always_ff @(posedge clk) begin
    bus_write <= 1'b0;
    bus_read <= 1'b0;

    if (bus_read_valid)
      read_buffer <= bus_read_data;

    // a reset ends in IGNORE, so the rest of a frame that it cut is dropped and the next
    // header is taken only after CS_N has been high
    if (reset) begin
      state <= IGNORE;
      bit_count <= '0;
      transmit <= '0;
      spi_miso <= 1'b0;
    end else if (cs_n) begin
      state <= HEADER;
      bit_count <= '0;
      transmit <= '0;
      spi_miso <= 1'b0;
    end else if (sck_rise) begin
      receive <= receive_next[30:0];
      bit_count <= bit_count + 5'd1;
      transmit <= {transmit[29:0], 1'b0};
      spi_miso <= transmit[30];

      unique case (state)
        HEADER:
          if (bit_count == 5'd23) begin
            bit_count <= '0;
            address <= receive_next[15:0];
            if (receive_next[23:16] == COMMAND_WRITE) begin
              state <= WRITE_DATA;
            end else if (receive_next[23:16] == COMMAND_READ) begin
              state <= TURNAROUND;
              bus_read <= 1'b1;
              bus_address <= receive_next[15:0];
            end else begin
              state <= IGNORE;
            end
          end

        WRITE_DATA:
          if (bit_count == 5'd31) begin
            bus_write <= 1'b1;
            bus_address <= address;
            bus_write_data <= receive_next;
            address <= address + 16'd1;
          end

        // the next word is fetched as soon as the current one starts, so a read has
        // 32 SCK periods to return. Miso moves to the next bit once the master has sampled
        // the previous one, because waiting for the falling edge would cost two more
        // synchronizer cycles than a 10 MHz SCK leaves.
        TURNAROUND, READ_DATA:
          if ((state == TURNAROUND && bit_count == 5'd7) || (state == READ_DATA && bit_count == 5'd31)) begin
            state <= READ_DATA;
            bit_count <= '0;
            transmit <= read_buffer[30:0];
            spi_miso <= read_buffer[31];
            bus_read <= 1'b1;
            bus_address <= address + 16'd1;
            address <= address + 16'd1;
          end

        IGNORE: ;

        default: state <= IGNORE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      spi_miso_oe <= 1'b0;
    else
      spi_miso_oe <= !cs_n;
  end

endmodule
