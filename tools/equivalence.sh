#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh  eqcheck of a level's placed netlist against its RTL
# ----------------------------------------------------------------------------
# Usage: equivalence.sh TOP BUILD "RTL FILES" "LIBERTY FILES"
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
set -euo pipefail

top=$1
build=$2
sources=$3
libraries=$4
root=$(pwd)
work=$(realpath -m "$build/equivalence")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLOW_IN=$build/7_place.odb FLOW_NETLIST=$work/in/net.v \
  laypnr -threads "$FLOW_THREADS" -no_splash -exit flow/scripts/write_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$(realpath "$build/1_synth/hints")" "$work/in/hints"
for library in $libraries; do
  case $library in
    *.gz) gunzip -c "$library" > "$work/in/$(basename "${library%.gz}")" ;;
    *)    cp "$library" "$work/in/" ;;
  esac
done
references=()
for library in "$work"/in/*.lib; do
  references+=(--lib "$library")
done
gatesyn ref --top "$top" "${references[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# x and undriven findings make an x of the reference a free choice
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo -n "liberty_files: ["
  first=1
  for library in "$work"/in/*.lib; do
    [ $first = 1 ] || echo -n ", "
    echo -n "'in/$(basename "$library")'"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/hints']"
  echo "threads: $FLOW_THREADS"
  echo "budget_wall_s: 3600"
  # keys that the synthesis hints ask for
  sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$/\1: \2/p' "$work/in/hints/hints.lec"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -20 eqcheck.log
cd "$root"
if [ $status -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status (0 is a proof, 1 a difference, 2 no answer)"
  exit 1
fi
echo "equivalence: $top placed netlist proved equal to the RTL"
