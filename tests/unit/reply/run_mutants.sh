#!/bin/sh
# ----------------------------------------------------------------------------
# run_mutants.sh  Check that the testbench fails on seeded RTL faults
# ----------------------------------------------------------------------------
# Each line below names a file and a sed edit. The edited copy must fail at
# least one of the quick cases, or the mutant survived and the testbench
# needs a better check.
root=$(cd ../../.. && pwd)
build=${BUILD:-$root/build/unit-reply}/mutants
threads=${THREADS:-2}
survived=0

mutant() {
  name=$1
  file=$2
  edit=$3
  rm -rf "$build/$name"
  mkdir -p "$build/$name/rtl"
  cp "$root"/rtl/slice/kvp_*.sv "$build/$name/rtl/"
  sed -i "$edit" "$build/$name/rtl/$file"
  if cmp -s "$root/rtl/slice/$file" "$build/$name/rtl/$file"; then
    echo "ERROR  $name: the edit changed nothing"
    survived=1
    return
  fi
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$build/$name/obj" --top-module tb_reply_path "$root"/rtl/common/kvp_sram_256x128.sv "$root"/rtl/common/kvp_clock_gate.sv \
    "$root"/rtl/models/fakeram_256x128.sv "$root"/rtl/models/ICGx1_ASAP7_75t_R.sv \
    "$build/$name"/rtl/kvp_lookup_port.sv "$build/$name"/rtl/kvp_value_gather.sv \
    "$build/$name"/rtl/kvp_get_fanout.sv "$build/$name"/rtl/kvp_response_assembler.sv \
    "$build/$name"/rtl/kvp_reply_path.sv tb_reply_path.sv > "$build/$name/build.log" 2>&1
  if [ ! -x "$build/$name/obj/Vtb_reply_path" ]; then
    echo "ERROR  $name: did not build"
    survived=1
    return
  fi
  killed=0
  for args in "+mode=0 +seed=1 +lines=200" "+mode=0 +seed=2 +lines=200" "+mode=1 +seed=3 +lines=200 +saturate" \
              "+mode=1 +seed=4 +lines=200 +end_free +no_store_wait" "+mode=0 +seed=11 +lines=200 +lookup_latency=3 +value_latency=0" \
              "+mode=0 +seed=12 +lines=200 +lookup_latency=0 +value_latency=0 +all_hits" \
              "+mode=1 +seed=203 +lines=300 +saturate +all_hits +lookup_latency=0 +value_latency=0" \
              "+mode=3 +seed=61 +lines=300 +lookup_latency=0 +value_latency=0" \
              "+mode=1 +seed=13 +lines=300 +saturate +all_hits +key_bytes=48 +lookup_latency=0 +value_latency=0 +expect_row_waits"; do
    if ! "$build/$name/obj/Vtb_reply_path" $args 2>&1 | grep -q '^PASS$'; then
      killed=1
      break
    fi
  done
  if [ $killed = 1 ]; then
    echo "killed    $name"
  else
    echo "SURVIVED  $name"
    survived=1
  fi
}

mutant crlf_swapped   kvp_response_assembler.sv 's/value_piece\[8\*i +: 8\] = CR;/value_piece[8*i +: 8] = LF;/'
mutant reply_any_conn kvp_response_assembler.sv 's/open_valid_next \&\& (open_conn_next == (take_value ? value_conn : prep_conn))/open_valid_next/'
mutant digits_short   kvp_get_fanout.sv         's/for (int d = 1; d < 10; d++) begin/for (int d = 2; d < 10; d++) begin/'
mutant early_done     kvp_get_fanout.sv         's/      if (walk_go) begin/      if (walk_key) begin/'
mutant error_kept     kvp_get_fanout.sv         's/reply_error\[effect_conn\] <= 1'"'"'b0;/reply_error[effect_conn] <= reply_error[effect_conn];/'
mutant rows_truncated kvp_value_gather.sv       's/ + 3'"'"'(remaining\[3:0\] != 4'"'"'d0)//'
mutant pending_over   kvp_lookup_port.sv        's/(pending_if_sent < 6'"'"'(PENDING_ENTRIES))/(pending_if_sent <= 6'"'"'(PENDING_ENTRIES))/'
mutant last_row_bytes kvp_get_fanout.sv         's/item_bytes         <= p1_last ? table_bytes\[p1_key_slot\] : 5'"'"'d16;/item_bytes <= 5'"'"'d16;/'
mutant reads_yield    kvp_get_fanout.sv         's/filter_read_due \&\& row_in_store;/filter_read_due \&\& !s1_key \&\& row_in_store;/'
mutant row_unwritten  kvp_get_fanout.sv         's/filter_read_due \&\& row_in_store;/filter_read_due;/'
mutant buffer_late    kvp_get_fanout.sv         's/(write_base < (SLOT_W+1)'"'"'(WRITE_SLOTS - 1))/(write_base < (SLOT_W+1)'"'"'(WRITE_SLOTS))/'

exit $survived
