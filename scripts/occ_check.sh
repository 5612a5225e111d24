#!/usr/bin/env bash
# ============================================================================
# occ_check.sh : clock controller simulation at sixteen trigger phases
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/occ}
sim=${SIM:?SIM names the simulator command}
cells=${KIT_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
jobs=${OCC_JOBS:-4}
time_limit=${OCC_TIME_LIMIT:-300}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/[lc]clk_*.log "$build"/[lc]clk_*.log.status
rtl=$(cd "$rtl" 2>/dev/null && pwd) || { echo "occ-check: no folder ${1:-rtl}"; echo "FAIL"; exit 2; }
files=$build/files.f
{
  echo "$root/tb/occ/occ_tb.sv"
  for name in clock_ctrl cell_clock_or cell_clock_gate cell_sync; do
    echo "$rtl/$name.sv"
  done
  for name in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    echo "-v $cells/asap7sc7p5t_$name.v"
  done
} > "$files"

missing=0
while read -r line; do
  path=${line#-v }
  if [ ! -f "$path" ]; then
    echo "occ-check: missing $path"
    missing=1
  fi
done < "$files"
if [ "$missing" = 1 ]; then
  echo "FAIL"
  exit 2
fi

# ----------------------------------------------------------------------------
# Runs, one per clock and phase
# ----------------------------------------------------------------------------
clocks=("lclk 888.8" "cclk 800")
runs=()
for clock in "${clocks[@]}"; do
  read -r name period <<< "$clock"
  for phase in $(seq 0 15); do
    runs+=("$name $period $phase")
  done
done

run_one() {
  local name=$1 period=$2 phase=$3
  local log=$build/${name}_${phase}.log
  timeout "$time_limit" $sim -f "$files" +name="$name" +fast_period="$period" +phase="$phase" \
    > "$log" 2>&1
  echo $? > "$log.status"
}
export -f run_one
export build files sim time_limit

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one $0 $1 $2'

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A failed check exits 1, and a run that gives no result exits 2
failed=0
broken=0
for run in "${runs[@]}"; do
  read -r name period phase <<< "$run"
  log=$build/${name}_${phase}.log
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  summary=$(grep -m1 "^$name phase $phase: trigger" "$log" | sed "s/^$name phase $phase://")
  if grep -q "^$name phase $phase: PASS" "$log" && [ "$status" = 0 ]; then
    result=PASS
  elif grep -q "^$name phase $phase: error" "$log"; then
    result=FAIL
    failed=1
  else
    result="FAIL (no result, exit $status)"
    broken=1
  fi
  printf '%-4s phase %2d  %-6s%s\n' "$name" "$phase" "$result" "$summary"
  grep "^$name phase $phase: error" "$log" | head -3 | sed 's/^/    /'
done

if [ "$broken" = 1 ]; then
  echo "FAIL: a simulation did not run to its end, see $build"
  exit 2
fi
if [ "$failed" = 1 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
