`verilator_config
// the shared package carries items for every unit, so a unit lint sees most of them unused
lint_off -rule UNUSEDPARAM -file "*/svm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/svm_pkg.sv"
// the pins and the power-up sequence start from their reset values at configuration too
lint_off -rule PROCASSINIT -file "*/svm_sdram_controller.sv"
// the capture toggles are never reset and start from their power-up values
lint_off -rule PROCASSINIT -file "*/svm_capture.sv" -match "*_toggle*"
lint_off -rule PROCASSINIT -file "*/svm_capture.sv" -match "*frame_*"
// the clk_mem handshake state follows the camera in reset and starts from its power-up value
lint_off -rule PROCASSINIT -file "*/svm_capture.sv" -match "*mem_state*"
