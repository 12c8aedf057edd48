#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rtl_targets.sh  Scanner and lookup-latency assertions on the RTL
# ----------------------------------------------------------------------------
# The sign-off bench runs on netlists too, so it reaches no net inside the
# design. These two targets are asserted on the RTL alone: the bench is built
# again with tb/kvp_tb_targets.sv bound in, and every run must end in BENCH PASS.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/rtl_targets
mkdir -p $out

read -r -a files < <(python3 -c 'import json; d = json.load(open("designs/ballast_kvp.json")); print(" ".join(d["files"]))')
models=$(ls rtl/models/*.sv)
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j ${JOBS:-4} --quiet-build \
  --top-module kvp_tb -Mdir $out/obj "${files[@]}" $models tb/kvp_tb.sv tb/kvp_tb_targets.sv \
  > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

readarray -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ballast_kvp.json"))["bench"]["plusargs"]))')
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  $out/obj/Vkvp_tb $run +period_ns=0.943 > $out/$name.log 2>&1
  # the simulator's own report lines follow the bench's verdict
  last=$(grep -v '^- ' $out/$name.log | tail -1)
  latency=$(grep -h "FIGURE lookup_latency_max " $out/$name.log | awk '{print $3}')
  if [ "$last" = "BENCH PASS" ]; then
    echo "PASS $run (uncontended lookup latency max ${latency:-none})"
  else
    failed=$((failed + 1))
    echo "FAIL $run (uncontended lookup latency max ${latency:-none})"
    grep -m 3 -E "BENCH FAIL|Error|error" $out/$name.log
  fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
