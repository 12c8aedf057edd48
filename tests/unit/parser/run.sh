#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the parser unit tests
# ----------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_parser
mkdir -p "$out"

# The SRAM wrappers come from the common RTL once it is present there.
if [ -f "$root/rtl/common/kvp_sram_256x128.sv" ]; then
  memories="$root/rtl/common/kvp_sram_256x128.sv $root/rtl/common/kvp_sram_64x28.sv
            $root/rtl/models/fakeram_256x128.sv $root/rtl/models/fakeram7_64x28.sv"
else
  memories="$here/stubs/kvp_sram_256x128.sv $here/stubs/kvp_sram_64x28.sv"
fi
slice="$root/rtl/slice/kvp_scanner.sv $root/rtl/slice/kvp_line_carry.sv $root/rtl/slice/kvp_token_align.sv
       $root/rtl/slice/kvp_decimal_length.sv $root/rtl/slice/kvp_parse_context.sv $root/rtl/slice/kvp_parser.sv"
seeds=${SEEDS:-"1 2 3 4 5"}
checks=$out/checks.txt
: > "$checks"

# Failing checks of one run, as "TEST/CHECK FIGURE LIMIT SEED". A rate
# check is named by the figure printed just before its error line; an
# error line that names no known check, or more errors than error lines,
# is a check too.
run_checks() {
  awk -v test="$1" -v seed="$2" '
    function worst(name, figure, limit) {
      if (!(name in value)) {
        value[name] = figure
        bound[name] = limit
      } else if ((figure > limit && figure > value[name]) || (figure < limit && figure < value[name])) {
        value[name] = figure
      }
    }
    /^FIGURE / { figure_name = $2 }
    $0 ~ "^PASS " test "$" { verdict = "pass" }
    $0 ~ "^FAIL " test "$" { verdict = "fail" }
    $0 ~ "^FAIL " test ": time-out$" { worst("time_out", 1, 0) }
    $0 ~ "^" test ": ([0-9]+ checked, )?[0-9]+ errors$" { reported = $(NF - 1) }
    /^ERROR/ {
      lines++
      if (test != "tb_parser") worst("content", lines, 0)
      else if ($0 ~ /^ERROR at cycle [0-9]+: key latency [0-9]+ cycles over 5$/ && figure_name ~ /^key_latency_cycles/)
        worst(figure_name, $(NF - 3) + 0, 5)
      else if ($0 ~ /^ERROR at cycle [0-9]+: punted traffic at [0-9.]+ words per cycle, under one$/)
        worst("punt_words_per_cycle", $(NF - 5) + 0, 1)
      else if ($0 ~ /^ERROR at cycle [0-9]+: workload at [0-9.]+ words per cycle, under one$/)
        worst("words_per_cycle", $(NF - 5) + 0, 1)
      else if ($0 ~ /^ERROR at cycle [0-9]+: workload at 31 bytes per key at [0-9.]+ words per cycle, under one$/)
        worst("words_per_cycle_31", $(NF - 5) + 0, 1)
      else if ($0 ~ /^ERROR at cycle [0-9]+: line rate with keys up to 32 bytes at [0-9.]+ words per cycle, under one$/)
        worst("words_per_cycle_long_keys", $(NF - 5) + 0, 1)
      else if ($0 ~ /^ERROR at cycle [0-9]+: scanner /)
        worst("scanner_line_end", ++line_ends, 0)
      else if ($0 ~ /^ERROR at cycle [0-9]+: context read /)
        worst("context_read", ++contexts, 0)
      else
        worst("content", ++contents, 0)
    }
    END {
      if (verdict == "") worst("verdict", 1, 0)
      else if (reported == "") worst("error_count", 1, 0)
      else if (reported > lines) worst("unnamed", reported - lines, 0)
      else if (verdict == "pass" && lines > 0) worst("verdict", 1, 0)
      for (name in value) printf "%s/%s %s %s %s\n", test, name, value[name], bound[name], seed
    }
  ' "$3"
}

tests=${*:-$(cd "$here" && ls tb_*.sv | sed 's/\.sv$//')}
passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  if ! verilator --binary --timing -Wno-fatal -j 2 -CFLAGS -O0 ${COVERAGE_BUILD:-} --top-module "$test" -Mdir "$out/$test" \
       $memories $slice "$here/$test.sv" >"$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $test (build, see $log)"
    echo "$test/build 1 0 -" >> "$checks"
    continue
  fi
  for seed in $seeds; do
    if "$out/$test/V$test" +seed="$seed" ${COVERAGE_DIR:+${COVERAGE_FILE}$COVERAGE_DIR/parser-$test-$seed.dat} >"$log.$seed" 2>&1 && grep -q "^PASS $test" "$log.$seed"; then
      passed=$((passed + 1))
      echo "PASS $test seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed (see $log.$seed)"
      found=$(run_checks "$test" "$seed" "$log.$seed")
      [ -n "$found" ] || found="$test/verdict 1 0 $seed"
      echo "$found" >> "$checks"
    fi
    grep "^FIGURE" "$log.$seed" | sed "s/^/  /"
  done
done

# failing checks, each with its worst figure over the seeds
awk '
  !($1 in value) { order[++count] = $1; value[$1] = $2; bound[$1] = $3; seeds[$1] = $4; next }
  { seeds[$1] = seeds[$1] " " $4 }
  ($2 > $3 && $2 > value[$1]) || ($2 < $3 && $2 < value[$1]) { value[$1] = $2 }
  END {
    for (i = 1; i <= count; i++) printf "CHECK FAIL %s %s %s (seeds %s)\n", order[i], value[order[i]], bound[order[i]], seeds[order[i]]
    printf "CHECKS %d failed\n", count
  }
' "$checks"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
