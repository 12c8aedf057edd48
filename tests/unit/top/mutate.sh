#!/bin/sh
# ----------------------------------------------------------------------------
# mutate.sh  Faulty top units that the unit testbenches must reject
# ----------------------------------------------------------------------------
# Each mutant edits a copy of one unit in the build folder and runs one
# testbench on it. The script fails if any mutant passes.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/unit-top/mutants
mkdir -p "$WORK"
SYNC="$ROOT/rtl/common/kvp_sync.sv $ROOT/rtl/common/kvp_reset_sync.sv"

# run_mutant NAME UNIT TESTBENCH SED-SCRIPT
run_mutant() {
  name=$1
  unit=$2
  bench=$3
  script=$4
  mkdir -p "$WORK/$name/rtl"
  for file in "$ROOT"/rtl/top/*.sv; do
    cp "$file" "$WORK/$name/rtl/"
  done
  sed "$script" "$ROOT/rtl/top/$unit.sv" > "$WORK/$name/rtl/$unit.sv"
  if cmp -s "$WORK/$name/rtl/$unit.sv" "$ROOT/rtl/top/$unit.sv"; then
    echo "mutant $name: edit did not apply"
    return 1
  fi
  extra=""
  if [ "$bench" = tb_wiring ]; then
    extra=$ROOT/tests/unit/top/wiring/kvp_slice.sv
  fi
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal --assert \
    "$ROOT/rtl/common/kvp_pkg.sv" $SYNC $extra "$WORK/$name"/rtl/*.sv \
    "$ROOT/tests/unit/top/$bench.sv" --top-module "$bench" \
    --Mdir "$WORK/$name/obj" -o sim > "$WORK/$name.build.log" 2>&1 || { echo "mutant $name: build failed"; return 1; }
  "$WORK/$name/obj/sim" > "$WORK/$name.log" 2>&1
  if grep -q "$bench: PASS" "$WORK/$name.log"; then
    echo "mutant $name: SURVIVED"
    return 1
  fi
  echo "mutant $name: killed: $(grep -m1 '%Error' "$WORK/$name.log" | cut -c1-110)"
  return 0
}

status=0

# fence clear crossing
run_mutant tag_reset kvp_apb_regs tb_fence_clear \
  's/if (!core_rst_pclk_n) begin/if (1) begin/' || status=1
run_mutant no_drain kvp_apb_regs tb_fence_clear \
  '/CLEAR_DRAIN: begin/,/end else begin/ s/if (request_sync) begin/if (1'"'"'b0) begin/' || status=1
run_mutant no_drop_mark kvp_apb_regs tb_fence_clear \
  's/if (clear_drop) begin/if (1'"'"'b0) begin/' || status=1
run_mutant no_tag_check kvp_apb_regs tb_fence_clear \
  's/assign ack_match = request \& ack_sync \& (ack_tag_sync == request_tag);/assign ack_match = request \& ack_sync;/' || status=1
run_mutant busy_ignored kvp_apb_regs tb_fence_clear \
  's/write_clear_q   <= setup \& pwrite \& hit_clear \& ~busy;/write_clear_q   <= setup \& pwrite \& hit_clear;/' || status=1
run_mutant gated_setup kvp_apb_regs tb_fence_clear \
  's/write_clear_q   <= setup/write_clear_q   <= apb_rst_n \& setup/' || status=1

# ports
run_mutant keep_count kvp_ingress_port tb_ports \
  's/keep_count\[j\] = keep_count\[j\] | tkeep\[k \* (1 << j) - 1\];/keep_count[j] = keep_count[j];/' || status=1
run_mutant credit_in_reset kvp_ingress_port tb_ports \
  's/credit <= .0;/credit <= slice_credit;/' || status=1
run_mutant egress_row kvp_egress_port tb_ports \
  's/lane_last, ROW, lane_hops/lane_last, 1'"'"'b0, lane_hops/' || status=1
run_mutant egress_keep kvp_egress_port tb_ports \
  's/lane_bytes > LANE_COUNT_W/lane_bytes >= LANE_COUNT_W/' || status=1
run_mutant value_error kvp_value_port tb_ports \
  's/|rresp/rresp[0]/' || status=1
run_mutant punt_fixed_priority kvp_punt_merge tb_ports \
  's/prefer <= ~grant;/prefer <= 1'"'"'b0;/' || status=1
run_mutant punt_upper_keep kvp_punt_merge tb_ports \
  's/grant_bytes > PUNT_COUNT_W/grant_bytes >= PUNT_COUNT_W/' || status=1
run_mutant skid_lost kvp_skid_buffer tb_ports \
  's/skid_valid <= skid_valid | take;/skid_valid <= skid_valid;/' || status=1
run_mutant skid_ready_in_reset kvp_skid_buffer tb_ports \
  's/in_ready   <= 1.b0;/in_ready   <= 1'"'"'b1;/' || status=1
run_mutant skid_stale kvp_skid_buffer tb_ports \
  's/out_data <= skid_valid ? skid_data : in_data;/out_data <= in_data;/' || status=1
run_mutant lookup_reset kvp_lookup_regs tb_ports \
  's/slice_rsp_valid <= 1.b0;/slice_rsp_valid <= rsp_valid;/' || status=1

# lane chaining and port mapping
run_mutant punt_rows_swapped ballast_kvp tb_wiring \
  "s/.lane_data  ('{pu_w_data\[0\], pu_w_data\[COLUMNS\]})/.lane_data  ('{pu_w_data[COLUMNS], pu_w_data[0]})/" || status=1
run_mutant value_channel_crossed ballast_kvp tb_wiring \
  's/assign val_w_valid\[s\] = port_val_valid\[1\];/assign val_w_valid[s] = port_val_valid[0];/' || status=1
run_mutant egress_hops_lost ballast_kvp tb_wiring \
  's/assign eg_e_hops\[s\]   = eg_w_hops\[s+1\];/assign eg_e_hops[s]   = 2'"'"'d0;/' || status=1
run_mutant credit_rows_crossed ballast_kvp tb_wiring \
  's/.slice_credit (slice_credit\[7:4\]),/.slice_credit (slice_credit[3:0]),/' || status=1
run_mutant ingress_chain_skips ballast_kvp tb_wiring \
  's/assign ing_w_hops\[s\]  = ing_e_hops\[s-1\];/assign ing_w_hops[s]  = 2'"'"'d0;/' || status=1

exit $status
