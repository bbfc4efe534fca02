#!/usr/bin/env bash
# Sustained pixel rate of the sixteen-frame workload at other window depths
set -euo pipefail

usage="usage: scripts/pixel_rate.sh [DEPTH ...]   (default 6 12)
PIXEL_RATE_RTL names another RTL folder (default rtl), PIXEL_RATE_RUN the
bench run (default the sixteen-frame workload) and PIXEL_RATE_PERIOD_NS the
bench clock period (default 0.941)."
case "${1:-}" in
  -h|--help) echo "$usage"; exit 0 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
depths=("$@")
[ ${#depths[@]} -gt 0 ] || depths=(6 12)
goal=1.9
status=0
source_dir=${PIXEL_RATE_RTL:-rtl}
source_dir=${source_dir:-rtl}
run=${PIXEL_RATE_RUN:-+test=workload +figure=pixels_per_cycle +steady_input}
period=${PIXEL_RATE_PERIOD_NS:-0.941}

for depth in "${depths[@]}"; do
  work=build/rate/$(echo "$source_dir" | tr / _)/w$depth
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$source_dir"/*.v "$work/rtl/"

  # The depth is changed in the copy, since the bench may not override parameters
  sed -i -E "s/(parameter +WINDOW_DEPTH *= *)[0-9]+/\1$depth/" "$work/rtl/psc.v"
  if ! grep -Eq "parameter +WINDOW_DEPTH *= *$depth\b" "$work/rtl/psc.v"; then
    echo "W=$depth: WINDOW_DEPTH not found in rtl/psc.v"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module psc_tb -Mdir "$work/obj" \
       tb/psc_tb.sv "$work"/rtl/*.v tb/models/fakeram_256x64.v tb/models/icg_model.v \
       > "$work/build.log" 2>&1; then
    echo "W=$depth: build failed, see $work/build.log"
    status=1
    continue
  fi

  # shellcheck disable=SC2086
  "$work/obj/Vpsc_tb" $run +period_ns="$period" > "$work/run.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
  rate=$(awk '$1 == "FIGURE" && $2 == "pixels_per_cycle" {print $3}' "$work/run.log")
  echo "W=$depth pixels_per_cycle ${rate:-none} ${verdict:-no verdict}"

  # The rate is judged ahead of the bench verdict, because a rate loss also
  # fails a +steady_input run once the input has to wait.
  if [ -z "$rate" ] || awk -v rate="$rate" -v goal="$goal" 'BEGIN {exit !(rate < goal)}'; then
    echo "W=$depth is below $goal pixels a cycle"
    status=1
  fi
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$work/run.log"; then
    grep '^FAIL' "$work/run.log" | head -n 5 || true
    status=1
  fi
done

exit $status
