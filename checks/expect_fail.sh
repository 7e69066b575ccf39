#!/bin/bash
# usage: checks/expect_fail.sh NAME LOG COMMAND...
# Succeeds only when the check fails on its own finding, not because it could not run.
# EXPECT, when set, is text that the failure must name.
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
verdict=$(tail -1 "$log")
if [ $status -eq 0 ]; then
  echo "FAIL $name-bad: the check passed on the bad input ($verdict)"
  exit 1
fi
case $verdict in
  "FAIL $name: cannot run"*)
    echo "FAIL $name-bad: the check could not run on the bad input ($verdict)"
    exit 1
    ;;
  "FAIL $name: "*)
    if [ -n "${EXPECT:-}" ] && [[ $verdict != *"$EXPECT"* ]]; then
      echo "FAIL $name-bad: the check failed, but not on $EXPECT ($verdict)"
      exit 1
    fi
    echo "PASS $name-bad: $verdict"
    ;;
  *)
    echo "FAIL $name-bad: the check ended without a verdict (see $log)"
    exit 1
    ;;
esac
