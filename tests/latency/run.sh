#!/bin/bash
set -eo pipefail
out=${1:?usage: tests/latency/run.sh OUT_DIR [+mode=latency|phy] [plusargs]}
shift || true
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The bench and its model come from this tree, the RTL from LATENCY_SOURCE (another checkout
# or snapshot with design.json, rtl/ and macros/), which defaults to this tree as well.
bench=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "${LATENCY_SOURCE:-$bench}" && pwd)
cd "$bench"

mode=latency
for arg in "$@"; do
  case $arg in +mode=*) mode=${arg#+mode=} ;; esac
done

# kit cells of the RTL from their Liberty functions
rtl=$(cd "$source" && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))')
cat $rtl > "$out/rtl.v"
python3 scripts/ir_cells.py "$out/rtl.v" --cells "$out/cells.v" --logic "$out/logic.v" > "$out/cells.log"

# One build serves both modes. It is redone whenever a source differs.
sources="tb/txsec_model_pkg.sv tests/latency/latency_tb.sv $rtl $out/cells.v $(ls "$source"/macros/*.sv)"
cat $sources | sha256sum > "$out/sources.sha"
if ! cmp -s "$out/sources.sha" "$out/obj/sources.sha" || [ ! -x "$out/obj/latency" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module latency_tb -j 4 --build-jobs 4 \
    -Mdir "$out/obj" -o latency $sources > "$out/build.log" 2>&1 \
    || { grep -A 3 '%Error' "$out/build.log" | head -n 20; echo "${mode}_test: FAIL the bench did not build"; exit 1; }
  cp "$out/sources.sha" "$out/obj/sources.sha"
fi

log="$out/$mode.log"
"$out/obj/latency" +period_ns=0.8889 "$@" > "$log" 2>&1 || true
grep -E '^(summary|UNDERRUN|BENCH FAIL)' "$log" | head -n 40 || true
grep -E "^${mode}_test: (PASS|FAIL)" "$log" || { echo "${mode}_test: FAIL no verdict, see $log"; exit 1; }
grep -q -E "^${mode}_test: PASS" "$log"
