#!/bin/bash
# usage: scripts/xcheck.sh [--bad]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
elif [ $# -gt 0 ]; then
  echo "xcheck: unknown argument $1" >&2
  exit 2
fi

out=build/xcheck
mkdir -p "$out" || exit 2
log=$out/xcheck.log
rm -f "$out/xcheck.vvp" "$log"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sculptor.json"))["files"]))') || exit 2
if [ $bad -eq 1 ]; then
  rtl=${rtl/rtl\/sculptor_clock_gate.sv/tests\/cases\/xcheck_bad_clock_gate.sv}
  log=$out/xcheck_bad.log
fi

# compile
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s sculptor_xcheck_tb \
    tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv tb/sculptor_xcheck_icg.sv \
    $rtl tb/sculptor_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects\|cannot be synthesized\|must have a constant initial value' "$out/compile.log" >&2
  echo "xcheck: FAIL, iverilog could not compile the design" >&2
  exit 1
fi

# simulate
timeout 60 vvp -n "$out/xcheck.vvp" > "$log" 2>&1
status=$?
grep -E '^XCHECK|feed words' "$log"

verdict=pass
if [ $status -ne 0 ]; then
  echo "xcheck: vvp exited with $status (124 is the time-out)"
  verdict=fail
fi
if ! grep -qx 'XCHECK PASS' "$log" || grep -q 'XCHECK FAIL' "$log" || grep -qiE 'error|assert' "$log"; then
  verdict=fail
fi

# the bad case must fail on the check itself, not on a crash or a time-out
if [ $bad -eq 1 ]; then
  if [ $verdict = fail ] && [ $status -eq 0 ] && grep -q '^XCHECK UNKNOWN' "$log"; then
    echo "xcheck --bad: failed as expected"
    exit 0
  fi
  echo "xcheck --bad: FAIL, the undriven clock gate was not caught"
  exit 1
fi

if [ $verdict = fail ]; then
  echo "xcheck: FAIL, see $log"
  exit 1
fi
echo "xcheck: PASS"
