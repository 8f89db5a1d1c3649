#!/bin/sh
# short runs of the trace model and self-tests of its checks
set -u
build=${1:?usage: trace_short.sh BUILD}
trace=$build/svm_trace
out=$build/short
mkdir -p "$out"
failures=0

note() { echo "$1 $2"; [ "$1" = pass ] || failures=$((failures + 1)); }

# run NAME EXPECTED_EXIT ARGS...; the report must end in a result line and hold all fourteen checks
run() {
  name=$1
  expected=$2
  shift 2
  "$trace" "$@" > "$out/$name.txt" 2> "$out/$name.err"
  code=$?
  if [ "$code" -ne "$expected" ]; then
    note FAIL "$name: exit $code, expected $expected"
    sed 's/^/  /' "$out/$name.err"
    return 1
  fi
  [ "$expected" -eq 2 ] && { note pass "$name: refused"; return 0; }
  checks=$(grep -c '^check [a-z0-9_]* \(PASS\|FAIL\|SKIP\) value ' "$out/$name.txt")
  if [ "$checks" -ne 14 ] || ! grep -q '^result \(PASS\|FAIL\)$' "$out/$name.txt"; then
    note FAIL "$name: report incomplete ($checks checks)"
    return 1
  fi
  note pass "$name: exit $code"
}

# short size, stand-in scene and the case generator's scene
run short_panorama 0 --size short --kind panorama
run short_seam 0 --size short --kind seam
run short_edge 0 --size short --kind edge

generator=$build/svm_scene
if g++ -std=c++17 -O2 -o "$generator" tests/cases/svm_scene.cpp; then
  for scene in panorama seam ground; do
    mkdir -p "$out/case_$scene"
    if "$generator" "$scene" "$out/case_$scene" --no-cameras --no-reference; then
      run "case_$scene" 0 --size short --regs "$out/case_$scene/registers.txt"
    else
      note FAIL "case generator $scene"
    fi
  done
else
  note FAIL "case generator does not build"
fi

# self-tests: the checks must catch a cache that is too small or has too few ways
if run small_cache 1 --size short --kind panorama --blocks 64 --ways 2; then
  grep -q '^check footprint_view0 FAIL' "$out/small_cache.txt" && note pass "64-block cache fails footprint" ||
    note FAIL "64-block cache passed the footprint check"
fi
# the credit throttles refills, so the cache is judged without it
if run direct_mapped 1 --size full --kind panorama --pitch 45 --ways 1 --queue-depth 128 --credit off; then
  grep -q '^check overfetch_view0 FAIL' "$out/direct_mapped.txt" && note pass "direct-mapped cache fails overfetch" ||
    note FAIL "direct-mapped cache passed the overfetch check"
fi

# the channel checks must catch the widest band with the line's caps and no refill credit
if run widest_band 1 --size full --kind panorama --pitch 30 --band 3.99998 --cap-clamp off --credit off; then
  grep -q '^check channel_a_peak FAIL' "$out/widest_band.txt" && note pass "widest band without clamp or credit fails the channel peak" ||
    note FAIL "widest band without clamp or credit passed the channel peak"
  grep -q '^check channel_a_refill_burst FAIL' "$out/widest_band.txt" && note pass "same run fails the refill burst" ||
    note FAIL "widest band without clamp or credit passed the refill burst"
fi

# bad input is refused
printf '0100 0003FCED\n0101 nothex\n' > "$out/bad_input.regs"
run bad_registers 2 --size short --regs "$out/bad_input.regs"
run bad_option 2 --size short --ways 3

echo "trace short: $failures failures"
[ "$failures" -eq 0 ]
