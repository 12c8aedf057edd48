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

tests=${*:-$(cd "$here" && ls tb_*.sv | sed 's/\.sv$//')}
passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  if ! verilator --binary --timing -Wno-fatal -j 2 -CFLAGS -O0 ${COVERAGE_BUILD:-} --top-module "$test" -Mdir "$out/$test" \
       $memories $slice "$here/$test.sv" >"$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $test (build, see $log)"
    continue
  fi
  for seed in $seeds; do
    if "$out/$test/V$test" +seed="$seed" ${COVERAGE_DIR:+${COVERAGE_FILE}$COVERAGE_DIR/parser-$test-$seed.dat} >"$log.$seed" 2>&1 && grep -q "^PASS $test" "$log.$seed"; then
      passed=$((passed + 1))
      echo "PASS $test seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed (see $log.$seed)"
    fi
    grep "^FIGURE" "$log.$seed" | sed "s/^/  /"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
