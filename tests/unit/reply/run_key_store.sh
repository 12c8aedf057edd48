#!/bin/sh
# ----------------------------------------------------------------------------
# run_key_store.sh  Key store port and read order cases
# ----------------------------------------------------------------------------
binary=$1
failed=0

run() {
  name=$1
  shift
  output=$("$binary" "$@" 2>&1)
  if echo "$output" | grep -q '^PASS$'; then
    echo "pass  $name  $(echo "$output" | grep -E 'FIGURE|store waits|for their row' | tr '\n' ' ')"
  else
    echo "FAIL  $name"
    echo "$output" | tail -25
    failed=1
  fi
}

# reads that fall due while their row is still buffered must wait for it
run "three-row keys, all hits, no lookup delay" +mode=1 +seed=13 +lines=300 +saturate +all_hits \
    +key_bytes=48 +lookup_latency=0 +value_latency=0 +expect_row_waits

# two-row keys load the port past one access a cycle
run "two-row keys, saturated, top loop" +mode=1 +seed=61 +lines=600 +key_bytes=32 +saturate \
    +lookup_latency=50 +no_store_wait
run "two-row keys, saturated, all hits, top loop" +mode=1 +seed=62 +lines=600 +key_bytes=32 +saturate \
    +all_hits +lookup_latency=50 +no_store_wait
run "two-row keys at line rate, top loop" +mode=1 +seed=63 +lines=600 +key_bytes=32 +lookup_latency=50 \
    +no_store_wait

exit $failed
