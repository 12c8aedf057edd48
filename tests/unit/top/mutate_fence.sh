#!/bin/sh
# ----------------------------------------------------------------------------
# mutate_fence.sh  Faulty crossings that tb_fence_clear must reject
# ----------------------------------------------------------------------------
# Each mutant edits a copy of kvp_apb_regs.sv in the build folder. The run
# fails if any mutant passes the testbench.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/unit-top/mutants
mkdir -p "$WORK"
STUBS=$ROOT/tests/unit/top/stubs
if [ -f "$ROOT/rtl/common/kvp_sync.sv" ]; then
  SYNC="$ROOT/rtl/common/kvp_sync.sv $ROOT/rtl/common/kvp_reset_sync.sv"
else
  SYNC="$STUBS/kvp_sync.sv $STUBS/kvp_reset_sync.sv"
fi

run_mutant() {
  name=$1
  script=$2
  sed "$script" "$ROOT/rtl/top/kvp_apb_regs.sv" > "$WORK/$name.sv"
  if cmp -s "$WORK/$name.sv" "$ROOT/rtl/top/kvp_apb_regs.sv"; then
    echo "mutant $name: edit did not apply"
    return 1
  fi
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal --assert \
    "$ROOT/rtl/common/kvp_pkg.sv" $SYNC "$WORK/$name.sv" \
    "$ROOT/tests/unit/top/tb_fence_clear.sv" --top-module tb_fence_clear \
    --Mdir "$WORK/$name" -o sim > "$WORK/$name.build.log" 2>&1 || { echo "mutant $name: build failed"; return 1; }
  "$WORK/$name/sim" > "$WORK/$name.log" 2>&1
  if grep -q "tb_fence_clear: PASS" "$WORK/$name.log"; then
    echo "mutant $name: SURVIVED"
    return 1
  fi
  echo "mutant $name: killed ($(grep -c '%Error' "$WORK/$name.log") errors)"
  return 0
}

status=0
# tag cleared by the APB reset
run_mutant tag_reset 's/if (!core_rst_pclk_n) begin/if (1) begin/' || status=1
# no dropped answer after a core reset
run_mutant no_drain 's/ack_dropped <= 1.b1;\n//; /CLEAR_DRAIN: begin/,/end else begin/ s/if (request_sync) begin/if (1'"'"'b0) begin/' || status=1
# no drop mark for a reset before the request rises
run_mutant no_drop_mark 's/if (request_sync \& request_drop) begin/if (1'"'"'b0) begin/' || status=1
# acknowledge taken without its tag
run_mutant no_tag_check 's/assign ack_match = request \& ack_sync \& (ack_tag_sync == request_tag);/assign ack_match = request \& ack_sync;/' || status=1
# refused write still performed
run_mutant busy_ignored 's/write_clear_q   <= setup \& pwrite \& hit_clear \& ~busy;/write_clear_q   <= setup \& pwrite \& hit_clear;/' || status=1
# setup phase decisions cleared by the APB reset
run_mutant gated_setup 's/write_clear_q   <= setup/write_clear_q   <= apb_rst_n \& setup/' || status=1
exit $status
