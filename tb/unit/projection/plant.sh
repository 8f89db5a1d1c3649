#!/bin/sh
# usage: tb/unit/projection/plant.sh BUILD_DIR
# Plants one change at a time in a copy of the projection RTL and passes only if the
# equivalence harness fails on every one of them.
set -eu
build=$1
mkdir -p "$build"
status=0

plant() {
  name=$1
  expression=$2
  folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/geometry/svm_projection*.sv "$folder/rtl/"
  sed -i "$expression" "$folder/rtl/svm_projection.sv"
  if cmp -s rtl/geometry/svm_projection.sv "$folder/rtl/svm_projection.sv"; then
    echo "FAIL: plant $name changed nothing"
    status=1
    return
  fi
  make -s -f tb/unit/projection/projection.mk BUILD="$folder" \
    projection_rtl="rtl/svm_pkg.sv $folder/rtl/svm_projection_pkg.sv rtl/resample/svm_resampler_multiplier.sv $folder/rtl/svm_projection_add_subtract.sv $folder/rtl/svm_projection_delay.sv $folder/rtl/svm_projection_table.sv $folder/rtl/svm_projection_tables.sv $folder/rtl/svm_projection.sv" \
    "$folder/full/projection_test" > "$folder/make.log" 2>&1 || { echo "FAIL: plant $name does not build"; status=1; return; }
  if "$folder/full/projection_test" --seed 3 --count 40000 > "$folder/run.log" 2>&1; then
    echo "FAIL: plant $name was not caught"
    status=1
  else
    echo "caught: plant $name ($(grep "^FAIL" "$folder/run.log" | tail -n 1))"
  fi
}

# rounding bit of the block normalization dropped
plant normalization "s/18'(aligned_5\[row\]\[0\] \&\& /18'(1'b0 \&\& /"
# no clamp where the normalization rounds up to 2^18
plant clamp "s/aligned_5\[row\]\[0\] \&\& !(\&aligned_5\[row\]\[18:1\])/aligned_5[row][0]/"
# inverse root truncated instead of rounded to 18 bits
plant root "s/19'(root_falling\[2\])/19'(1'b0)/"
# cosines below -1\/8 no longer held at the end of the angle tables
plant angle-clamp "s/position_sum\[21\] ? '0 :/1'b0 ? '0 :/"
# rounding half of a Horner step dropped
plant horner "s/28'(horner_product\[step\]\[17\])/28'(1'b0)/"
# r \/ a below one half no longer held at one half
plant ratio "s/if (ratio\[21\]) ratio_part <= '0;/if (1'b0) ratio_part <= '0;/"
# lens term wraps at 2^36 instead of saturating
plant lens "s/lens <= lens_sum\[36\] ? '1 : lens_sum\[35:0\];/lens <= lens_sum[35:0];/"
# gain rounded up to 2^18 kept in 18 bits instead of renormalized
plant gain "s/if (&gain_window) begin/if (1'b0) begin/"
# the length's shift flag reaches the offsets one projection late
plant shift "s/DEPTH(STAGE_GAIN - STAGE_COSINE_PRODUCT)/DEPTH(STAGE_GAIN - STAGE_COSINE_PRODUCT + 1)/"
# saturation one below the top of the range
plant saturation "s/return {value\[22\], {20{!value\[22\]}}};/return {value[22], {19{!value[22]}}, 1'b0};/"
# window one row too deep at the bottom edge
plant window "s/LAST_ROW = CAMERA_HEIGHT - 3/LAST_ROW = CAMERA_HEIGHT - 2/"

[ $status -eq 0 ] && echo "PASS: every plant caught" || echo "FAIL: a plant was not caught"
exit $status
