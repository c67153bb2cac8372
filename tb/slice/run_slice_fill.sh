#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${SLICE_RTL_ROOT:-$root}
build=${SLICE_FILL_BUILD:-$root/build/tb-slice-fill}
depths=("$@")
if [ ${#depths[@]} -eq 0 ]; then
  depths=(8 16)
fi

# RTL in the order of the slice's design file, then the macro and ICG models
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/atc_slice.json") || exit 1
files=""
for file in $rtl; do
  if [ ! -f "$rtl_root/$file" ]; then
    echo "slice fill: missing $rtl_root/$file"
    exit 1
  fi
  files="$files $rtl_root/$file"
done
files="$files $(ls "$root"/tb/models/*.sv) $root/tb/slice/atc_slice_fill_tb.sv"

failed=0
for depth in "${depths[@]}"; do
  obj="$build/depth$depth"
  mkdir -p "$obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" --top-module atc_slice_fill_tb \
       -GDEPTH="$depth" -Mdir "$obj/obj" -o sim $files > "$obj/build.log" 2>&1; then
    grep -m 20 '%Error' "$obj/build.log"
    echo "slice fill: build failed at MISSQ_DEPTH $depth, see $obj/build.log"
    failed=1
    continue
  fi
  timeout 120 "$obj/obj/sim" > "$obj/sim.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$obj/sim.log" | grep -v '^$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "SLICE FILL PASS (MISSQ_DEPTH $depth)" ] || grep -q 'FAIL\|%Error' "$obj/sim.log"; then
    echo "slice fill: MISSQ_DEPTH $depth FAIL"
    grep -m 10 'FAIL\|%Error' "$obj/sim.log" | sed 's/^/    /'
    failed=1
  else
    echo "slice fill: MISSQ_DEPTH $depth PASS, $(grep -h '^FIGURE' "$obj/sim.log" | tr '\n' ' ')"
  fi
done
exit $failed
