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

step model python3 -m pytest -q tests/test_model.py tests/test_eco_scratch.py tests/test_compare_models.py
step tables make table-check table-check-bad

# 850 MHz grade
step signoff-function signoff run signoff/corsica_ldpc.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci-function
step flow make ci-flow
step equivalence make equivalence
step early make early

# 1 GHz grade: the same RTL and bench, so the mutant draw and coverage are left to the 850 MHz level
step signoff-function-1ghz signoff run signoff/corsica_ldpc_1ghz.toml --only lock,design,bench -j 8 \
  --out build/1ghz/signoff/ci-function
step flow-1ghz make GRADE=1ghz ci-flow
step equivalence-1ghz make GRADE=1ghz equivalence
step early-1ghz make GRADE=1ghz early

# Release 1.2.1, the ECO levels: the patched copy, its cases and bench runs, a
# synthesis of the patched RTL, and each level's function and early checks
step eco-source make eco-source
step eco-source-1ghz make GRADE=1ghz eco-source
step eco-cases make eco-cases eco-cases-bad
step eco-regression make eco-regression
step signoff-function-eco signoff run signoff/corsica_ldpc_eco1.toml --only lock,design,bench -j 8 \
  --out build/eco/signoff/ci-function
step early-eco make eco-synth eco-early
step signoff-function-eco-1ghz signoff run signoff/corsica_ldpc_1ghz_eco1.toml --only lock,design,bench -j 8 \
  --out build/1ghz/eco/signoff/ci-function
step early-eco-1ghz make GRADE=1ghz eco-synth eco-early

# Release 1.3, the compact derivative: its own patched copy, its function
# checks, the flow through placement with the derivative's floorplan check,
# equivalence, the early checks and the reset simulation that sees the mode
# register
step eco-source-compact make GRADE=compact eco-source
step signoff-function-compact signoff run signoff/corsica_ldpc_compact.toml --only lock,design,bench -j 8 \
  --out build/compact/signoff/ci-function
step flow-compact make GRADE=compact ci-flow
step equivalence-compact make GRADE=compact equivalence
step early-compact make GRADE=compact early
step reset-mode-compact make GRADE=compact reset-mode-x reset-mode-x-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
