#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rtl_targets.sh  Assertions inside the slices, on the RTL
# ----------------------------------------------------------------------------
# The sign-off bench runs on netlists too, so it reaches no net inside the
# design. These targets are asserted on the RTL alone: the bench is built
# again with tb/kvp_tb_targets.sv bound in, and every run must end in BENCH PASS.
# Each failing check is printed as "CHECK FAIL RUN/CHECK FIGURE LIMIT", its
# worst figure on that run, and the list ends with "CHECKS N failed".
# With --cases the script runs the failing cases instead, each of which must
# fail on its own assertion.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/rtl_targets
mkdir -p $out

# build, unless the binary is newer than every source
read -r -a files < <(python3 -c 'import json; d = json.load(open("designs/ballast_kvp.json")); print(" ".join(d["files"]))')
models=$(ls rtl/models/*.sv)
sources=("${files[@]}" $models tb/kvp_tb.sv tb/kvp_tb_targets.sv)
if [ ! -x $out/obj/Vkvp_tb ] || [ -n "$(find "${sources[@]}" designs/ballast_kvp.json -newer $out/obj/Vkvp_tb)" ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j ${JOBS:-4} --quiet-build \
    --top-module kvp_tb -Mdir $out/obj "${sources[@]}" > $out/build.log 2>&1 || {
    tail -30 $out/build.log
    echo "CHECK FAIL build 1 0"
    echo "CHECKS 1 failed"
    exit 1
  }
fi

# failing cases
if [ "${1:-}" = "--cases" ]; then
  failed=0

  # Slice 0's written rows are hidden from its header reads for 100 cycles of
  # the fence run, which passes with no wait when nothing is forced. Every
  # failure of the run must come from the key-store assertion of slice 0.
  log=$out/case_key_store_hold.log
  $out/obj/Vkvp_tb +test=fence +key_store_hold=100 +key_store_hold_at=200 +max_errors=100000 +period_ns=0.943 \
    > $log 2>&1
  waits=$(grep -h "FIGURE key_store_waits " $log | awk '{print $3}')
  others=$(grep "^BENCH FAIL cycle" $log | grep -vc "slice 0 key store access waited for the port")
  if grep -q "^BENCH FAIL $waits errors" $log && [ "${waits:-0}" -gt 0 ] && [ "$others" -eq 0 ]; then
    echo "PASS key store held: the run fails on $waits waits of slice 0 and nothing else, as expected"
  else
    failed=$((failed + 1))
    echo "FAIL key store held: waits ${waits:-none}, other failures $others, last line $(grep '^BENCH' $log | tail -1)"
  fi

  echo "$(( 1 - failed )) of 1 failing cases failed as expected"
  [ $failed -eq 0 ]
  exit
fi

# failing checks of one run, with the worst figure of each; a line
# that names no known check, or a count that differs, is a check too
run_checks() {
  awk -v run="$1" '
    function worst(name, figure, limit) {
      if (!(name in value)) {
        value[name] = figure
        bound[name] = limit
      } else if ((figure > limit && figure > value[name]) || (figure < limit && figure < value[name])) {
        value[name] = figure
      }
    }
    /^%Error/ { worst("simulator", ++errors_simulator, 0) }
    /^BENCH PASS$/ { verdict = "pass" }
    /^BENCH FAIL [0-9]+ errors$/ { verdict = "fail"; reported = $3 }
    /^BENCH FAIL cycle [0-9]+: / {
      lines++
      reason = $0
      sub(/^BENCH FAIL cycle [0-9]+: /, "", reason)
      if (reason ~ /^slice [0-9]+ lookup [0-9]+ \(.*\) left [0-9]+ cycles after its last byte reached the scanner/) {
        split(reason, words, " left ")
        split(words[2], cycles, " ")
        worst("lookup_latency", cycles[1] + 0, 8)
      } else if (match(reason, /^slice [0-9]+ (parse state|line carry 0|line carry 1|key store|reorder buffer) idle in [0-9]+ of [0-9]+ steady cycles$/)) {
        memory = reason
        sub(/^slice [0-9]+ /, "", memory)
        sub(/ idle in .*/, "", memory)
        gsub(/ /, "_", memory)
        count = split(reason, words, " ")
        worst("sram_access/" memory, sprintf("%.1f", 100 * (words[count - 2] - words[count - 4]) / words[count - 2]) + 0, 100)
      } else if (reason ~ /key store access waited for the port$/) {
        worst("key_store_wait", ++waits, 0)
      } else if (reason ~ /^slice [0-9]+ scanner (first_eol_|reports a line end)/) {
        worst("scanner_line_end", ++line_ends, 0)
      } else if (reason ~ /^slice [0-9]+ scanner /) {
        worst("scanner_word", ++scanner_words, 0)
      } else if (reason ~ /^slice [0-9]+ SRAM check: /) {
        worst("sram_window", ++windows, 0)
      } else if (reason ~ /^lookup latency section timed /) {
        worst("latency_section", ++sections, 0)
      } else if (reason ~ /^scanner check saw no word$/) {
        worst("scanner_unused", ++unused, 0)
      } else {
        worst("bench", ++bench, 0)
      }
    }
    END {
      if (verdict == "") worst("verdict", 1, 0)
      else if (verdict == "fail" && reported != lines) worst("unnamed", reported - lines, 0)
      else if (verdict == "pass" && lines > 0) worst("verdict", 1, 0)
      for (name in value) printf "CHECK FAIL %s/%s %s %s\n", run, name, value[name], bound[name]
    }
  ' "$2" | sort
}

readarray -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ballast_kvp.json"))["bench"]["plusargs"]))')
failed=0
failing=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  short=$(echo "$run" | sed -E 's/^\+test=//; s/ \+/_/g; s/[=+]//g')
  # every run goes to its end, so that it reports the keys it timed
  $out/obj/Vkvp_tb $run +max_errors=100000 +period_ns=0.943 > $out/$name.log 2>&1
  # the simulator's own report follows the bench's last line
  last=$(grep -E "^BENCH (PASS|FAIL)" $out/$name.log | tail -1)
  latency=$(grep -h "FIGURE lookup_latency_max " $out/$name.log | awk '{print $3}')
  timed=$(grep -h "FIGURE lookup_keys_timed " $out/$name.log | awk '{print $3}')
  waits=$(grep -h "FIGURE key_store_waits " $out/$name.log | awk '{print $3}')
  idle=$(grep -h "FIGURE sram_idle_cycles " $out/$name.log | awk '{print $3}')
  summary="uncontended keys timed ${timed:-none}, latency max ${latency:-none}, key store waits ${waits:-none}"
  [ -n "$idle" ] && summary="$summary, SRAM idle cycles $idle"
  checks=$(run_checks "$short" $out/$name.log)
  if [ "$last" = "BENCH PASS" ] && [ -z "$checks" ]; then
    echo "PASS $run ($summary)"
  else
    failed=$((failed + 1))
    echo "FAIL $run ($summary)"
    grep -m 3 -E "BENCH FAIL|Error|error" $out/$name.log
    [ -n "$checks" ] || checks="CHECK FAIL $short/verdict 1 0"
    echo "$checks"
    failing=$((failing + $(echo "$checks" | wc -l)))
  fi
done
echo "CHECKS $failing failed"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
