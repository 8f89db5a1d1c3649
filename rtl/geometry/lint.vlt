`verilator_config
// register structures carry fields that other units read
lint_off -rule UNUSEDSIGNAL -file "*/svm_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/svm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'view'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'camera'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'root_trial'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'slot_weighted'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'divided'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'back_slot_1'*"
// carry chains with the operation bit below the LSB and shifts that keep only their low bits
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'sum'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'turned'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry_root.sv" -match "*'shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry_root.sv" -match "*'mantissa_2'*"
// the interpolation sum keeps only the bits above the fraction
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry_table.sv" -match "*'sum_5'*"
// the delay ring sits in the file of the queue
lint_off -rule DECLFILENAME -file "*/svm_geometry_fifo.sv" -match "*svm_geometry_delay*"
lint_off -rule DECLFILENAME -file "*/svm_geometry_table.sv" -match "*svm_geometry_interpolate*"
lint_off -rule DECLFILENAME -file "*/svm_geometry_fifo.sv" -match "*svm_geometry_split_fifo*"
lint_off -rule UNUSEDSIGNAL -file "*/svm_geometry.sv" -match "*'entry'*"
