`timescale 1ns / 1ps

module control_smoke_tb;

  import svm_regs_pkg::*;

  logic clk_ctrl = 0;
  logic clk_mem = 0;
  logic reset_ctrl = 1;
  logic reset_mem = 1;

  always #10 clk_ctrl = !clk_ctrl;
  always #4 clk_mem = !clk_mem;

  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic spi_miso;
  logic spi_miso_oe;
  logic irq_n;

  logic [5:0] twi_scl_oe;
  logic [5:0] twi_sda_oe;
  logic [5:0] twi_scl_in;
  logic [5:0] twi_sda_in;
  logic [5:0] link_pdb;
  logic [3:0][3:0] cam_config;
  logic domain_reset_mem, domain_reset_pix0, domain_reset_pix1, domain_reset_ctrl;
  logic [3:0] domain_reset_cam;

  logic frame_boundary = 0;
  svm_pkg::view_events_t [1:0] view_events = '0;
  logic [3:0] cam_frame_valid = '0;
  logic [3:0] cam_frame_invalid = '0;
  logic [3:0] cam_dropped = '0;
  logic [3:0][31:0] cam_period = {32'd44, 32'd33, 32'd22, 32'd11};
  svm_pkg::camera_registers_t [3:0] camera_registers;
  svm_pkg::view_registers_t [1:0] view_registers;
  logic registers_applied;

  // two-wire slave on bus 2 answers device 0x50 and returns 0xa5
  logic slave_sda_low = 0;
  logic slave_scl_low = 0;

  always_comb begin
    twi_scl_in = ~twi_scl_oe;
    twi_sda_in = ~twi_sda_oe;
    twi_sda_in[2] = !(twi_sda_oe[2] || slave_sda_low);
    twi_scl_in[2] = !(twi_scl_oe[2] || slave_scl_low);
  end

  // shortest high and low phases of SCL on bus 2, in ns
  realtime scl_edge = 0;
  realtime scl_high_min = 1e9;
  realtime scl_low_min = 1e9;
  realtime scl_low_max = 0;
  bit stretch = 0;

  always @(twi_scl_in[2]) begin
    if (scl_edge > 0) begin
      if (!twi_scl_in[2] && $realtime - scl_edge < scl_high_min) scl_high_min = $realtime - scl_edge;
      if (twi_scl_in[2] && $realtime - scl_edge < scl_low_min) scl_low_min = $realtime - scl_edge;
      if (twi_scl_in[2] && $realtime - scl_edge > scl_low_max) scl_low_max = $realtime - scl_edge;
    end
    scl_edge = $realtime;
  end

  // with stretch set the slave holds SCL low for 3 us after the fourth falling edge
  initial begin
    forever begin
      wait (stretch);
      repeat (4) @(negedge twi_scl_in[2]);
      slave_scl_low = 1;
      #3000 slave_scl_low = 0;
      stretch = 0;
    end
  end

  svm_registers #(.TWI_QUARTER(8)) dut (
    .clk_ctrl, .reset_ctrl, .reset_ctrl_board(reset_ctrl), .clk_mem, .reset_mem, .reset_mem_board(reset_mem),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe, .irq_n,
    .twi_scl_oe, .twi_sda_oe, .twi_scl_in, .twi_sda_in,
    .link_lock(6'b100101), .link_pdb, .cam_config,
    .domain_reset_mem, .domain_reset_pix0, .domain_reset_pix1, .domain_reset_cam, .domain_reset_ctrl,
    .frame_boundary, .view_events, .view_running(2'b11),
    .cam_frame_valid, .cam_frame_invalid, .cam_dropped, .cam_period,
    .link_up(4'b1011), .camera_shown(4'b0011),
    .camera_registers, .view_registers, .registers_applied
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %08h, expected %08h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %08h", what, seen);
    end
  endtask

  // spi master, mode 0, 10 MHz
  task automatic spi_bit(input logic value, output logic sampled);
    spi_mosi = value;
    #50 spi_sck = 1;
    sampled = spi_miso;
    #50 spi_sck = 0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words[], input int count);
    logic unused;
    logic [23:0] header;
    header = {8'h02, address};
    spi_cs_n = 0;
    #100;
    for (int i = 23; i >= 0; i--) spi_bit(header[i], unused);
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--) spi_bit(words[w][i], unused);
    #100 spi_cs_n = 1;
    #200;
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words[];
    words = new[1];
    words[0] = value;
    spi_write(address, words, 1);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] words[], input int count);
    logic unused;
    logic [23:0] header;
    header = {8'h03, address};
    words = new[count];
    spi_cs_n = 0;
    #100;
    for (int i = 23; i >= 0; i--) spi_bit(header[i], unused);
    for (int i = 0; i < 8; i++) spi_bit(1'b0, unused);
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--) spi_bit(1'b0, words[w][i]);
    #100 spi_cs_n = 1;
    #200;
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[];
    spi_read(address, words, 1);
    value = words[0];
  endtask

  // +no_boundary withholds the boundaries to show that the apply checks see it
  bit no_boundary = $test$plusargs("no_boundary");

  task automatic boundary();
    @(posedge clk_mem) frame_boundary <= !no_boundary;
    @(posedge clk_mem) frame_boundary <= 0;
  endtask

  // slave model: acknowledges bytes, sends 0xa5 in the read data byte
  initial begin : twi_slave
    int bit_count;
    logic [7:0] shift;
    logic [7:0] data;
    logic reading;
    logic addressed;
    logic restarted;
    restarted = 0;
    forever begin
      if (!restarted)
        @(negedge twi_sda_in[2] iff twi_scl_in[2]);
      restarted = 0;
      bit_count = 0;
      reading = 0;
      addressed = 0;
      slave_sda_low = 0;
      data = 8'ha5;
      fork : bytes
        forever begin
          @(posedge twi_scl_in[2]);
          if (bit_count < 8 && !reading) shift = {shift[6:0], twi_sda_in[2]};
          bit_count++;
          @(negedge twi_scl_in[2]);
          slave_sda_low = 0;
          if (bit_count == 8 && !reading) begin
            if (!addressed && shift[7:1] != 7'h50) disable bytes;
            slave_sda_low = 1;
            if (!addressed && shift[0]) reading = 1;
            addressed = 1;
          end else if (bit_count == 9) begin
            bit_count = 0;
          end
          if (reading && bit_count < 8) slave_sda_low = !data[7 - bit_count];
        end
        begin
          @(edge twi_sda_in[2] iff twi_scl_in[2]);
          restarted = !twi_sda_in[2];
        end
      join_any
      disable bytes;
      slave_sda_low = 0;
    end
  end

  logic [31:0] value;
  logic [31:0] words[];
  logic [31:0] burst[];

  initial begin
    #200 reset_mem = 0;
    #100 reset_ctrl = 0;
    #6000;

    // identity and plain registers
    read1(ID_ADDR, value);
    check("ID", value, 32'h53564D31);
    read1(16'h0777, value);
    check("unmapped read", value, 32'h0);
    read1(16'h0217 + 16'h40, value);
    check("SUBSTITUTE_COLOR view 1 reset", value, 32'h00108080);
    write1(16'h0061, 32'h0000000f);
    check("CAM_CONFIG camera 1 port", 32'(cam_config[1]), 32'hf);
    read1(16'h0061, value);
    check("CAM_CONFIG camera 1", value, 32'hf);
    read1(16'h0042 + 16'd8, value);
    check("LINK_CONTROL 2 lock", value, 32'h100);

    // shadow write with auto increment and sign extension
    burst = new[3];
    burst[0] = 32'h0003ffff;
    burst[1] = 32'h00012345;
    burst[2] = 32'hffffffff;
    spi_write(16'h0123, burst, 3);
    spi_read(16'h0123, words, 3);
    check("CAM_ROTATION 1 element 3 sign extended", words[0], 32'hffffffff);
    check("CAM_ROTATION 1 element 4", words[1], 32'h00012345);
    check("CAM_ROTATION 1 element 5", words[2], 32'hffffffff);
    write1(16'h0200, 32'hffffffff);
    read1(16'h0200, value);
    check("VIEW_MODE 0 mask", value, 32'h13);
    write1(16'h0217, 32'h00204060);

    // commit, refused write, apply at the boundary
    write1(IRQ_ENABLE_ADDR, 32'hf);
    check("active rotation before commit", 32'(camera_registers[1].rotation[3]), 32'h0);
    write1(COMMIT_ADDR, 32'h1);
    read1(STATUS_ADDR, value);
    check("STATUS busy and levels", value & 32'h3ff1, 32'h3 << 12 | 32'h3 << 8 | 32'hb << 4 | 32'h1);
    write1(16'h0124, 32'h0);
    read1(STICKY_ADDR, value);
    check("STICKY write refused", value & 32'h1, 32'h1);
    read1(16'h0124, value);
    check("refused write left the shadow", value, 32'h00012345);
    check("active set before boundary", 32'(view_registers[0].mode), 32'h0);
    boundary();
    #2000;
    check("active rotation after boundary", 32'(camera_registers[1].rotation[3]), 32'h3ffff);
    check("active mode after boundary", 32'(view_registers[0].mode), 32'h3);
    check("active enable after boundary", 32'(view_registers[0].enable), 32'h1);
    check("active substitute after boundary", 32'(view_registers[0].substitute_color), 32'h204060);
    check("active gray keeps reset", 32'(view_registers[0].gray_color), 32'h808080);
    read1(STATUS_ADDR, value);
    check("STATUS busy cleared", value & 32'h1, 32'h0);
    read1(IRQ_STATUS_ADDR, value);
    check("IRQ_STATUS apply done", value & 32'h1, 32'h1);
    check("IRQ_N asserted", 32'(irq_n), 32'h0);
    write1(IRQ_STATUS_ADDR, 32'hf);
    write1(STICKY_ADDR, 32'hfff);
    read1(STICKY_ADDR, value);
    check("STICKY cleared", value, 32'h0);

    // commit in the same cycle as a boundary applies at the next one
    write1(16'h0124, 32'h00000777);
    fork
      write1(COMMIT_ADDR, 32'h1);
      begin
        @(posedge dut.apply.request);
        @(posedge clk_mem) frame_boundary <= 1;
        @(posedge clk_mem) frame_boundary <= 0;
      end
    join
    #3000;
    check("commit with boundary waits", 32'(camera_registers[1].rotation[4]), 32'h12345);
    boundary();
    #2000;
    check("commit applies at the next boundary", 32'(camera_registers[1].rotation[4]), 32'h777);

    // clk_ctrl reset while a commit waits for its boundary
    write1(16'h0124, 32'h00000555);
    write1(COMMIT_ADDR, 32'h1);
    #3000;
    @(posedge clk_ctrl) reset_ctrl <= 1;
    repeat (4) @(posedge clk_ctrl);
    reset_ctrl <= 0;
    #8000;
    boundary();
    #2000;
    check("ctrl reset leaves active set", 32'(camera_registers[1].rotation[4]), 32'h777);
    read1(16'h0124, value);
    check("ctrl reset clears shadow", value, 32'h0);
    read1(16'h0217, value);
    check("ctrl reset restores substitute reset value", value, 32'h108080);

    // counters through the snapshot
    repeat (5) begin
      @(posedge clk_mem) view_events[1].late_discarded <= 1;
      @(posedge clk_mem) view_events[1].late_discarded <= 0;
    end
    repeat (3) begin
      @(posedge clk_mem) cam_frame_invalid[2] <= 1;
      @(posedge clk_mem) cam_frame_invalid[2] <= 0;
    end
    #20000;
    read1(16'h001c, value);
    check("VIEW_LATE_DISCARDED view 1", value, 32'd5);
    read1(16'h0029, value);
    check("CAM_FRAMES_INVALID camera 2", value, 32'd3);
    read1(16'h002f, value);
    check("CAM_PERIOD camera 3", value, 32'd44);
    read1(FRAME_COUNT_ADDR, value);
    check("FRAME_COUNT", value, 32'd4);
    read1(STICKY_ADDR, value);
    check("STICKY frame invalid camera 2", value, 32'h1 << 6);

    // two-wire write, read and a missing acknowledge
    write1(16'h0048, 32'h80_33_12_50);
    #20000;
    read1(16'h0049, value);
    check("TWI_STATUS 2 after write", value, 32'h0);
    write1(16'h0048, 32'h80_00_12_d0);
    #40000;
    read1(16'h0049, value);
    check("TWI_STATUS 2 after read", value, 32'h000000a5);
    write1(16'h0048, 32'h80_00_12_51);
    #40000;
    read1(16'h0049, value);
    check("TWI_STATUS 2 nack", value & 32'h300, 32'h200);

    // clock stretching
    stretch = 1;
    write1(16'h0048, 32'h80_44_13_50);
    #40000;
    read1(16'h0049, value);
    check("TWI_STATUS 2 after a stretched write", value & 32'h300, 32'h0);
    $display("     scl shortest high %0.0f ns and low %0.0f ns", scl_high_min, scl_low_min);
    check("SCL high at least two quarters", 32'(scl_high_min >= 2 * 8 * 20), 32'h1);
    check("SCL low at least two quarters", 32'(scl_low_min >= 2 * 8 * 20), 32'h1);
    check("SCL was stretched", 32'(scl_low_max >= 3000), 32'h1);

    if (errors == 0) $display("PASS control smoke");
    else $display("FAIL control smoke, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL control smoke, time-out");
    $finish;
  end

endmodule
