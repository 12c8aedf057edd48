#!/bin/sh
# ----------------------------------------------------------------------------
# run_tests.sh  Run the reply path testbench over its cases
# ----------------------------------------------------------------------------
binary=$1
failed=0

run() {
  name=$1
  shift
  output=$("$binary" "$@" 2>&1)
  if echo "$output" | grep -q '^PASS$'; then
    echo "pass  $name  $(echo "$output" | grep -E 'FIGURE|latency worst' | tr '\n' ' ')"
  else
    echo "FAIL  $name"
    echo "$output" | tail -25
    failed=1
  fi
}

for seed in 1 2 3 4 5 6 7 8; do
  run "random seed $seed" +mode=0 +seed=$seed +lines=300
done
run "random, short lookup loop" +mode=0 +seed=11 +lines=300 +lookup_latency=3 +value_latency=0
run "workload at line rate" +mode=1 +seed=21 +lines=600
run "workload, saturated input" +mode=1 +seed=22 +lines=600 +saturate
run "workload, short lookup loop" +mode=1 +seed=23 +lines=600 +saturate +lookup_latency=10
run "idle latency" +mode=2 +seed=31 +lines=40
run "reset in mid-traffic" +mode=0 +seed=41 +lines=300 +reset_at=2500
run "reset with lookups queued" +mode=1 +seed=42 +lines=300 +saturate +reset_at=1500
run "values up to one megabyte" +mode=0 +seed=44 +lines=40 +big +max_cycles=4000000

exit $failed
