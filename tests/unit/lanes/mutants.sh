#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutants.sh  Hand-written mutants that the lane unit tests must kill
# ----------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit_lanes_mutants

# file @ sed expression @ test
mutants=(
  "rtl/slice/kvp_lane_stage.sv@s/skid_hops <= in_hops + 2'd1;/skid_hops <= in_hops;/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/beat_hops <= skid_valid ? skid_hops : in_hops + 2'd1;/beat_hops <= skid_valid ? skid_hops : in_hops;/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/skid_valid <= push \& ~grant_through;/skid_valid <= 1'b0;/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/main_hops  <= in_hops - 2'd1;/main_hops  <= in_hops;/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/(local_waits > upstream_hops)/(local_waits > 2'd2)/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/(local_waits > upstream_hops)/(local_waits > 2'd1)/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/assign in_ready    = accepting \& ~skid_valid;/assign in_ready    = accepting;/@tb_lane_stage"
  "rtl/slice/kvp_lane_stage.sv@s/beat_local <= (in_hops == 2'd0);/beat_local <= (in_hops == 2'd1);/@tb_lane_stage"
  "rtl/slice/kvp_ingress_gearbox.sv@s/tail_bytes <= {1'b0, bytes_minus_one\[3:0\]} + 5'd1;/tail_bytes <= {1'b0, bytes_minus_one[3:0]};/@tb_ingress_gearbox"
  "rtl/slice/kvp_ingress_gearbox.sv@s/& ~header_pending\[read_index\] //@tb_ingress_gearbox"
  "rtl/slice/kvp_ingress_gearbox.sv@s/credit <= release_beat;/credit <= word_load;/@tb_ingress_gearbox"
  "rtl/slice/kvp_egress_gearbox.sv@s/& ~main_word.same;/;/@tb_egress_gearbox"
  "rtl/slice/kvp_egress_gearbox.sv@s/tail_pending <= main_word.last \& place_spills;/tail_pending <= 1'b0;/@tb_egress_gearbox"
  "rtl/slice/kvp_egress_gearbox.sv@s/held_error <= total\[6\] ? main_word.error :/held_error <= total[6] ? 1'b0 :/@tb_egress_gearbox"
  "rtl/slice/kvp_egress_gearbox.sv@s/(main_word.last ? 64'b0 : (held_lanes | shifted_lanes\[63:0\]))/(main_word.last ? 64'b0 : shifted_lanes[63:0])/@tb_egress_gearbox"
  "rtl/slice/kvp_punt_gearbox.sv@s/assign place_spills = total > 6'd32;/assign place_spills = total >= 6'd32;/@tb_punt_gearbox"
  "rtl/slice/kvp_punt_path.sv@s/assign incoming_released = ~punt_first | ~incoming_lag\[15\];/assign incoming_released = 1'b1;/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/main_released <= main_released | main_reached;/main_released <= main_released;/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/ \& ~read_raced \&/ \&/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/ \& (read_recorded == read_seq)//@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/~(fence_set \&\& fence_set_conn == read_conn)/1'b1/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/~(stage_set \&\& stage_set_conn == read_conn)/1'b1/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/~(step_set \&\& step_set_conn == read_conn)/1'b1/@tb_punt_path"
  "rtl/slice/kvp_punt_path.sv@s/assign incoming_released = ~punt_first | ~incoming_lag\[15\];/assign incoming_released = 1'b1;/@tb_slice"
  "rtl/slice/kvp_slice.sv@s/assign value_in_hops  = val_n_valid ? val_n_hops : val_w_hops;/assign value_in_hops  = val_w_hops;/@tb_slice"
  "rtl/slice/kvp_lane_stage.sv@s/    assign in_ready    = accepting \& ~skid_valid;/    assign in_ready    = ~skid_valid;/@tb_lane_stage"
  "rtl/slice/kvp_punt_path.sv@s/assign punt_ready  = accepting \& ~skid_valid;/assign punt_ready  = ~skid_valid;/@tb_punt_path"
  "rtl/models/fakeram_256x128.sv@s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/@tb_wrappers"
  "rtl/common/kvp_reset_sync.sv@s/assign rst_n = test_mode ? arst_n : stage\[1\];/assign rst_n = stage[1];/@tb_wrappers"
)

killed=0
survived=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r file expression test <<<"$entry"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$root/tests" "$work/"
  sed -i "$expression" "$work/$file"
  if cmp -s "$root/$file" "$work/$file"; then
    echo "ERROR mutant did not apply: $file $expression"
    survived=$((survived + 1))
    continue
  fi
  if BUILD_DIR="$work/build" "$work/tests/unit/lanes/run.sh" "$test" >/dev/null 2>&1; then
    echo "SURVIVED $test: $expression"
    survived=$((survived + 1))
  else
    echo "killed   $test: $expression"
    killed=$((killed + 1))
  fi
done

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
