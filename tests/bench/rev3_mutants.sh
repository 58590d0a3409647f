#!/bin/bash
# Hand mutants of revision 3's change against the front gate probe, the bench runs and the port
# compare with revision 2.
#
#   tests/bench/rev3_mutants.sh [N ...]    the mutants of rev3_mutants.txt, all by default
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sources_copy=${REV3_SOURCES:-$root/build/rev3/src}
reference=$root/build/rev2/src
build=${REV3_MUTANT_BUILD:-$root/build/rev3_mutants}
runs=(workload idle partial resets align flags clipped power_up idcode tap)

for folder in "$sources_copy" "$reference"; do
  if [ ! -f "$folder/applied" ]; then
    echo "no sources in $folder (revision 3's, and revision 2's from make rev2-sources)"
    exit 1
  fi
done

files() {
  local rtl=$1
  local tb=$sources_copy/tb
  local models=$tb/models
  echo "$rtl/dassie_pkg.sv $models/sram_fault_pkg.sv $tb/tb_dassie_pkg.sv"
  echo "$models/asap7_cells.sv $models/fakeram_256x64.sv $models/fakeram_256x128.sv $models/fakeram7_64x256.sv"
  ls "$rtl"/*.sv | grep -v '/dassie_pkg.sv$'
  echo "$tb/tb_sample_source.sv $tb/tb_out_check.sv $tb/tb_ring_host.sv $tb/tb_tap_host.sv"
  echo "$tb/tb_dassie_corr.sv $root/tests/bench/tb_front_probe.sv"
}

# the probe wraps the bench unchanged, so one build serves the probe's runs and the bench's own
build_bench() {
  local rtl=$1
  local folder=$2
  rm -rf "$folder"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --x-initial unique --x-assign unique --top-module tb_front_probe -Mdir "$folder" -o bench -j 2 -I"$rtl" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $(files "$rtl") > "$folder.build.log" 2>&1
}

# power_up starts from a random state, as in the bench list of the design
run_bench() {
  local folder=$1
  local name=$2
  local log=$folder.$name.log
  local start=()
  if [ "$name" = power_up ]; then
    start=(+verilator+rand+reset+2)
  fi
  (cd "$root" && timeout 900 "$folder/bench" +verilator+seed+1 "+test=$name" "${start[@]}" \
    "+cases=$sources_copy/tests/cases" +period_ns=0.941) > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass $name"
    return 0
  fi
  if grep -q "BENCH FAIL" "$log"; then
    echo "fail $name: $(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL: //')"
  else
    echo "fail $name: $(grep -m1 '%Error' "$log")"
  fi
  return 1
}

# every run, two at a time, so that two mutants stay within six threads; the verdicts in run order
run_all() {
  local folder=$1
  local failed=0
  for start in $(seq 0 2 $((${#runs[@]} - 1))); do
    local pids=()
    for name in "${runs[@]:$start:2}"; do
      run_bench "$folder" "$name" > "$folder.$name.verdict" &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait "$pid" || failed=$((failed + 1))
    done
  done
  for name in "${runs[@]}"; do
    cat "$folder.$name.verdict"
  done
  return $failed
}

# the port compare exits 1 on a difference and 2 when it cannot judge; its builds of revision 2 and 3
# are kept in its own folder and taken again
compare() {
  local rtl=$1
  local log=$2
  python3 "$root/tests/bench/compare_ports.py" --jobs 2 "$rtl" > "$log" 2>&1
}

# a line of rev3_mutants.txt is: file @@ line as revision 3 adds it @@ replacement @@ description
plant() {
  local number=$1
  local line=$2
  local folder=$build/$number
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$sources_copy/rtl" "$folder/rtl"
  if ! python3 - "$folder" "$line" "$reference/rtl" <<'EOF' > "$folder/what"
import difflib, sys
folder, line, before = sys.argv[1:4]
file, old, new, what = [field.strip().replace("\\n", "\n") for field in line.split("@@")]
print(what)
path = f"{folder}/rtl/{file}"
text = open(path).read()
try:
    earlier = open(f"{before}/{file}").read().splitlines()
except FileNotFoundError:
    earlier = []
added = [entry[2:].strip() for entry in difflib.ndiff(earlier, text.splitlines()) if entry.startswith("+ ")]
if any(part.strip() not in added for part in old.splitlines() if part.strip()) or text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "mutant $number: its line is not one that revision 3 adds, or is not found once in the copy"
    return 1
  fi
  local what
  what=$(head -1 "$folder/what")
  if ! build_bench "$folder/rtl" "$folder/bench"; then
    echo "mutant $number ($what): the bench does not build, see $folder/bench.build.log"
    return 1
  fi
  local verdicts
  verdicts=$(run_all "$folder/bench")
  echo "$verdicts" | sed "s/^/  mutant $number /"
  if echo "$verdicts" | grep -q '^fail'; then
    echo "mutant $number ($what): caught by $(echo "$verdicts" | grep '^fail' | cut -d: -f1 | cut -c6- | paste -sd' ')"
    return 0
  fi
  if [ "$compare_ready" = 1 ]; then
    compare "$folder/rtl" "$folder/compare.log"
    local status=$?
    grep "first difference" "$folder/compare.log" | head -1 | sed "s/^/  mutant $number compare: /"
    if [ $status -eq 1 ]; then
      echo "mutant $number ($what): caught by the port compare"
      return 0
    fi
    if [ $status -ne 0 ]; then
      echo "mutant $number ($what): the port compare could not judge it, see $folder/compare.log"
      return 1
    fi
  fi
  echo "mutant $number ($what): SURVIVED every run"
  return 1
}

mkdir -p "$build"
if [ -f "$sources_copy/tests/model/test_registers.py" ]; then
  python3 "$sources_copy/tests/model/test_registers.py" || exit 1
fi

# revision 3 unchanged must pass every run and compare equal with revision 2
if ! build_bench "$sources_copy/rtl" "$build/control"; then
  echo "the bench does not build on revision 3, see $build/control.build.log"
  exit 1
fi
verdicts=$(run_all "$build/control")
echo "$verdicts" | sed 's/^/  revision 3 /'
if echo "$verdicts" | grep -q '^fail'; then
  echo "revision 3 itself fails a run, so no mutant is judged"
  exit 1
fi
compare_ready=1
if ! compare "$sources_copy/rtl" "$build/control.compare.log"; then
  grep "first difference\|could not\|lacks\|does not" "$build/control.compare.log" | sed 's/^/  revision 3 compare: /'
  echo "revision 3 differs from revision 2 or cannot be compared, so the compare judges no mutant"
  compare_ready=0
fi

list=()
while IFS= read -r line; do
  case $line in
    ''|'#'*) continue ;;
  esac
  list+=("$line")
done < "$root/tests/bench/rev3_mutants.txt"

numbers=()
for i in "${!list[@]}"; do
  if [ $# -eq 0 ] || [[ " $* " =~ " $((i + 1)) " ]]; then
    numbers+=($((i + 1)))
  fi
done

caught=0
survived=0
for start in $(seq 0 2 $((${#numbers[@]} - 1))); do
  pids=()
  for number in "${numbers[@]:$start:2}"; do
    plant "$number" "${list[$((number - 1))]}" > "$build/$number.txt" 2>&1 &
    pids+=($!)
  done
  for j in "${!pids[@]}"; do
    if wait "${pids[$j]}"; then
      caught=$((caught + 1))
    else
      survived=$((survived + 1))
    fi
    cat "$build/${numbers[$((start + j))]}.txt"
  done
done
echo "$caught caught, $survived survived"
[ $survived -eq 0 ] && [ $compare_ready = 1 ]
