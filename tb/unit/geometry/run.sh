#!/bin/sh
# usage: tb/unit/geometry/run.sh [standin|rtl]   (from the repository root)
set -u
projection=${1:-rtl}
build=${GEOMETRY_TB_BUILD:-build/geometry_rtl}
cases=tests/cases/registers
review=tests/cases/review

make -f tb/unit/geometry/geometry.mk GEOMETRY_TB_BUILD="$build" \
  "$build/${projection}_view0/geometry_test" "$build/${projection}_view1/geometry_test" || {
  echo "FAIL: build"; exit 1; }

failed=0
passed=0

# the review register sets must be what their generator writes
generated=$build/review_cases
mkdir -p "$generated"
if g++ -std=c++17 -O2 -Imodel/include -Itests/model -o "$build/review_points" tests/cases/review_points.cpp \
     model/geometry/registers.cpp && "$build/review_points" "$generated"; then
  stale=0
  for file in "$review"/*.txt; do
    cmp -s "$file" "$generated/$(basename "$file")" || { echo "stale: $file"; stale=1; }
  done
  [ "$(ls "$generated" | wc -l)" -eq "$(ls "$review"/*.txt | wc -l)" ] || { echo "generated and committed sets differ in number"; stale=1; }
  if [ $stale -eq 0 ]; then passed=$((passed + 1)); echo "PASS: review register sets match tests/cases/review_points.cpp"
  else failed=$((failed + 1)); echo "FAIL: review register sets"; fi
  if cmp -s "$generated/s2_ground_ranking.txt" "$review/s2_ground_ranking_swapped.txt"; then
    failed=$((failed + 1)); echo "FAIL: comparison of a changed register set"
  else passed=$((passed + 1)); echo "PASS (fails as it must): comparison of a changed register set"; fi
else
  failed=$((failed + 1)); echo "FAIL: review register set generator"
fi

# expect: pass, fail (model comparison must fail) or unmet (an expectation must fail with no mismatch)
check() {
  expect=$1
  view=$2
  shift 2
  log=$build/${projection}_view$view/last.log
  timeout 1200 "$build/${projection}_view$view/geometry_test" "$@" > "$log" 2>&1
  status=$?
  summary=$(grep -E "^view " "$log" | head -n 1)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    passed=$((passed + 1)); echo "PASS: $summary"
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q "^FAIL" "$log" && grep -q "mismatches" "$log"; then
    passed=$((passed + 1)); echo "PASS (fails as it must): $summary"
  elif [ "$expect" = unmet ] && [ $status -eq 1 ] && grep -q "^expect FAIL" "$log" && grep -q " 0 mismatches" "$log"; then
    passed=$((passed + 1)); echo "PASS (expectation unmet as it must be): $summary"
  else
    failed=$((failed + 1)); echo "FAIL: view $view $* (status $status)"; tail -n 5 "$log"
  fi
  grep -E "^(show|expect) " "$log" | sed 's/^/  /'
}

# BLEND_BAND 0 puts every cut at the nearest camera's angle, which then keeps a weight of its own
band0=$build/seam_band0.txt
{ grep -iv "^02[15]a " $cases/seam_short.txt && printf '021A 00000000\n025A 00000000\n'; } > "$band0"

for view in 0 1; do
  check pass $view --registers "$band0"
  for name in seam panorama ground capped; do
    check pass $view --registers $cases/${name}_short.txt --seed 3
  done
  check pass $view --registers $cases/seam_short.txt --dropped 0x1 --ready 0.5
  check pass $view --registers $cases/panorama_short.txt --dropped 0x6
  check pass $view --registers $cases/ground_short.txt --dropped 0x8 --ready 1.0
  check pass $view --registers $cases/capped_short.txt --dropped 0x2
  check pass $view --registers $cases/seam_short.txt --disable
  check pass $view --registers $cases/seam_short.txt --late
  check fail $view --registers $cases/seam_short.txt --plant 1
  check fail $view --registers $cases/panorama_short.txt --plant 2
done

# directed review points, the ground point of S2 and the R9 point sit on the view's middle line
for view in 0 1; do
  if [ $view -eq 0 ]; then
    width=192 line=54 middle=96 r9=156 band10=17,25 band20=39,46 single=130,140
  else
    width=128 line=36 middle=64 r9=104 band10=10,18 band20=24,32 single=118,128
  fi
  last=$((width - 1))
  column_end=$((2 * line - 1))

  # S2, front camera ranked nearest at ground point (7, 4.5, 0) m
  check pass $view --registers $review/s2_ground_ranking.txt --show $middle,$line --expect-nearest $middle,$line,0
  check pass $view --registers $review/s2_ground_ranking.txt --dropped 0x1 --expect-gray $middle,$line,0
  check unmet $view --registers $review/s2_ground_ranking_swapped.txt --expect-nearest $middle,$line,0
  check unmet $view --registers $review/s2_ground_ranking_swapped.txt --dropped 0x1 --expect-gray $middle,$line,0

  # R9, the ground point near 2:1 and the fade toward the front camera
  check pass $view --registers $review/r9_ground_fade.txt --show $r9,$line --expect-nearest $r9,$line,0 \
    --expect-fade 0,$line,$last,$line,0 --expect-smooth 0,$line,$last,$line,0,40
  check unmet $view --registers $review/r9_ground_fade.txt --expect-smooth 0,$line,$last,$line,0,8

  # R9, the weight tests' 2:1 sweep, and a band too narrow for camera 0 to keep a weight in it
  check pass $view --registers $review/r9_panorama_fade.txt --expect-fade 0,0,$last,0,0 \
    --expect-smooth 0,0,$last,0,0,40
  check unmet $view --registers $review/r9_panorama_fade_narrow.txt --expect-fade 0,0,$last,0,0

  # R9, camera axis with ANGLE_MIN 5 degrees in view 0 and 0 in view 1
  for name in r9_camera_axis r9_camera_axis_shared; do
    check pass $view --registers $review/$name.txt --show $middle,$line --expect-axis $middle,$line,0 \
      --expect-smooth 0,$line,$last,$line,0,24 --expect-smooth $middle,0,$middle,$column_end,0,24
  done
  check unmet $view --registers $review/r9_camera_axis.txt --expect-axis $middle,$line,1

  # R9, second and third cameras change places between lines H/2 - 1 and H/2
  check pass $view --registers $review/r9_second_third_swap.txt --show 0,$((line - 1)) --show 0,$line \
    --expect-swap 0,0,0,$column_end,0,24
  check unmet $view --registers $review/r9_second_third_swap.txt --expect-swap 0,0,0,$((line - 10)),0,24

  # S1, level four-camera panorama, seams within SECOND_CAP and the band's share of the horizon line
  check pass $view --registers $review/s1_level_band10.txt --expect-seams $line,$band10
  check pass $view --registers $review/s1_level_band20.txt --expect-seams $line,$band20
  check pass $view --registers $review/s1_level_single.txt --expect-seams $line,$single
  check unmet $view --registers $review/s1_level_band20.txt --expect-seams $line,$band10
done

echo "geometry unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
