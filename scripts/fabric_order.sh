#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fabric_order.sh  Workload rates under the fabric's serving orders
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$root/build/fabric-order
seeds=${1:-"1 2 3"}
jobs=${JOBS:-4}
mkdir -p "$out"

# bench, built as the sign-off bench check builds it
read -r -a files < <(python3 -c 'import json; d = json.load(open("designs/ballast_kvp.json")); print(" ".join(d["files"]))')
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j "$jobs" --quiet-build \
  --top-module kvp_tb -Mdir "$out/bench" "${files[@]}" rtl/models/*.sv tb/kvp_tb.sv > "$out/bench.log" 2>&1 ||
  { tail -30 "$out/bench.log"; exit 1; }

# The committed workload measures 24 packets of each slice (2,304 cycles).
# The long one is the same traffic with 32 packets a connection instead of
# 4, and measures 240 (23,040 cycles). The bench reads tests/cases from the
# folder that it runs in.
mkdir -p "$out/workload/tests/cases" "$out/long/tests/cases"
cp tests/cases/workload.txt "$out/workload/tests/cases/"
python3 -c "import sys; sys.path.insert(0, 'model'); import gen_cases; \
gen_cases.build_workload(packets_per_conn=32).write('$out/long/tests/cases/workload.txt')"

# orders: 0 in turn, 1 random among the due slices, 2 whole values oldest first
runs=()
for case in workload long; do
  for order in 0 1 2; do
    for edge in 0 2 3 4 6; do
      for seed in $seeds; do
        runs+=("$case $order $edge $seed")
      done
    done
  done
done
for run in "${runs[@]}"; do
  set -- $run
  mkdir -p "$out/$1/runs"
  (cd "$out/$1" && "$out/bench/Vkvp_tb" +test=workload +seed="$4" +S_value_order="$2" +S_value_first_edge="$3" \
    +S_watchdog=400000 +max_errors=100000 +period_ns=0.943 > "runs/order-$2-edge-$3-seed-$4.log" 2>&1) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

# one row a run: the slowest slice, the row with rready low the longest and
# the earliest first beat
status=0
printf '%-8s  %-5s  %-4s  %-4s  %-14s  %-15s  %-12s  %-10s  %s\n' case order edge seed keys_per_cycle \
  bytes_per_cycle rready_low_% first_edge bench
for run in "${runs[@]}"; do
  set -- $run
  log=$out/$1/runs/order-$2-edge-$3-seed-$4.log
  keys=$(awk '/^FIGURE slice_keys_per_cycle /{print $3}' "$log")
  bytes=$(awk '/^FIGURE slice_bytes_per_cycle /{print $3}' "$log")
  low=$(awk '/^FIGURE value_rready_low_pct /{print $3}' "$log")
  first=$(awk '/^FIGURE value_first_edge_min /{print $3}' "$log")
  verdict=$(grep -Eo '^BENCH (PASS|FAIL [0-9]+ errors)' "$log" | tail -1)
  if [ -z "$keys" ] || [ -z "$bytes" ] || [ -z "$low" ] || [ -z "$first" ] || [ -z "$verdict" ]; then
    echo "$1 order $2 edge $3 seed $4: figures missing, see $log"
    status=1
    continue
  fi

  # the earliest first beat must come at the edge that the setting names
  if [ "$first" != "$3" ]; then
    echo "$1 order $2 edge $3 seed $4: earliest first beat at edge $first"
    status=1
  fi
  printf '%-8s  %-5s  %-4s  %-4s  %-14s  %-15s  %-12s  %-10s  %s\n' "$1" "$2" "$3" "$4" "$keys" "$bytes" "$low" \
    "$first" "$verdict"
done
exit $status
