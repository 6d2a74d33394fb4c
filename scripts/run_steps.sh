#!/usr/bin/env bash
# usage: JOBS=N LOGS=DIR scripts/run_steps.sh CHAIN:TARGET:LEVEL:MINUTES...
#
# Runs CI steps. Steps of one chain run in order, since each needs what the one
# before it built; chains run side by side, at most JOBS at a time. Each step
# is a make target of its own level (STEP_MAKE, or PLAIN_MAKE for the targets
# in PLAIN_TARGETS), without the settings of the calling make, within its time
# limit. The logs are printed in the order the steps are given, then the tally.
set -u
jobs=${JOBS:-4}
logs=${LOGS:?LOGS names the folder of the step logs}
step_make=${STEP_MAKE:?STEP_MAKE is the make command of a step}
plain_make=${PLAIN_MAKE:-$step_make}
plain_targets=" ${PLAIN_TARGETS:-} "
rm -rf "$logs"
mkdir -p "$logs"

chains=()
for step in "$@"; do
  chain=${step%%:*}
  [[ " ${chains[*]-} " == *" $chain "* ]] || chains+=("$chain")
done

# one chain: its steps in order, each with a log and a result file
run_chain() {
  local chain=$1 index=0 step target level minutes command
  shift
  for step in "$@"; do
    index=$((index + 1))
    [ "${step%%:*}" = "$chain" ] || continue
    IFS=: read -r _ target level minutes <<< "$step"
    if [[ "$plain_targets" == *" $target "* ]]; then
      command="$plain_make $target LEVEL=$level"
    else
      command="$step_make $target LEVEL=$level"
    fi
    started=$(date +%s)
    if timeout $((minutes * 60)) env -u SETTINGS -u SDC_FILE $command > "$logs/$index.log" 2>&1; then
      echo "PASS $target LEVEL=$level ($(( $(date +%s) - started )) s)" > "$logs/$index.result"
    else
      echo "FAIL $target LEVEL=$level ($(( $(date +%s) - started )) s)" > "$logs/$index.result"
    fi
  done
}

for chain in "${chains[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_chain "$chain" "$@" &
done
wait

passed=0
failed=0
index=0
for step in "$@"; do
  index=$((index + 1))
  IFS=: read -r _ target level _ <<< "$step"
  echo "== $target LEVEL=$level"
  if [ -f "$logs/$index.log" ]; then
    cat "$logs/$index.log"
  fi
  if [ -f "$logs/$index.result" ] && [[ $(cat "$logs/$index.result") == PASS* ]]; then
    passed=$((passed + 1))
    cat "$logs/$index.result"
  else
    failed=$((failed + 1))
    cat "$logs/$index.result" 2> /dev/null || echo "FAIL $target LEVEL=$level (not run)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
