#!/usr/bin/env bash
# Murphi models of the walker channel and the partition pipeline
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$model_dir/../.." && pwd)
work=$repo/build/murphi
threads=2
time_limit=300
memory_kb=8000000
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

# name, model, constant overrides, expected outcome (pass, or the failure text)
variants=(
  "wc_safety|walker_channel|INV_LIMIT=2|pass"
  "wc_liveness|walker_channel|INV_LIMIT=1 CHECK_LIVENESS=true|pass"
  "wc_port1_stuck|walker_channel|INV_LIMIT=1 CREDITS=2 RSP1_STUCK=true CHECK_LIVENESS=true|pass"
  "wc_naive_no_spare|walker_channel|INV_LIMIT=2 SPARE_PLACES=0|dn_ready is high outside reset"
  "wc_port1_stuck_naive_no_spare|walker_channel|INV_LIMIT=1 SPARE_PLACES=0 CREDITS=2 RSP1_STUCK=true CHECK_DN_READY=false CHECK_LIVENESS=true|deadlock"
  "wc_naive_no_stale|walker_channel|STALE_MARKING=false|acknowledgment while a lookup with a covered translation is unanswered"
  "pp_safety|port_pipeline||pass"
  "pp_liveness|port_pipeline|CHECK_LIVENESS=true|pass"
  "pp_two_invalidations|port_pipeline|INV_LIMIT=2 REMAPS=2 TABLE_WRITES=0 WAYS=1|pass"
  "pp_naive_clear_by_old_context|port_pipeline|CHECK_INSTALLS=false CLEAR_BY_OLD_CONTEXT=true|answer with a translation whose invalidate_done has been given"
  "pp_naive_take_away|port_pipeline|TAKE_AWAY=false|answer with a translation whose invalidate_done has been given"
  "pp_naive_epochs|port_pipeline|EPOCHS=false|done pulse while a lookup that entered before it is unanswered"
  "pp_naive_own_epoch|port_pipeline|OLDEST_EPOCH_FIRST=false|done pulse while a lookup that entered before it is unanswered"
  "pp_naive_forward|port_pipeline|FORWARD_FILL=false|joined entry takes a fill for another page"
  "pp_naive_hold_installs|port_pipeline|HOLD_INSTALLS=false|answer with a translation whose invalidate_done has been given"
)

only=${1:-}
failures=0
summary=()

for entry in "${variants[@]}"; do
  IFS='|' read -r name model overrides expected <<< "$entry"
  if [ -n "$only" ] && [ "$name" != "$only" ]; then
    continue
  fi
  echo "== $name: $model $overrides (expect $expected)"

  # Set the constants of this variant
  source_file=$model_dir/$model.m
  variant=$work/$name.m
  cp "$source_file" "$variant"
  for setting in $overrides; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key : " "$variant"; then
      echo "FAIL: $name: constant $key not found in $model.m"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i "s/^  $key : .*/  $key : $value;/" "$variant"
  done

  # Generate and compile the verifier
  if ! rumur --quiet --threads $threads --output "$work/$name.c" "$variant" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model"
    cat "$work/$name.rumur.log"
    failures=$((failures + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL: $name: verifier did not compile"
    cat "$work/$name.cc.log"
    failures=$((failures + 1))
    continue
  fi

  # Run it under the time and memory limits
  log=$work/$name.log
  start=$(date +%s)
  (ulimit -v $memory_kb; timeout $time_limit "$work/$name" > "$log" 2>&1)
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc '0-9')
  states=${states:-unknown}

  if [ $status -eq 124 ]; then
    result="FAIL (time limit of ${time_limit} s)"
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      result=pass
    else
      reason=$(grep -m1 -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')
      if [ -z "$reason" ]; then
        reason=$(grep -m1 -E 'not hit|error' "$log" | sed 's/^[[:space:]]*//')
      fi
      result="FAIL (${reason:-no result in the log})"
    fi
  else
    if [ $status -ne 0 ] && grep -q 'error(s) found' "$log" && grep -m1 -A2 'error trace for the error' "$log" | grep -qF "$expected"; then
      result="counterexample as expected"
    else
      result="FAIL (expected a counterexample: $expected)"
    fi
  fi
  case $result in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  echo "   $result, $states states, $seconds s, log $log"
  summary+=("$(printf '%-34s %-28s %12s states %5s s' "$name" "${result%% (*}" "$states" "$seconds")")
done

if [ ${#summary[@]} -eq 0 ] && [ $failures -eq 0 ]; then
  echo "FAIL: no variant named $only"
  exit 1
fi

echo "== summary"
for line in "${summary[@]}"; do
  echo "$line"
done
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures variant(s) did not give the expected result"
  exit 1
fi
echo "PASS: every variant gave the expected result"
