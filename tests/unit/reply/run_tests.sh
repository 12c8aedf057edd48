#!/bin/sh
# ----------------------------------------------------------------------------
# run_tests.sh  Run the reply path testbench over its cases
# ----------------------------------------------------------------------------
binary=$1
failed=0
count=0

run() {
  name=$1
  shift
  count=$((count + 1))
  output=$("$binary" "$@" ${COVERAGE_DIR:+${COVERAGE_FILE}$COVERAGE_DIR/reply-$count.dat} 2>&1)
  if echo "$output" | grep -q '^PASS$'; then
    echo "pass  $name  $(echo "$output" | grep -E 'FIGURE|latency worst|store waits' | tr '\n' ' ')"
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
run "random, all hits, no lookup delay" +mode=0 +seed=12 +lines=300 +lookup_latency=0 +value_latency=0 +all_hits
run "keys of 97 to 128 bytes, all hits" +mode=0 +seed=13 +lines=200 +lookup_latency=0 +value_latency=0 +long_keys
run "workload at line rate" +mode=1 +seed=21 +lines=600 +no_store_wait
run "workload at 0.5 keys a cycle" +mode=1 +seed=26 +lines=600 +end_free +no_store_wait
run "workload at 0.5 keys a cycle, lookup loop of the top" +mode=1 +seed=28 +lines=600 +end_free +no_store_wait +lookup_latency=50
run "workload, one key a get" +mode=1 +seed=24 +lines=1200 +keys_low=1 +keys_high=1 +no_store_wait
run "workload, two keys a get" +mode=1 +seed=25 +lines=800 +keys_low=2 +keys_high=2 +no_store_wait
run "workload, saturated input" +mode=1 +seed=22 +lines=600 +saturate
run "workload, short lookup loop" +mode=1 +seed=23 +lines=600 +saturate +lookup_latency=10
run "workload, saturated, lookup loop of the top" +mode=1 +seed=27 +lines=600 +saturate +lookup_latency=50
run "workload, saturated, all hits, no lookup delay" +mode=1 +seed=203 +lines=300 +saturate +all_hits +lookup_latency=0 +value_latency=0
run "idle latency" +mode=2 +seed=31 +lines=40
run "egress stalled for 1,500 cycles in 3,000" +mode=0 +seed=51 +lines=400 +stall_egress
run "workload with egress stalls" +mode=1 +seed=52 +lines=600 +saturate +stall_egress
run "values 200 cycles behind responses" +mode=0 +seed=53 +lines=300 +value_latency=200
run "reset in mid-traffic" +mode=0 +seed=41 +lines=300 +reset_at=2500
run "reset with lookups queued" +mode=1 +seed=42 +lines=300 +saturate +reset_at=1500
run "values up to one megabyte" +mode=0 +seed=44 +lines=40 +big +max_cycles=4000000
run "key rows behind header reads" +mode=3 +seed=61 +lines=300 +lookup_latency=0 +value_latency=0
run "key rows behind header reads, lookup delay 1" +mode=3 +seed=62 +lines=300 +lookup_latency=1 +value_latency=0

exit $failed
