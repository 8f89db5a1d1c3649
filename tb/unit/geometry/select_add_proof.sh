#!/bin/sh
# usage: tb/unit/geometry/select_add_proof.sh BUILD_DIR
# Proves with yosys and its own ECP5 cell models that the carry-cell select-and-add equals the
# behavioural one at the widths the unit uses, and that a copy with one wrong LUT bit is not
# proved, so that the proof is seen to fail.
set -eu
build=$1
mkdir -p "$build"
command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
status=0
file=rtl/geometry/svm_geometry_select_add.sv
cells=rtl/geometry/svm_projection_add_subtract.sv

sed 's/16'"'"'h665a/16'"'"'h665b/' "$file" > "$build/select_add_planted.sv"
cmp -s "$file" "$build/select_add_planted.sv" && { echo "FAIL: planted copy equals the source"; exit 1; }

# prove WIDTH SOURCE LOG
prove() {
  cat > "$build/$3.ys" <<SCRIPT
read_slang -U SYNTHESIS -G WIDTH=$1 --top svm_geometry_select_add $2
rename svm_geometry_select_add gold
proc
design -stash behavioural
read_slang -D SYNTHESIS -G WIDTH=$1 --top svm_geometry_select_add $2 $cells
rename svm_geometry_select_add gate
read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
hierarchy -check -top gate
proc
flatten
design -copy-from behavioural -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
SCRIPT
  yosys -q -l "$build/$3.log" "$build/$3.ys" > /dev/null 2>&1 && grep -q "SUCCESS!" "$build/$3.log"
}

for width in 3 4 59 80; do
  if prove $width $file width$width; then
    echo "proved: width $width"
  else
    echo "FAIL: width $width (see $build/width$width.log)"
    status=1
  fi
done

if prove 59 "$build/select_add_planted.sv" planted; then
  echo "FAIL: the planted LUT bit was proved equal"
  status=1
else
  echo "not proved, as it must not be: planted LUT bit"
fi

[ $status -eq 0 ] && echo "PASS: select-and-add proved" || echo "FAIL: select-and-add proof"
exit $status
