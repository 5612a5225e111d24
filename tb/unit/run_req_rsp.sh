#!/bin/sh
# ============================================================================
# run_req_rsp.sh : unit benches of request buffer and response return
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/unit_req_rsp
verilator=${VERILATOR:-verilator}
jobs=${JOBS:-4}

if ! command -v "$verilator" > /dev/null 2>&1; then
  echo "FAIL: $verilator not found"
  exit 1
fi

common="$root/rtl/truckee_pkg.sv $root/rtl/cell_sync.sv $root/rtl/req_gray_sync.sv $root/rtl/req_side_reset.sv"
rsp_files="$common $root/rtl/cell_clock_gate.sv $root/tb/sim_cells.sv $root/rtl/ram_rob.sv $root/models/fakeregfile_128x64.sv $root/rtl/rsp_return.sv $root/tb/unit/rsp_return_tb.sv"
req_files="$common $root/rtl/ram_req.sv $root/models/fakeregfile_64x64.sv $root/rtl/req_buffer.sv $root/tb/unit/req_buffer_tb.sv"

mkdir -p "$out"
failed=0

# run NAME TOP SEED PARAMETERS FILES
run() {
  name=$1
  top=$2
  seed=$3
  parameters=$4
  files=$5
  log=$out/$name.log
  rm -rf "$out/$name"
  if ! "$verilator" --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
       --top-module "$top" $parameters --Mdir "$out/$name" -o "$top" $files > "$out/$name.build.log" 2>&1; then
    echo "FAIL  $name (build, see $out/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$out/$name/$top" +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$status" = 0 ] && [ "$last" = PASS ] && ! grep -q 'ERROR' "$log"; then
    echo "PASS  $name: $(grep -E '^(rsp_return_tb|req_buffer_tb)' "$log")"
  else
    echo "FAIL  $name (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

run rsp_tags64        rsp_return_tb 1 "-GTAGS=64" "$rsp_files"
run rsp_tags48        rsp_return_tb 2 "-GTAGS=48" "$rsp_files"
run rsp_tags96        rsp_return_tb 3 "-GTAGS=96" "$rsp_files"
run rsp_tags48_alone  rsp_return_tb 4 "-GTAGS=48 -GCROSS_RESETS=0" "$rsp_files"
run req_seed1         req_buffer_tb 1 "" "$req_files"
run req_seed2         req_buffer_tb 2 "" "$req_files"
run req_alone         req_buffer_tb 3 "-GCROSS_RESETS=0" "$req_files"

if [ "$failed" != 0 ]; then
  echo "$failed run(s) failed"
  exit 1
fi
echo "all runs passed"
