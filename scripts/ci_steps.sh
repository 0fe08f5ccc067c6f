#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with the count.
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

config=signoff/corsica_ldpc.toml

step model python3 -m pytest -q tests/test_model.py
step tables make table-check table-check-bad
step signoff-function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
step flow make ci-flow
step equivalence make equivalence
step early make early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
