#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/model
threads=${MODEL_THREADS:-4}
limit=300
mode=${1:-all}

case $mode in
  all|--mutant) ;;
  *) echo "usage: $0 [--mutant]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# CONFIGURATIONS
# name, model, deadlock detection, expected result, constant settings.
# The expected result is "pass" or a pattern that the counterexample must match.
names=()
declare -A model deadlock expect settings

add() {
  local name=$1
  names+=("$name")
  model[$name]=$2
  deadlock[$name]=$3
  expect[$name]=$4
  shift 4
  settings[$name]="$*"
}

if [ "$mode" = all ]; then
  add messages_base     region_messages stuck pass RESPIN=0
  add messages_respin   region_messages stuck pass RESPIN=1
  add grant_loop_base   grant_loop stuttering pass RESPIN=0
  add grant_loop_respin grant_loop stuttering pass RESPIN=1
fi

add messages_keep_done_bits region_messages stuck \
  'grain done twice|grain done for another region' RESPIN=0 BUG=1
add messages_free_before_reads region_messages stuck \
  'CCLM read of a region that holds no slot' RESPIN=1 BUG=2
add messages_free_before_luma region_messages stuck \
  'luma of its region is in flight|slot its region does not hold|grain done for a region' \
  RESPIN=0 LUMA_GATE=0
add messages_free_younger region_messages stuck \
  'freed out of order' RESPIN=1 ORDER_GATE=0
add messages_lazy_free region_messages stuck \
  'deadlock' RESPIN=0 BUG=3
add grant_loop_keep_done_bits grant_loop stuttering \
  'grant before every covered grain' RESPIN=0 BUG=1
add grant_loop_stale_mask grant_loop stuttering \
  'grant before every covered grain' RESPIN=0 BUG=2
add grant_loop_free_before_luma grant_loop stuttering \
  'luma of its region is in flight|slot its region does not hold' RESPIN=0 LUMA_GATE=0
add grant_loop_free_younger grant_loop stuttering \
  'freed out of order|both slots freed' RESPIN=1 ORDER_GATE=0
add grant_loop_lazy_free grant_loop stuttering \
  'deadlock|regions in flight drain' RESPIN=0 BUG=3

# BUILD
# Set the constants, generate the verifier and compile it, four at a time.
build_one() {
  local name=$1
  local base=$build/$name
  local edits=(-e '')
  local setting
  for setting in ${settings[$name]}; do
    edits+=(-e "s/^  ${setting%%=*} : [0-9]*;/  ${setting%%=*} : ${setting#*=};/")
  done

  sed "${edits[@]}" "$here/${model[$name]}.m" > "$base.m"
  for setting in ${settings[$name]}; do
    if ! grep -q "^  ${setting%%=*} : ${setting#*=};" "$base.m"; then
      echo "setting $setting not applied" > "$base.build.log"
      return 1
    fi
  done
  rumur --quiet --threads $threads --deadlock-detection ${deadlock[$name]} \
    --colour off --output "$base.c" "$base.m" > "$base.build.log" 2>&1 || return 1
  cc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread >> "$base.build.log" 2>&1
}

rm -f "$build"/*.built
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n
  done
  (build_one "$name" && touch "$build/$name.built") &
done
wait

# RUN
failures=0
for name in "${names[@]}"; do
  base=$build/$name
  if [ ! -e "$base.built" ]; then
    printf '%-30s FAIL  build failed, see %s\n' "$name" "$base.build.log"
    failures=$((failures + 1))
    continue
  fi

  start=$SECONDS
  timeout $limit "$base" > "$base.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$base.log" | tail -1)
  reported=$(grep -A2 'error trace for the error' "$base.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  if [ -z "$reported" ]; then
    reported=$(grep -m1 'liveness property .* violated' "$base.log" | sed 's/^[[:space:]]*//')
  fi

  if [ $status -eq 124 ]; then
    printf '%-30s FAIL  time-out after %d s\n' "$name" $limit
    failures=$((failures + 1))
  elif [ "${expect[$name]}" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$base.log"; then
      printf '%-30s PASS  %s states, %d s\n' "$name" "${states:-?}" $seconds
    else
      printf '%-30s FAIL  %s (exit %d), see %s\n' "$name" "${reported:-no result}" $status "$base.log"
      failures=$((failures + 1))
    fi
  elif [ $status -eq 1 ] && echo "$reported" | grep -Eq "${expect[$name]}"; then
    printf '%-30s PASS  negative check, counterexample "%s", %d s\n' "$name" "$reported" $seconds
  else
    printf '%-30s FAIL  negative check, expected /%s/, got "%s" (exit %d)\n' \
      "$name" "${expect[$name]}" "${reported:-no counterexample}" $status
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of ${#names[@]} checks"
  exit 1
fi
echo "PASS: ${#names[@]} checks"
