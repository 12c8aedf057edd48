#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh  Continuous integration steps, in groups side by side
# ----------------------------------------------------------------------------
# Group one runs the models' tests, the unit benches and the bench at both
# levels through the sign-off command; group two runs the slice's layout
# through placement with its checks, then the early runs. Every step runs even
# after a failure. A step with rows "STEP/CHECK FIGURE[%] ..." in signoff/pending
# ends its log with its failing checks, "CHECK FAIL CHECK FIGURE LIMIT" each,
# and "CHECKS N failed". It is a listed miss when every failing check has a
# row, no figure is worse than its row's, every row's check fails and the list
# reads whole; any other failure fails CI.
set -u
mkdir -p build/ci
JOBS=${JOBS:-4}

# verdict of a step against its rows in signoff/pending
judge() {
  awk -v step="$1" -v status="$2" '
    function number(text) {
      return text ~ /^-?[0-9]+(\.[0-9]+)?$/
    }
    FNR == NR {
      if ($1 == step) whole = 1
      if (index($1, step "/") == 1) {
        rows++
        bound = $2
        sub(/%$/, "", bound)
        listed[substr($1, length(step) + 2)] = bound
      }
      next
    }
    /^CHECK FAIL / {
      failing++
      if (NF < 5 || !number($4) || !number($5)) {
        unparsed++
        next
      }
      figure[$3] = $4 + 0
      limit[$3] = $5 + 0
      order[failing] = $3
    }
    /^CHECKS [0-9]+ failed$/ {
      totals++
      total = $2 + 0
    }
    END {
      if (!rows && !whole) {
        print (status == "pass" ? "PASS" : "FAIL")
        exit
      }
      if (whole) problems = problems "; a row names the whole step"
      if (totals != 1 || total != failing || unparsed) problems = problems "; the list of failing checks does not read"
      if (status == "fail" && !failing) problems = problems "; it fails with no check named"
      if (status == "pass" && failing) problems = problems "; it passes with failing checks named"
      for (i = 1; i <= failing; i++) {
        check = order[i]
        if (check == "") continue
        done[check] = 1
        if (!(check in listed)) {
          problems = problems "; " check " " figure[check] " not listed"
        } else if (!number(listed[check])) {
          problems = problems "; the row of " check " starts with no figure"
        } else if ((figure[check] > limit[check] && figure[check] > listed[check] + 0) ||
                   (figure[check] < limit[check] && figure[check] < listed[check] + 0) ||
                   figure[check] == limit[check]) {
          problems = problems "; " check " " figure[check] " worse than its row (" listed[check] ")"
        } else {
          excused = excused ", " check " " figure[check]
        }
      }
      for (check in listed) if (!(check in done)) problems = problems "; " check " listed, yet it does not fail"
      if (problems != "") print "FAIL " substr(problems, 3)
      else print "MISS listed in signoff/pending: " substr(excused, 3)
    }
  ' signoff/pending build/ci/$1.log
}

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=fail
  local verdict
  "$@" > build/ci/$name.log 2>&1 && status=pass
  verdict=$(judge $name $status)
  case $verdict in
    PASS | FAIL | MISS\ * | FAIL\ *) ;;
    *) verdict="FAIL the judgement of signoff/pending did not run" ;;
  esac
  echo "${verdict%% *} $name ($((SECONDS - start)) s)$(echo "$verdict" | sed -n 's/^[A-Z]* /, /p')" >> build/ci/results.$group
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
