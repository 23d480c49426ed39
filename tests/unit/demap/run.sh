#!/bin/sh
# Demapper unit bench: model vectors, Verilator build, runs with three ring behaviours and symbols out of order
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/demap}
ROUNDS=${ROUNDS:-60}
SEED=${SEED:-1}
cd "$ROOT"

python3 model/demap.py
python3 tests/unit/demap/make_vectors.py --out "$OUT/vectors" --rounds "$ROUNDS" --seed "$SEED"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module btr_demap_tb --Mdir "$OUT/obj" -o btr_demap_tb \
  rtl/lundy_pkg.sv rtl/btr_demap_pkg.sv rtl/btr_demap_fifo.sv rtl/btr_demap_gold.sv \
  rtl/btr_demap_sequencer.sv rtl/btr_demap_response.sv rtl/btr_demap_estimate.sv \
  rtl/btr_demap_engine.sv rtl/btr_demap_datapath.sv rtl/btr_demap.sv \
  rtl/wrappers/btr_clock_gate.sv tests/unit/demap/ICGx1_ASAP7_75t_L.sv \
  tests/unit/demap/btr_demap_tb.sv > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }

status=0
for mode in 0:0 1:0 2:0 1:1; do
  stall=${mode%:*}
  swap=${mode#*:}
  log="$OUT/run_stall${stall}_swap$swap.log"
  "$OUT/obj/btr_demap_tb" +vectors="$OUT/vectors" +stall=$stall +swap=$swap +seed=$((SEED + stall + 3 * swap)) \
    > "$log" 2>&1 || true
  grep -E "^(jobs|engine|FIGURE|BENCH|ERROR)" "$log" | head -n 20
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "stall mode $stall, swap $swap failed, see $log"
    status=1
  fi
done
exit $status
