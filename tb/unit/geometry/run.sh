#!/bin/sh
# usage: tb/unit/geometry/run.sh [standin|rtl]   (from the repository root)
set -u
projection=${1:-rtl}
build=${GEOMETRY_TB_BUILD:-build/geometry_rtl}
cases=tests/cases/registers

make -f tb/unit/geometry/geometry.mk GEOMETRY_TB_BUILD="$build" \
  "$build/${projection}_view0/geometry_test" "$build/${projection}_view1/geometry_test" || {
  echo "FAIL: build"; exit 1; }

failed=0
passed=0

# expect: pass or fail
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
  else
    failed=$((failed + 1)); echo "FAIL: view $view $* (status $status)"; tail -n 5 "$log"
  fi
}

if sh tb/unit/geometry/select_add_proof.sh "$build/proof" > "$build/proof.log" 2>&1; then
  passed=$((passed + 1)); echo "PASS: carry-cell select-and-add proved equal to the behavioural one"
else
  failed=$((failed + 1)); echo "FAIL: carry-cell select-and-add proof"; tail -n 5 "$build/proof.log"
fi

for view in 0 1; do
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

echo "geometry unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
