#!/bin/bash
# usage: checks/scan_sim.sh NAME OUT
# environment: SCAN_DB, or SCAN_NETLIST with SCAN_TOP and SCAN_LEFS; for a level with
# hardened blocks, SCAN_BLOCK_CHAINS (module and chains.txt pairs) and SCAN_BLOCK_NETLISTS
set -u
name=$1
out=$2
mkdir -p "$out"
report=$out/report.txt
: > "$report"
max_length=700
window=256

fail() {
  echo "FAIL $name: $*" | tee -a "$report"
  exit 1
}

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "cannot run: $tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "cannot run: FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$models/asap7sc7p5t_$group.v" ] || fail "cannot run: no cell model asap7sc7p5t_$group.v in $models"
done
[ -f "$models/empty.v" ] || fail "cannot run: no $models/empty.v"

# netlist and chains
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "cannot run: no netlist $SCAN_NETLIST"
  [ -n "${SCAN_TOP:-}" ] || fail "cannot run: SCAN_TOP is not set for $SCAN_NETLIST"
  netlist=$SCAN_NETLIST
  echo "netlist $netlist" >> "$report"
else
  [ -f "${SCAN_DB:-}" ] || fail "cannot run: no database ${SCAN_DB:-(SCAN_DB not set)}"
  netlist=$out/netlist.v
  rm -f "$netlist"
  echo "database $SCAN_DB, written out as $netlist" >> "$report"
fi
for pair in ${SCAN_BLOCK_CHAINS:-}; do
  case $pair in *.txt) [ -f "$pair" ] || fail "cannot run: no block chains $pair";; esac
done
rm -f "$out/chains.txt" "$out/scan_dut.vh"
SCAN_OUT=$out timeout 1200 openroad -no_init -no_splash -exit -threads 2 checks/scan_trace.tcl \
  > "$out/trace.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run: tracing timed out"
[ $status -eq 0 ] || fail "cannot run: tracing failed (see $out/trace.log)"
[ -f "$netlist" ] || fail "cannot run: no netlist was written"
chains=$out/chains.txt
[ -s "$chains" ] || fail "cannot run: tracing wrote no chains"

# chain table for the testbench, and the limits that tracing alone can judge
problems=()
longest=0
count=0
{
  echo "  localparam CHAINS = $(grep -c '^chain ' "$chains");"
  echo "  localparam WINDOW = $window;"
} > "$out/scan_chains.vh"
table=""
while read -r line; do
  case $line in
    design*)
      echo "$line" >> "$report"
      continue
      ;;
  esac
  if [[ $line =~ ^chain\ ([0-9]+)\ (scan_in\[[0-9]+\])\ (scan_out\[([0-9]+)\])\ length\ ([0-9]+)\ invert\ ([01])$ ]]; then
    index=${BASH_REMATCH[1]}
    end_index=${BASH_REMATCH[4]}
    length=${BASH_REMATCH[5]}
    invert=${BASH_REMATCH[6]}
    [ "$end_index" = "$index" ] || problems+=("chain $index ends at ${BASH_REMATCH[3]}")
    [ "$length" -le $max_length ] || problems+=("chain $index has $length flops, over $max_length")
    [ "$length" -gt 0 ] || problems+=("chain $index has no flop")
    [ "$length" -gt $longest ] && longest=$length
    table+="    chain_length[$index] = $length; chain_invert[$index] = $invert; chain_traced[$index] = 1;"$'\n'
  elif [[ $line =~ ^chain\ ([0-9]+)\ .*\ broken\ (.*)$ ]]; then
    index=${BASH_REMATCH[1]}
    problems+=("chain $index ${BASH_REMATCH[2]}")
    table+="    chain_length[$index] = 0; chain_invert[$index] = 0; chain_traced[$index] = 0;"$'\n'
  else
    fail "cannot run: unparsed line in $chains: $line"
  fi
  count=$((count + 1))
done < "$chains"
[ $count -gt 0 ] || fail "cannot run: no scan chain found"
[ $longest -gt 0 ] || longest=1
{
  echo "  localparam LONGEST = $longest;"
  echo "  integer chain_length [0:CHAINS-1];"
  echo "  integer chain_invert [0:CHAINS-1];"
  echo "  reg     chain_traced [0:CHAINS-1];"
  echo "  initial begin"
  printf "%s" "$table"
  echo "  end"
} >> "$out/scan_chains.vh"

# the kit's cell models for every threshold voltage, renamed from the RVT files
cells=$out/cells.v
: > "$cells"
for suffix in R L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v"; do
    if [ $suffix = R ]; then
      cat "$file" >> "$cells"
    else
      # the primitives are shared, so only the RVT copy keeps them
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" -e '/^primitive/,/^endprimitive/d' "$file" >> "$cells"
    fi
  done
done

# simulation
iverilog -g2012 -o "$out/sim" -s scan_sim_tb -I "$out" checks/scan_sim_tb.v "$netlist" \
  ${SCAN_BLOCK_NETLISTS:-} rtl/macros/*.v "$cells" > "$out/compile.log" 2>&1 \
  || fail "cannot run: iverilog failed (see $out/compile.log)"
timeout 3600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run: simulation timed out after 3600 s"
[ $status -eq 0 ] || fail "cannot run: simulation exited with status $status (see $out/sim.log)"
unknown=$(grep -vE '^(SCAN |VCD info|.*: \$finish called at )' "$out/sim.log" | head -3)
[ -z "$unknown" ] || fail "cannot run: unparsed simulation output: $unknown"
grep -E '^SCAN (chain|cycles)' "$out/sim.log" | sed 's/^SCAN //' >> "$report"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "cannot run: the simulation ended without a verdict"
shifted=$(grep -c '^SCAN chain .* shifts$' "$out/sim.log")
echo "chains $count, shifted $shifted, longest $longest flops (limit $max_length)" >> "$report"

failed=$((count - shifted))
if [ ${#problems[@]} -gt 0 ]; then
  printf "%s\n" "${problems[@]}" >> "$report"
  [ $failed -gt 0 ] && fail "${problems[0]}, and $failed chains do not shift"
  fail "${problems[0]}"
fi
[ "$verdict" = "SCAN PASS" ] || fail "$(grep -m1 -E '^SCAN chain .* (fails|not traced)' "$out/sim.log" | sed 's/^SCAN //')"
echo "PASS $name" | tee -a "$report"
