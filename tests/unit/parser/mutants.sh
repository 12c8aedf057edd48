#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutants.sh  Hand-written parser mutants that the unit tests must kill
# ----------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit_parser_mutants
seeds="1 2"

# file @ sed expression @ test
mutants=(
  "rtl/slice/kvp_scanner.sv@s/assign lane_sep = is_space | is_cr | is_lf;/assign lane_sep = is_space | is_lf;/@tb_parser"
  "rtl/slice/kvp_scanner.sv@s/first_eol_cr   <= eol_found \&\& eol_cr;/first_eol_cr   <= eol_found;/@tb_parser"
  "rtl/slice/kvp_scanner.sv@s/carry_cr <= last_is_cr;/carry_cr <= 1'b0;/@tb_parser"
  "rtl/slice/kvp_decimal_length.sv@s/in_length <= 5'd7;/in_length <= 5'd8;/@tb_decimal_length"
  "rtl/slice/kvp_decimal_length.sv@s/out_ok          <= stage2_ok \&\& value <= 24'(MAX_VALUE);/out_ok          <= stage2_ok;/@tb_decimal_length"
  "rtl/slice/kvp_decimal_length.sv@s/out_block_bytes <= 21'(value + 24'd2);/out_block_bytes <= 21'(value + 24'd1);/@tb_parser"
  "rtl/slice/kvp_parse_context.sv@s/state_valid\[wb_conn\] <= 1'b1;/state_valid[wb_conn] <= 1'b0;/@tb_parser"
  "rtl/slice/kvp_parse_context.sv@s/state_valid\[issue_conn\] <= 1'b0;/state_valid[issue_conn] <= state_valid[issue_conn];/@tb_parser"
  "rtl/slice/kvp_parse_context.sv@s/stage1_seq    <= (issue_open || !state_valid\[issue_conn\])/stage1_seq    <= (!state_valid[issue_conn])/@tb_parser"
  "rtl/slice/kvp_parse_context.sv@s/stage1_zero   <= issue_open || wb_zero;/stage1_zero   <= wb_zero;/@tb_parser"
  "rtl/slice/kvp_parse_context.sv@s/stage1_seq    <= issue_open ? 16'd0 : wb_seq;/stage1_seq    <= wb_seq;/@tb_parser"
  "rtl/slice/kvp_token_align.sv@s/          put_kind = KIND_CLIENT_ERROR;/          put_kind = KIND_END;/@tb_parser"
  "rtl/slice/kvp_line_carry.sv@s/assign last_row        = present_index == rows_total - 4'd1;/assign last_row        = present_index == rows_total;/@tb_parser"
  "rtl/slice/kvp_token_align.sv@s/assign step_set       = step \&\& put_fence;/assign step_set       = put_fence;/@tb_parser"
  "rtl/slice/kvp_token_align.sv@s/assign stage_set_conn = stage_conn;/assign stage_set_conn = cur_conn;/@tb_parser"
)

# A run is judged by its error lines without their cycle numbers, because
# the unmutated parser bench already fails its rate checks. A mutant is
# killed when a run differs from the same run without it, or hangs.
signature() {
  grep -E "^(ERROR|PASS|FAIL)" "$1" | sed -E 's/cycle [0-9]+/cycle N/' | sort
}

run_test() {
  local tree=$1 test=$2 out=$3
  mkdir -p "$out"
  BUILD_DIR="$out/build" SEEDS="$seeds" timeout 600 bash "$tree/tests/unit/parser/run.sh" "$test" > "$out/run.log" 2>&1
  for seed in $seeds; do
    log="$out/build/unit_parser/$test.log.$seed"
    if [ -f "$log" ]; then
      signature "$log" > "$out/$test.$seed.signature"
    else
      echo "no log" > "$out/$test.$seed.signature"
    fi
  done
}

# reference runs
rm -rf "$work"
mkdir -p "$work/reference"
for test in tb_parser tb_decimal_length; do
  run_test "$root" "$test" "$work/reference"
  for seed in $seeds; do
    if grep -q "no log" "$work/reference/$test.$seed.signature"; then
      echo "ERROR the reference run of $test seed $seed did not run"
      exit 1
    fi
  done
done

killed=0
survived=0
number=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r file expression test <<<"$entry"
  number=$((number + 1))
  tree=$work/$number
  mkdir -p "$tree"
  cp -r "$root/rtl" "$root/tests" "$tree/"
  sed -i "$expression" "$tree/$file"
  if cmp -s "$root/$file" "$tree/$file"; then
    echo "ERROR mutant did not apply: $file $expression"
    survived=$((survived + 1))
    continue
  fi
  run_test "$tree" "$test" "$tree/out"
  if grep -q "FAIL $test (build" "$tree/out/run.log"; then
    echo "ERROR mutant did not build: $file $expression"
    survived=$((survived + 1))
    continue
  fi
  differs=0
  for seed in $seeds; do
    cmp -s "$work/reference/$test.$seed.signature" "$tree/out/$test.$seed.signature" || differs=1
  done
  if [ $differs = 1 ]; then
    echo "killed   $test: $expression"
    killed=$((killed + 1))
  else
    echo "SURVIVED $test: $expression"
    survived=$((survived + 1))
  fi
  rm -rf "$tree/rtl" "$tree/tests" "$tree/out/build"
done

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
