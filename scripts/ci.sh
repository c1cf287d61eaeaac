#!/usr/bin/env bash
# Every CI step runs even when an earlier one fails; the last line counts them.
set -u
cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
    tail -25 "$log_dir/$name.log"
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN (every miss pending) or
# PARTIAL (checks left out by --only or --early), and fails otherwise.
function_checks() {
  local out=build/signoff/ci_function
  signoff run signoff/ercolano.toml --only lock,design,bench,mutants,coverage --out "$out" | tee "$log_dir/function.txt"
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log_dir/function.txt"
}

step model_selftest python3 model/selftest.py
step model_schedule python3 model/schedule.py
step xcheck bash tests/xcheck/run.sh
step unit_infra make -C tests/unit/infra all
step unit_lanes sh tests/unit/lanes/run.sh
step unit_search python3 tests/unit/search/run.py
step whitebox sh tb/whitebox.sh
step signoff_function function_checks
step flow_placement make ci-flow NUM_THREADS="$threads"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
