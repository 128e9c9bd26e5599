#!/bin/sh
# Receive group unit tests: pointer codes, then the group testbench on a set of cases.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD_DIR:-$ROOT/build/unit_receive}
CELLS=${ASAP7_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
HERE=$ROOT/tests/unit/receive
failed=0

for file in "$CELLS" "$ROOT/tb/macros/fakeregfile_64x64.v" "$ROOT/tb/macros/fakeregfile_128x64.v" "$ROOT/rtl/dll_lcrc.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

echo "== pointer codes"
python3 "$HERE/gray_check.py" || failed=1

build() {
  echo "== building the testbench, MAX_STARTS=$1"
  cd "$ROOT" || exit 1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module rx_tb -GMAX_STARTS="$1" -Mdir "$OUT/obj$1" -o rx_tb \
    rtl/dll_pkg.sv rtl/dll_sync.sv rtl/dll_clock_gate.sv rtl/dll_sram_rf64x64.sv rtl/dll_sram_rf128x64.sv \
    "$CELLS" tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v rtl/dll_lcrc.sv \
    rtl/dll_rx_lanes.sv rtl/dll_rx_deframer.sv rtl/dll_rx_seq.sv rtl/dll_rx_store.sv rtl/dll_rx_queue.sv \
    rtl/dll_rx_egress.sv rtl/dll_receive.sv tests/unit/receive/rx_tb.sv > "$OUT/build$1.log" 2>&1
  if [ ! -x "$OUT/obj$1/rx_tb" ]; then
    echo "FAIL: the testbench did not build, see $OUT/build$1.log"
    exit 1
  fi
}

run() {
  starts=$1 scenario=$2 seed=$3 ready=$4 extra=${5:-}
  case_dir=$OUT/$scenario-$seed-$ready-$starts${extra:+-${extra%%=*}}
  python3 "$HERE/rx_stimulus.py" "$scenario" "$case_dir" --seed "$seed" --ready "$ready" --max-starts "$starts" > /dev/null || { failed=1; return; }
  blocks=$(wc -l < "$case_dir/blocks.hex")
  timeout 600 "$OUT/obj$starts/rx_tb" +dir="$case_dir" +blocks="$blocks" +cycles=$((blocks * 3 + 3000)) $extra > "$case_dir/log.txt" 2>&1
  result=$(python3 "$HERE/rx_check.py" "$case_dir" | tail -1)
  echo "   $scenario seed $seed, fabric $ready, MAX_STARTS $starts${extra:+, $extra}: $result"
  [ "$result" = PASS ] || failed=1
}

mkdir -p "$OUT"
for starts in 2 1 3; do
  build "$starts"
  echo "== cases, MAX_STARTS=$starts"
  for ready in high random posted-stall; do
    for scenario in minimum long mixed burst errors config; do
      run "$starts" "$scenario" 1 "$ready"
    done
  done
  run "$starts" overflow 1 np-stall
  run "$starts" digest 1 random
  run "$starts" runaway 1 posted-hold
  run "$starts" burst 1 np-stall
  run "$starts" mixed 2 random +reset_at=150
  run "$starts" mixed 3 random +link_down_at=120
done

if [ "$failed" -ne 0 ]; then
  echo "receive unit tests: FAIL"
  exit 1
fi
echo "receive unit tests: PASS"
