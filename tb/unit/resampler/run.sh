#!/usr/bin/env bash
# usage: tb/unit/resampler/run.sh BUILD_DIR short|full|plant
set -uo pipefail

build=${1:?usage: run.sh BUILD_DIR short|full|plant}
set_name=${2:?usage: run.sh BUILD_DIR short|full|plant}
root=$(pwd)
passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

for tool in verilator make g++ python3; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# model, renderer and geometry library
mkdir -p "$build"
make -s -f model/model.mk BUILD="$build/model" "$build/model/svm_model" "$build/model/svm_scene" \
    "$build/model/libgeometry.a" -j3 > "$build/model-build.log" 2>&1 \
    || { tail -n 20 "$build/model-build.log"; echo "FAIL: model build"; exit 1; }

# testbench on the RTL in the given folder
build_bench() {
    local rtl=$1
    bench=$build/bench/$(echo "$rtl" | tr / _)
    mkdir -p "$bench"
    verilator --cc --exe --build -j 3 -O2 --assert -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O2 \
        --top-module svm_resampler -Mdir "$bench" -o resampler_test \
        -CFLAGS "-O2 -std=c++17 -I$root/tb/models -I$root/model/include -I$root/model/resample" \
        -LDFLAGS "$root/$build/model/libgeometry.a" \
        rtl/svm_pkg.sv "$rtl/svm_resampler_multiplier.sv" "$rtl/svm_resampler_shift_add.sv" \
        "$rtl/svm_resampler.sv" \
        "$root/tb/unit/resampler/resampler_test.cpp" "$root/model/resample/resample.cpp" \
        "$root/model/resample/files.cpp" > "$bench/build.log" 2>&1 \
        || { tail -n 30 "$bench/build.log"; echo "FAIL: testbench build for $rtl"; exit 1; }
}

# a copy of the RTL with one change, which the testbench must catch
plant() {
    local name=$1 file=$2 edit=$3
    local copy=$build/plant/$name
    rm -rf "$copy" && mkdir -p "$copy"
    cp rtl/resample/*.sv "$copy"/
    sed -i "$edit" "$copy/$file"
    if cmp -s "rtl/resample/$file" "$copy/$file"; then
        result 1 "planted fault $name changes $file"
        return
    fi
    build_bench "$copy"
    expect_failure=$name run_case seam short 0 1
}

# render a scene, run the model with the sample trace, then the testbench on it
run_case() {
    local name=$1 size=$2 dropped=$3 seed=$4
    local scene=$build/cases/$name-$size
    local output=$scene/dropped$dropped
    local flags=()
    [ "$size" = full ] && flags=(--full)
    mkdir -p "$output"
    if [ ! -s "$scene/camera3.yuv" ]; then
        "$build/model/svm_scene" "$name" "$scene" "${flags[@]}" --no-reference > "$scene/scene.log" 2>&1 \
            || { result 1 "render $name $size"; return; }
    fi
    if [ ! -s "$output/samples.txt" ] || [ "$output/samples.txt" -ot "$build/model/svm_model" ]; then
        "$build/model/svm_model" --config "$size" --dropped "$dropped" --output "$output" \
            --samples "$output/samples.txt" "$scene/registers.txt" "$scene"/camera{0,1,2,3}.yuv \
            > "$output/model.log" 2>&1 || { result 1 "model $name $size dropped $dropped"; return; }
    fi
    "$bench/resampler_test" --config "$size" --dropped "$dropped" --seed "$seed" \
        --registers "$scene/registers.txt" --samples "$output/samples.txt" --model-output "$output" \
        > "$bench/$name-$size-$dropped.log" 2>&1
    local status=$?
    grep -h "^view\|^latency\|^PASS\|^FAIL\|^miss:" "$bench/$name-$size-$dropped.log" | head -n 12 | sed "s/^/    /"
    if [ -n "${expect_failure:-}" ]; then
        [ $status -ne 0 ] && grep -q "^FAIL" "$bench/$name-$size-$dropped.log"
        result $? "planted fault $expect_failure caught on $name $size dropped $dropped"
        return
    fi
    result $status "resampler $name $size dropped $dropped seed $seed"
    # full-size traces are over 500 MB each
    [ "$size" = full ] && [ $status -eq 0 ] && rm -f "$output/samples.txt"
}

# lint of the simulation and the synthesis view, and the generated port list
lint() {
    local sources=(rtl/resample/lint.vlt rtl/svm_pkg.sv rtl/resample/svm_resampler_multiplier.sv
        rtl/resample/svm_resampler_shift_add.sv rtl/resample/svm_resampler.sv)
    verilator --lint-only -Wall --top-module svm_resampler "${sources[@]}" > "$build/lint.log" 2>&1
    result $? "lint"
    verilator --lint-only -Wall -DSYNTHESIS --top-module svm_resampler rtl/resample/mult18x18d_blackbox.sv \
        "${sources[@]}" > "$build/lint-synthesis.log" 2>&1
    result $? "lint with SYNTHESIS"
    python3 rtl/resample/gen_mult18x18d_blackbox.py --check > "$build/blackbox-check.log" 2>&1
    result $? "rtl/resample/mult18x18d_blackbox.sv matches its generator"
}

case $set_name in
short)
    lint
    build_bench rtl/resample
    run_case seam short 0 1
    run_case ground short 0 2
    run_case panorama short 0 3
    run_case capped short 0 4
    run_case seam short 1 5
    run_case ground short 8 6
    ;;
full)
    build_bench rtl/resample
    run_case seam full 0 1
    run_case ground full 0 2
    run_case panorama full 0 3
    run_case capped full 0 4
    run_case seam full 1 5
    ;;
plant)
    # a seam pixel whose second sample names another pixel must stop the simulation
    build_bench rtl/resample
    scene=$build/cases/seam-short
    run_case seam short 0 1
    "$bench/resampler_test" --break-pairing --registers "$scene/registers.txt" \
        --samples "$scene/dropped0/samples.txt" --model-output "$scene/dropped0" > "$bench/break-pairing.log" 2>&1
    status=$?
    [ $status -ne 0 ] && grep -q "not followed by its second" "$bench/break-pairing.log"
    result $? "seam pairing assertion fires on a broken pair (exit $status)"
    plant vertical-rounding svm_resampler.sv "s/center_5\[column\], 10'd32}/center_5[column], 10'd0}/"
    plant chroma-component svm_resampler.sv "s/sample_1.x\[0\] ? words_1\[row\*4 + column\]\[31:24\]/!sample_1.x[0] ? words_1[row*4 + column][31:24]/"
    plant seam-hold svm_resampler.sv "s/(tag\[15\].kind == KIND_FETCH \&\& !tag\[15\].last)/(tag[15].kind == KIND_FETCH \&\& tag[15].last)/"
    plant hatch svm_resampler.sv "s/< 5'd4/< 5'd3/"
    plant shift-add svm_resampler_shift_add.sv "s/partial\[2\*index\] + partial\[2\*index+1\]/partial[2*index] - partial[2*index+1]/"
    ;;
*)
    echo "unknown set $set_name"
    exit 2
    ;;
esac

echo "resampler $set_name: $passed passed, $failed failed"
[ $failed -eq 0 ]
