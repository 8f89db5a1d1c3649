rtl/svm_pkg.sv
rtl/svm_regs_pkg.sv
rtl/svm_config_pkg.sv
rtl/control/svm_shadow_pkg.sv
rtl/clocks_resets.sv
rtl/control/svm_bit_synchronizer.sv
rtl/control/svm_register_apply.sv
rtl/control/svm_registers.sv
rtl/control/svm_spi_slave.sv
rtl/control/svm_status_counters.sv
rtl/control/svm_twi_master.sv
rtl/output/svm_frame_boundary.sv
rtl/output/svm_line_fifo.sv
rtl/output/svm_output.sv
rtl/output/svm_position_sync.sv
rtl/output/svm_raster.sv
rtl/memory/svm_arbiter.sv
rtl/memory/svm_block_buffer.sv
rtl/memory/svm_capture.sv
rtl/memory/svm_frame_rotation.sv
rtl/memory/svm_link_monitor.sv
rtl/memory/svm_memory.sv
rtl/memory/svm_memory_synchronizer.sv
rtl/memory/svm_sdram_controller.sv
rtl/memory/svm_stripe_ram.sv
rtl/cache/svm_tile_cache.sv
rtl/cache/svm_tile_cache_bank.sv
rtl/cache/svm_tile_cache_channel.sv
rtl/cache/svm_tile_cache_queue.sv
rtl/geometry/svm_projection_pkg.sv
rtl/geometry/svm_projection_tables.sv
rtl/geometry/svm_geometry.sv
rtl/geometry/svm_geometry_divider.sv
rtl/geometry/svm_geometry_fifo.sv
rtl/geometry/svm_geometry_math.sv
rtl/geometry/svm_geometry_lookup.sv
rtl/geometry/svm_projection_add_subtract.sv
rtl/geometry/svm_projection.sv
rtl/geometry/svm_projection_delay.sv
rtl/geometry/svm_projection_table.sv
rtl/resample/svm_resampler.sv
rtl/resample/svm_resampler_multiplier.sv
rtl/resample/svm_resampler_shift_add.sv
rtl/svm_core.sv
