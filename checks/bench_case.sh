#!/bin/bash
# usage: checks/bench_case.sh OUT TEST [RTL_FILE=REPLACEMENT ...]
# RTL_DIR and TB_DIR name other copies of rtl/ and tb/, such as those of the late change.
set -u
out=$1
test=$2
shift 2
mkdir -p "$out"
report=$out/report.txt
: > "$report"

fail() {
  echo "FAIL bench: $*" | tee -a "$report"
  exit 1
}

for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "cannot run: $tool is not on PATH"
done

rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
[ -f "$tb_dir/swizzler_tb.sv" ] || fail "cannot run: no testbench in $tb_dir"

# design files, with any replacements swapped in
rtl=$(ls $rtl_dir/common/*.v $rtl_dir/top/*.v $rtl_dir/partition/*.v $rtl_dir/macros/*.v)
for swap in "$@"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  [ -f "$replacement" ] || fail "cannot run: no replacement file $replacement"
  echo "$rtl" | grep -qx "$original" || fail "cannot run: $original is not a design file"
  # a sed script is applied to a copy of the design file, and must change it
  if [[ $replacement == *.sed ]]; then
    edited=$out/$(basename "$original")
    sed -f "$replacement" "$original" > "$edited" || fail "cannot run: $replacement did not apply"
    cmp -s "$original" "$edited" && fail "cannot run: $replacement changes nothing in $original"
    replacement=$edited
  fi
  rtl=$(echo "$rtl" | sed "s|^$original\$|$replacement|")
  echo "replaced $original by $replacement" >> "$report"
done

# build, with the sign-off bench's X options and at most three jobs
rm -rf "$out/obj"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --top-module swizzler_tb -o bench \
  --Mdir "$out/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" -I$tb_dir \
  checks/clock_gate_cell.v $rtl $tb_dir/swizzler_tb.sv > "$out/build.log" 2>&1 \
  || fail "cannot run: verilator failed (see $out/build.log)"

# the bench reads its cases from tests/cases, so it runs from the repository's root
timeout 300 "$out/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=0.893 > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run: test=$test timed out after 300 s"
crash=$(grep -m1 -E '^%(Error|Fatal)' "$out/sim.log")
[ -z "$crash" ] || fail "cannot run: test=$test stopped with $crash"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "cannot run: test=$test ended without a verdict (status $status, see $out/sim.log)"
grep -E '^(case|ERROR|BENCH) ' "$out/sim.log" >> "$report"

# each error under the name of the case that was running
errors=$(awk '/^case / { sub(/^case /, ""); name = substr($0, 1, index($0, ":") - 1) }
  /^ERROR / { sub(/^ERROR [^:]*: /, ""); print (name == "" ? "start" : name) ": " $0 }' "$out/sim.log" | paste -sd '|')

if [ "$verdict" = "BENCH PASS" ] && [ -z "$errors" ] && [ $status -eq 0 ]; then
  echo "PASS bench: test=$test" | tee -a "$report"
  exit 0
fi
[ -n "$errors" ] || fail "cannot run: test=$test gave $verdict with no ERROR line (status $status)"
fail "$errors"
