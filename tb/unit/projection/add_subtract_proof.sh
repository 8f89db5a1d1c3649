#!/bin/sh
# usage: tb/unit/projection/add_subtract_proof.sh BUILD_DIR
# Proves with yosys and its own ECP5 cell models that the carry-cell add-or-subtract equals
# the behavioural one, for every width and polarity the projection uses.
set -eu
build=$1
mkdir -p "$build"
command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
status=0
file=rtl/geometry/svm_projection_add_subtract.sv

for width in $(seq 11 32) 40; do
  for invert in 0 1; do
    name=width$width-invert$invert
    cat > "$build/$name.ys" <<SCRIPT
read_slang -U SYNTHESIS -G WIDTH=$width -G INVERT=$invert --top svm_projection_add_subtract $file
rename svm_projection_add_subtract gold
proc
design -stash behavioural
read_slang -D SYNTHESIS -G WIDTH=$width -G INVERT=$invert --top svm_projection_add_subtract $file
rename svm_projection_add_subtract gate
read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
hierarchy -check -top gate
proc
flatten
design -copy-from behavioural -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
SCRIPT
    if yosys -q -l "$build/$name.log" "$build/$name.ys" > /dev/null 2>&1 && grep -q "SUCCESS!" "$build/$name.log"; then
      echo "proved: $name"
    else
      echo "FAIL: $name (see $build/$name.log)"
      status=1
    fi
  done
done

[ $status -eq 0 ] && echo "PASS: add-or-subtract proved at every width" || echo "FAIL: add-or-subtract proof"
exit $status
