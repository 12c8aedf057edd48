#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the lane and wrapper unit tests
# ----------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_lanes
mkdir -p "$out"

common="$root/rtl/common/kvp_pkg.sv $root/rtl/common/kvp_sram_256x128.sv $root/rtl/common/kvp_sram_64x28.sv
        $root/rtl/common/kvp_clock_gate.sv $root/rtl/common/kvp_sync.sv $root/rtl/common/kvp_reset_sync.sv
        $root/rtl/models/fakeram_256x128.sv $root/rtl/models/fakeram7_64x28.sv $root/rtl/models/ICGx1_ASAP7_75t_R.sv"
slice=$(ls "$root"/rtl/slice/kvp_lane_stage.sv "$root"/rtl/slice/kvp_*_gearbox.sv "$root"/rtl/slice/kvp_punt_path.sv 2>/dev/null)

whole_slice=$(ls "$root"/rtl/slice/*.sv)

tests=${*:-$(cd "$here" && ls tb_*.sv | sed 's/\.sv$//')}
passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  sources=$slice
  [ "$test" = tb_slice ] && sources=$whole_slice
  if verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Werror-PINMISSING -Werror-IMPLICIT -j 2 --quiet-build \
       ${COVERAGE_BUILD:-} --top-module "$test" -Mdir "$out/$test" \
       $common $sources "$here/$test.sv" >"$log" 2>&1 &&
     "$out/$test/V$test" ${COVERAGE_DIR:+${COVERAGE_FILE}$COVERAGE_DIR/lanes-$test.dat} >>"$log" 2>&1 &&
     grep -q "^$test: 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test"
  else
    failed=$((failed + 1))
    echo "FAIL $test (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
