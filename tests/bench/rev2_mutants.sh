#!/bin/bash
# Hand mutants of rev2/rtl.patch against the bench runs that revision 2 adds or changes.
#
#   tests/bench/rev2_mutants.sh [N ...]    the mutants of rev2_mutants.txt, all by default
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sources_copy=$root/build/rev2/src
build=${REV2_MUTANT_BUILD:-$root/build/rev2_mutants}
runs=(power_up idcode bist_window bist_resets refusals tap clipped)

if [ ! -f "$sources_copy/applied" ]; then
  echo "no revision 2 sources in $sources_copy, run make rev2-sources"
  exit 1
fi

sources() {
  local rtl=$1
  local tb=$sources_copy/tb
  local models=$sources_copy/tb/models
  echo "$rtl/dassie_pkg.sv $models/sram_fault_pkg.sv $tb/tb_dassie_pkg.sv"
  echo "$models/asap7_cells.sv $models/fakeram_256x64.sv $models/fakeram_256x128.sv $models/fakeram7_64x256.sv"
  ls "$rtl"/*.sv | grep -v '/dassie_pkg.sv$'
  echo "$tb/tb_sample_source.sv $tb/tb_out_check.sv $tb/tb_ring_host.sv $tb/tb_tap_host.sv $tb/tb_dassie_corr.sv"
}

# built as sign-off builds the bench, with unique initial values, but without optimisation, which
# takes a quarter of the build time
build_bench() {
  local rtl=$1
  local folder=$2
  rm -rf "$folder"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --x-initial unique --x-assign unique --top-module tb_dassie_corr -Mdir "$folder" -o bench -j 4 -I"$rtl" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $(sources "$rtl") > "$folder.build.log" 2>&1
}

# power_up starts from a random state, as in the bench list of rev2/design.json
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
  echo "fail $name: $(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL: //')"
  return 1
}

# every run, four at a time; the verdicts in run order
run_all() {
  local folder=$1
  local failed=0
  for start in $(seq 0 4 $((${#runs[@]} - 1))); do
    local pids=()
    for name in "${runs[@]:$start:4}"; do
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

# a line of rev2_mutants.txt is: file @@ line as rev2/rtl.patch adds it @@ replacement @@ description
plant() {
  local number=$1
  local line=$2
  local folder=$build/$number
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$sources_copy/rtl" "$folder/rtl"
  if ! python3 - "$folder" "$line" "$root/rev2/rtl.patch" > "$folder/what" <<'EOF'
import sys
folder, line, patch = sys.argv[1:4]
file, old, new, what = [field.strip() for field in line.split("@@")]
print(what)
added = [text[1:].strip() for text in open(patch).read().splitlines() if text.startswith("+") and not text.startswith("+++")]
path = f"{folder}/rtl/{file}"
text = open(path).read()
if old not in added or text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "mutant $number: its line is not one that rev2/rtl.patch adds, or is not found once in the copy"
    return 1
  fi
  local what
  what=$(cat "$folder/what")
  if ! build_bench "$folder/rtl" "$folder/bench"; then
    echo "mutant $number ($what): the bench does not build, see $folder/bench.build.log"
    return 1
  fi
  local verdicts
  verdicts=$(run_all "$folder/bench")
  echo "$verdicts" | sed "s/^/  mutant $number /"
  if ! echo "$verdicts" | grep -q '^fail'; then
    echo "mutant $number ($what): MISSED by every run"
    return 1
  fi
  echo "mutant $number ($what): caught by $(echo "$verdicts" | grep '^fail' | cut -d: -f1 | cut -c6- | paste -sd' ')"
  return 0
}

mkdir -p "$build"
python3 "$sources_copy/tests/model/test_registers.py" || exit 1

if ! build_bench "$sources_copy/rtl" "$build/control"; then
  echo "the bench does not build on revision 2, see $build/control.build.log"
  exit 1
fi
verdicts=$(run_all "$build/control")
echo "$verdicts" | sed 's/^/  revision 2 /'
if echo "$verdicts" | grep -q '^fail'; then
  echo "revision 2 itself fails a run, so no mutant is judged"
  exit 1
fi

list=()
while IFS= read -r line; do
  case $line in
    ''|'#'*) continue ;;
  esac
  list+=("$line")
done < "$root/tests/bench/rev2_mutants.txt"

caught=0
missed=0
for i in "${!list[@]}"; do
  number=$((i + 1))
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $number " ]]; then
    continue
  fi
  if plant "$number" "${list[$i]}"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
