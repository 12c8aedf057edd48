#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh  Four-state start-up simulation of the whole engine
# ----------------------------------------------------------------------------
# The simulator command comes from RUN_FOUR_STATE in tools/tools.mk, so this
# runs through `make four-state`. RTL_ROOT selects another copy of rtl/.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
out=${BUILD_DIR:-$root/build}/four_state
limit=${FOUR_STATE_LIMIT:-120}
mkdir -p "$out"
log=$out/tb_fourstate.log

if [ -z "${RUN_FOUR_STATE:-}" ]; then
  echo "four-state: FAIL (RUN_FOUR_STATE is not set, run make four-state)"
  exit 1
fi

# package first, then the wrappers, models, slice and top
sources="$rtl/common/kvp_pkg.sv $(ls "$rtl"/common/*.sv | grep -v '/kvp_pkg\.sv$')
         $(ls "$rtl"/models/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv)"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "four-state: FAIL (missing $file)"
    exit 1
  fi
done

start=$SECONDS
timeout "$limit" $RUN_FOUR_STATE tb_fourstate $sources "$root/tests/fourstate/tb_fourstate.sv" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -E "ERROR|Error|error:" "$log" | head -10
grep "^tb_fourstate:" "$log"
if [ "$status" -eq 124 ]; then
  echo "four-state: FAIL (over $limit s, see $log)"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^tb_fourstate: PASS" "$log"; then
  echo "four-state: FAIL (exit $status after $seconds s, see $log)"
  exit 1
fi
echo "four-state: PASS in $seconds s"
