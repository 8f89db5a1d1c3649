module svm_twi_master #(
  parameter int QUARTER = 125
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       start,
  input  logic [6:0] device,
  input  logic       read,
  input  logic [7:0] register_address,
  input  logic [7:0] write_data,
  output logic       busy,
  output logic       nack,
  output logic [7:0] read_data,

  output logic       scl_oe,
  output logic       sda_oe,
  input  logic       scl_in,
  input  logic       sda_in
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    BYTE,
    RESTART,
    STOP
  } segment_t;

  // bus inputs
  logic scl;
  logic sda;

  svm_bit_synchronizer #(.WIDTH(2)) pins (
    .clk(clk),
    .in({scl_in, sda_in}),
    .out({scl, sda})
  );

  // quarter-period timer
  localparam int TIMER_BITS = $clog2(QUARTER + 1);

  logic [TIMER_BITS-1:0] timer;
  logic                  quarter_done;
  logic                  wait_high;

  assign quarter_done = (timer == '0) && !(wait_high && !scl);

  // transfer state
  segment_t    segment;
  logic [2:0]  step;
  logic [2:0]  quarter;
  logic [3:0]  bit_index;
  logic [7:0]  shift;
  logic        reading;
  logic        transmit_bit;
  logic [6:0]  device_latched;
  logic [7:0]  register_latched;
  logic [7:0]  data_latched;
  logic [2:0]  last_quarter;
  logic [3:0]  clear_count;

  assign busy = segment != IDLE;
  assign transmit_bit = (bit_index == 4'd8 || reading) ? 1'b1 : shift[7];
  assign wait_high = (segment == START && quarter == 3'd0) ||
                     (segment == BYTE && quarter == 3'd2) ||
                     ((segment == RESTART || segment == STOP) && quarter == 3'd2);
  assign last_quarter = (segment == START) ? 3'd2 :
                        (segment == BYTE) ? 3'd3 : 3'd5;

  // steps: 0 start, 1 device write, 2 register, then 3 data, 4 stop for a write
  // or 3 restart, 4 device read, 5 data with nack, 6 stop for a read
  task automatic enter_step(input logic [2:0] next_step, input logic is_read);
    step <= next_step;
    quarter <= '0;
    bit_index <= '0;
    reading <= 1'b0;
    unique case (next_step)
      3'd1: begin segment <= BYTE; shift <= {device_latched, 1'b0}; end
      3'd2: begin segment <= BYTE; shift <= register_latched; end
      3'd3:
        if (is_read) segment <= RESTART;
        else begin segment <= BYTE; shift <= data_latched; end
      3'd4:
        if (is_read) begin segment <= BYTE; shift <= {device_latched, 1'b1}; end
        else segment <= STOP;
      3'd5: begin segment <= BYTE; reading <= 1'b1; shift <= '0; end
      3'd6: segment <= STOP;
      default: segment <= IDLE;
    endcase
  endtask

  logic read_transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      segment <= IDLE;
      step <= '0;
      quarter <= '0;
      bit_index <= '0;
      timer <= '0;
      scl_oe <= 1'b0;
      sda_oe <= 1'b0;
      nack <= 1'b0;
      read_data <= '0;
      reading <= 1'b0;
      read_transfer <= 1'b0;
    end else if (segment == IDLE) begin
      scl_oe <= 1'b0;
      sda_oe <= 1'b0;
      if (start) begin
        segment <= START;
        step <= '0;
        quarter <= '0;
        timer <= TIMER_BITS'(QUARTER - 1);
        nack <= 1'b0;
        clear_count <= '0;
        read_transfer <= read;
        device_latched <= device;
        register_latched <= register_address;
        data_latched <= write_data;
      end
    end else begin
      // a slave stretching the clock restarts the quarter, so scl always stays high for a full one
      if (wait_high && !scl)
        timer <= TIMER_BITS'(QUARTER - 1);
      else if (timer != '0)
        timer <= timer - 1'b1;

      // line levels for this quarter
      unique case (segment)
        START: begin
          scl_oe <= 1'b0;
          sda_oe <= quarter != 3'd0;
        end
        BYTE: begin
          scl_oe <= quarter < 3'd2;
          if (quarter == 3'd1)
            sda_oe <= !transmit_bit;
        end
        RESTART: begin
          scl_oe <= quarter < 3'd2;
          if (quarter == 3'd1) sda_oe <= 1'b0;
          if (quarter == 3'd4) sda_oe <= 1'b1;
        end
        STOP: begin
          scl_oe <= quarter < 3'd2;
          if (quarter == 3'd1) sda_oe <= 1'b1;
          if (quarter == 3'd4) sda_oe <= 1'b0;
        end
        default: ;
      endcase

      if (quarter_done) begin
        timer <= TIMER_BITS'(QUARTER - 1);
        quarter <= quarter + 3'd1;

        // sample after a quarter of scl high
        if (segment == BYTE && quarter == 3'd2) begin
          if (bit_index == 4'd8) begin
            if (!reading && sda)
              nack <= 1'b1;
          end else begin
            shift <= {shift[6:0], sda};
          end
        end

        // bus clear: a slave cut off by a reset of this master can still hold sda low, and would take
        // the next start as data, so send stop conditions until it lets go
        if (segment == START && quarter == 3'd0 && !sda) begin
          quarter <= '0;
          if (clear_count == 4'd9) begin
            nack <= 1'b1;
            segment <= IDLE;
          end else begin
            clear_count <= clear_count + 4'd1;
            segment <= STOP;
          end
        end

        if (quarter == last_quarter) begin
          quarter <= '0;
          if (segment == BYTE && bit_index != 4'd8) begin
            bit_index <= bit_index + 4'd1;
          end else if (segment == BYTE && nack) begin
            // a missing acknowledge ends the transfer at once
            step <= 3'd6;
            segment <= STOP;
            bit_index <= '0;
          end else if (segment == STOP) begin
            segment <= (step == '0) ? START : IDLE;
          end else begin
            if (segment == BYTE && reading)
              read_data <= shift;
            enter_step(step + 3'd1, read_transfer);
          end
        end
      end
    end
  end

endmodule
