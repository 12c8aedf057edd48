#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh  Continuous integration steps, in groups side by side
# ----------------------------------------------------------------------------
# Group one runs the models' tests, the unit benches and the bench at both
# levels through the sign-off command; group two runs the slice's layout
# through placement with its checks, then the early runs. Every step runs even
# after a failure. A failing step whose name stands as a key without a colon in
# signoff/pending is a listed miss, printed as such; any other failure fails CI.
set -u
mkdir -p build/ci
JOBS=${JOBS:-4}

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> build/ci/results.$group
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending" >> build/ci/results.$group
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >> build/ci/results.$group
  fi
  tail -1 build/ci/results.$group
  case $(tail -1 build/ci/results.$group) in
    PASS*) ;;
    *) tail -25 build/ci/$name.log ;;
  esac
}

# functional group
functional() {
  group=functional
  run_step model-test   make model-test
  run_step unit-parser  make -C tests/unit/parser
  run_step unit-reply   make -C tests/unit/reply
  run_step unit-lanes   bash tests/unit/lanes/run.sh
  run_step unit-top     make -C tests/unit/top
  run_step four-state   make four-state
  run_step rtl-targets  bash scripts/rtl_targets.sh
  run_step rtl-target-cases  bash scripts/rtl_targets.sh --cases
  run_step bench-top    make bench-top JOBS=$JOBS
  run_step bench-slice  make bench-slice JOBS=$JOBS
  run_step coverage     make coverage JOBS=$JOBS
  run_step check-cases  make check-utilization-cases check-slvt-cases check-ir-cases
}

# layout group
layout() {
  group=layout
  run_step slice-place        make slice-report
  run_step slice-constraints  make slice-constraints
  run_step slice-layout       make slice-layout
  run_step slice-flow-cases   make slice-flow-cases
  run_step slice-check        make slice-check
  run_step slice-check-cases  make slice-check-cases
  run_step slice-equivalence  make slice-equivalence
  run_step slice-views        make slice-corner-views
  early_slice &
  group=layout
  run_step slice-scan-shift   make slice-scan-shift
  run_step top-early          make top-early
  wait
}

# The sign-off command's mutant draws, one group for each level, since
# one after the other they take over 20 minutes
mutants_slice() {
  group=mutants-slice
  run_step mutants-slice      make mutants-slice JOBS=$JOBS
}

mutants_top() {
  group=mutants-top
  run_step mutants-top        make mutants-top JOBS=$JOBS
}

# the slice's early run beside the top's, both on the placed slice
early_slice() {
  group=early
  run_step slice-early        make slice-early
}

rm -f build/ci/results.*
functional &
first=$!
layout &
second=$!
mutants_slice &
third=$!
mutants_top &
fourth=$!
wait $first $second $third $fourth

cat build/ci/results.functional build/ci/results.layout build/ci/results.early build/ci/results.mutants-slice \
  build/ci/results.mutants-top > build/ci/results.txt
echo "---- summary"
cat build/ci/results.txt
passed=$(grep -c '^PASS' build/ci/results.txt)
missed=$(grep -c '^MISS' build/ci/results.txt)
failed=$(grep -c '^FAIL' build/ci/results.txt)
echo "ci: $passed steps passed, $missed listed misses, $failed unlisted failures"
[ "$failed" -eq 0 ]
