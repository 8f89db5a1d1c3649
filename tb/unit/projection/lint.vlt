`verilator_config
lint_off -file "*/rtl/svm_pkg.sv"
lint_off -file "rtl/svm_pkg.sv"
// every stage has a name, the module reads only some of them
lint_off -rule UNUSEDPARAM -file "*/svm_projection_pkg.sv" -match "*'STAGE_*"
// low bits of products and differences only carry or round into the bits kept
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'mantissa'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'cosine_product'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*_difference'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*_falling'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'gain_low'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'gain_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'offset_low_*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'sum'*"
// the upper angle segment reads the cosine, not the position
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'position'*"
// the angle table words are 34 and 35 bits wide in 36-bit entries
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'square_word'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'ratio_word'*"
// the table image is read in synthesis, the memory file in simulation
lint_off -rule UNUSEDPARAM -file "*/svm_projection_table.sv" -match "*'INIT'*"
