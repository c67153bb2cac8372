#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=quarter"
  "+test=idle"
  "+test=hit_stream"
  "+test=latency"
  "+test=invalidate"
  "+test=miss"
  "+test=reset"
  "+test=register"
  "+test=random +seed=1"
  "+test=stall"
  "+test=wake"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# RTL in the order of design.json, then the macro and ICG models
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") || exit 1
files=""
for file in $rtl; do
  files="$files $root/$file"
done
files="$files $(ls "$root"/tb/models/*.sv) $root/tb/atc_tb.sv"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" ${BENCH_DEFINES:-} --top-module atc_tb \
     -Mdir "$build/obj" -o sim $files > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi

failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && timeout 120 "$build/obj/sim" $plusargs +period_ns=0.909) > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=FAIL
    failed=1
  else
    verdict=PASS
  fi
  printf '%-22s %s %6s s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done
echo "bench: $total s in all, logs in $build"
exit $failed
