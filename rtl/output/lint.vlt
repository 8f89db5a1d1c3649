`verilator_config
// the common package carries constants and functions for other units
lint_off -rule UNUSEDPARAM -file "*/svm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/svm_pkg.sv"
// the underrun count and the frame start toggle start from their power-up values and are never reset,
// and the fetch and substitute flags that step the count are low before the first reset
lint_off -rule PROCASSINIT -file "*/svm_line_fifo.sv" -match "*missing_*"
lint_off -rule PROCASSINIT -file "*/svm_line_fifo.sv" -match "*fetched*"
lint_off -rule PROCASSINIT -file "*/svm_line_fifo.sv" -match "*substituted*"
lint_off -rule PROCASSINIT -file "*/svm_raster.sv" -match "*toggle*"
// the ring is a true dual-port block RAM written from both clocks
lint_off -rule MULTIDRIVEN -file "*/svm_line_fifo.sv" -match "*ring*"
