#!/usr/bin/env bash
# Usage: scripts/prove_rtl_change.sh OLD_COMMIT MODULE FILE
# Proves that MODULE in FILE of the work tree equals the same module at
# OLD_COMMIT: Yosys pairs the registers by name (equiv_make), then proves each
# pairing by SAT and induction (equiv_simple, equiv_induct). Memories are
# mapped to registers first, since the SAT passes cannot read memory cells.
# Exits 1 unless every point is proven (equiv_status -assert), and then lists
# the points that equiv_simple left unproven. equiv_induct cannot read the
# clock gate's black box, so a point that only induction could prove fails.
# Used for RTL changes after the freeze (specification, RTL freeze).
set -euo pipefail
old_commit=$1
module=$2
file=$3
root=$(git rev-parse --show-toplevel)
work=$(mktemp -d /tmp/prove.XXXXXX)
trap 'rm -rf "$work"' EXIT

# The other RTL files give the module's package and submodules; they must be
# unchanged since OLD_COMMIT.
others=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f != sys.argv[2]))' "$root/design.json" "$file")
for other in $others; do
  if ! git -C "$root" diff --quiet "$old_commit" -- "$other"; then
    echo "$other changed since $old_commit; this script compares one file's module with all else equal" >&2
    exit 1
  fi
done
context=$(for other in $others; do printf '%s ' "$root/$other"; done)
git -C "$root" show "$old_commit:$file" >"$work/old.sv"
# The clock gate's library cell stays a black box in both designs.
cat >"$work/cells.sv" <<'CELLS'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
CELLS
context="$work/cells.sv $context"

yosys -q -l "$work/prove.log" -p "
  read_slang $context $work/old.sv --top $module
  hierarchy -top $module
  proc; opt_clean; flatten; memory; opt_clean
  rename $module gold
  design -stash gold
  read_slang $context $root/$file --top $module
  hierarchy -top $module
  proc; opt_clean; flatten; memory; opt_clean
  rename $module gate
  design -stash gate
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  equiv_make gold gate equiv
  hierarchy -top equiv
  async2sync
  equiv_simple -seq 5
  tee -q -o $work/simple.txt equiv_status
  equiv_induct -seq 5
  tee -o $work/status.txt equiv_status
  equiv_status -assert
" || { tail -20 "$work/prove.log"; echo "Left unproven by equiv_simple:"; grep -A40 "unproven" "$work/simple.txt" 2>/dev/null || echo "(no status written)"; echo "NOT PROVEN: $module in $file against $old_commit"; exit 1; }
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|proven" "$work/prove.log" | tail -4
echo "PROVEN: $module in $file equals $old_commit"
