#!/bin/bash
# Latency from the last sample of a frame to its first output word, on the top-level bench's runs.
#
#   tests/bench/run_latency.sh [RUN ...]    build on rtl/ and run (workload partial align idle flags
#                                           by default)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
models=$root/tb/models
tb=$root/tb

if [ $# -eq 0 ]; then
  set -- workload partial align idle flags
fi

mkdir -p "$build"
rm -rf "$build/rtl"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  --top-module tb_latency -Mdir "$build/rtl" -o bench -j 2 -I"$root/rtl" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/dassie_pkg.sv" "$models/sram_fault_pkg.sv" "$tb/tb_dassie_pkg.sv" \
  "$models/asap7_cells.sv" "$models/fakeram_256x64.sv" "$models/fakeram_256x128.sv" "$models/fakeram7_64x256.sv" \
  $(ls "$root"/rtl/*.sv | grep -v '/dassie_pkg.sv$') \
  "$tb/tb_sample_source.sv" "$tb/tb_out_check.sv" "$tb/tb_ring_host.sv" "$tb/tb_tap_host.sv" \
  "$tb/tb_dassie_corr.sv" "$root/tests/bench/tb_latency.sv" > "$build/rtl.build.log" 2>&1 \
  || { echo "build failed, see $build/rtl.build.log"; exit 1; }

# two runs at a time
failed=0
runs=("$@")
for start in $(seq 0 2 $((${#runs[@]} - 1))); do
  pids=()
  for name in "${runs[@]:$start:2}"; do
    (cd "$root" && timeout 600 "$build/rtl/bench" +verilator+seed+1 "+test=$name" +period_ns=0.941) \
      > "$build/$name.log" 2>&1 &
    pids+=($!)
  done
  wait "${pids[@]}"

  for name in "${runs[@]:$start:2}"; do
    log=$build/$name.log
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "$name: FAIL, see $log"
      grep -m2 "BENCH FAIL" "$log"
      failed=$((failed + 1))
      continue
    fi
    echo "$name:"
    grep "^LATENCY frame" "$log" | sed 's/^LATENCY /  /'
    grep "^LATENCY [0-9]" "$log" | sed 's/^LATENCY /  /'
  done
done
[ $failed -eq 0 ]
