#!/bin/bash
# usage: scripts/scan_shift.sh lane|top [--bad swap|break|missing|truncated]
# SCAN_ODB (and SCAN_LANE_ODB at the top) name the databases; the placed ones are the default. SCAN_REPORT
# names the chain report of SCAN_ODB, by default the one in the reports folder beside its results.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

level=${1:-}
bad=""
if [ "${2:-}" = "--bad" ]; then
  bad=${3:-}
  case $bad in
    swap|break|missing|truncated) ;;
    *) echo "scan_shift: --bad takes swap, break, missing or truncated" >&2; exit 2 ;;
  esac
elif [ $# -gt 1 ]; then
  echo "scan_shift: unknown argument $2" >&2
  exit 2
fi

case $level in
  lane) odb=${SCAN_ODB:-build/lane/results/3_place.odb}
        seconds=${SCAN_TIMEOUT:-1800} ;;
  top) odb=${SCAN_ODB:-build/top/results/3_place.odb}
       lane_odb=${SCAN_LANE_ODB:-build/lane/results/3_place.odb}
       seconds=${SCAN_TIMEOUT:-7200} ;;
  *) echo "usage: scripts/scan_shift.sh lane|top [--bad swap|break|missing|truncated]" >&2; exit 2 ;;
esac

out=${SCAN_OUT:-build/$level/scan_shift}${bad:+_bad_$bad}
mkdir -p "$out" || exit 2
rm -f "$out"/*.vvp "$out"/*.log "$out"/*.v "$out"/*.svh
log=$out/scan_shift.log

# netlists from the databases
write_netlist() {
  echo "read_db $1
write_verilog $2" > "$out/write_$3.tcl"
  if ! openroad -no_init -exit "$out/write_$3.tcl" > "$out/write_$3.log" 2>&1 || [ ! -s "$2" ]; then
    echo "scan_shift: FAIL, no netlist from $1 (see $out/write_$3.log)"
    exit 1
  fi
}
for file in "$odb" ${lane_odb:+"$lane_odb"}; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, $file does not exist"; exit 1; }
done
write_netlist "$odb" "$out/$level.v" "$level"
blocks=()
if [ "$level" = top ]; then
  write_netlist "$lane_odb" "$out/lane.v" lane
  lane_report=$(dirname "$(dirname "$lane_odb")")/reports/scan_chains.txt
  # bits 6j to 6j+5 of the top's scan ports are lane j's bits 0 to 5
  for lane in 0 1 2 3; do
    blocks+=(--block "u_lane$lane=$((lane * 6)):$out/lane.v:$lane_report")
  done
fi
report=${SCAN_REPORT:-$(dirname "$(dirname "$odb")")/reports/scan_chains.txt}

# bad reports: the last chain left out, or the report cut inside its first chain
planted=()
case $bad in
  swap|break) planted=(--bad "$bad") ;;
  missing) awk '/^chain /{last = NR} {line[NR] = $0} END {for (n = 1; n < last; n++) print line[n]}' "$report" > "$out/scan_chains.txt"
           report=$out/scan_chains.txt ;;
  truncated) head -n 100 "$report" > "$out/scan_chains.txt"
             report=$out/scan_chains.txt ;;
esac

# chain table
if ! python3 scripts/scan_chains.py --netlist "$out/$level.v" --report "$report" "${blocks[@]}" \
    "${planted[@]}" --out "$out" > "$out/chains.log" 2>&1; then
  cat "$out/chains.log"
  if { [ "$bad" = missing ] && grep -q 'has no chain on bits' "$out/chains.log"; } ||
     { [ "$bad" = truncated ] && grep -q 'has no end line' "$out/chains.log"; }; then
    echo "scan_shift $level --bad $bad: failed as expected"
    exit 0
  fi
  echo "scan_shift: FAIL, the chain reports do not parse or do not match the netlist"
  exit 1
fi
cat "$out/chains.log"
if [ "$bad" = missing ] || [ "$bad" = truncated ]; then
  echo "scan_shift $level --bad $bad: FAIL, the bad chain report was accepted"
  exit 1
fi

# cell models
# The kit's flops switch in zero time, so a flop behind a clock gate or clock buffer can race its
# neighbour's new value within one edge. A run-time copy gives every flop output 50 ps.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v"
flops=$(grep -c '^module \(DFF\|SDF\)' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
delayed=$(sed -n '/^module \(DFF\|SDF\)/,/^endmodule/p' "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" | grep -c 'buf #0.05')
if [ "$flops" -eq 0 ] || [ "$delayed" -ne "$flops" ]; then
  echo "scan_shift: FAIL, $delayed of $flops flop models given an output delay"
  exit 1
fi

# compile
defines=()
[ "$level" = top ] && defines=(-DSCAN_TOP)
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" "${defines[@]}" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" \
    tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv \
    "$out/netlist.v" tb/scan_shift_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -40
  echo "scan_shift: FAIL, iverilog could not compile the netlist"
  exit 1
fi

# simulate
timeout "$seconds" vvp -n "$out/scan_shift.vvp" > "$log" 2>&1
status=$?
grep -E '^SCAN' "$log" | head -30

verdict=pass
if [ $status -ne 0 ]; then
  echo "scan_shift: vvp exited with $status (124 is the time-out)"
  verdict=fail
fi
if ! grep -qx 'SCAN PASS' "$log" || grep -q '^SCAN FAIL' "$log"; then
  verdict=fail
fi

# a bad netlist must fail on a mismatch, not on a crash or a time-out
if [ -n "$bad" ]; then
  if [ $verdict = fail ] && [ $status -eq 0 ] && grep -q '^SCAN MISMATCH' "$log"; then
    echo "scan_shift $level --bad $bad: failed as expected"
    exit 0
  fi
  echo "scan_shift $level --bad $bad: FAIL, the planted fault was not caught"
  exit 1
fi

if [ $verdict = fail ]; then
  echo "scan_shift $level: FAIL, see $log"
  exit 1
fi
echo "scan_shift $level: PASS"
