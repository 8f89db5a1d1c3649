#!/bin/sh
# usage: tests/cases/review_model.sh [BUILD]   (from the repository root)
set -u
build=${1:-build/review_model}
review=tests/cases/review
mkdir -p "$build/generated"

failed=0
passed=0

if g++ -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/tables -Imodel/geometry -o "$build/review_model" \
     tests/cases/review_model.cpp model/geometry/geometry.cpp model/geometry/double.cpp model/geometry/registers.cpp &&
   g++ -std=c++17 -O2 -Imodel/include -Itests/model -o "$build/review_points" tests/cases/review_points.cpp \
     model/geometry/registers.cpp; then :
else
  echo "FAIL: build"; exit 1
fi

# the committed sets must be what their generator writes
if "$build/review_points" "$build/generated"; then
  stale=0
  for file in "$review"/*.txt; do
    cmp -s "$file" "$build/generated/$(basename "$file")" || { echo "stale: $file"; stale=1; }
  done
  [ "$(ls "$build/generated" | wc -l)" -eq "$(ls "$review"/*.txt | wc -l)" ] || stale=1
  if [ $stale -eq 0 ]; then passed=$((passed + 1)); echo "PASS: review register sets match tests/cases/review_points.cpp"
  else failed=$((failed + 1)); echo "FAIL: review register sets"; fi
else
  failed=$((failed + 1)); echo "FAIL: review register set generator"
fi

# expect: pass, or unmet (the run must report an unmet expectation)
check() {
  expect=$1
  view=$2
  shift 2
  log=$build/last.log
  timeout 300 "$build/review_model" --view "$view" "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    passed=$((passed + 1)); echo "PASS: view $view $*"
  elif [ "$expect" = unmet ] && [ $status -eq 1 ] && grep -q "^expect FAIL" "$log"; then
    passed=$((passed + 1)); echo "PASS (expectation unmet as it must be): view $view $*"
  else
    failed=$((failed + 1)); echo "FAIL: view $view $* (status $status)"; tail -n 3 "$log"
  fi
  grep -E "^(show|expect) " "$log" | sed 's/^/  /'
}

# the same directed points as the geometry unit test, judged on the model's own samples
for view in 0 1; do
  if [ $view -eq 0 ]; then
    width=192 line=54 middle=96 r9=156 band10=17,25 band20=39,46 single=130,140
  else
    width=128 line=36 middle=64 r9=104 band10=10,18 band20=24,32 single=118,128
  fi
  last=$((width - 1))
  column_end=$((2 * line - 1))

  check pass $view --registers $review/s2_ground_ranking.txt --show $middle,$line --expect-nearest $middle,$line,0
  check pass $view --registers $review/s2_ground_ranking.txt --dropped 0x1 --expect-gray $middle,$line,0
  check unmet $view --registers $review/s2_ground_ranking_swapped.txt --expect-nearest $middle,$line,0
  check unmet $view --registers $review/s2_ground_ranking_swapped.txt --dropped 0x1 --expect-gray $middle,$line,0

  check pass $view --registers $review/r9_ground_fade.txt --show $r9,$line --expect-nearest $r9,$line,0 \
    --expect-fade 0,$line,$last,$line,0 --expect-smooth 0,$line,$last,$line,0,40
  check unmet $view --registers $review/r9_ground_fade.txt --expect-smooth 0,$line,$last,$line,0,8

  check pass $view --registers $review/r9_panorama_fade.txt --expect-fade 0,0,$last,0,0 \
    --expect-smooth 0,0,$last,0,0,40
  check unmet $view --registers $review/r9_panorama_fade_narrow.txt --expect-fade 0,0,$last,0,0

  for name in r9_camera_axis r9_camera_axis_shared; do
    check pass $view --registers $review/$name.txt --show $middle,$line --expect-axis $middle,$line,0 \
      --expect-smooth 0,$line,$last,$line,0,24 --expect-smooth $middle,0,$middle,$column_end,0,24
  done
  check unmet $view --registers $review/r9_camera_axis.txt --expect-axis $middle,$line,1

  check pass $view --registers $review/r9_second_third_swap.txt --show 0,$((line - 1)) --show 0,$line \
    --expect-swap 0,0,0,$column_end,0,24
  check unmet $view --registers $review/r9_second_third_swap.txt --expect-swap 0,0,0,$((line - 10)),0,24

  check pass $view --registers $review/s1_level_band10.txt --expect-seams $line,$band10
  check pass $view --registers $review/s1_level_band20.txt --expect-seams $line,$band20
  check pass $view --registers $review/s1_level_single.txt --expect-seams $line,$single
  check unmet $view --registers $review/s1_level_band20.txt --expect-seams $line,$band10
done

echo "review points on the model: $passed passed, $failed failed"
[ $failed -eq 0 ]
