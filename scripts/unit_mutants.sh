#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_mutants.sh  Hand-written RTL mutants over every unit bench
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/unit_mutants
mkdir -p $out
status=0
all_killed=0
all_left=0

# Each unit keeps its own list and edits copies of the RTL in the build
# folder. A mutant that survives, fails to apply or fails to build counts
# against the run.
run_set() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > $out/$name.log 2>&1 || status=1
  local killed left
  killed=$(grep -cE '^killed|: killed' $out/$name.log)
  left=$(grep -cE 'SURVIVED|^ERROR|did not apply|build failed' $out/$name.log)
  all_killed=$((all_killed + killed))
  all_left=$((all_left + left))
  echo "$name: $killed killed, $left survived or not run ($((SECONDS - start)) s)"
  grep -E 'SURVIVED|^ERROR|did not apply|build failed' $out/$name.log | sed 's/^/  /'
}

run_set parser bash tests/unit/parser/mutants.sh
run_set reply  make -C tests/unit/reply mutants
run_set lanes  bash tests/unit/lanes/mutants.sh
run_set top    bash tests/unit/top/mutate.sh

echo "$all_killed killed, $all_left survived or not run"
[ $status -eq 0 ] && [ $all_left -eq 0 ]
