#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${SCAN_OUT:-$ROOT/build/scan_shift}
DB=${SCAN_DB:-$ROOT/build/orfs/results/asap7/cclm_sync/base/3_place.odb}
NETLIST=${SCAN_NETLIST:-}
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
STITCH_LOG=${SCAN_STITCH_LOG:-$ROOT/build/orfs/logs/asap7/cclm_sync/base/3_3_place_gp.log}
TIMEOUT=${SCAN_TIMEOUT:-1200}

fail() {
  echo "scan shift: FAIL: $*" >&2
  exit 1
}

# INPUTS
for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$STDCELL"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v \
            "$STDCELL"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$STDCELL"/empty.v \
            "$ROOT"/tb/scan_shift_tb.sv "$ROOT"/tb/models/fakeram_256x64.sv \
            "$ROOT"/tb/models/fakeregfile_128x64.sv $STITCH_LOG; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT"

# NETLIST
# SCAN_NETLIST names a netlist to test instead of the placed database.
if [ -z "$NETLIST" ]; then
  [ -f "$DB" ] || fail "missing $DB"
  NETLIST=$OUT/cclm_sync.v
  rm -f "$NETLIST"
  SCAN_DB=$DB SCAN_NETLIST=$NETLIST openroad -no_init -exit -threads 1 \
    "$ROOT"/scripts/scan_shift_netlist.tcl > "$OUT"/netlist.log 2>&1 \
    || fail "openroad could not write the netlist (see $OUT/netlist.log)"
fi
[ -s "$NETLIST" ] || fail "missing $NETLIST"

# CHAINS
status=0
# SCAN_STITCH_LOG may list the placement log and then the clock-tree log,
# whose restitching report stands over the first.
logs=()
for log in $STITCH_LOG; do
  logs+=(--stitch-log "$log")
done
python3 "$ROOT"/scripts/scan_chains.py "$NETLIST" --table "$OUT"/chains.txt \
  --report "$OUT"/chains.rpt "${logs[@]}" || status=1

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made from them.
# Every flop gets 10 ps from clock to output. The clock gates have no delay in
# these models, so without it the order of zero-delay events alone would decide
# whether a gated flop takes its neighbor's old value or its new one.
CELLS=$OUT/cells
rm -rf "$CELLS"
mkdir -p "$CELLS"
awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 }
     keep && /^primitive/, /^endprimitive/ { if (keep) print }' \
  "$STDCELL"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$CELLS"/primitives.v
for model in "$STDCELL"/asap7sc7p5t_*.v "$STDCELL"/empty.v; do
  base=$(basename "$model" .v)
  for flavor in R L SL; do
    awk '/^primitive/, /^endprimitive/ { next } { print }' "$model" \
      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
      > "$CELLS/${base}_$flavor.v"
  done
done

# SIMULATION
iverilog -g2012 -o "$OUT"/scan_shift.vvp -s scan_shift_tb \
  "$CELLS"/*.v "$ROOT"/tb/models/fakeram_256x64.sv "$ROOT"/tb/models/fakeregfile_128x64.sv \
  "$NETLIST" "$ROOT"/tb/scan_shift_tb.sv > "$OUT"/compile.log 2>&1 \
  || fail "iverilog failed (see $OUT/compile.log)"

set +e
timeout "$TIMEOUT" vvp -n "$OUT"/scan_shift.vvp +chains="$OUT"/chains.txt > "$OUT"/simulation.log 2>&1
code=$?
set -e
grep -E '^(chain|SCAN)' "$OUT"/simulation.log || true
[ $code -ne 124 ] || fail "simulation timed out after $TIMEOUT s"
[ $code -eq 0 ] || status=1
grep -q '^SCAN SHIFT PASS' "$OUT"/simulation.log || status=1

[ $status -eq 0 ] || fail "see $OUT/chains.rpt and $OUT/simulation.log"
echo "scan shift: PASS"
