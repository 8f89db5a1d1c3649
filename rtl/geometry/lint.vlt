`verilator_config
// register structures carry fields that other units read
lint_off -rule UNUSEDSIGNAL -file "*/svm_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/svm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'view'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'camera'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'root_trial'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'slot_weighted'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'divided'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'entry'*"
// carry chains with the operation bit below the LSB keep only their upper bits
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'sum'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'turned'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'low'*"
// the interpolation keeps only the bits of the rounded step above the fraction
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry_lookup.sv" -match "*'rounded'*"
// the delay ring and the split queue sit in the file of the queue
lint_off -rule DECLFILENAME -file "*/svm_geometry_fifo.sv" -match "*svm_geometry_delay*"
lint_off -rule DECLFILENAME -file "*/svm_geometry_fifo.sv" -match "*svm_geometry_split_fifo*"
// every projection stage has a name, the module reads only some of them
lint_off -rule UNUSEDPARAM -file "*/svm_projection_pkg.sv" -match "*'STAGE_*"
// low bits of the projection's products and differences only carry or round into the bits kept
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'mantissa'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'cosine_product'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*_difference'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*_falling'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'gain_low'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'gain_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'offset_low_*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'sum'*"
// the upper angle segment of the projection reads the cosine, not the position
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'position'*"
// the projection's angle table words are 34 and 35 bits wide in 36-bit entries
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'square_word'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_projection.sv" -match "*'ratio_word'*"
// the projection table image is read in synthesis, the memory file in simulation
lint_off -rule UNUSEDPARAM -file "*/svm_projection_table.sv" -match "*'INIT'*"
