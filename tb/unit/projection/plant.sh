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
    projection_rtl="rtl/svm_pkg.sv $folder/rtl/svm_projection_pkg.sv rtl/resample/svm_resampler_multiplier.sv $folder/rtl/svm_projection_delay.sv $folder/rtl/svm_projection_table.sv $folder/rtl/svm_projection.sv" \
    "$folder/full/projection_test" > "$folder/make.log" 2>&1 || { echo "FAIL: plant $name does not build"; status=1; return; }
  if "$folder/full/projection_test" --seed 3 --count 40000 > "$folder/run.log" 2>&1; then
    echo "FAIL: plant $name was not caught"
    status=1
  else
    echo "caught: plant $name ($(tail -n 1 "$folder/run.log"))"
  fi
}

# rounding bit of the block normalization dropped
plant normalization "s/aligned_6\[row\]\[18:1\] + 18'(aligned_6\[row\]\[0\])/aligned_6[row][18:1]/"
# no clamp where the normalization rounds up to 2^18
plant clamp "s/normal_7\[row\] <= &aligned_6\[row\] ?/normal_7[row] <= 1'b0 ?/"
# cosines below -1/8 no longer held at the end of the angle tables
plant angle-clamp "s/else if (cosine >= 18'(1 << 14)) position <= '0;/else if (cosine >= 18'(1 << 15)) position <= '0;/"
# rounding half of a Horner step dropped
plant horner "s/SHIFT'(0), 1'b1, 17'd0/SHIFT'(0), 1'b0, 17'd0/"
# r \/ a no longer held at zero when the polynomial goes negative
plant ratio "s/if (ratio_sum < 0) ratio <= '0;/if (1'b0) ratio <= '0;/"
# lens term wraps instead of saturating
plant lens "s/lens <= lens_rounded\[18\] ? 18'h3ffff : lens_rounded\[17:0\];/lens <= lens_rounded[17:0];/"
# the length's shift flag reaches the offsets one projection late
plant shift "s/DEPTH(STAGE_OFFSET_PRODUCTS - STAGE_COSINE_PRODUCT)/DEPTH(STAGE_OFFSET_PRODUCTS - STAGE_COSINE_PRODUCT + 1)/"
# saturation one below the top of the range
plant saturation "s/if (value > 23'sd1048575) return 21'sd1048575;/if (value > 23'sd1048574) return 21'sd1048574;/"
# window one row too deep at the bottom edge
plant window "s/LAST_ROW = CAMERA_HEIGHT - 3/LAST_ROW = CAMERA_HEIGHT - 2/"

[ $status -eq 0 ] && echo "PASS: every plant caught" || echo "FAIL: a plant was not caught"
exit $status
