#!/bin/bash
# usage: checks/flat_timing.sh OUT
# environment: FLAT_TOP_NETLIST, FLAT_PARTITION_NETLIST, and for each corner (SS, FF)
# FLAT_TOP_SPEF_<corner> and FLAT_PARTITION_SPEF_<corner>; FLAT_OVERRIDE for a file read after the SDC
set -u
out=$1
mkdir -p "$out"
report=$out/report.txt
: > "$report"

fail() {
  echo "FAIL flat-timing: $*" | tee -a "$report"
  exit 1
}

command -v sta > /dev/null || fail "cannot run: sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "cannot run: FLOW_HOME is not set"
export FLAT_OVERRIDE=${FLAT_OVERRIDE:-}

# every input file, before any session starts
inputs="FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF_SS FLAT_PARTITION_SPEF_SS FLAT_TOP_SPEF_FF FLAT_PARTITION_SPEF_FF"
for variable in $inputs; do
  file=${!variable:-}
  [ -n "$file" ] || fail "cannot run: $variable is not set"
  [ -f "$file" ] || fail "cannot run: no file $file ($variable)"
  echo "$variable $file" >> "$report"
done
[ -z "$FLAT_OVERRIDE" ] || [ -f "$FLAT_OVERRIDE" ] || fail "cannot run: no override $FLAT_OVERRIDE"
[ -z "$FLAT_OVERRIDE" ] || echo "FLAT_OVERRIDE $FLAT_OVERRIDE" >> "$report"

# one sta session for each corner and mode
negative=()
missing=()
over=()
printf "%-6s %-6s %12s %12s %12s %12s %12s %12s %12s\n" corner mode setup_ps hold_ps unannotated partly \
  max_slew max_cap max_fanout >> "$report"
for corner in SS FF; do
  top_spef=FLAT_TOP_SPEF_$corner
  partition_spef=FLAT_PARTITION_SPEF_$corner
  for mode in func shift; do
    run=$out/$corner/$mode
    mkdir -p "$run"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$run FLAT_TOP_SPEF=${!top_spef} \
      FLAT_PARTITION_SPEF=${!partition_spef} timeout 3600 sta -no_init -no_splash -threads "${FLAT_THREADS:-2}" -exit \
      checks/flat_timing.tcl > "$run/sta.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "cannot run: sta timed out at $corner $mode"
    [ $status -eq 0 ] || fail "cannot run: sta failed at $corner $mode (see $run/sta.log)"
    grep -qE '^Error' "$run/sta.log" && fail "cannot run: sta reported an error at $corner $mode (see $run/sta.log)"

    setup=$(awk '$1 == "FLAT" && $2 == "setup_slack_ps" { print $3 }' "$run/sta.log")
    hold=$(awk '$1 == "FLAT" && $2 == "hold_slack_ps" { print $3 }' "$run/sta.log")
    [[ $setup =~ ^-?[0-9]+\.[0-9]$ ]] || fail "cannot run: no setup slack at $corner $mode (see $run/sta.log)"
    [[ $hold =~ ^-?[0-9]+\.[0-9]$ ]] || fail "cannot run: no hold slack at $corner $mode (see $run/sta.log)"

    # every loaded net must carry parasitics
    none=$(awk '$1 == "FLAT" && $2 == "unannotated" { print $3 }' "$run/sta.log")
    partly=$(awk '$1 == "FLAT" && $2 == "partly_annotated" { print $3 }' "$run/sta.log")
    [[ $none =~ ^[0-9]+$ && $partly =~ ^[0-9]+$ ]] || fail "cannot run: no annotation count at $corner $mode (see $run/sta.log)"

    # the electrical limits, counted across the boundary
    electrical=()
    for kind in slew capacitance fanout; do
      count=$(awk -v key="max_${kind}_violations" '$1 == "FLAT" && $2 == key { print $3 }' "$run/sta.log")
      [[ $count =~ ^[0-9]+$ ]] || fail "cannot run: no max $kind count at $corner $mode (see $run/sta.log)"
      electrical+=("$count")
      [ "$count" -eq 0 ] || over+=("$count pins over the max $kind limit at $corner $mode")
    done

    printf "%-6s %-6s %12s %12s %12s %12s %12s %12s %12s\n" $corner $mode "$setup" "$hold" "$none" "$partly" \
      "${electrical[@]}" >> "$report"
    [ $((none + partly)) -eq 0 ] || missing+=("$none loaded drivers without parasitics and $partly partly without at $corner $mode")
    [[ $setup == -* ]] && negative+=("setup $setup ps at $corner $mode")
    [[ $hold == -* ]] && negative+=("hold $hold ps at $corner $mode")
  done
done

# parasitics left out make every slack doubtful, so they count before the slack
[ ${#missing[@]} -eq 0 ] || fail "parasitics missing: $(IFS=,; echo "${missing[*]}" | sed 's/,/, /g')"
[ ${#negative[@]} -eq 0 ] || fail "negative slack: $(IFS=,; echo "${negative[*]}" | sed 's/,/, /g')"
[ ${#over[@]} -eq 0 ] || fail "electrical: $(IFS=,; echo "${over[*]}" | sed 's/,/, /g')"
echo "PASS flat-timing" | tee -a "$report"
