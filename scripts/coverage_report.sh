#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# coverage_report.sh  RTL coverage of the bench and unit benches
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ -z "${COVERAGE_BUILD:-}" ] || [ -z "${COVERAGE_FILE:-}" ]; then
  echo "coverage options missing: run make coverage-report"
  exit 1
fi
out=$root/build/coverage
rm -rf "$out"
mkdir -p "$out/counts"
export COVERAGE_BUILD COVERAGE_FILE
export COVERAGE_DIR=$out/counts
status=0

# top bench, every run of the sign-off list
read -r -a files < <(python3 -c 'import json; d = json.load(open("designs/ballast_kvp.json")); print(" ".join(d["files"]))')
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j ${JOBS:-2} --quiet-build $COVERAGE_BUILD \
  --top-module kvp_tb -Mdir "$out/bench" "${files[@]}" rtl/models/*.sv tb/kvp_tb.sv > "$out/bench.log" 2>&1 ||
  { tail -30 "$out/bench.log"; exit 1; }
readarray -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ballast_kvp.json"))["bench"]["plusargs"]))')
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  "$out/bench/Vkvp_tb" $run +max_errors=100000 ${COVERAGE_FILE}$COVERAGE_DIR/bench-$name.dat > "$out/bench-$name.log" 2>&1
  echo "bench $run: $(grep -E '^BENCH (PASS|FAIL)' "$out/bench-$name.log" | tail -1)"
done

# unit benches
BUILD_DIR=$out bash tests/unit/parser/run.sh > "$out/unit-parser.log" 2>&1
echo "unit parser: $(tail -1 "$out/unit-parser.log")"
BUILD_DIR=$out bash tests/unit/lanes/run.sh > "$out/unit-lanes.log" 2>&1
echo "unit lanes: $(tail -1 "$out/unit-lanes.log")"
make -C tests/unit/reply test BUILD=$out/unit-reply > "$out/unit-reply.log" 2>&1
echo "unit reply: $(grep -c '^pass' "$out/unit-reply.log") cases passed, $(grep -c '^FAIL' "$out/unit-reply.log") failed"
make -C tests/unit/top test BUILD=$out/unit-top > "$out/unit-top.log" 2>&1
echo "unit top: $(grep -c ': PASS' "$out/unit-top.log") benches passed"

# merged report
echo "$(ls "$COVERAGE_DIR" | wc -l) count files"
python3 scripts/coverage_report.py --root "$root" --design designs/ballast_kvp.json --uncovered "$out/uncovered.txt" "$COVERAGE_DIR"/*.dat \
  | tee "$out/report.txt" || status=1
exit $status
