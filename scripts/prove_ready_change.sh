#!/usr/bin/env bash
# Usage: scripts/prove_ready_change.sh FROZEN_COMMIT [SCOREBOARD_FILE]
# Proves the scoreboard of the work tree (or SCOREBOARD_FILE) against the one at
# FROZEN_COMMIT with formal/ready_change.sby, on one descriptor stream whose
# source holds each descriptor until it is taken. Exits 1 on a failed, undecided
# or timed-out proof, or when the miter leaves a register of either copy out.
set -euo pipefail
frozen_commit=$1
root=$(git rev-parse --show-toplevel)
changed_file=$(realpath "${2:-$root/rtl/cclm_scoreboard.sv}")
work=${BUILD_DIR:-$root/build/prove_ready}
cd "$root"

for tool in sby yosys yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
cp rtl/cclm_pkg.sv rtl/clock_gate.sv formal/icg_model.sv formal/ready_change.sv "$work/"
sed 's#^\.\./rtl/##' formal/ready_change.sby > "$work/ready_change.sby"
git show "$frozen_commit:rtl/cclm_scoreboard.sv" \
  | sed 's/^module cclm_scoreboard$/module cclm_scoreboard_frozen/' > "$work/cclm_scoreboard_frozen.sv"
cp "$changed_file" "$work/cclm_scoreboard.sv"

# The gated head registers are clocked by clk with the gate's enable, because the
# SMT flow has one clock. Both copies get the same edit.
for copy in cclm_scoreboard_frozen cclm_scoreboard; do
  sed -i 's/^  always_ff @(posedge head_clk) begin$/  always_ff @(posedge clk) if (head_load || scan_en) begin/' "$work/$copy.sv"
  if [ "$(grep -c 'posedge clk) if (head_load || scan_en)' "$work/$copy.sv")" -ne 1 ]; then
    echo "FAIL: $copy has no single head register block clocked by head_clk"
    exit 1
  fi
done

# REGISTER LIST
# Every register of each copy must appear in the miter's comparison.
(cd "$work" && yosys -q -p "
  read_slang cclm_pkg.sv clock_gate.sv icg_model.sv cclm_scoreboard_frozen.sv cclm_scoreboard.sv ready_change.sv --top scoreboard_ready_miter
  hierarchy -top scoreboard_ready_miter
  proc; opt_clean; memory_map; opt_clean
  tee -q -o registers.txt select -list t:\$*dff* %x:+[Q] w:u_frozen.* w:u_changed.* %u %i
") > "$work/registers.log" 2>&1 || { tail -5 "$work/registers.log"; echo "FAIL: the miter does not elaborate"; exit 1; }
sed -n 's#^scoreboard_ready_miter/##p' "$work/registers.txt" | sed 's/\[.*//' | sort -u > "$work/register_names.txt"
frozen_names=$(sed -n 's/^u_frozen\.//p' "$work/register_names.txt")
changed_names=$(sed -n 's/^u_changed\.//p' "$work/register_names.txt")
if [ -z "$frozen_names" ] || [ "$frozen_names" != "$changed_names" ]; then
  echo "FAIL: the two copies do not hold the same registers"
  diff <(echo "$frozen_names") <(echo "$changed_names") || true
  exit 1
fi
missing=0
for name in $frozen_names; do
  if ! grep -q "u_frozen\.$name\b.* == u_changed\.$name\b" formal/ready_change.sv; then
    echo "register $name is not compared"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "FAIL: the miter leaves registers uncompared"
  exit 1
fi
echo "registers compared: $(echo "$frozen_names" | wc -w) of each copy"

# PROOF
(cd "$work" && timeout 1200 sby -f ready_change.sby > proof.log 2>&1) || true
grep -E "summary: (successful|engine_0 .* returned|  failed assertion)|DONE" "$work/proof.log" | sed 's/^SBY [0-9:]* //' || true
if ! grep -q "DONE (PASS" "$work/proof.log"; then
  echo "NOT PROVEN: see $work/proof.log"
  exit 1
fi
echo "PROVEN: $changed_file against $frozen_commit"
