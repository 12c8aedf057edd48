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

  # The start-up test runs once from each power-up fill: three random and all ones
  start_build=""
  starts="none"
  if [ "$test" = tb_slice_start ]; then
    sources=$whole_slice
    start_build="--x-initial unique"
    starts="2,1 2,2 2,3 1,1"
  fi

  ran=0
  if verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Werror-PINMISSING -Werror-IMPLICIT -j 2 --quiet-build \
       ${COVERAGE_BUILD:-} $start_build --top-module "$test" -Mdir "$out/$test" \
       $common $sources "$here/$test.sv" >"$log" 2>&1; then
    ran=1
    for start in $starts; do
      fill=""
      [ "$start" != none ] && fill="+verilator+rand+reset+${start%,*} +verilator+seed+${start#*,}"
      echo "run $test $fill" >>"$log"
      if ! "$out/$test/V$test" $fill ${COVERAGE_DIR:+${COVERAGE_FILE}$COVERAGE_DIR/lanes-$test.dat} >"$log.run" 2>&1 ||
         ! grep -q "^$test: 1 passed, 0 failed" "$log.run"; then
        ran=0
      fi
      cat "$log.run" >>"$log"
    done
  fi
  if [ "$ran" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS $test"
  else
    failed=$((failed + 1))
    echo "FAIL $test (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
