module svm_registers #(
  parameter int TWI_QUARTER = 125
) (
  input  logic                                          clk_ctrl,
  input  logic                                          reset_ctrl,
  input  logic                                          reset_ctrl_board,
  input  logic                                          clk_mem,
  input  logic                                          reset_mem,
  input  logic                                          reset_mem_board,

  // register bus pins, clk_ctrl
  input  logic                                          spi_sck,
  input  logic                                          spi_cs_n,
  input  logic                                          spi_mosi,
  output logic                                          spi_miso,
  output logic                                          spi_miso_oe,
  output logic                                          irq_n,

  // two-wire masters and link sideband, clk_ctrl
  output logic [5:0]                                    twi_scl_oe,
  output logic [5:0]                                    twi_sda_oe,
  input  logic [5:0]                                    twi_scl_in,
  input  logic [5:0]                                    twi_sda_in,
  input  logic [5:0]                                    link_lock,
  output logic [5:0]                                    link_pdb,

  // settings that act at once, clk_ctrl
  output logic [svm_pkg::CAMERAS-1:0][3:0]              cam_config,
  output logic                                          domain_reset_mem,
  output logic                                          domain_reset_pix0,
  output logic                                          domain_reset_pix1,
  output logic [svm_pkg::CAMERAS-1:0]                   domain_reset_cam,
  output logic                                          domain_reset_ctrl,

  // clk_mem side
  input  logic                                          frame_boundary,
  input  svm_pkg::view_events_t [svm_pkg::VIEWS-1:0]    view_events,
  input  logic [svm_pkg::VIEWS-1:0]                     view_running,
  input  logic [svm_pkg::CAMERAS-1:0]                   cam_frame_valid,
  input  logic [svm_pkg::CAMERAS-1:0]                   cam_frame_invalid,
  input  logic [svm_pkg::CAMERAS-1:0]                   cam_dropped,
  input  logic [svm_pkg::CAMERAS-1:0][31:0]             cam_period,
  input  logic [svm_pkg::CAMERAS-1:0]                   link_up,
  input  logic [svm_pkg::CAMERAS-1:0]                   camera_shown,
  output svm_pkg::camera_registers_t [svm_pkg::CAMERAS-1:0] camera_registers,
  output svm_pkg::view_registers_t [svm_pkg::VIEWS-1:0] view_registers,
  output logic                                          registers_applied
);

  import svm_regs_pkg::*;
  import svm_shadow_pkg::*;

  localparam int MASTERS = 6;
  localparam logic [31:0] DEVICE_ID = 32'h53564D31;

  // register bus
  logic        bus_write;
  logic        bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_read_valid;
  logic [31:0] bus_read_data;

  svm_spi_slave spi (
    .clk(clk_ctrl),
    .reset(reset_ctrl),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .spi_miso_oe,
    .bus_write,
    .bus_read,
    .bus_address,
    .bus_write_data,
    .bus_read_valid,
    .bus_read_data
  );

  // commit handshake
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } commit_state_t;

  commit_state_t commit_state;
  logic          commit_request;
  logic          commit_acknowledge;
  logic          acknowledge;
  logic          commit_busy;

  svm_bit_synchronizer acknowledge_sync (
    .clk(clk_ctrl),
    .in(commit_acknowledge),
    .out(acknowledge)
  );

  assign commit_request = commit_state == COMMIT_REQUEST;
  assign commit_busy = commit_state != COMMIT_IDLE || acknowledge;

  // shadow set, one RAM copy for read back and one for the apply side. A clk_ctrl reset
  // clears it with a sweep of both copies, 256 cycles, shorter than the first SPI data word.
  logic          bus_shadow_write;
  shadow_index_t bus_index;
  logic [23:0]   bus_value;
  logic          sweeping;
  shadow_index_t sweep_index;
  logic          held_write;
  shadow_index_t held_index;
  logic [23:0]   held_value;
  logic          shadow_write;
  shadow_index_t write_index;
  logic [23:0]   write_value;
  logic [23:0]   shadow_readback [0:SHADOW_WORDS-1];
  logic [23:0]   readback_data;

  assign bus_index = shadow_index(bus_address);
  assign bus_value = bus_write_data[23:0] & shadow_mask(bus_index);
  assign bus_shadow_write = bus_write && shadow_hit(bus_address) && shadow_format(bus_index) != '0 && !commit_busy;

  always_comb begin
    shadow_write = 1'b1;
    write_index = sweep_index;
    write_value = shadow_reset(sweep_index);
    if (!sweeping) begin
      shadow_write = held_write || bus_shadow_write;
      write_index = held_write ? held_index : bus_index;
      write_value = held_write ? held_value : bus_value;
    end
  end

  // a write that arrives during the sweep is held until the sweep ends
  always_ff @(posedge clk_ctrl) begin
    if (reset_ctrl) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
      held_write <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_index <= sweep_index + 8'd1;
        if (sweep_index == 8'hff)
          sweeping <= 1'b0;
      end
      if (sweeping && bus_shadow_write) begin
        held_write <= 1'b1;
        held_index <= bus_index;
        held_value <= bus_value;
      end else if (!sweeping) begin
        held_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctrl)
    if (shadow_write)
      shadow_readback[write_index] <= write_value;

  always_ff @(posedge clk_ctrl)
    readback_data <= shadow_readback[bus_index];

  svm_register_apply apply (
    .clk_ctrl,
    .shadow_write,
    .shadow_write_index(write_index),
    .shadow_write_data(write_value),
    .commit_request,
    .clk_mem,
    .reset(reset_mem),
    .board_reset(reset_mem_board),
    .frame_boundary,
    .commit_acknowledge,
    .applied(registers_applied),
    .camera_registers,
    .view_registers
  );

  // status snapshot from clk_mem
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic        snapshot_seen;
  logic [4:0]  snapshot_index;
  logic [31:0] snapshot_value;
  logic [11:0] snapshot_events;
  logic [9:0]  snapshot_levels;

  svm_status_counters counters (
    .clk(clk_mem),
    .reset(reset_mem),
    .frame_boundary,
    .view_events,
    .view_running,
    .cam_frame_valid,
    .cam_frame_invalid,
    .cam_dropped,
    .cam_period,
    .link_up,
    .camera_shown,
    .snapshot_request,
    .snapshot_acknowledge,
    .snapshot_index,
    .snapshot_value,
    .snapshot_events,
    .snapshot_levels
  );

  svm_bit_synchronizer snapshot_sync (
    .clk(clk_ctrl),
    .in(snapshot_request),
    .out(snapshot_seen)
  );

  logic        snapshot_take;
  logic [31:0] mirror [0:31];
  logic [31:0] mirror_data;
  logic [9:0]  levels;

  assign snapshot_take = !reset_ctrl && snapshot_seen != snapshot_acknowledge;

  // the snapshot bus has been stable since before its toggle left clk_mem
  always_ff @(posedge clk_ctrl) begin
    if (snapshot_take)
      mirror[snapshot_index] <= snapshot_value;
    mirror_data <= mirror[counter_slot(bus_address)];
  end

  function automatic logic [4:0] counter_slot(input logic [15:0] address);
    if (address[15:4] == 12'h001 && address[2:0] < 3'd6)
      return 5'd1 + 5'(address[3]) * 5'd6 + 5'(address[2:0]);
    if (address[15:4] == 12'h002)
      return 5'd13 + 5'(address[3:0]);
    return 5'd0;
  endfunction

  function automatic logic counter_hit(input logic [15:0] address);
    return address == FRAME_COUNT_ADDR ||
           (address[15:4] == 12'h001 && address[2:0] < 3'd6) ||
           address[15:4] == 12'h002;
  endfunction

  // registers acting at once
  logic [11:0] sticky;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [8:0]  domain_reset;
  logic [MASTERS-1:0][23:0] twi_control;
  logic [MASTERS-1:0]       twi_start;
  logic [MASTERS-1:0]       twi_busy;
  logic [MASTERS-1:0]       twi_nack;
  logic [MASTERS-1:0][7:0]  twi_data;
  logic [MASTERS-1:0]       lock;

  svm_bit_synchronizer #(.WIDTH(MASTERS)) lock_sync (
    .clk(clk_ctrl),
    .in(link_lock),
    .out(lock)
  );

  function automatic logic master_hit(input logic [15:0] address, input logic [1:0] offset);
    return address[15:5] == 11'h002 && address[1:0] == offset && address[4:2] < 3'(MASTERS);
  endfunction

  logic [2:0] master;
  logic [1:0] camera;

  // a cause that arrives with a clearing write stays set
  logic        write_refused;
  logic [11:0] sticky_set;
  logic [11:0] sticky_clear;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;

  assign write_refused = bus_write && shadow_hit(bus_address) && shadow_format(bus_index) != '0 && commit_busy;

  always_comb begin
    sticky_set = '0;
    sticky_set[STICKY_WRITE_REFUSED_LSB] = write_refused;
    if (snapshot_take) begin
      sticky_set[STICKY_UNDERRUN_LSB +: 2] = snapshot_events[1:0];
      sticky_set[STICKY_FRAME_INVALID_LSB +: 4] = snapshot_events[5:2];
      sticky_set[STICKY_CAMERA_DROPPED_LSB +: 4] = snapshot_events[9:6];
    end
    sticky_clear = (bus_write && bus_address == STICKY_ADDR) ? bus_write_data[11:0] : '0;

    irq_set[0] = commit_state == COMMIT_RELEASE && !acknowledge;
    irq_set[1] = snapshot_take && snapshot_events[10];
    irq_set[2] = snapshot_take && snapshot_events[11];
    irq_set[3] = sticky_set != '0;
    irq_clear = (bus_write && bus_address == IRQ_STATUS_ADDR) ? bus_write_data[3:0] : '0;
  end

  assign master = bus_address[4:2];
  assign camera = bus_address[1:0];

  always_ff @(posedge clk_ctrl) begin
    twi_start <= '0;
    if (reset_ctrl) begin
      commit_state <= COMMIT_IDLE;
      // The request toggle is not reset, so the acknowledge follows it through a reset. A cleared
      // acknowledge would take the last snapshot again whenever the toggle stands at 1.
      snapshot_acknowledge <= snapshot_seen;
      sticky <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      domain_reset <= '0;
      twi_control <= '0;
      levels <= '0;
    end else begin
      // commit
      unique case (commit_state)
        COMMIT_IDLE:
          if (bus_write && bus_address == COMMIT_ADDR && bus_write_data[0] && !acknowledge)
            commit_state <= COMMIT_REQUEST;
        COMMIT_REQUEST:
          if (acknowledge)
            commit_state <= COMMIT_RELEASE;
        COMMIT_RELEASE:
          if (!acknowledge)
            commit_state <= COMMIT_IDLE;
        default: commit_state <= COMMIT_IDLE;
      endcase

      sticky <= (sticky & ~sticky_clear) | sticky_set;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (snapshot_take) begin
        snapshot_acknowledge <= snapshot_seen;
        levels <= snapshot_levels;
      end

      if (bus_write && bus_address == IRQ_ENABLE_ADDR)
        irq_enable <= bus_write_data[3:0];
      if (bus_write && bus_address == DOMAIN_RESET_ADDR)
        domain_reset <= {bus_write_data[8] | domain_reset[8], bus_write_data[7:0] & 8'hf7};

      for (int m = 0; m < MASTERS; m++) begin
        // fields are held while the master is busy, because the engine reads them
        if (bus_write && master_hit(bus_address, 2'd0) && int'(master) == m && !twi_busy[m]) begin
          twi_control[m] <= bus_write_data[23:0];
          twi_start[m] <= bus_write_data[31];
        end
      end
    end
  end

  // link and capture settings survive a reset of this domain alone, because clearing them would
  // power the links down and stop capture, and the picture would go gray for several frames
  always_ff @(posedge clk_ctrl) begin
    if (reset_ctrl_board) begin
      link_pdb <= '0;
      cam_config <= '0;
    end else if (!reset_ctrl) begin
      for (int m = 0; m < MASTERS; m++)
        if (bus_write && master_hit(bus_address, 2'd2) && int'(master) == m)
          link_pdb[m] <= bus_write_data[0];

      if (bus_write && bus_address[15:2] == CAM_CONFIG_ADDR[15:2])
        cam_config[camera] <= bus_write_data[3:0];
    end
  end

  assign domain_reset_mem = domain_reset[0];
  assign domain_reset_pix0 = domain_reset[1];
  assign domain_reset_pix1 = domain_reset[2];
  assign domain_reset_cam = domain_reset[7:4];
  assign domain_reset_ctrl = domain_reset[8];

  always_ff @(posedge clk_ctrl)
    irq_n <= reset_ctrl || (irq_status & irq_enable) == '0;

  // two-wire masters share one engine, taken in turn from the lowest waiting master
  logic [MASTERS-1:0] twi_waiting;
  logic [2:0]         twi_selected;
  logic               engine_start;
  logic               engine_busy;
  logic               engine_busy_previous;
  logic               engine_nack;
  logic [7:0]         engine_data;
  logic               engine_scl_oe;
  logic               engine_sda_oe;
  logic [2:0]         next_master;
  logic               any_waiting;

  always_comb begin
    next_master = '0;
    any_waiting = 1'b0;
    for (int m = MASTERS - 1; m >= 0; m--)
      if (twi_waiting[m]) begin
        next_master = 3'(m);
        any_waiting = 1'b1;
      end
  end

  always_ff @(posedge clk_ctrl) begin
    engine_start <= 1'b0;
    engine_busy_previous <= engine_busy;
    if (reset_ctrl) begin
      twi_waiting <= '0;
      twi_selected <= '0;
      twi_nack <= '0;
      twi_data <= '0;
    end else begin
      twi_waiting <= twi_waiting | twi_start;
      if (!engine_busy && !engine_start && any_waiting) begin
        twi_selected <= next_master;
        engine_start <= 1'b1;
        twi_waiting[next_master] <= 1'b0;
      end
      if (engine_busy_previous && !engine_busy) begin
        twi_nack[twi_selected] <= engine_nack;
        if (twi_control[twi_selected][7] && !engine_nack)
          twi_data[twi_selected] <= engine_data;
      end
    end
  end

  always_comb
    for (int m = 0; m < MASTERS; m++)
      twi_busy[m] = twi_waiting[m] || (int'(twi_selected) == m && (engine_busy || engine_start));

  svm_twi_master #(.QUARTER(TWI_QUARTER)) twi_engine (
    .clk(clk_ctrl),
    .reset(reset_ctrl),
    .start(engine_start),
    .device(twi_control[twi_selected][6:0]),
    .read(twi_control[twi_selected][7]),
    .register_address(twi_control[twi_selected][15:8]),
    .write_data(twi_control[twi_selected][23:16]),
    .busy(engine_busy),
    .nack(engine_nack),
    .read_data(engine_data),
    .scl_oe(engine_scl_oe),
    .sda_oe(engine_sda_oe),
    .scl_in(twi_scl_in[twi_selected]),
    .sda_in(twi_sda_in[twi_selected])
  );

  always_ff @(posedge clk_ctrl)
    for (int m = 0; m < MASTERS; m++) begin
      twi_scl_oe[m] <= !reset_ctrl && int'(twi_selected) == m && engine_scl_oe;
      twi_sda_oe[m] <= !reset_ctrl && int'(twi_selected) == m && engine_sda_oe;
    end

  // read path, two cycles: RAM and mirror, then the final select
  logic [15:0] read_address;
  logic        read_pending;
  logic [31:0] now_value;

  always_comb begin
    now_value = '0;
    unique case (read_address)
      ID_ADDR: now_value = DEVICE_ID;
      COMMIT_ADDR: now_value = 32'(commit_busy);
      STATUS_ADDR: now_value = {18'd0, levels[9:8], levels[7:4], levels[3:0], 3'd0, commit_busy};
      STICKY_ADDR: now_value = {20'd0, sticky};
      IRQ_ENABLE_ADDR: now_value = {28'd0, irq_enable};
      IRQ_STATUS_ADDR: now_value = {28'd0, irq_status};
      DOMAIN_RESET_ADDR: now_value = {23'd0, domain_reset};
      default: ;
    endcase
    for (int m = 0; m < MASTERS; m++) begin
      if (master_hit(read_address, 2'd0) && int'(read_address[4:2]) == m)
        now_value = {8'd0, twi_control[m]};
      if (master_hit(read_address, 2'd1) && int'(read_address[4:2]) == m)
        now_value = {22'd0, twi_nack[m], twi_busy[m], twi_data[m]};
      if (master_hit(read_address, 2'd2) && int'(read_address[4:2]) == m)
        now_value = {23'd0, lock[m], 7'd0, link_pdb[m]};
    end
    if (read_address[15:2] == CAM_CONFIG_ADDR[15:2])
      now_value = {28'd0, cam_config[read_address[1:0]]};
  end

  shadow_index_t read_index;
  logic          read_swept;

  assign read_index = shadow_index(read_address);

  always_ff @(posedge clk_ctrl) begin
    read_pending <= bus_read && !reset_ctrl;
    read_address <= bus_address;
    read_swept <= !sweeping || bus_index < sweep_index;
    bus_read_valid <= read_pending;
    if (shadow_hit(read_address) && shadow_format(read_index) != '0)
      bus_read_data <= shadow_extend(read_index, read_swept ? readback_data : shadow_reset(read_index));
    else if (counter_hit(read_address))
      bus_read_data <= mirror_data;
    else
      bus_read_data <= now_value;
  end

endmodule
