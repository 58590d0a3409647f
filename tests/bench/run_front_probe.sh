#!/bin/bash
# The front gate check of tests/bench/tb_front_probe.sv, around the top-level bench's runs.
#
#   tests/bench/run_front_probe.sh [RUN ...]           build on revision 3's sources and run (workload
#                                                      idle partial resets align flags clipped by default)
#   tests/bench/run_front_probe.sh --errors [N ...]    plant each error of front_errors.txt in a copy
#                                                      of the RTL; its run must fail
#   tests/bench/run_front_probe.sh --revision-2 [RUN ...]
#                                                      the same counts on revision 2, whose single front
#                                                      gate clocks all four units
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/front_probe}
sources=${FRONT_SOURCES:-$root/build/rev3/src}
jobs=${FRONT_JOBS:-3}
defines=()
runs=(workload idle partial resets align flags clipped)

if [ "${1:-}" = "--revision-2" ]; then
  shift
  sources=$root/build/rev2/src
  build=$build/rev2
  defines=(+define+FRONT_ONE_GATE)
fi

if [ ! -f "$sources/applied" ]; then
  echo "no sources in $sources"
  exit 1
fi

files() {
  local rtl=$1
  local tb=$sources/tb
  local models=$tb/models
  echo "$rtl/dassie_pkg.sv $models/sram_fault_pkg.sv $tb/tb_dassie_pkg.sv"
  echo "$models/asap7_cells.sv $models/fakeram_256x64.sv $models/fakeram_256x128.sv $models/fakeram7_64x256.sv"
  ls "$rtl"/*.sv | grep -v '/dassie_pkg.sv$'
  echo "$tb/tb_sample_source.sv $tb/tb_out_check.sv $tb/tb_ring_host.sv $tb/tb_tap_host.sv"
  echo "$tb/tb_dassie_corr.sv $root/tests/bench/tb_front_probe.sv"
}

# with unique initial values as sign-off builds its benches, and the C++ without optimisation
build_bench() {
  local rtl=$1
  local folder=$2
  shift 2
  rm -rf "$folder"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --x-initial unique --x-assign unique --top-module tb_front_probe -Mdir "$folder" -o bench -j 2 -I"$rtl" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" "$@" \
    $(files "$rtl") > "$folder.build.log" 2>&1
}

# the first failure of a run: the bench's own line, or the simulator's for a failed assertion
first_failure() {
  local log=$1
  if grep -q "BENCH FAIL" "$log"; then
    grep -m1 "BENCH FAIL" "$log" | sed 's/^BENCH FAIL: //'
  else
    grep -m1 "%Error" "$log"
  fi
}

# one run; a pass ends on BENCH PASS with no failure on the way
run_bench() {
  local folder=$1
  local name=$2
  local log=$folder.$name.log
  (cd "$root" && timeout 900 "$folder/bench" +verilator+seed+1 "+test=$name" "+cases=$sources/tests/cases" \
    +period_ns=0.941) > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "$name: PASS"
    grep "^front gate" "$log" | sed 's/^/  /'
    return 0
  fi
  echo "$name: FAIL (exit $status), see $log"
  echo "  $(first_failure "$log")"
  grep "^front probe" "$log" | head -4 | sed 's/^/  /'
  grep "^front gate" "$log" | sed 's/^/  /'
  return 1
}

benches() {
  local failed=0
  mkdir -p "$build"
  if ! build_bench "$sources/rtl" "$build/rtl"; then
    echo "build failed, see $build/rtl.build.log"
    return 1
  fi
  local names=("$@")
  for start in $(seq 0 "$jobs" $((${#names[@]} - 1))); do
    local pids=()
    for name in "${names[@]:$start:$jobs}"; do
      run_bench "$build/rtl" "$name" > "$build/rtl.$name.verdict" &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait "$pid" || failed=$((failed + 1))
    done
  done
  for name in "${names[@]}"; do
    cat "$build/rtl.$name.verdict"
  done
  echo "$(($# - failed)) passed, $failed failed"
  [ $failed -eq 0 ]
}

# a line of front_errors.txt is: run @@ file @@ text @@ replacement @@ description
plant() {
  local number=$1
  local line=$2
  local folder=$build/errors/$number
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$sources/rtl" "$folder/rtl"
  if ! python3 - "$folder" "$line" > "$folder/fields" <<'EOF'
import sys
folder, line = sys.argv[1:3]
name, file, old, new, what = [field.strip().replace("\\n", "\n") for field in line.split("@@")]
path = f"{folder}/rtl/{file}"
text = open(path).read()
print(name)
print(what)
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "error $number: text not found once"
    return 1
  fi
  local name what
  name=$(sed -n 1p "$folder/fields")
  what=$(sed -n 2p "$folder/fields")
  # The RTL's own assertions would stop a run on most of these errors before the probe judges the
  # edge, so they are left out here.
  if ! build_bench "$folder/rtl" "$folder/bench" --no-assert; then
    echo "error $number ($what): the bench does not build, see $folder/bench.build.log"
    return 1
  fi
  if run_bench "$folder/bench" "$name" > "$folder/verdict.txt"; then
    echo "error $number ($what): MISSED by run $name"
    sed 's/^/  /' "$folder/verdict.txt"
    return 1
  fi
  echo "error $number ($what): caught by run $name: $(first_failure "$folder/bench.$name.log")"
  grep "^front probe" "$folder/bench.$name.log" | head -4 | sed 's/^/  /'
  grep "^front gate" "$folder/bench.$name.log" | sed 's/^/  /'
  return 0
}

# two builds at a time, each on two threads
errors() {
  local list=()
  local caught=0
  local missed=0
  while IFS= read -r line; do
    case $line in
      ''|'#'*) continue ;;
    esac
    list+=("$line")
  done < "$root/tests/bench/front_errors.txt"
  local numbers=()
  for i in "${!list[@]}"; do
    if [ $# -eq 0 ] || [[ " $* " =~ " $((i + 1)) " ]]; then
      numbers+=($((i + 1)))
    fi
  done
  mkdir -p "$build/errors"
  for start in $(seq 0 2 $((${#numbers[@]} - 1))); do
    local pids=()
    for number in "${numbers[@]:$start:2}"; do
      plant "$number" "${list[$((number - 1))]}" > "$build/errors/$number.txt" 2>&1 &
      pids+=($!)
    done
    for j in "${!pids[@]}"; do
      if wait "${pids[$j]}"; then
        caught=$((caught + 1))
      else
        missed=$((missed + 1))
      fi
      cat "$build/errors/${numbers[$((start + j))]}.txt"
    done
  done
  echo "$caught caught, $missed missed"
  [ $missed -eq 0 ]
}

if [ "${1:-}" = "--errors" ]; then
  shift
  errors "$@"
else
  if [ $# -eq 0 ]; then
    set -- "${runs[@]}"
  fi
  benches "$@"
fi
